// Slack prediction for candidate edits
#pragma once

#include <memory>
#include <string>
#include <vector>

#include "eco/library.h"
#include "eco/snapshot.h"

namespace eco {

// One candidate edit, before it is accepted
struct Edit {
  enum Kind { VtSwap, Resize, Buffer, Clone, Delay } kind = VtSwap;
  int cell = -1;                 // VtSwap, Resize, Clone: the cell changed or cloned
  std::string new_master;        // VtSwap, Resize: the new master; Buffer, Clone, Delay: the inserted master
  int net = -1;                  // Buffer, Clone, Delay: the net that is split
  std::vector<int> moved_loads;  // Buffer, Clone, Delay: load pins moved to the new driver
  std::vector<std::string> chain;  // Delay: masters of a chain of cells, first nearest the driver
  double x = 0, y = 0;           // Buffer, Clone, Delay: origin of the new cell(s)
};

// Predicted effect on one pin in one scene
struct PinEffect {
  int pin = -1;
  int scene = -1;
  double setup_slack = kNone;  // new worst setup slack through the pin
  double hold_slack = kNone;
  double slew = kNone;         // new transition where it changed
  double cap = kNone;          // new driver load where it changed
};

struct Prediction {
  std::vector<PinEffect> effects;  // endpoints and electrically changed pins only
  double added_area = 0;
  std::vector<double> tns_setup;   // per scene, after the edit
  bool valid = true;               // false when the model cannot judge the edit
  std::string note;
};

// Keeps the current predicted state of the design and answers what-if queries.
class Predictor {
 public:
  Predictor(const Design& design, const Library& library);

  Prediction predict(const Edit& edit) const;
  // Makes the edit part of the current state, so later predictions include it
  void commit(const Edit& edit, const Prediction& prediction);

  // Current predicted values
  double setupSlack(int pin, int scene) const;
  double holdSlack(int pin, int scene) const;
  double slew(int pin, int scene) const;
  double cap(int pin, int scene) const;
  double tnsSetup(int scene) const;
  double wnsSetup(int scene) const;

  // Endpoints whose worst path runs through a pin, from the snapshot's paths and connectivity
  std::vector<int> endpointsThrough(int pin) const;

 private:
  struct State;
  const Design& design_;
  const Library& library_;
  std::shared_ptr<State> state_;
};

}  // namespace eco
