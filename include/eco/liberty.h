// Liberty reader
#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

namespace eco {

// NLDM table, index_1 is input transition and index_2 output load
struct Table {
  std::vector<double> index1;
  std::vector<double> index2;
  std::vector<double> values;  // row-major, index1 outer
  double lookup(double slew, double load) const;  // bilinear, extrapolates at the edges
  bool empty() const { return values.empty(); }
};

enum class ArcType { Combinational, RisingEdge, FallingEdge, SetupRising, HoldRising, SetupFalling, HoldFalling, Other };
enum class Sense { PositiveUnate, NegativeUnate, NonUnate };

struct TimingArc {
  std::string related_pin;
  ArcType type = ArcType::Combinational;
  Sense sense = Sense::NonUnate;
  Table cell_rise, cell_fall, rise_transition, fall_transition;
  Table rise_constraint, fall_constraint;
};

struct LibPin {
  std::string name;
  std::string direction;  // input, output, inout, internal
  std::string function;   // output function, empty for inputs
  double capacitance = 0.0;
  double max_capacitance = -1.0;  // -1 when absent
  double max_transition = -1.0;
  bool clock = false;
  std::vector<TimingArc> arcs;  // arcs that end at this pin
};

struct LibCell {
  std::string name;
  double area = 0.0;
  bool dont_use = false;
  bool sequential = false;  // has ff, latch or a clocked arc
  std::vector<LibPin> pins;
  const LibPin* pin(const std::string& name) const;
};

struct LibertyLibrary {
  std::string name;
  std::string file;
  double default_max_transition = -1.0;
  std::map<std::string, LibCell> cells;
};

// Reads a .lib or .lib.gz file. Throws InputError naming the file and line.
std::unique_ptr<LibertyLibrary> readLiberty(const std::string& path);

}  // namespace eco
