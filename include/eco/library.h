// Cell library with families and Vt variants
#pragma once

#include <map>
#include <memory>
#include <string>
#include <tuple>
#include <vector>

#include "eco/liberty.h"

namespace eco {

enum class Vt { RVT, LVT, SLVT, Other };
enum Corner { Slow = 0, Fast = 1, CornerCount = 2 };

// One ASAP7 master, seen at both corners
struct Master {
  std::string name;        // e.g. NAND2x1_ASAP7_75t_L
  std::string family;      // function and footprint key, e.g. NAND2
  std::string drive;       // e.g. x1, xp5
  double drive_rank = 0;   // numeric drive strength for ordering (xp5 = 0.5)
  Vt vt = Vt::Other;
  double area = 0.0;
  double width = 0.0;      // from masters.tsv when known, else area / row height
  const LibCell* view[CornerCount] = {nullptr, nullptr};
  bool is_buffer = false;  // one input, one output, positive unate
  bool is_inverter = false;
  bool is_delay = false;   // a hold-delay cell family such as HB*
  bool clock_only = false; // CK* families, or marked as clock cells in the Liberty
  bool usable = true;      // false for dont_use, tie, fill, tap, decap, clock-only cells
  // Input pairs that can trade nets without changing the function, for a combinational cell
  // with one output; every view's Liberty function must agree
  std::vector<std::pair<std::string, std::string>> like_pins;
};

// True when the Liberty function keeps its value for every input assignment once a and b
// trade places; false when the function cannot be parsed or does not name both pins
bool symmetricInputs(const std::string& function, const std::vector<std::string>& inputs,
                     const std::string& a, const std::string& b);

class Library {
 public:
  // Loads every file of libraries.tsv (corner, set, path); Vt comes from the set.
  // Files are read on up to `threads` threads.
  void load(const std::vector<std::tuple<std::string, std::string, std::string>>& files, int threads = 3);
  void setMasterWidths(const std::map<std::string, double>& widths);
  // Marks masters whose names match any glob pattern (* and ?) as unusable
  void markDontUse(const std::vector<std::string>& patterns);

  const Master* master(const std::string& name) const;
  const std::map<std::string, std::unique_ptr<Master>>& masters() const { return masters_; }
  // The corner's view, or the other corner's for a cell with a single view
  const LibCell* view(const Master& m, Corner corner) const;

  // Same family and drive, other Vt, usable and of the same width, or nullptr
  const Master* vtVariant(const Master& m, Vt vt) const;
  // Usable masters of the same family and Vt, and m itself, ordered by drive
  std::vector<const Master*> sizes(const Master& m) const;
  // Usable buffers and delay cells of one Vt, or all Vt when Vt::Other
  std::vector<const Master*> buffers(Vt vt = Vt::Other) const;

  // Arc delay and output slew at one corner, before derates. delay and slew are the worst
  // (largest) over rise, fall and every state condition; delay_min and slew_min the smallest.
  struct ArcResult {
    double delay = 0, slew = 0;
    double delay_min = 0, slew_min = 0;
    double rise_delay = 0, fall_delay = 0, rise_slew = 0, fall_slew = 0;  // worst per output edge
    bool found = false;
  };
  ArcResult arc(const Master& m, Corner corner, const std::string& from, const std::string& to,
                double input_slew, double load) const;
  // Same, with separate input rise and fall transitions: a positive-unate arc's output rise
  // follows the input rise, a negative-unate one the input fall, a non-unate one the worse;
  // a rising-edge arc uses the clock's rise for both output edges
  ArcResult arcEdges(const Master& m, Corner corner, const std::string& from, const std::string& to,
                     double input_rise_slew, double input_fall_slew, double load) const;
  // Factor from a transition on this master's own pins, as OpenSTA reports it there, to the
  // 10-90% measure of every table here (1 for ASAP7 cells, 4/3 for fakeram7 at 20-80%)
  double slewRatio(const Master& m, Corner corner) const;
  // Liberty limits of a pin, -1 when the Liberty sets none. A pin without its own
  // max_transition takes its library's default_max_transition. Both transitions are on the
  // 10-90% measure, so divide by slewRatio to compare with a snapshot's max_slew.
  double maxTransition(const Master& m, Corner corner, const std::string& pin) const;
  double maxCapacitance(const Master& m, Corner corner, const std::string& pin) const;
  double inputCap(const Master& m, Corner corner, const std::string& pin) const;
  // Setup or hold constraint of a sequential input pin for a rising (0) or falling (1) data
  // edge, or the larger of the two when data_edge is -1; 0 when the pin has no such check
  double constraint(const Master& m, Corner corner, const std::string& pin, bool setup,
                    double data_slew, double clock_slew, int data_edge = -1) const;

 private:
  std::map<std::string, std::unique_ptr<Master>> masters_;
  std::map<std::string, std::vector<Master*>> families_;
  std::vector<std::unique_ptr<LibertyLibrary>> libraries_;
};

Vt parseVt(const std::string& set);
const char* vtName(Vt vt);

}  // namespace eco
