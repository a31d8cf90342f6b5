// Error types
#pragma once

#include <stdexcept>
#include <string>

namespace eco {

// Bad or unsupported input: the command exits with code 2
struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// A step failed after the input was accepted: exit code 1
struct StepError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

}  // namespace eco
