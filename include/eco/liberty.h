// Liberty reader
#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

namespace eco {

// NLDM table in ps and fF, whatever the file's own units and variable order. Transitions
// are on the 10-90% measure with no slew derate, the ASAP7 libraries' own, so a library
// measured between other thresholds (fakeram7 uses 20-80%) is rescaled as OpenSTA does.
// Delay and transition tables: index1 is the input transition, index2 the output load.
// Constraint tables: index1 is the constrained pin's transition, index2 the related pin's.
// A table that does not depend on one of the two has the single point 0 on that axis.
struct Table {
  std::vector<double> index1;
  std::vector<double> index2;
  std::vector<double> values;  // row-major, index1 outer
  double lookup(double x1, double x2) const;  // bilinear, extrapolates at the edges
  bool empty() const { return values.empty(); }
};

enum class ArcType { Combinational, RisingEdge, FallingEdge, SetupRising, HoldRising, SetupFalling, HoldFalling, Other };
enum class Sense { PositiveUnate, NegativeUnate, NonUnate };

struct TimingArc {
  std::string related_pin;
  ArcType type = ArcType::Combinational;
  Sense sense = Sense::NonUnate;
  std::string type_name;  // timing_type as written, combinational when absent
  std::string when;       // state condition, empty when the arc always applies
  Table cell_rise, cell_fall, rise_transition, fall_transition;
  Table rise_constraint, fall_constraint;
  bool isDelay() const { return !cell_rise.empty() || !cell_fall.empty(); }
};

struct LibPin {
  std::string name;       // a bus bit is written name[i]
  std::string direction;  // input, output, inout, internal
  std::string function;   // output function, empty for inputs
  double capacitance = 0.0;
  double capacitance_min = 0.0;   // lower end of the rise and fall ranges, used by min analysis
  double max_capacitance = -1.0;  // -1 when absent
  double max_transition = -1.0;
  bool clock = false;
  std::vector<TimingArc> arcs;  // arcs that end at this pin
};

struct LibCell {
  std::string name;
  double area = 0.0;
  bool dont_use = false;
  bool sequential = false;  // has ff, latch, statetable or a clocked arc
  bool clock_cell = false;  // is_clock_cell or clock_gating_integrated_cell
  int line = 0;             // line of the cell group in its file
  double slew_ratio = 1.0;  // its library's slew_ratio
  double default_max_transition = -1.0;  // its library's, -1 when absent
  std::vector<LibPin> pins;
  const LibPin* pin(const std::string& name) const;
};

struct LibertyLibrary {
  std::string name;
  std::string file;
  double time_scale = 1.0;  // file time unit in ps
  double cap_scale = 1.0;   // file capacitance unit in fF
  double slew_scale = 1.0;  // file transition to ps on the 10-90% measure
  double slew_ratio = 1.0;  // own measure to the 10-90% one, in the same time unit
  double default_max_transition = -1.0;
  std::map<std::string, LibCell> cells;
};

// Reads a .lib or .lib.gz file. Throws InputError naming the file and line.
std::unique_ptr<LibertyLibrary> readLiberty(const std::string& path);

}  // namespace eco
