// Snapshot reader
#pragma once

#include <array>
#include <initializer_list>
#include <map>
#include <string>
#include <string_view>
#include <unordered_map>
#include <vector>

#include "eco/library.h"

namespace eco {

constexpr double kNone = 1e30;  // a '-' in a numeric column

struct Scene {
  std::string name, mode, corner_name, check;  // check: setup or hold
  Corner corner = Slow;
  double cell_early = 1, cell_late = 1, net_early = 1, net_late = 1;
  double wns_setup = 0, tns_setup = 0, wns_hold = 0, tns_hold = 0;
};

struct MasterGeometry {
  std::string name, site, cls;
  double width = 0, height = 0;
  struct Shape { std::string pin, direction, layer; double xlo, ylo, xhi, yhi; };
  std::vector<Shape> shapes;
};

struct Cell {
  std::string name, master, orient, status, kind;  // kind as in cells.tsv
  double x = 0, y = 0;
  bool dont_touch = false;
  std::vector<int> pins;  // indexes into Design::pins
};

struct Pin {
  std::string name, direction;
  std::string port_name;  // pin name on its master, e.g. A; the port for a top port
  int cell = -1;          // -1 for a top port
  int net = -1;
  double x = 0, y = 0;
  bool endpoint = false, clock = false;
  // per scene, in scenes order; kNone where unconstrained or absent
  std::vector<double> setup_slack, hold_slack, slew, max_slew, cap, max_cap;
  // Per scene and edge at the pin (0 rise, 1 fall). An edge the snapshot gives no value for
  // takes the pin's worst slack, so both edges equal it in a snapshot without edge columns.
  std::vector<std::array<double, 2>> setup_edge_slack, hold_edge_slack;
  // Per scene and edge: arrival of the path that gives the edge's slack in the check the scene
  // is judged for (late for setup, early for hold); empty without arrival columns
  std::vector<std::array<double, 2>> arrival;
};

struct Net {
  std::string name;
  int driver = -1;          // pin index, -1 when none
  std::vector<int> loads;   // pin indexes, from connectivity
  double total_cap[CornerCount] = {0, 0}, wire_cap[CornerCount] = {0, 0}, wire_res[CornerCount] = {0, 0};
  bool dont_touch = false, clock = false, special = false;
};

struct PathPoint {
  int pin = -1;
  char edge = 'r';
  double arrival = 0, delay = 0, slew = 0, load = kNone;
};

struct Path {
  int scene = -1;
  bool setup = true;
  int endpoint = -1;
  double slack = 0;
  std::vector<PathPoint> points;
};

// One pin of the clock network from clock.tsv
struct ClockPin {
  int pin = -1;
  enum Role { Driver, Input, Sink } role = Sink;
  int root = -1;  // net at the top of the pin's tree
  // per scene, in scenes order; kNone where the clock does not reach the pin
  std::vector<double> late, early, slew;
};

struct Layer {
  std::string name;
  char direction = 'H';
  double pitch = 0;
  double res[CornerCount] = {0, 0}, cap[CornerCount] = {0, 0};  // kohm/um, fF/um
};

struct FreeInterval {
  std::string row, orient, site;
  double y = 0, height = 0, site_width = 0, x_lo = 0, x_hi = 0;
};

struct GCell {
  int col = 0, row = 0;
  double x_lo = 0, y_lo = 0, x_hi = 0, y_hi = 0;
  std::vector<double> capacity, used;  // per layer, in Design::gcell_layers order
};

struct Design {
  std::string folder;
  std::vector<Scene> scenes;
  std::vector<std::tuple<std::string, std::string, std::string>> libraries;  // corner, set, path
  std::map<std::string, std::string> options;
  std::vector<Layer> layers;
  std::map<std::string, MasterGeometry> masters;
  std::vector<Cell> cells;
  std::vector<Pin> pins;
  std::vector<Net> nets;
  std::vector<Path> paths;
  std::vector<FreeInterval> free_sites;
  std::vector<std::string> gcell_layers;
  std::vector<GCell> gcells;
  bool edge_slacks = false;  // pins.tsv gives the slack per edge
  bool arrivals = false;     // pins.tsv gives the arrival per edge
  bool clock_table = false;  // the snapshot has clock.tsv
  std::vector<ClockPin> clock;
  std::unordered_map<int, int> clock_of_pin;  // pin index to its clock entry

  std::unordered_map<std::string, int> cell_index, pin_index, net_index;

  int scene(const std::string& name) const;  // -1 when absent
  double option(const std::string& name, double fallback) const;
};

// Reads every file of a snapshot folder. Throws InputError naming the file and line. Each file
// is FOLDER/KIND.tsv, and KIND is the third word of its format line.
Design readSnapshot(const std::string& folder);
// Reads scenes.tsv alone
std::vector<Scene> readScenes(const std::string& folder);

// One tab-separated file: an optional format line ("#elster-eco-snapshot", "1", kind),
// a header of column names, then rows. Every error is an InputError naming the file and line.
class TsvReader {
 public:
  TsvReader(const std::string& path, const std::string& kind, bool format_line);
  TsvReader(const TsvReader&) = delete;
  TsvReader& operator=(const TsvReader&) = delete;

  const std::string& path() const { return path_; }
  const std::vector<std::string>& header() const { return header_; }
  int lineNumber() const { return line_number_; }

  int column(const std::string& name) const;  // throws when missing
  bool hasColumn(const std::string& name) const;

  // Moves to the next row and checks its field count; blank lines are skipped
  bool next();

  std::string_view field(int column) const { return fields_[column]; }
  std::string text(int column) const { return std::string(fields_[column]); }
  double number(int column) const;
  double optional(int column) const;  // kNone for '-'
  int integer(int column) const;
  bool flag(int column) const;        // 0 or 1
  std::string oneOf(int column, std::initializer_list<const char*> allowed) const;
  [[noreturn]] void fail(const std::string& message) const;

 private:
  bool nextLine();

  std::string path_, text_;
  size_t position_ = 0;
  int line_number_ = 0, header_line_ = 0;
  std::string_view line_;
  std::vector<std::string_view> fields_;
  std::vector<std::string> header_;
  std::unordered_map<std::string, int> columns_;
};

}  // namespace eco
