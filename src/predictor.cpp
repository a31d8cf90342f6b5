// Slack prediction
#include "eco/predictor.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <functional>
#include <limits>
#include <map>
#include <queue>
#include <set>
#include <unordered_map>
#include <unordered_set>

#include "eco/error.h"

namespace eco {

namespace {

constexpr double kInf = std::numeric_limits<double>::infinity();
constexpr double kDefaultSlew = 10.0;       // ps, used where the snapshot gives no transition
constexpr double kCreditTolerance = 0.01;   // ps, a listed path is still the pin's worst within this
constexpr long kVisitLimit = 2000000;       // pins one bound may visit before the edit is refused
constexpr double kNegligible = 1e-3;        // ps; a branch that loses no more than this is not followed
const double kLn9 = std::log(9.0);

bool known(double value) { return value > -0.5 * kNone && value < 0.5 * kNone; }

// Slack loss of an arc or a pin per edge at its end (0 rise, 1 fall); positive is worse
struct Loss {
  double setup[2] = {0, 0};
  double hold[2] = {0, 0};
  void add(const Loss& other) {
    for (int e = 0; e < 2; ++e) {
      setup[e] += other.setup[e];
      hold[e] += other.hold[e];
    }
  }
  double worst(bool for_setup) const {
    const double* values = for_setup ? setup : hold;
    return std::max(values[0], values[1]);
  }
  double edge(bool for_setup, int e) const { return for_setup ? setup[e] : hold[e]; }
  bool zero() const { return !setup[0] && !setup[1] && !hold[0] && !hold[1]; }
};

// One arc at one corner: delay and output transition per output edge, worst and best over
// the arc's state conditions
struct ArcTiming {
  bool found[2] = {false, false};
  double delay_max[2] = {0, 0}, delay_min[2] = {0, 0};
  double slew_max[2] = {0, 0};
  bool any() const { return found[0] || found[1]; }
  double worstSlew() const {
    double result = 0;
    for (int e = 0; e < 2; ++e)
      if (found[e]) result = std::max(result, slew_max[e]);
    return result;
  }
};

struct Electrical {
  double slew = kNone, cap = kNone, max_slew = kNone, max_cap = kNone;
};

// Transition change per edge (0 rise, 1 fall), with the small and the large load estimate
struct Shift {
  double lo[2] = {0, 0}, hi[2] = {0, 0};
  bool zero() const { return !lo[0] && !lo[1] && !hi[0] && !hi[1]; }
  double largest() const { return std::max(hi[0], hi[1]); }
  double smallest() const { return std::min(lo[0], lo[1]); }
};

// Edges an arc connects: bit 1 keeps the edge (positive unate), bit 2 inverts it
constexpr unsigned char kSame = 1, kOpposite = 2, kBoth = 3;

bool allowed(unsigned char mask, int from_edge, int to_edge) {
  return from_edge == to_edge ? (mask & kSame) != 0 : (mask & kOpposite) != 0;
}

unsigned char maskOf(const TimingArc& arc) {
  if (arc.type == ArcType::RisingEdge || arc.type == ArcType::FallingEdge) return kBoth;
  if (arc.sense == Sense::PositiveUnate) return kSame;
  if (arc.sense == Sense::NegativeUnate) return kOpposite;
  return kBoth;
}

struct Link {
  int pin = -1;
  unsigned char mask = kSame;
};

struct CellArc {
  std::string from, to;
  unsigned char mask = 0;
};

// Per-um wire RC of the lowest routing layers, smallest and largest
struct WireRc {
  double r_min = 0, r_max = 0, c_min = 0, c_max = 0;
};

// loads up to which a split's kept wire is judged by spanning trees, and the margin on that estimate
constexpr size_t kSpanningLoads = 400;
constexpr double kSpanningMargin = 1.15;
constexpr double kPortDelayShare = 1.0 / 3.0;

double manhattan(double x1, double y1, double x2, double y2) { return std::fabs(x1 - x2) + std::fabs(y1 - y2); }

struct Point {
  double x = 0, y = 0;
};

double hpwl(const std::vector<Point>& points) {
  if (points.empty()) return 0;
  double xl = points[0].x, xh = xl, yl = points[0].y, yh = yl;
  for (const Point& p : points) {
    xl = std::min(xl, p.x);
    xh = std::max(xh, p.x);
    yl = std::min(yl, p.y);
    yh = std::max(yh, p.y);
  }
  return (xh - xl) + (yh - yl);
}

// Rectilinear minimum spanning tree, which a routed net's length follows more closely than a star
double spanningLength(const std::vector<Point>& points) {
  size_t n = points.size();
  if (n < 2) return 0;
  std::vector<double> best(n, 1e30);
  std::vector<char> taken(n, 0);
  best[0] = 0;
  double total = 0;
  for (size_t round = 0; round < n; ++round) {
    size_t next = n;
    for (size_t i = 0; i < n; ++i)
      if (!taken[i] && (next == n || best[i] < best[next])) next = i;
    taken[next] = 1;
    total += best[next];
    for (size_t i = 0; i < n; ++i) {
      if (taken[i]) continue;
      double length = manhattan(points[next].x, points[next].y, points[i].x, points[i].y);
      if (length < best[i]) best[i] = length;
    }
  }
  return total;
}

// Everything an edit changes in one scene
struct ScenePerturbation {
  std::map<std::pair<int, int>, Loss> arcs;       // existing arcs (from, to) whose delay changes
  std::map<std::pair<int, int>, Loss> composite;  // new connections that replace the fanin of 'to'
  std::map<int, Loss> local;                      // seen by every path through the pin
  std::map<int, Electrical> electrical;           // existing pins whose slew or load changes
  std::vector<PinEffect> new_pins;                // pins of inserted cells

  void addArc(int from, int to, const Loss& loss, bool keep_zero = false) {
    if (!loss.zero() || keep_zero) arcs[{from, to}].add(loss);
  }
  void addLocal(int pin, const Loss& loss) {
    if (!loss.zero()) local[pin].add(loss);
  }
};

// The whole edit: structure plus the per-scene changes
struct EditModel {
  bool valid = true;
  std::string note;
  std::set<int> replaced;  // pins whose netlist fanin is replaced by composite arcs
  std::vector<ScenePerturbation> scenes;
  double added_area = 0;

  // inserted cells, in chain order
  struct NewCell {
    const Master* master = nullptr;
    std::string in_port, out_port;
    double x = 0, y = 0;
  };
  std::vector<NewCell> new_cells;
  // per scene and new pin name: slack through it is the worst over the moved loads
  std::vector<std::map<std::string, Electrical>> new_electrical;
  std::vector<std::array<double, CornerCount>> new_net_cap, new_net_res;
  // ClockTap: the moved sink's late and early arrival and transition per scene
  std::vector<std::array<double, 3>> clock_after;

  void invalid(const std::string& why) {
    if (valid) note = why;
    valid = false;
  }
};

// Listed paths of one scene and check after an edit
struct AnalysisUpdate {
  std::vector<std::pair<int, double>> paths;  // listed path, new slack
};

// Result of one slack bound (one scene, one check)
struct BoundResult {
  std::vector<std::pair<int, double>> endpoints;  // endpoint, new slack
  bool aborted = false;
  long visited = 0;
};

// Result of one arrival walk (one scene, the check it is judged for)
struct WalkResult {
  std::vector<std::pair<int, std::array<double, 2>>> endpoints;  // endpoint, new slack per edge
  bool aborted = false;  // too many pins
  bool missing = false;  // a pin with a slack has no arrival, so the bound must judge
  long visited = 0;
};

// One way into a pin for the arrival walk: the fan-in pin and edge, the edge at the pin, and how
// far that way's old arrival lies below the pin's own (kInf where it carries no timed path)
struct SideTerm {
  int from = -1;
  int in_edge = 0, out_edge = 0;
  double offset = 0;
};

}  // namespace

struct Predictor::State {
  Design current;
  std::vector<std::vector<int>> snapshot_loads;  // per net, as extracted
  const Library* library = nullptr;
  std::vector<const Master*> masters;  // per cell

  // netlist timing graph: net arcs from driver to loads, cell arcs from Liberty
  std::vector<std::vector<Link>> fanout, fanin;
  std::vector<double> level;
  std::unordered_map<std::string, std::vector<CellArc>> cell_arcs;

  // listed paths
  std::vector<std::vector<std::pair<int, int>>> paths_at;  // per pin: path, point
  std::vector<double> path_slack;

  std::vector<int> endpoints;
  std::vector<double> tns_setup, wns_setup, tns_hold, wns_hold;
  std::vector<double> ideal_clock_slew;  // per scene
  WireRc wire[CornerCount];
  double hold_guard = 5;
  int invented = 0;

  // scratch of the slack bounds, two entries per pin (rise, fall)
  mutable std::vector<int> forward_stamp, backward_stamp, queued_stamp, marked_stamp;
  mutable std::vector<double> forward_bound, forward_loss, backward_bound, backward_loss;
  mutable std::vector<double> forward_unchanged;
  mutable std::vector<char> forward_active, backward_active;
  mutable std::vector<int> forward_touched, backward_touched;
  mutable int stamp = 0;
  std::vector<std::multiset<double>> setup_values, hold_values;  // endpoint slacks per scene

  const std::vector<CellArc>& arcsOf(const Master* master);
  unsigned char linkMask(int from, int to) const {
    for (const Link& link : fanin[to])
      if (link.pin == from) return link.mask;
    return kBoth;
  }
  bool propagates(int cell) const;
  void addPinToGraph();
  void buildGraph();
  void computeLevels();
  void computeFigures();

  // worst slack per scene and check, and per edge as well, in flat arrays kept equal to
  // current.pins
  std::vector<std::vector<double>> slack_table;  // index 2 * scene + (setup ? 0 : 1)
  std::vector<std::vector<double>> edge_table;   // index 4 * scene + 2 * (setup ? 0 : 1) + edge
  std::vector<char> is_clock, is_endpoint;
  // Per pin, a bit for each scene in which the snapshot gives it neither setup nor hold slack: no
  // constrained path passes it there (a net held constant by case analysis, say), so a change on
  // it reaches no endpoint through it
  std::vector<unsigned> untimed;
  std::vector<int> replaced_stamp;
  int replaced_id = 0;
  bool any_replaced = false;
  // Without edge slacks in the snapshot both edges stay at the pin's worst after a commit, so
  // such a snapshot is planned exactly as before the edge columns existed
  bool edge_slacks = false;
  bool confirm_side_ways = false;

  double slack(int pin, int scene, bool setup) const { return slack_table[2 * scene + (setup ? 0 : 1)][pin]; }
  double edgeSlack(int pin, int scene, bool setup, int edge) const {
    return edge_table[4 * scene + 2 * (setup ? 0 : 1) + edge][pin];
  }
  // Sets both edges, and the pin's worst slack as the lower of them
  void setSlacks(int pin, int scene, bool setup, double rise, double fall) {
    double value = std::min(rise, fall);
    if (!edge_slacks) rise = fall = value;
    int check = setup ? 0 : 1;
    slack_table[2 * scene + check][pin] = value;
    edge_table[4 * scene + 2 * check][pin] = rise;
    edge_table[4 * scene + 2 * check + 1][pin] = fall;
    Pin& p = current.pins[pin];
    (setup ? p.setup_slack[scene] : p.hold_slack[scene]) = value;
    (setup ? p.setup_edge_slack[scene] : p.hold_edge_slack[scene]) = {rise, fall};
  }
  bool replaced(int pin) const { return any_replaced && replaced_stamp[pin] == replaced_id; }
  // The worst slack through a pin on one edge as a floor for the old slack of a path that passes
  // the pin on that edge. A clock pin's slack describes the clock network, not the data paths
  // launched from it, so it gives none.
  double tightening(int pin, int scene, bool setup, int edge) const {
    if (is_clock[pin]) return -kInf;
    double value = edgeSlack(pin, scene, setup, edge);
    return known(value) ? value : -kInf;
  }
  int pinOf(int cell, const std::string& port) const {
    for (int pin : current.cells[cell].pins)
      if (current.pins[pin].port_name == port) return pin;
    return -1;
  }
  bool isOutput(int pin) const {
    const Pin& p = current.pins[pin];
    if (p.cell < 0) return p.direction == "input";  // an input port drives its net
    return p.direction == "output" || (p.direction == "inout" && p.net >= 0 && current.nets[p.net].driver == pin);
  }
  // An ideal clock shows no transition at its pins, so a clock pin without one takes the clock
  // transition that the scene's listed paths start with
  double slewAt(int pin, int scene) const {
    double value = current.pins[pin].slew[scene];
    if (is_clock[pin] && !(known(value) && value > 0)) return ideal_clock_slew[scene];
    return known(value) ? value : kDefaultSlew;
  }
  // Early lookups take the lower end of the Liberty capacitance ranges, as min analysis does
  double pinCap(int pin, Corner corner, bool early = false) const;
  double loadAt(int driver, int scene, bool early = false) const;
  Point position(int pin) const { return {current.pins[pin].x, current.pins[pin].y}; }

  ArcTiming arcTiming(const Master& master, Corner corner, const std::string& from, const std::string& to,
                      const double slew[2], double load) const;
  ArcTiming arcTiming(const Master& master, Corner corner, const std::string& from, const std::string& to,
                      double slew, double load) const {
    double both[2] = {slew, slew};
    return arcTiming(master, corner, from, to, both, load);
  }
  double libraryLimit(const Master& master, Corner corner, const std::string& port, bool slew_limit) const;

  // model building
  void driverChange(EditModel& model, int scene, int out, const Master& before, const Master& after,
                    double load_lo, double load_hi, const std::map<int, Shift>& input_shift, Shift& slew_shift,
                    std::pair<double, double>& delay_shift,
                    const std::map<std::string, std::string>* remap = nullptr) const;
  void loadSlewChange(EditModel& model, int scene, int pin, const Shift& shift, const Master* master_after) const;
  Loss slewLoss(const Master& master, const Scene& sc, const std::string& from, const std::string& to, double slew,
                const Shift& shift, double load, double load_early) const;
  void wireChange(EditModel& model, int scene, int net, double delta_lo, double delta_hi,
                  const std::set<int>& skip) const;
  void clockShift(EditModel& model, int scene, int net, double shift_lo, double shift_hi) const;
  double oldWireDelay(int driver, int load, int scene, bool upper) const;
  double oldWireCap(int driver, int scene) const;
  double movedWireDelay(int driver, int load, int scene, Point source, double moved_cap) const;
  bool pinCapKnown(int pin) const;
  double detourRatio(int driver, int scene) const;

  void inputLoadChange(EditModel& model, int scene, int cell,
                       const std::map<int, std::pair<double, double>>& delta_by_net,
                       std::map<int, Shift>& input_shift) const;
  void outputChange(EditModel& model, int scene, int cell, const Master& before, const Master& after,
                    const std::map<int, Shift>& input_shift,
                    const std::map<std::string, std::string>* remap) const;
  void modelCellChange(EditModel& model, const Edit& edit) const;
  void modelInsertion(EditModel& model, const Edit& edit) const;
  void modelClone(EditModel& model, const Edit& edit) const;
  void modelPinSwap(EditModel& model, const Edit& edit) const;
  void modelClockTap(EditModel& model, const Edit& edit) const;
  void clockShift(EditModel& model, int scene, int net, double shift_lo, double shift_hi, int skip_cell) const;
  EditModel model(const Edit& edit) const;

  // arrivals per scene and edge, for the check each scene is judged for
  bool arrivals = false;
  std::vector<std::vector<double>> arrival_table;  // index 2 * scene + edge; kNone where absent
  mutable std::vector<int> walk_stamp, walk_queued;
  mutable std::vector<double> walk_delta;  // arrival change per pin and edge, late positive
  mutable std::vector<int> walk_touched;
  mutable std::vector<SideTerm> side_terms;
  mutable int walk_id = 0;
  bool arrivalCheck(int scene, bool setup) const {
    return arrivals && (current.scenes[scene].check == "setup") == setup;
  }
  // Arrival with the sign of the check, so that a larger value is always the worse one
  double signedArrival(int pin, int scene, bool setup, int edge) const {
    double value = arrival_table[2 * scene + edge][pin];
    return known(value) ? (setup ? value : -value) : kNone;
  }
  void setArrival(int pin, int scene, int edge, double value) {
    arrival_table[2 * scene + edge][pin] = value;
    current.pins[pin].arrival[scene][edge] = value;
  }
  int listedFanin(int pin, int scene, bool setup, int edge, int& from_edge) const;
  void sideOffsets(int pin, int scene, bool setup, std::vector<SideTerm>& terms) const;
  WalkResult arrivalWalk(const EditModel& model, int scene, bool setup, bool cut_off) const;
  void commitArrivals(int scene, bool setup);
  void setEndpointSlacks(int pin, int scene, bool setup, const std::array<double, 2>& values);

  // slack bounds
  double pathLoss(const EditModel& model, int scene, bool setup, int path) const;
  BoundResult forward(const EditModel& model, int scene, bool setup, bool cut_off) const;
  void backward(const EditModel& model, int scene, bool setup) const;

  Prediction predict(const Edit& edit, bool commit_mode, EditModel* keep);
  void commitAnalysis(int scene, bool setup, const AnalysisUpdate& update);
  void applyStructure(const Edit& edit, const EditModel& model);
  void resizeScratch();
};

// ---------------------------------------------------------------------------------------------
// Graph

const std::vector<CellArc>& Predictor::State::arcsOf(const Master* master) {
  static const std::vector<CellArc> none;
  if (!master) return none;
  auto found = cell_arcs.find(master->name);
  if (found != cell_arcs.end()) return found->second;

  // collect delay arcs that a data path can follow, over both corners
  std::map<std::pair<std::string, std::string>, unsigned char> arcs;
  for (int corner = 0; corner < CornerCount; ++corner) {
    const LibCell* cell = library->view(*master, static_cast<Corner>(corner));
    if (!cell) continue;
    for (const LibPin& pin : cell->pins) {
      for (const TimingArc& arc : pin.arcs) {
        if (!arc.isDelay()) continue;
        if (arc.type != ArcType::Combinational && arc.type != ArcType::Other) continue;
        arcs[{arc.related_pin, pin.name}] |= maskOf(arc);
      }
    }
  }
  auto& entry = cell_arcs[master->name];
  for (const auto& [ends, mask] : arcs) entry.push_back({ends.first, ends.second, mask});
  return entry;
}

bool Predictor::State::propagates(int cell) const {
  const Cell& c = current.cells[cell];
  if (c.kind == "sequential" || c.kind == "macro" || c.kind == "tap" || c.kind == "fill") return false;
  const Master* master = masters[cell];
  if (!master) return false;
  const LibCell* view = library->view(*master, Slow);
  return view && !view->sequential;
}

void Predictor::State::buildGraph() {
  size_t count = current.pins.size();
  fanout.assign(count, {});
  fanin.assign(count, {});

  // net arcs
  for (const Net& net : current.nets) {
    if (net.driver < 0 || net.special) continue;
    for (int load : net.loads) {
      fanout[net.driver].push_back({load, kSame});
      fanin[load].push_back({net.driver, kSame});
    }
  }

  // cell arcs of combinational cells
  for (size_t c = 0; c < current.cells.size(); ++c) {
    if (!propagates(static_cast<int>(c))) continue;
    for (const CellArc& arc : arcsOf(masters[c])) {
      int a = pinOf(static_cast<int>(c), arc.from), b = pinOf(static_cast<int>(c), arc.to);
      if (a < 0 || b < 0) continue;
      fanout[a].push_back({b, arc.mask});
      fanin[b].push_back({a, arc.mask});
    }
  }
  computeLevels();
}

// Levels in topological order. Pins on a combinational loop get levels after every pin that
// the sort reached, so the bound treats the loop as cut.
void Predictor::State::computeLevels() {
  size_t count = current.pins.size();
  level.assign(count, -1);
  std::vector<int> pending(count, 0);
  std::vector<int> ready;
  for (size_t p = 0; p < count; ++p) {
    pending[p] = static_cast<int>(fanin[p].size());
    if (!pending[p]) {
      ready.push_back(static_cast<int>(p));
      level[p] = 0;
    }
  }
  double top = 0;
  while (!ready.empty()) {
    int pin = ready.back();
    ready.pop_back();
    for (const Link& link : fanout[pin]) {
      int next = link.pin;
      level[next] = std::max(level[next], level[pin] + 1);
      top = std::max(top, level[next]);
      if (--pending[next] == 0) ready.push_back(next);
    }
  }
  for (size_t p = 0; p < count; ++p)
    if (pending[p] > 0) level[p] = ++top;
}

void Predictor::State::computeFigures() {
  size_t scenes = current.scenes.size();
  tns_setup.assign(scenes, 0);
  tns_hold.assign(scenes, 0);
  wns_setup.assign(scenes, kNone);
  wns_hold.assign(scenes, kNone);
  for (int pin : endpoints) {
    const Pin& p = current.pins[pin];
    for (size_t s = 0; s < scenes; ++s) {
      if (known(p.setup_slack[s])) {
        tns_setup[s] += std::min(0.0, p.setup_slack[s]);
        wns_setup[s] = std::min(wns_setup[s], p.setup_slack[s]);
      }
      if (known(p.hold_slack[s])) {
        tns_hold[s] += std::min(0.0, p.hold_slack[s]);
        wns_hold[s] = std::min(wns_hold[s], p.hold_slack[s]);
      }
    }
  }
}

// ---------------------------------------------------------------------------------------------
// Library lookups

// Each output edge takes the input edges its arc's unateness allows, with that edge's transition
ArcTiming Predictor::State::arcTiming(const Master& master, Corner corner, const std::string& from,
                                      const std::string& to, const double slew[2], double load) const {
  ArcTiming result;
  const LibCell* cell = library->view(master, corner);
  const LibPin* pin = cell ? cell->pin(to) : nullptr;
  if (!pin) return result;
  double ratio = library->slewRatio(master, corner);

  for (const TimingArc& arc : pin->arcs) {
    if (arc.related_pin != from || !arc.isDelay()) continue;
    const Table* delay[2] = {&arc.cell_rise, &arc.cell_fall};
    const Table* transition[2] = {&arc.rise_transition, &arc.fall_transition};
    unsigned char mask = maskOf(arc);
    for (int e = 0; e < 2; ++e) {
      if (delay[e]->empty()) continue;
      for (int in = 0; in < 2; ++in) {
        if (arc.type == ArcType::RisingEdge ? in != 0 : arc.type == ArcType::FallingEdge ? in != 1 : !allowed(mask, in, e))
          continue;
        double table_slew = std::max(0.0, slew[in]) * ratio;
        double d = delay[e]->lookup(table_slew, load);
        double s = transition[e]->empty() ? 0.0 : transition[e]->lookup(table_slew, load) / ratio;
        if (!result.found[e]) {
          result.found[e] = true;
          result.delay_max[e] = result.delay_min[e] = d;
          result.slew_max[e] = s;
        } else {
          result.delay_max[e] = std::max(result.delay_max[e], d);
          result.delay_min[e] = std::min(result.delay_min[e], d);
          result.slew_max[e] = std::max(result.slew_max[e], s);
        }
      }
    }
  }
  return result;
}

double Predictor::State::libraryLimit(const Master& master, Corner corner, const std::string& port,
                                      bool slew_limit) const {
  const LibCell* cell = library->view(master, corner);
  const LibPin* pin = cell ? cell->pin(port) : nullptr;
  if (!pin) return kNone;
  double value = slew_limit ? pin->max_transition : pin->max_capacitance;
  return value > 0 ? value : kNone;
}

double Predictor::State::pinCap(int pin, Corner corner, bool early) const {
  const Pin& p = current.pins[pin];
  if (p.cell < 0) return 0.0;
  const Master* master = masters[p.cell];
  if (!master) return 0.0;
  const LibCell* cell = library->view(*master, corner);
  const LibPin* lib_pin = cell ? cell->pin(p.port_name) : nullptr;
  if (!lib_pin) return 0.0;
  return early ? lib_pin->capacitance_min : lib_pin->capacitance;
}

// The snapshot gives the load of the late analysis; the early one is smaller by the spread of
// the load pins' capacitance ranges
double Predictor::State::loadAt(int driver, int scene, bool early) const {
  int net = current.pins[driver].net;
  Corner corner = current.scenes[scene].corner;
  double value = current.pins[driver].cap[scene];
  if (known(value)) {
    if (early && net >= 0)
      for (int pin : current.nets[net].loads) value -= pinCap(pin, corner) - pinCap(pin, corner, true);
    return std::max(0.0, value);
  }
  if (net < 0) return 0.0;
  const Net& n = current.nets[net];
  double load = known(n.wire_cap[corner]) ? n.wire_cap[corner] : 0.0;
  for (int pin : n.loads) load += pinCap(pin, corner, early);
  return load;
}

// Wire delay from a driver to one load before the edit, from a listed path of the same corner
// where there is one; otherwise the smallest (star Elmore on the layer RC) or largest (lumped
// net RC, or a hold scene's bound by arrival scaled to this corner) estimate, so that each check
// gets its own conservative side
double Predictor::State::oldWireDelay(int driver, int load, int scene, bool upper) const {
  Corner corner = current.scenes[scene].corner;
  for (const auto& [path_index, point] : paths_at[load]) {
    const Path& path = current.paths[path_index];
    if (point == 0 || path.points[point - 1].pin != driver) continue;
    const Scene& other = current.scenes[path.scene];
    if (other.corner != corner || !known(path.points[point].delay)) continue;
    double derate = path.setup ? other.net_late : other.net_early;
    return path.points[point].delay / (derate > 0 ? derate : 1.0);
  }
  const Net& net = current.nets[current.pins[load].net];

  // A load's arrival less its driver's is its wire delay where both come from one path. The
  // load's own worst path may leave the driver earlier in a setup check and later in a hold
  // check, so the difference is a lower bound in the first and an upper bound in the second.
  double by_arrival = kNone;
  const Scene& sc = current.scenes[scene];
  bool setup_check = sc.check == "setup";
  if (arrivals && setup_check != upper) {
    double derate = setup_check ? sc.net_late : sc.net_early;
    for (int edge = 0; edge < 2; ++edge) {
      double at_load = arrival_table[2 * scene + edge][load], at_driver = arrival_table[2 * scene + edge][driver];
      if (!known(at_load) || !known(at_driver)) continue;
      double delay = std::max(0.0, (at_load - at_driver) / (derate > 0 ? derate : 1.0));
      if (!known(by_arrival)) by_arrival = delay;
      else by_arrival = upper ? std::max(by_arrival, delay) : std::min(by_arrival, delay);
    }
  }
  if (upper) {
    auto lumped = [&](Corner at) {
      double res = known(net.wire_res[at]) ? net.wire_res[at] : 0.0;
      double cap = known(net.total_cap[at]) ? net.total_cap[at] : 0.0;
      for (int pin : net.loads) cap += known(net.total_cap[at]) ? 0.0 : pinCap(pin, at);
      return res * cap;
    };
    double own = lumped(corner);
    if (known(by_arrival)) return std::min(by_arrival, own);

    // The lumped RC of a long net is far above the delay to any one load. A scene judged by
    // early arrivals bounds that delay in its own corner, and the wire scales to this corner
    // by the ratio of the two lumped RCs.
    double scaled = kNone;
    for (size_t other = 0; arrivals && other < current.scenes.size(); ++other) {
      const Scene& o = current.scenes[other];
      double other_lumped = lumped(o.corner);
      if (o.check == "setup" || other_lumped <= 0) continue;
      double worst = kNone;
      for (int edge = 0; edge < 2; ++edge) {
        double at_load = arrival_table[2 * other + edge][load], at_driver = arrival_table[2 * other + edge][driver];
        if (!known(at_load) || !known(at_driver)) continue;
        double delay = std::max(0.0, (at_load - at_driver) / (o.net_early > 0 ? o.net_early : 1.0));
        worst = known(worst) ? std::max(worst, delay) : delay;
      }
      if (known(worst)) scaled = std::min(scaled, worst * own / other_lumped);
    }
    return known(scaled) ? std::min(scaled, own) : own;
  }
  const WireRc& rc = wire[corner];
  double length = manhattan(current.pins[driver].x, current.pins[driver].y, current.pins[load].x, current.pins[load].y);
  double star = rc.r_min * length * (rc.c_min * length / 2 + pinCap(load, corner));
  return known(by_arrival) ? std::max(by_arrival, star) : star;
}

// ---------------------------------------------------------------------------------------------
// Edit model

// Arcs into an existing output pin after a master change, a load change to [lo, hi] and input
// transition shifts. Gives the output transition shift and the arrival shift (lo, hi).
void Predictor::State::driverChange(EditModel& model, int scene, int out, const Master& before,
                                    const Master& after, double load_lo, double load_hi,
                                    const std::map<int, Shift>& input_shift, Shift& slew_shift,
                                    std::pair<double, double>& delay_shift,
                                    const std::map<std::string, std::string>* remap) const {
  const Scene& sc = current.scenes[scene];
  Corner corner = sc.corner;
  ScenePerturbation& perturbation = model.scenes[scene];
  const Pin& pin = current.pins[out];
  double load = loadAt(out, scene), load_early = loadAt(out, scene, true);
  slew_shift = Shift();
  delay_shift = {kInf, -kInf};

  const LibCell* view = library->view(before, corner);
  const LibPin* lib_pin = view ? view->pin(pin.port_name) : nullptr;
  if (!lib_pin) {
    model.invalid("no Liberty arcs for " + pin.name);
    return;
  }

  double old_slew[2] = {0, 0}, new_slew_lo[2] = {0, 0}, new_slew_hi[2] = {0, 0};
  std::set<std::string> seen;
  for (const TimingArc& arc : lib_pin->arcs) {
    if (!arc.isDelay() || !seen.insert(arc.related_pin).second) continue;
    if (arc.type != ArcType::Combinational && arc.type != ArcType::Other && arc.type != ArcType::RisingEdge &&
        arc.type != ArcType::FallingEdge)
      continue;
    int from = pinOf(pin.cell, arc.related_pin);
    if (from < 0) continue;
    double slew = slewAt(from, scene);
    Shift shift;
    auto shifted = input_shift.find(from);
    if (shifted != input_shift.end()) shift = shifted->second;
    double slew_hi[2] = {slew + shift.hi[0], slew + shift.hi[1]};
    double slew_lo[2] = {slew + shift.lo[0], slew + shift.lo[1]};

    ArcTiming old_timing = arcTiming(before, corner, arc.related_pin, pin.port_name, slew, load);
    ArcTiming old_early = arcTiming(before, corner, arc.related_pin, pin.port_name, slew, load_early);
    // a pin swap times the signal at this pin through the arc of the port it moves to
    std::string related = arc.related_pin;
    if (remap) {
      auto mapped = remap->find(related);
      if (mapped != remap->end()) related = mapped->second;
    }
    ArcTiming hi = arcTiming(after, corner, related, pin.port_name, slew_hi, load_hi);
    ArcTiming lo = arcTiming(after, corner, related, pin.port_name, slew_lo, load_lo);
    if (!hi.any()) {
      model.invalid(after.name + " lacks the arc " + related + " to " + pin.port_name);
      return;
    }

    Loss loss;
    for (int e = 0; e < 2; ++e) {
      if (!old_timing.found[e] || !old_early.found[e] || !hi.found[e] || !lo.found[e]) continue;
      double late = hi.delay_max[e] - old_timing.delay_max[e];
      double early = lo.delay_min[e] - old_early.delay_min[e];
      loss.setup[e] = late * sc.cell_late;
      loss.hold[e] = -early * sc.cell_early;
      delay_shift.first = std::min(delay_shift.first, early);
      delay_shift.second = std::max(delay_shift.second, late);
    }
    perturbation.addArc(from, out, loss, true);
    for (int edge = 0; edge < 2; ++edge) {
      if (old_timing.found[edge]) old_slew[edge] = std::max(old_slew[edge], old_timing.slew_max[edge]);
      if (hi.found[edge]) new_slew_hi[edge] = std::max(new_slew_hi[edge], hi.slew_max[edge]);
      if (lo.found[edge]) new_slew_lo[edge] = std::max(new_slew_lo[edge], lo.slew_max[edge]);
    }
  }
  if (!known(delay_shift.second)) delay_shift = {0, 0};
  for (int edge = 0; edge < 2; ++edge) {
    slew_shift.hi[edge] = new_slew_hi[edge] - old_slew[edge];
    slew_shift.lo[edge] = new_slew_lo[edge] - old_slew[edge];
  }

  // electrical state of the output
  Electrical& e = perturbation.electrical[out];
  e.slew = std::max(0.0, slewAt(out, scene) + slew_shift.largest());
  e.cap = load_hi;
  e.max_slew = pin.max_slew[scene];
  e.max_cap = pin.max_cap[scene];
  if (&before != &after) {
    // a Liberty limit follows the master; an SDC limit stays
    for (bool slew_limit : {true, false}) {
      double old_lib = libraryLimit(before, corner, pin.port_name, slew_limit);
      double new_lib = libraryLimit(after, corner, pin.port_name, slew_limit);
      double& limit = slew_limit ? e.max_slew : e.max_cap;
      if (known(old_lib) && known(limit) && std::fabs(limit - old_lib) < 1e-3)
        limit = new_lib;
      else if (known(new_lib))
        limit = known(limit) ? std::min(limit, new_lib) : new_lib;
    }
  }
}

// A load pin sees a new input transition: its cell's arcs and its own checks change
void Predictor::State::loadSlewChange(EditModel& model, int scene, int pin, const Shift& shift,
                                      const Master* master_after) const {
  const Scene& sc = current.scenes[scene];
  Corner corner = sc.corner;
  ScenePerturbation& perturbation = model.scenes[scene];
  const Pin& p = current.pins[pin];
  double slew = slewAt(pin, scene);

  Electrical& e = perturbation.electrical[pin];
  e.slew = slew + shift.largest();
  e.max_slew = p.max_slew[scene];
  if (p.cell < 0) return;
  const Master* before = masters[p.cell];
  const Master* after = master_after ? master_after : before;
  if (!before) return;

  // timing checks at a register or macro input
  if (p.endpoint && !propagates(p.cell)) {
    int clock_pin = -1;
    for (int other : current.cells[p.cell].pins)
      if (current.pins[other].clock && current.pins[other].direction == "input") clock_pin = other;
    double clock_slew = clock_pin >= 0 ? slewAt(clock_pin, scene) : kDefaultSlew;
    double ratio = library->slewRatio(*before, corner);
    double data_before = slew * ratio, clock = clock_slew * ratio;
    Loss loss;

    // each data edge against its own table, so that the edges' tables are never mixed
    for (int edge = 0; edge < 2; ++edge) {
      double data_lo = std::max(0.0, slew + shift.lo[edge]) * ratio;
      double data_hi = std::max(0.0, slew + shift.hi[edge]) * ratio;
      double setup_before = library->constraint(*before, corner, p.port_name, true, data_before, clock, edge);
      double hold_before = library->constraint(*before, corner, p.port_name, false, data_before, clock, edge);
      double setup_after = std::max(library->constraint(*after, corner, p.port_name, true, data_lo, clock, edge),
                                    library->constraint(*after, corner, p.port_name, true, data_hi, clock, edge));
      double hold_after = std::max(library->constraint(*after, corner, p.port_name, false, data_lo, clock, edge),
                                   library->constraint(*after, corner, p.port_name, false, data_hi, clock, edge));
      loss.setup[edge] = setup_after - setup_before;
      loss.hold[edge] = hold_after - hold_before;
    }
    perturbation.addLocal(pin, loss);
    return;
  }
  if (master_after) return;  // the changed cell's own arcs are handled as a driver

  // clock to output arcs of a register whose clock transition moves
  if (!propagates(p.cell)) {
    if (!p.clock) return;
    for (int out : current.cells[p.cell].pins) {
      if (!isOutput(out)) continue;
      perturbation.addArc(pin, out, slewLoss(*before, sc, p.port_name, current.pins[out].port_name, slew, shift,
                                             loadAt(out, scene), loadAt(out, scene, true)));
    }
    return;
  }

  // arcs of the load cell, one stage downstream
  for (const Link& link : fanout[pin]) {
    int out = link.pin;
    if (current.pins[out].cell != p.cell) continue;
    perturbation.addArc(pin, out, slewLoss(*before, sc, p.port_name, current.pins[out].port_name, slew, shift,
                                           loadAt(out, scene), loadAt(out, scene, true)));
  }
}

// Delay change of one arc whose input transition moves by a shift, late on the late load and
// early on the early one, the worse of the small and the large shift for each
Loss Predictor::State::slewLoss(const Master& master, const Scene& sc, const std::string& from, const std::string& to,
                                double slew, const Shift& shift, double load, double load_early) const {
  double slew_hi[2] = {slew + shift.hi[0], slew + shift.hi[1]};
  double slew_lo[2] = {slew + shift.lo[0], slew + shift.lo[1]};
  ArcTiming old_late = arcTiming(master, sc.corner, from, to, slew, load);
  ArcTiming hi = arcTiming(master, sc.corner, from, to, slew_hi, load);
  ArcTiming lo = arcTiming(master, sc.corner, from, to, slew_lo, load);
  ArcTiming old_early = arcTiming(master, sc.corner, from, to, slew, load_early);
  ArcTiming hi_early = arcTiming(master, sc.corner, from, to, slew_hi, load_early);
  ArcTiming lo_early = arcTiming(master, sc.corner, from, to, slew_lo, load_early);
  Loss loss;
  for (int edge = 0; edge < 2; ++edge) {
    if (!old_late.found[edge] || !old_early.found[edge]) continue;
    double late = std::max(hi.delay_max[edge], lo.delay_max[edge]) - old_late.delay_max[edge];
    double early = std::min(hi_early.delay_min[edge], lo_early.delay_min[edge]) - old_early.delay_min[edge];
    loss.setup[edge] = late * sc.cell_late;
    loss.hold[edge] = -early * sc.cell_early;
  }
  return loss;
}

// Load change on an existing net: every driver-to-load wire delay moves by at most the net's
// resistance times the change (Elmore)
void Predictor::State::wireChange(EditModel& model, int scene, int net, double delta_lo, double delta_hi,
                                  const std::set<int>& skip) const {
  const Scene& sc = current.scenes[scene];
  const Net& n = current.nets[net];
  if (n.driver < 0) return;
  double res = known(n.wire_res[sc.corner]) ? n.wire_res[sc.corner] : 0.0;
  double hold_loss = std::max(0.0, -delta_lo) * res * sc.net_early;
  for (int load : n.loads) {
    if (skip.count(load)) continue;
    Loss loss;
    for (int e = 0; e < 2; ++e) loss.setup[e] = std::max(0.0, delta_hi) * res * sc.net_late;

    // A wire that loses load gets faster by at most the delay it had, which the lumped bound far
    // exceeds on a long net that keeps loads near its driver.
    double bound = hold_loss;
    if (bound > 0) {
      double old_delay = oldWireDelay(n.driver, load, scene, true);
      if (known(old_delay)) bound = std::min(bound, old_delay * sc.net_early);
    }
    for (int e = 0; e < 2; ++e) loss.hold[e] = bound;
    model.scenes[scene].addArc(n.driver, load, loss);
  }
}

// A clock net driver that moves by [lo, hi] moves the clock of every register below it. Launch
// and capture are shifted apart, so paths between two of those registers lose the common-path
// credit and are judged a little pessimistically.
void Predictor::State::clockShift(EditModel& model, int scene, int net, double shift_lo, double shift_hi) const {
  clockShift(model, scene, net, shift_lo, shift_hi, -1);
}

void Predictor::State::clockShift(EditModel& model, int scene, int net, double shift_lo, double shift_hi,
                                  int skip_cell) const {
  const Scene& sc = current.scenes[scene];
  ScenePerturbation& perturbation = model.scenes[scene];
  std::vector<int> stack{net};
  std::unordered_set<int> seen_nets{net};
  std::unordered_set<int> registers;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    for (int load : current.nets[n].loads) {
      int cell = current.pins[load].cell;
      if (cell < 0) continue;
      if (propagates(cell)) {
        for (const Link& link : fanout[load]) {
          int next = current.pins[link.pin].net;
          if (next >= 0 && seen_nets.insert(next).second) stack.push_back(next);
        }
      } else if (cell != skip_cell) {
        registers.insert(cell);
      }
    }
  }
  Loss launch, capture;
  for (int e = 0; e < 2; ++e) {
    launch.setup[e] = shift_hi * sc.cell_late;
    launch.hold[e] = -shift_lo * sc.cell_early;
    capture.setup[e] = -shift_lo * sc.cell_early;
    capture.hold[e] = shift_hi * sc.cell_late;
  }
  for (int cell : registers) {
    for (int pin : current.cells[cell].pins) {
      if (isOutput(pin)) perturbation.addLocal(pin, launch);
      else if (current.pins[pin].endpoint) perturbation.addLocal(pin, capture);
    }
  }
}

// Vt swap or resize of one cell: its own arcs, the drivers of its inputs through the input
// capacitance, and the transition it passes to the next stage
// Input capacitance of a cell changes by a late and an early amount on each input net: the
// drivers and wires of those nets slow down, and the transition they pass on moves at every
// load. The cell's own pins get their transition shift back for its arcs.
void Predictor::State::inputLoadChange(EditModel& model, int scene, int cell,
                                       const std::map<int, std::pair<double, double>>& delta_by_net,
                                       std::map<int, Shift>& input_shift) const {
  for (const auto& [net, delta] : delta_by_net) {
    const Net& n = current.nets[net];
    Shift slew_shift;
    std::pair<double, double> delay_shift{0, 0};
    int driver_cell = n.driver >= 0 ? current.pins[n.driver].cell : -1;
    if (driver_cell >= 0 && masters[driver_cell] && driver_cell != cell) {
      const Master& m = *masters[driver_cell];
      driverChange(model, scene, n.driver, m, m, loadAt(n.driver, scene, true) + delta.second,
                   loadAt(n.driver, scene) + delta.first, {}, slew_shift, delay_shift);
      if (n.clock) clockShift(model, scene, net, delay_shift.first, delay_shift.second);
    }
    wireChange(model, scene, net, delta.second, delta.first, {});
    for (int load : n.loads) {
      if (current.pins[load].cell == cell)
        input_shift[load] = slew_shift;
      else if (!slew_shift.zero())
        loadSlewChange(model, scene, load, slew_shift, nullptr);
    }
  }
}

// The outputs of a changed cell as drivers, and the transition they pass one stage on
void Predictor::State::outputChange(EditModel& model, int scene, int cell, const Master& before,
                                    const Master& after, const std::map<int, Shift>& input_shift,
                                    const std::map<std::string, std::string>* remap) const {
  for (int out : current.cells[cell].pins) {
    if (!isOutput(out) || current.pins[out].net < 0) continue;
    const Net& n = current.nets[current.pins[out].net];
    Shift slew_shift;
    std::pair<double, double> delay_shift;
    driverChange(model, scene, out, before, after, loadAt(out, scene, true), loadAt(out, scene), input_shift,
                 slew_shift, delay_shift, remap);
    if (n.clock) clockShift(model, scene, current.pins[out].net, delay_shift.first, delay_shift.second);
    for (int next : n.loads) loadSlewChange(model, scene, next, slew_shift, nullptr);
  }
}

void Predictor::State::modelCellChange(EditModel& model, const Edit& edit) const {
  if (edit.cell < 0 || edit.cell >= static_cast<int>(current.cells.size())) {
    model.invalid("no such cell");
    return;
  }
  const Cell& cell = current.cells[edit.cell];
  const Master* before = masters[edit.cell];
  const Master* after = library->master(edit.new_master);
  if (!before || !after) {
    model.invalid("master of " + cell.name + " or " + edit.new_master + " is not in the Liberty files");
    return;
  }
  model.added_area = after->area - before->area;

  for (size_t s = 0; s < current.scenes.size(); ++s) {
    int scene = static_cast<int>(s);
    Corner corner = current.scenes[s].corner;

    // input capacitance change, per input net, late and early
    std::map<int, std::pair<double, double>> delta_by_net;
    for (int pin : cell.pins) {
      const Pin& p = current.pins[pin];
      if (isOutput(pin) || p.net < 0 || current.nets[p.net].special) continue;
      const LibCell* old_view = library->view(*before, corner);
      const LibCell* new_view = library->view(*after, corner);
      const LibPin* old_pin = old_view ? old_view->pin(p.port_name) : nullptr;
      const LibPin* new_pin = new_view ? new_view->pin(p.port_name) : nullptr;
      if (!new_pin) {
        model.invalid(after->name + " has no pin " + p.port_name);
        return;
      }
      delta_by_net[p.net].first += new_pin->capacitance - (old_pin ? old_pin->capacitance : 0.0);
      delta_by_net[p.net].second += new_pin->capacitance_min - (old_pin ? old_pin->capacitance_min : 0.0);
    }

    std::map<int, Shift> input_shift;
    inputLoadChange(model, scene, edit.cell, delta_by_net, input_shift);

    // the cell itself and the stage after it
    outputChange(model, scene, edit.cell, *before, *after, input_shift, nullptr);

    // checks at the cell's own register inputs
    for (int pin : cell.pins) {
      if (!current.pins[pin].endpoint || isOutput(pin)) continue;
      Shift shift = input_shift.count(pin) ? input_shift[pin] : Shift();
      loadSlewChange(model, scene, pin, shift, after);
    }
    if (!model.valid) return;
  }
}

// Two like input pins trade nets. Each signal then meets the other port's arcs and input
// capacitance, so the cell is timed as a driver whose arcs are remapped, and each input net's
// driver sees the other port's load. The pins lie within one cell, so the wires are kept.
void Predictor::State::modelPinSwap(EditModel& model, const Edit& edit) const {
  int count = static_cast<int>(current.pins.size());
  if (edit.cell < 0 || edit.cell >= static_cast<int>(current.cells.size()) || edit.pin_a < 0 ||
      edit.pin_b < 0 || edit.pin_a >= count || edit.pin_b >= count || edit.pin_a == edit.pin_b) {
    model.invalid("no such cell or pins");
    return;
  }
  const Cell& cell = current.cells[edit.cell];
  const Pin& a = current.pins[edit.pin_a];
  const Pin& b = current.pins[edit.pin_b];
  const Master* master = masters[edit.cell];
  if (!master || a.cell != edit.cell || b.cell != edit.cell || isOutput(edit.pin_a) || isOutput(edit.pin_b)) {
    model.invalid("pins of " + cell.name + " are not two of its inputs");
    return;
  }
  if (!propagates(edit.cell)) {
    model.invalid(cell.name + " is not combinational");
    return;
  }
  bool like = false;
  for (const auto& [first, second] : master->like_pins)
    if ((first == a.port_name && second == b.port_name) || (first == b.port_name && second == a.port_name)) like = true;
  if (!like) {
    model.invalid(a.port_name + " and " + b.port_name + " of " + master->name + " are not like pins");
    return;
  }
  if (a.net < 0 || b.net < 0 || a.net == b.net || current.nets[a.net].special || current.nets[b.net].special) {
    model.invalid("pins of " + cell.name + " are not on two signal nets");
    return;
  }
  std::map<std::string, std::string> remap{{a.port_name, b.port_name}, {b.port_name, a.port_name}};

  for (size_t s = 0; s < current.scenes.size(); ++s) {
    int scene = static_cast<int>(s);
    Corner corner = current.scenes[s].corner;
    const LibCell* view = library->view(*master, corner);
    const LibPin* lib_a = view ? view->pin(a.port_name) : nullptr;
    const LibPin* lib_b = view ? view->pin(b.port_name) : nullptr;
    if (!lib_a || !lib_b) {
      model.invalid(master->name + " has no pin " + (lib_a ? b.port_name : a.port_name));
      return;
    }

    // each input net now loads the other port
    std::map<int, std::pair<double, double>> delta_by_net;
    delta_by_net[a.net] = {lib_b->capacitance - lib_a->capacitance, lib_b->capacitance_min - lib_a->capacitance_min};
    delta_by_net[b.net] = {lib_a->capacitance - lib_b->capacitance, lib_a->capacitance_min - lib_b->capacitance_min};

    std::map<int, Shift> input_shift;
    inputLoadChange(model, scene, edit.cell, delta_by_net, input_shift);

    // the cell with its arcs remapped, and the stage after it
    outputChange(model, scene, edit.cell, *master, *master, input_shift, &remap);
    if (!model.valid) return;
  }
}

// A sink's clock pin moves to another net of its tree. Every path launched there moves by the
// change in its late or early arrival and every check captured there the other way, the new
// net's driver slows by the added load and the old one speeds up, and the sink's clock-to-output
// delay follows its new clock transition. The common-path credit that the sink shared with the
// other sinks of its old leaf is lost, which is charged to its hold and to its captured setup.
void Predictor::State::modelClockTap(EditModel& model, const Edit& edit) const {
  int pin_count = static_cast<int>(current.pins.size());
  if (edit.cell < 0 || edit.cell >= static_cast<int>(current.cells.size()) || edit.pin_a < 0 ||
      edit.pin_a >= pin_count || edit.net < 0 || edit.net >= static_cast<int>(current.nets.size())) {
    model.invalid("no such sink, clock pin or net");
    return;
  }
  const Pin& sink = current.pins[edit.pin_a];
  if (sink.cell != edit.cell || sink.net < 0 || sink.net == edit.net) {
    model.invalid(sink.name + " is not a clock pin of the sink on another net");
    return;
  }
  auto entry = current.clock_of_pin.find(edit.pin_a);
  if (entry == current.clock_of_pin.end()) {
    model.invalid("no clock arrival for " + sink.name);
    return;
  }
  const ClockPin& from = current.clock[entry->second];
  const Net& old_net = current.nets[sink.net];
  const Net& new_net = current.nets[edit.net];
  if (old_net.driver < 0 || new_net.driver < 0 || current.pins[old_net.driver].cell < 0 ||
      current.pins[new_net.driver].cell < 0) {
    model.invalid("a clock net of " + sink.name + " has no driving cell");
    return;
  }
  const Master* old_master = masters[current.pins[old_net.driver].cell];
  const Master* new_master = masters[current.pins[new_net.driver].cell];
  if (!old_master || !new_master) {
    model.invalid("a clock driver of " + sink.name + " is not in the Liberty files");
    return;
  }

  // the nearest timed pin of the new net
  int tap_pin = -1;
  double distance = kInf;
  std::vector<int> candidates = new_net.loads;
  candidates.push_back(new_net.driver);
  for (int pin : candidates) {
    auto found = current.clock_of_pin.find(pin);
    if (found == current.clock_of_pin.end() || !known(current.clock[found->second].late[0])) continue;
    double length = manhattan(sink.x, sink.y, current.pins[pin].x, current.pins[pin].y);
    if (length < distance) {
      distance = length;
      tap_pin = pin;
    }
  }
  if (tap_pin < 0) {
    model.invalid("no pin of " + new_net.name + " has a clock arrival");
    return;
  }
  const ClockPin& tap = current.clock[current.clock_of_pin.at(tap_pin)];
  int old_driver = old_net.driver, new_driver = new_net.driver;

  model.clock_after.assign(current.scenes.size(), {kNone, kNone, kNone});
  for (size_t s = 0; s < current.scenes.size(); ++s) {
    int scene = static_cast<int>(s);
    const Scene& sc = current.scenes[s];
    Corner corner = sc.corner;
    const WireRc& rc = wire[corner];
    if (!known(from.late[s]) || !known(from.early[s]) || !known(tap.late[s]) || !known(tap.early[s])) {
      model.invalid("no clock arrival for " + sink.name + " or " + current.pins[tap_pin].name + " in " + sc.name);
      return;
    }
    double pin_late = pinCap(edit.pin_a, corner), pin_early = pinCap(edit.pin_a, corner, true);

    // the new net's driver takes the pin and the wire to it, the old one loses the pin
    Shift new_slew, old_slew;
    std::pair<double, double> new_delay, old_delay;
    driverChange(model, scene, new_driver, *new_master, *new_master,
                 loadAt(new_driver, scene, true) + pin_early + rc.c_min * distance,
                 loadAt(new_driver, scene) + pin_late + rc.c_max * distance, {}, new_slew, new_delay);
    driverChange(model, scene, old_driver, *old_master, *old_master, loadAt(old_driver, scene, true) - pin_early,
                 loadAt(old_driver, scene) - pin_late, {}, old_slew, old_delay);
    if (!model.valid) return;
    clockShift(model, scene, edit.net, new_delay.first, new_delay.second);
    clockShift(model, scene, sink.net, old_delay.first, old_delay.second, edit.cell);

    // the sink's new arrival and transition
    double wire_late = rc.r_max * distance * (rc.c_max * distance / 2 + pin_late) * sc.net_late;
    double wire_early = rc.r_min * distance * (rc.c_min * distance / 2 + pin_early) * sc.net_early;
    double late = tap.late[s] + wire_late + std::max(0.0, new_delay.second) * sc.cell_late;
    double early = tap.early[s] + wire_early + std::min(0.0, new_delay.first) * sc.cell_early;
    double tap_slew = known(tap.slew[s]) ? tap.slew[s] : slewAt(tap_pin, scene);
    double slew = std::sqrt(std::pow(tap_slew + std::max(0.0, new_slew.largest()), 2) +
                            std::pow(kLn9 * rc.r_max * distance * (rc.c_max * distance / 2 + pin_late), 2));
    double late_shift = late - from.late[s], early_shift = early - from.early[s];
    double credit = std::max(0.0, (from.late[s] - from.early[s]) - (late - early));

    Loss launch, capture;
    for (int e = 0; e < 2; ++e) {
      launch.setup[e] = late_shift;
      launch.hold[e] = -early_shift + credit;
      capture.setup[e] = -early_shift + credit;
      capture.hold[e] = late_shift + credit;
    }
    ScenePerturbation& perturbation = model.scenes[s];
    for (int pin : current.cells[edit.cell].pins) {
      if (isOutput(pin)) perturbation.addLocal(pin, launch);
      else if (current.pins[pin].endpoint) perturbation.addLocal(pin, capture);
    }

    // clock to output at the new transition, and the transition against the pin's limit
    Shift clock_shift;
    for (int e = 0; e < 2; ++e) clock_shift.lo[e] = clock_shift.hi[e] = slew - slewAt(edit.pin_a, scene);
    loadSlewChange(model, scene, edit.pin_a, clock_shift, nullptr);
    model.clock_after[s] = {late, early, slew};
  }
}

namespace {

// Input and output port of a one-input, one-output master
bool bufferPorts(const Library& library, const Master& master, std::string& in, std::string& out) {
  const LibCell* cell = library.view(master, Slow);
  if (!cell) return false;
  in.clear();
  out.clear();
  for (const LibPin& pin : cell->pins) {
    if (pin.direction == "input") {
      if (!in.empty()) return false;
      in = pin.name;
    } else if (pin.direction == "output") {
      if (!out.empty()) return false;
      out = pin.name;
    }
  }
  return !in.empty() && !out.empty();
}

// Centre of a master pin's first shape, placed at an origin in orientation N
Point pinPosition(const Design& design, const std::string& master, const std::string& port, double x, double y,
                  double width) {
  auto found = design.masters.find(master);
  if (found != design.masters.end()) {
    for (const MasterGeometry::Shape& shape : found->second.shapes)
      if (shape.pin == port) return {x + (shape.xlo + shape.xhi) / 2, y + (shape.ylo + shape.yhi) / 2};
    return {x + found->second.width / 2, y + found->second.height / 2};
  }
  return {x + width / 2, y + 0.135};
}

double masterWidth(const Design& design, const Master& master) {
  auto found = design.masters.find(master.name);
  return found != design.masters.end() ? found->second.width : master.width;
}

double elmore(const WireRc& rc, double length, double load_cap) {
  return rc.r_max * length * (rc.c_max * length / 2 + load_cap);
}

}  // namespace

// Wire capacitance of a driver's net, without the pins on it
double Predictor::State::oldWireCap(int driver, int scene) const {
  Corner corner = current.scenes[scene].corner;
  double cap = loadAt(driver, scene);
  for (int load : current.nets[current.pins[driver].net].loads) cap -= pinCap(load, corner);
  return std::max(0.0, cap);
}

// How much longer the old route is than the star from its driver, at least 1. A new net that
// runs where the old one did meets the same obstacles, so its star estimates are scaled by it.
double Predictor::State::detourRatio(int driver, int scene) const {
  Corner corner = current.scenes[scene].corner;
  const WireRc& rc = wire[corner];
  double star = 0;
  for (int load : current.nets[current.pins[driver].net].loads)
    star += manhattan(current.pins[driver].x, current.pins[driver].y, current.pins[load].x, current.pins[load].y);
  if (star <= 0 || rc.c_max <= 0) return 1.0;
  return std::max(1.0, oldWireCap(driver, scene) / (rc.c_max * star));
}

// Upper estimate of the wire delay to a load that a new cell at source takes over from driver:
// the smaller of the old route's delay, with the step from the old driver to the new one driving
// the whole old wire, and the star estimate over the detoured distance.
double Predictor::State::movedWireDelay(int driver, int load, int scene, Point source, double moved_cap) const {
  Corner corner = current.scenes[scene].corner;
  const WireRc& rc = wire[corner];
  double to_load = manhattan(source.x, source.y, current.pins[load].x, current.pins[load].y);
  double step = manhattan(source.x, source.y, current.pins[driver].x, current.pins[driver].y);
  double routed = oldWireDelay(driver, load, scene, true) + elmore(rc, step, oldWireCap(driver, scene) + moved_cap);
  return std::min(routed, elmore(rc, detourRatio(driver, scene) * to_load, pinCap(load, corner)));
}

// A port's load comes from the SDC, which the predictor does not see pin by pin
bool Predictor::State::pinCapKnown(int pin) const {
  const Pin& p = current.pins[pin];
  return p.cell >= 0 && masters[p.cell];
}

// A buffer or a chain of delay cells between a net's driver and some of its loads
void Predictor::State::modelInsertion(EditModel& model, const Edit& edit) const {
  if (edit.net < 0 || edit.net >= static_cast<int>(current.nets.size())) {
    model.invalid("no such net");
    return;
  }
  const Net& net = current.nets[edit.net];
  if (net.driver < 0) {
    model.invalid("net " + net.name + " has no driver");
    return;
  }
  if (net.clock || net.special) {
    model.invalid("net " + net.name + " is a clock or special net");
    return;
  }
  std::set<int> moved(edit.moved_loads.begin(), edit.moved_loads.end());
  if (moved.empty()) {
    model.invalid("no loads to move");
    return;
  }
  for (int load : moved) {
    if (std::find(net.loads.begin(), net.loads.end(), load) == net.loads.end()) {
      model.invalid("moved load is not on net " + net.name);
      return;
    }
  }
  std::vector<int> remaining;
  for (int load : net.loads)
    if (!moved.count(load)) remaining.push_back(load);

  // the inserted cells, abutted left to right
  std::vector<std::string> chain = edit.chain;
  if (edit.kind != Edit::Delay || chain.empty()) chain = {edit.new_master};
  double x = edit.x;
  for (const std::string& name : chain) {
    const Master* master = library->master(name);
    EditModel::NewCell cell;
    if (!master || !bufferPorts(*library, *master, cell.in_port, cell.out_port)) {
      model.invalid(name + " is not a one-input, one-output cell in the Liberty files");
      return;
    }
    cell.master = master;
    cell.x = x;
    cell.y = edit.y;
    x += masterWidth(current, *master);
    model.added_area += master->area;
    model.new_cells.push_back(cell);
  }
  const EditModel::NewCell& first = model.new_cells.front();
  const EditModel::NewCell& last = model.new_cells.back();
  Point first_in = pinPosition(current, first.master->name, first.in_port, first.x, first.y, first.master->width);
  Point last_out = pinPosition(current, last.master->name, last.out_port, last.x, last.y, last.master->width);

  int driver = net.driver;
  int driver_cell = current.pins[driver].cell;
  Point driver_point = position(driver);

  // Share of the extracted wire that stays with the driver, by spanning tree lengths before the
  // round and after the move. Nets of many loads are left to the old estimate, for run time.
  double kept_share = 1.0, kept_length = 0;
  // a net made earlier in the round counts from its present loads
  const std::vector<int>& original =
      edit.net < static_cast<int>(snapshot_loads.size()) ? snapshot_loads[edit.net] : net.loads;
  if (original.size() <= kSpanningLoads && remaining.size() <= kSpanningLoads) {
    std::vector<Point> before{driver_point}, after{driver_point, first_in};
    for (int load : original) before.push_back(position(load));
    for (int load : remaining) after.push_back(position(load));
    double length = spanningLength(before);
    kept_length = spanningLength(after);
    if (length > 0) kept_share = std::min(1.0, kept_length / length);
  }

  for (size_t s = 0; s < current.scenes.size(); ++s) {
    int scene = static_cast<int>(s);
    const Scene& sc = current.scenes[s];
    Corner corner = sc.corner;
    const WireRc& rc = wire[corner];
    ScenePerturbation& perturbation = model.scenes[s];

    // the new net after the last cell
    double moved_cap = 0, moved_early = 0, star = 0;
    std::vector<Point> new_points{last_out};
    for (int load : moved) {
      moved_cap += pinCap(load, corner);
      moved_early += pinCap(load, corner, true);
      star += manhattan(last_out.x, last_out.y, current.pins[load].x, current.pins[load].y);
      new_points.push_back(position(load));
    }
    double old_wire = oldWireCap(driver, scene);
    double step = manhattan(driver_point.x, driver_point.y, last_out.x, last_out.y);
    double detour = detourRatio(driver, scene);
    double new_hi = moved_cap + std::min({old_wire + rc.c_max * step, detour * rc.c_max * star,
                                          kSpanningMargin * detour * rc.c_max * spanningLength(new_points)});
    double new_lo = std::min(new_hi, moved_early + rc.c_min * hpwl(new_points));

    // the split net keeps the driver, the other loads and the first cell's input
    const LibCell* first_view = library->view(*first.master, corner);
    const LibPin* first_pin = first_view ? first_view->pin(first.in_port) : nullptr;
    double first_cap = first_pin ? first_pin->capacitance : 0.0;
    double first_early = first_pin ? first_pin->capacitance_min : 0.0;
    double old_load = loadAt(driver, scene), old_early = loadAt(driver, scene, true);
    double remaining_cap = 0, remaining_hi = first_cap;
    double nearest = manhattan(driver_point.x, driver_point.y, first_in.x, first_in.y);
    double remaining_star = nearest;
    bool star_known = true;
    std::vector<Point> split_points{driver_point, first_in};
    for (int load : remaining) {
      star_known = star_known && pinCapKnown(load);
      remaining_cap += pinCap(load, corner, true);
      remaining_hi += pinCap(load, corner);
      nearest = std::min(nearest, manhattan(current.pins[load].x, current.pins[load].y, first_in.x, first_in.y));
      remaining_star += manhattan(driver_point.x, driver_point.y, current.pins[load].x, current.pins[load].y);
      split_points.push_back(position(load));
    }
    // A driver that keeps few loads near it loses the old wire, which the star shows.
    double driver_hi = std::max(0.0, old_load - moved_cap) + first_cap + rc.c_max * nearest;
    if (star_known) driver_hi = std::min(driver_hi, remaining_hi + detour * rc.c_max * remaining_star);
    if (star_known && kept_share < 1.0)
      driver_hi = std::min(driver_hi, remaining_hi + kSpanningMargin * old_wire * kept_share + rc.c_max * nearest);
    // A rectilinear Steiner tree is at least two thirds of the spanning tree, which bounds the
    // kept wire from below more closely than its box on nets of many loads.
    double kept_wire_lo = rc.c_min * hpwl(split_points);
    if (kept_share < 1.0) kept_wire_lo = std::max({kept_wire_lo, rc.c_min * kept_length * 2.0 / 3.0,
                                                   old_wire * kept_share / kSpanningMargin});
    double driver_lo = std::min(driver_hi, remaining_cap + first_early + kept_wire_lo);

    Shift slew_shift;
    std::pair<double, double> delay_shift{0, 0};
    if (driver_cell >= 0 && masters[driver_cell]) {
      const Master& m = *masters[driver_cell];
      driverChange(model, scene, driver, m, m, driver_lo, driver_hi, {}, slew_shift, delay_shift);
    } else if (driver_cell < 0 && old_load > 0) {
      // An input port's driving cell is the SDC's and not known here, so its transition is taken
      // to follow its load, and its delay to move by a third of that, as an RC stage's does.
      double old_slew = slewAt(driver, scene);
      double hi = old_slew * (driver_hi / old_load - 1.0);
      double lo = old_slew * (std::min(driver_lo / std::max(old_early, 1e-6), driver_hi / old_load) - 1.0);
      Loss loss;
      for (int e = 0; e < 2; ++e) {
        slew_shift.hi[e] = hi;
        slew_shift.lo[e] = lo;
        loss.setup[e] = kPortDelayShare * hi * sc.net_late;
        loss.hold[e] = -kPortDelayShare * lo * sc.net_early;
      }
      perturbation.addLocal(driver, loss);
      Electrical& port = perturbation.electrical[driver];
      port.slew = std::max(0.0, old_slew + hi);
      port.cap = driver_hi;
      port.max_slew = current.pins[driver].max_slew[scene];
      port.max_cap = current.pins[driver].max_cap[scene];
    }
    for (int load : remaining) loadSlewChange(model, scene, load, slew_shift, nullptr);
    wireChange(model, scene, edit.net, driver_lo - old_early, driver_hi - old_load, moved);

    // walk the chain, keeping the delay per output edge
    double wire_in = elmore(rc, nearest, first_cap);
    double slew_hi = std::sqrt(std::pow(slewAt(driver, scene) + slew_shift.largest(), 2) + std::pow(kLn9 * wire_in, 2));
    double slew_lo = std::max(0.0, slewAt(driver, scene) + slew_shift.smallest());
    double late[2] = {0, 0}, early[2] = {0, 0};
    for (size_t k = 0; k < model.new_cells.size(); ++k) {
      const EditModel::NewCell& cell = model.new_cells[k];
      const LibCell* view = library->view(*cell.master, corner);
      double load_lo = new_lo, load_hi = new_hi;
      if (k + 1 < model.new_cells.size()) {
        const EditModel::NewCell& next = model.new_cells[k + 1];
        const LibCell* next_view = library->view(*next.master, corner);
        const LibPin* next_pin = next_view ? next_view->pin(next.in_port) : nullptr;
        load_hi = next_pin ? next_pin->capacitance : 0.0;
        load_lo = next_pin ? next_pin->capacitance_min : 0.0;
      }
      ArcTiming hi = arcTiming(*cell.master, corner, cell.in_port, cell.out_port, slew_hi, load_hi);
      ArcTiming lo = arcTiming(*cell.master, corner, cell.in_port, cell.out_port, slew_lo, load_lo);
      if (!hi.found[0] || !hi.found[1]) {
        model.invalid(cell.master->name + " lacks a rise or fall arc");
        return;
      }
      bool inverting = cell.master->is_inverter;
      double next_late[2], next_early[2];
      for (int e = 0; e < 2; ++e) {
        int in_edge = inverting ? 1 - e : e;
        next_late[e] = late[in_edge] + hi.delay_max[e];
        next_early[e] = early[in_edge] + lo.delay_min[e];
      }
      std::copy(next_late, next_late + 2, late);
      std::copy(next_early, next_early + 2, early);

      // electrical state of the new pins
      double lower_limit = kNone;
      for (int load : moved) lower_limit = std::min(lower_limit, current.pins[load].max_slew[s]);
      PinEffect in_pin, out_pin;
      in_pin.new_pin = std::to_string(k) + "/" + cell.in_port;
      in_pin.scene = scene;
      in_pin.slew = slew_hi;
      in_pin.max_slew = std::min(lower_limit, libraryLimit(*cell.master, corner, cell.in_port, true));
      if (view && view->pin(cell.in_port) && !known(in_pin.max_slew) && view->pin(cell.in_port)->max_transition > 0)
        in_pin.max_slew = view->pin(cell.in_port)->max_transition;
      out_pin.new_pin = std::to_string(k) + "/" + cell.out_port;
      out_pin.scene = scene;
      out_pin.slew = hi.worstSlew();
      out_pin.cap = load_hi;
      out_pin.max_slew = std::min(lower_limit, libraryLimit(*cell.master, corner, cell.out_port, true));
      // the SDC's load limit holds at every driver, so the split net's driver carries it
      out_pin.max_cap = libraryLimit(*cell.master, corner, cell.out_port, false);
      if (known(current.pins[driver].max_cap[s])) out_pin.max_cap = std::min(out_pin.max_cap, current.pins[driver].max_cap[s]);
      perturbation.new_pins.push_back(in_pin);
      perturbation.new_pins.push_back(out_pin);

      slew_hi = hi.worstSlew();
      slew_lo = lo.worstSlew();
    }

    // the moved loads now arrive through the chain
    for (int load : moved) {
      double wire_out = movedWireDelay(driver, load, scene, last_out, moved_cap);
      double old_lo = oldWireDelay(driver, load, scene, false);
      double old_hi = oldWireDelay(driver, load, scene, true);
      Loss loss;
      for (int e = 0; e < 2; ++e) {
        loss.setup[e] = late[e] * sc.cell_late + (wire_in + wire_out - old_lo) * sc.net_late;
        loss.hold[e] = -(early[e] * sc.cell_early - old_hi * sc.net_early);
      }
      perturbation.composite[{driver, load}].add(loss);
      model.replaced.insert(load);

      double load_slew_hi = std::sqrt(slew_hi * slew_hi + std::pow(kLn9 * wire_out, 2));
      double old_slew = slewAt(load, scene);
      Shift shift;
      for (int e = 0; e < 2; ++e) {
        shift.lo[e] = slew_lo - old_slew;
        shift.hi[e] = load_slew_hi - old_slew;
      }
      loadSlewChange(model, scene, load, shift, nullptr);
    }
    if (!model.valid) return;
  }
}

// A copy of a one-output cell that takes over some of its loads
void Predictor::State::modelClone(EditModel& model, const Edit& edit) const {
  if (edit.cell < 0 || edit.cell >= static_cast<int>(current.cells.size())) {
    model.invalid("no such cell");
    return;
  }
  const Cell& cell = current.cells[edit.cell];
  const Master* original = masters[edit.cell];
  const Master* copy = library->master(edit.new_master.empty() ? cell.master : edit.new_master);
  if (!original || !copy) {
    model.invalid("master of " + cell.name + " or its clone is not in the Liberty files");
    return;
  }
  if (!propagates(edit.cell)) {
    model.invalid("only combinational cells are cloned");
    return;
  }
  int out = -1;
  for (int pin : cell.pins) {
    if (!isOutput(pin)) continue;
    if (out >= 0) {
      model.invalid("cell " + cell.name + " has more than one output");
      return;
    }
    out = pin;
  }
  int net_index = out >= 0 ? current.pins[out].net : -1;
  if (net_index < 0 || (edit.net >= 0 && edit.net != net_index)) {
    model.invalid("the split net is not the output net of " + cell.name);
    return;
  }
  const Net& net = current.nets[net_index];
  if (net.clock || net.special) {
    model.invalid("net " + net.name + " is a clock or special net");
    return;
  }
  std::set<int> moved(edit.moved_loads.begin(), edit.moved_loads.end());
  for (int load : moved) {
    if (std::find(net.loads.begin(), net.loads.end(), load) == net.loads.end()) {
      model.invalid("moved load is not on net " + net.name);
      return;
    }
  }
  if (moved.empty()) {
    model.invalid("no loads to move");
    return;
  }
  std::vector<int> remaining;
  for (int load : net.loads)
    if (!moved.count(load)) remaining.push_back(load);

  EditModel::NewCell clone;
  clone.master = copy;
  clone.x = edit.x;
  clone.y = edit.y;
  clone.out_port = current.pins[out].port_name;
  model.new_cells.push_back(clone);
  model.added_area = copy->area;
  Point clone_out = pinPosition(current, copy->name, clone.out_port, edit.x, edit.y, copy->width);
  const std::string& out_port = clone.out_port;

  for (size_t s = 0; s < current.scenes.size(); ++s) {
    int scene = static_cast<int>(s);
    const Scene& sc = current.scenes[s];
    Corner corner = sc.corner;
    const WireRc& rc = wire[corner];
    ScenePerturbation& perturbation = model.scenes[s];
    const LibCell* copy_view = library->view(*copy, corner);

    // every input net gains the clone's input
    std::map<int, std::pair<double, double>> delta_by_net;
    std::map<int, Point> input_points;
    for (int pin : cell.pins) {
      const Pin& p = current.pins[pin];
      if (pin == out || p.net < 0 || current.nets[p.net].special) continue;
      const LibPin* lib_pin = copy_view ? copy_view->pin(p.port_name) : nullptr;
      if (!lib_pin) {
        model.invalid(copy->name + " has no pin " + p.port_name);
        return;
      }
      Point point = pinPosition(current, copy->name, p.port_name, edit.x, edit.y, copy->width);
      input_points[pin] = point;
      double nearest = kInf;
      const Net& input_net = current.nets[p.net];
      if (input_net.driver >= 0)
        nearest = manhattan(current.pins[input_net.driver].x, current.pins[input_net.driver].y, point.x, point.y);
      for (int load : input_net.loads)
        nearest = std::min(nearest, manhattan(current.pins[load].x, current.pins[load].y, point.x, point.y));
      if (!known(nearest) || nearest == kInf) nearest = 0;
      auto& delta = delta_by_net[p.net];
      delta.first += lib_pin->capacitance_min;
      delta.second += lib_pin->capacitance + rc.c_max * nearest;
    }
    std::map<int, Shift> input_shift;
    for (const auto& [input_net, delta] : delta_by_net) {
      const Net& n = current.nets[input_net];
      Shift slew_shift;
      std::pair<double, double> delay_shift{0, 0};
      int driver_cell = n.driver >= 0 ? current.pins[n.driver].cell : -1;
      if (driver_cell >= 0 && masters[driver_cell]) {
        const Master& m = *masters[driver_cell];
        driverChange(model, scene, n.driver, m, m, loadAt(n.driver, scene, true) + delta.first,
                     loadAt(n.driver, scene) + delta.second, {}, slew_shift, delay_shift);
        if (n.clock) clockShift(model, scene, input_net, delay_shift.first, delay_shift.second);
      }
      wireChange(model, scene, input_net, delta.first, delta.second, {});
      for (int load : n.loads) {
        if (current.pins[load].cell == edit.cell)
          input_shift[load] = slew_shift;
        else if (!slew_shift.zero())
          loadSlewChange(model, scene, load, slew_shift, nullptr);
      }
    }

    // the original keeps the other loads
    double moved_cap = 0, moved_early = 0, remaining_cap = 0, remaining_hi = 0, star = 0, remaining_star = 0;
    Point out_point = position(out);
    std::vector<Point> old_points{out_point}, new_points{clone_out};
    for (int load : moved) {
      moved_cap += pinCap(load, corner);
      moved_early += pinCap(load, corner, true);
      star += manhattan(clone_out.x, clone_out.y, current.pins[load].x, current.pins[load].y);
      new_points.push_back(position(load));
    }
    bool star_known = true;
    for (int load : remaining) {
      star_known = star_known && pinCapKnown(load);
      remaining_cap += pinCap(load, corner, true);
      remaining_hi += pinCap(load, corner);
      remaining_star += manhattan(out_point.x, out_point.y, current.pins[load].x, current.pins[load].y);
      old_points.push_back(position(load));
    }
    double old_load = loadAt(out, scene), old_early = loadAt(out, scene, true);
    double old_wire = oldWireCap(out, scene);
    double detour = detourRatio(out, scene);
    double step = manhattan(out_point.x, out_point.y, clone_out.x, clone_out.y);
    double driver_hi = std::max(0.0, old_load - moved_cap);
    if (star_known) driver_hi = std::min(driver_hi, remaining_hi + detour * rc.c_max * remaining_star);
    double driver_lo = std::min(driver_hi, remaining_cap + rc.c_min * hpwl(old_points));
    Shift slew_shift;
    std::pair<double, double> delay_shift;
    driverChange(model, scene, out, *original, *original, driver_lo, driver_hi, input_shift, slew_shift, delay_shift);
    for (int load : remaining) loadSlewChange(model, scene, load, slew_shift, nullptr);
    wireChange(model, scene, net_index, driver_lo - old_early, driver_hi - old_load, moved);

    // the clone drives the moved loads
    double new_hi = moved_cap + std::min(old_wire + rc.c_max * step, detour * rc.c_max * star);
    double new_lo = std::min(new_hi, moved_early + rc.c_min * hpwl(new_points));
    double clone_slew_hi = 0, clone_slew_lo = 0;
    for (int pin : cell.pins) {
      if (pin == out || !input_points.count(pin)) continue;
      const std::string& in_port = current.pins[pin].port_name;
      Shift shift = input_shift.count(pin) ? input_shift[pin] : Shift();
      double slew = slewAt(pin, scene);
      double slew_hi[2] = {slew + shift.hi[0], slew + shift.hi[1]};
      double slew_lo[2] = {slew + shift.lo[0], slew + shift.lo[1]};
      ArcTiming hi = arcTiming(*copy, corner, in_port, out_port, slew_hi, new_hi);
      ArcTiming lo = arcTiming(*copy, corner, in_port, out_port, slew_lo, new_lo);
      ArcTiming old_timing = arcTiming(*original, corner, in_port, out_port, slew, old_load);
      ArcTiming old_timing_early = arcTiming(*original, corner, in_port, out_port, slew, old_early);
      if (!hi.any()) continue;
      clone_slew_hi = std::max(clone_slew_hi, hi.worstSlew());
      clone_slew_lo = std::max(clone_slew_lo, lo.worstSlew());
      for (int load : moved) {
        double wire_out = movedWireDelay(out, load, scene, clone_out, moved_cap);
        double old_lo = oldWireDelay(out, load, scene, false);
        double old_hi = oldWireDelay(out, load, scene, true);
        Loss loss;
        for (int e = 0; e < 2; ++e) {
          if (!old_timing.found[e] || !old_timing_early.found[e] || !hi.found[e] || !lo.found[e]) continue;
          loss.setup[e] = (hi.delay_max[e] - old_timing.delay_max[e]) * sc.cell_late + (wire_out - old_lo) * sc.net_late;
          loss.hold[e] = -((lo.delay_min[e] - old_timing_early.delay_min[e]) * sc.cell_early - old_hi * sc.net_early);
        }
        perturbation.composite[{pin, load}].add(loss);
      }

      PinEffect in_pin;
      in_pin.new_pin = "0/" + in_port;
      in_pin.scene = scene;
      in_pin.slew = slew + shift.largest();
      in_pin.max_slew = current.pins[pin].max_slew[s];
      perturbation.new_pins.push_back(in_pin);
    }
    PinEffect out_pin;
    out_pin.new_pin = "0/" + out_port;
    out_pin.scene = scene;
    out_pin.slew = clone_slew_hi;
    out_pin.cap = new_hi;
    out_pin.max_slew = current.pins[out].max_slew[s];
    out_pin.max_cap = libraryLimit(*copy, corner, out_port, false);
    if (known(current.pins[out].max_cap[s]))
      out_pin.max_cap = std::min(out_pin.max_cap, current.pins[out].max_cap[s]);
    perturbation.new_pins.push_back(out_pin);

    for (int load : moved) {
      model.replaced.insert(load);
      double wire_out = movedWireDelay(out, load, scene, clone_out, moved_cap);
      double load_slew_hi = std::sqrt(clone_slew_hi * clone_slew_hi + std::pow(kLn9 * wire_out, 2));
      double old_slew = slewAt(load, scene);
      Shift shift;
      for (int e = 0; e < 2; ++e) {
        shift.lo[e] = clone_slew_lo - old_slew;
        shift.hi[e] = load_slew_hi - old_slew;
      }
      loadSlewChange(model, scene, load, shift, nullptr);
    }
    if (!model.valid) return;
  }
}

EditModel Predictor::State::model(const Edit& edit) const {
  EditModel model;
  model.scenes.resize(current.scenes.size());
  switch (edit.kind) {
    case Edit::VtSwap:
    case Edit::Resize:
      modelCellChange(model, edit);
      break;
    case Edit::Buffer:
    case Edit::Delay:
      modelInsertion(model, edit);
      break;
    case Edit::Clone:
      modelClone(model, edit);
      break;
    case Edit::PinSwap:
      modelPinSwap(model, edit);
      break;
    case Edit::ClockTap:
      modelClockTap(model, edit);
      break;
  }
  return model;
}

// ---------------------------------------------------------------------------------------------
// Slack bounds

// Loss of one listed path under the edit, or NaN when the path no longer follows the netlist.
// A path that lists only driver pins gets each missing input pin back from the connectivity.
double Predictor::State::pathLoss(const EditModel& model, int scene, bool setup, int path_index) const {
  const ScenePerturbation& perturbation = model.scenes[scene];
  const std::vector<PathPoint>& points = current.paths[path_index].points;
  auto linked = [&](int from, int to) {
    int cell = current.pins[from].cell;
    if (cell >= 0 && cell == current.pins[to].cell && isOutput(to) && !isOutput(from)) return true;
    for (const Link& link : fanin[to])
      if (link.pin == from) return true;
    return false;
  };

  // pins and edges of the path, with missing input pins restored
  std::vector<std::pair<int, int>> pins;
  for (const PathPoint& point : points) {
    int pin = point.pin, edge = point.edge == 'f' ? 1 : 0;
    if (!pins.empty() && !linked(pins.back().first, pin)) {
      int from = pins.back().first, between = -1;
      for (const Link& link : fanout[from])
        if (linked(link.pin, pin)) between = link.pin;
      if (between < 0) return std::nan("");
      pins.emplace_back(between, pins.back().second);
    }
    pins.emplace_back(pin, edge);
  }

  double total = 0;
  for (size_t k = 0; k < pins.size(); ++k) {
    auto [pin, edge] = pins[k];

    // a composite arc from two points back replaces this point's arc and local change
    bool bypassed = k >= 1 && k + 1 < pins.size() && replaced(pins[k + 1].first) &&
                    perturbation.composite.count({pins[k - 1].first, pins[k + 1].first});
    if (bypassed) continue;

    if (k >= 1) {
      if (replaced(pin)) {
        auto found = perturbation.composite.find({pins[k - 1].first, pin});
        if (found == perturbation.composite.end() && k >= 2)
          found = perturbation.composite.find({pins[k - 2].first, pin});
        if (found == perturbation.composite.end()) return std::nan("");
        total += found->second.edge(setup, edge);
      } else {
        auto found = perturbation.arcs.find({pins[k - 1].first, pin});
        if (found != perturbation.arcs.end()) total += found->second.edge(setup, edge);
      }
    }
    auto local = perturbation.local.find(pin);
    if (local != perturbation.local.end()) total += local->second.edge(setup, edge);
  }
  return total;
}

// Lower bound on the new slack of every path through each pin, in topological order from the
// changed arcs, for each edge at each pin. V is a bound on the new slack of the changed paths
// through the pin and D the largest loss any of them has taken so far. A path that reaches pin q
// from r keeps every pin's old worst slack S as a floor on its own old slack, so
//   V(q) = min over r of max(V(r), S(q) - D(r)) - loss(r, q),   D(q) = max over r of D(r) + loss(r, q).
// U bounds the paths through q that no change has reached yet. They keep their old slack, which
// is at least the worst slack of every pin they pass, so
//   U(q) = max(S(q), min over unchanged arcs r -> q of U(r)),   with U(r) = S(r) where r is not reached.
// Every path through q is then at or above min(V, U), which can rise above S(q) when the
// unchanged paths are better than the changed ones were, so a gain counts without a listed path.
// An edge whose changed paths moved by no more than kNegligible is not followed further. With the
// cut-off, a pin whose bound is already at or above the safe level (0 for setup, the hold guard
// for hold) is not followed past the last changed arc either, because no rule can fail behind it.
BoundResult Predictor::State::forward(const EditModel& model, int scene, bool setup, bool cut_off) const {
  BoundResult result;
  const ScenePerturbation& perturbation = model.scenes[scene];
  forward_touched.clear();

  // index the changed arcs by their end
  struct Changed {
    int from;
    unsigned char mask;
    double loss[2];
  };
  std::unordered_map<int, std::vector<Changed>> into;
  std::unordered_map<int, std::vector<int>> composite_from;
  for (const auto& [arc, loss] : perturbation.arcs)
    into[arc.second].push_back({arc.first, linkMask(arc.first, arc.second), {loss.edge(setup, 0), loss.edge(setup, 1)}});
  for (const auto& [arc, loss] : perturbation.composite) {
    into[arc.second].push_back({arc.first, kBoth, {loss.edge(setup, 0), loss.edge(setup, 1)}});
    composite_from[arc.first].push_back(arc.second);
  }

  using Entry = std::pair<double, int>;
  std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> queue;
  double last_target = -kInf;
  auto push = [&](int pin) {
    if (queued_stamp[pin] == stamp) return;
    queued_stamp[pin] = stamp;
    queue.emplace(level[pin], pin);
  };
  auto target = [&](int pin) {
    push(pin);
    last_target = std::max(last_target, level[pin]);
  };
  for (const auto& [pin, arcs] : into) target(pin);
  for (const auto& [pin, loss] : perturbation.local) target(pin);

  // pins the edit names, so the lookups below are made only for them
  for (const auto& [pin, arcs] : into) marked_stamp[pin] = stamp;
  for (const auto& [pin, loss] : perturbation.local) marked_stamp[pin] = stamp;

  double safe = setup ? 0.0 : std::max(0.0, hold_guard);
  auto visited = [&](int pin) { return forward_stamp[pin] == stamp; };

  while (!queue.empty()) {
    int pin = queue.top().second;
    queue.pop();
    if (visited(pin)) continue;
    forward_stamp[pin] = stamp;
    forward_active[2 * pin] = forward_active[2 * pin + 1] = 0;
    forward_touched.push_back(pin);
    if (++result.visited > kVisitLimit) {
      result.aborted = true;
      return result;
    }

    double floor[2] = {tightening(pin, scene, setup, 0), tightening(pin, scene, setup, 1)};
    double bound[2] = {kInf, kInf}, loss[2] = {-kInf, -kInf}, unchanged[2] = {kInf, kInf};
    bool any[2] = {false, false};
    auto changedPaths = [&](int out, double from_bound, double from_loss, double arc_loss) {
      bound[out] = std::min(bound[out], std::max(from_bound, floor[out] - from_loss) - arc_loss);
      loss[out] = std::max(loss[out], from_loss + arc_loss);
      any[out] = true;
    };
    // Paths from a source, split into the ones a change reached and the ones it did not. Over a
    // changed arc the unchanged ones become changed paths that have lost only that arc.
    auto contribute = [&](int from, unsigned char mask, const double arc_loss[2], bool changed_arc) {
      if (untimed[from] >> scene & 1u) return;
      bool seen = visited(from);
      for (int out = 0; out < 2; ++out) {
        for (int in = 0; in < 2; ++in) {
          if (!allowed(mask, in, out)) continue;
          double from_unchanged = seen ? forward_unchanged[2 * from + in] : tightening(from, scene, setup, in);
          if (seen && forward_loss[2 * from + in] > -kInf)
            changedPaths(out, forward_bound[2 * from + in], forward_loss[2 * from + in], arc_loss[out]);
          if (from_unchanged == kInf) continue;
          if (changed_arc)
            changedPaths(out, from_unchanged, 0.0, arc_loss[out]);
          else
            unchanged[out] = std::min(unchanged[out], std::max(from_unchanged, floor[out]));
        }
      }
    };

    // changed arcs, then the netlist's other arcs into the pin
    bool marked = marked_stamp[pin] == stamp;
    auto changed = marked ? into.find(pin) : into.end();
    if (changed != into.end())
      for (const Changed& entry : changed->second) contribute(entry.from, entry.mask, entry.loss, true);
    if (!replaced(pin)) {
      static const double none[2] = {0, 0};
      for (const Link& link : fanin[pin]) {
        bool counted = false;
        if (changed != into.end())
          for (const Changed& entry : changed->second) counted |= entry.from == link.pin;
        if (!counted) contribute(link.pin, link.mask, none, false);
      }
      if (fanin[pin].empty() && changed == into.end()) std::copy(floor, floor + 2, unchanged);
    }

    // a change at the pin itself reaches every path through it
    auto local = marked ? perturbation.local.find(pin) : perturbation.local.end();
    if (local != perturbation.local.end() && known(slack(pin, scene, setup))) {
      for (int edge = 0; edge < 2; ++edge) {
        double local_loss = local->second.edge(setup, edge);
        if (unchanged[edge] < kInf) {
          bound[edge] = std::min(bound[edge], unchanged[edge]);
          loss[edge] = std::max(loss[edge], 0.0);
          any[edge] = true;
        }
        if (!any[edge]) continue;
        bound[edge] -= local_loss;
        loss[edge] += local_loss;
        unchanged[edge] = kInf;
      }
    }

    bool carries = false, safe_everywhere = true;
    double lowest = kInf;
    for (int edge = 0; edge < 2; ++edge) {
      forward_bound[2 * pin + edge] = any[edge] ? bound[edge] : kInf;
      forward_loss[2 * pin + edge] = any[edge] ? loss[edge] : -kInf;
      forward_unchanged[2 * pin + edge] = unchanged[edge];
      if (any[edge] || unchanged[edge] < kInf)
        lowest = std::min(lowest, std::min(any[edge] ? bound[edge] : kInf, unchanged[edge]));
      if (!any[edge] || std::fabs(loss[edge]) <= kNegligible) continue;
      forward_active[2 * pin + edge] = 1;
      carries = true;
      safe_everywhere &= bound[edge] >= safe;
    }

    // every path into an endpoint is bounded, so its new slack is the lowest bound
    if (is_endpoint[pin] && known(slack(pin, scene, setup)) && (carries || any[0] || any[1]) && lowest < kInf)
      result.endpoints.emplace_back(pin, lowest);
    if (!carries) continue;

    if (cut_off && safe_everywhere && level[pin] > last_target) continue;
    for (const Link& link : fanout[pin])
      if (!replaced(link.pin)) push(link.pin);
    auto composites = composite_from.find(pin);
    if (composites != composite_from.end())
      for (int next : composites->second) push(next);
  }
  return result;
}

// The same bound seen from the other side: for a pin upstream of the changed arcs, W is a bound
// on the new slack of the changed paths through it and L the largest loss they take after it.
// Used on commit to lower the worst slack of pins in the fan-in cone.
void Predictor::State::backward(const EditModel& model, int scene, bool setup) const {
  const ScenePerturbation& perturbation = model.scenes[scene];
  backward_touched.clear();
  struct Changed {
    int to;
    unsigned char mask;
    double loss[2];
  };
  std::unordered_map<int, std::vector<Changed>> out_of;
  std::unordered_map<int, std::vector<int>> into;
  for (const auto& [arc, loss] : perturbation.arcs) {
    out_of[arc.first].push_back({arc.second, linkMask(arc.first, arc.second), {loss.edge(setup, 0), loss.edge(setup, 1)}});
    into[arc.second].push_back(arc.first);
  }
  for (const auto& [arc, loss] : perturbation.composite) {
    out_of[arc.first].push_back({arc.second, kBoth, {loss.edge(setup, 0), loss.edge(setup, 1)}});
    into[arc.second].push_back(arc.first);
  }
  auto localLoss = [&](int pin, int edge) {
    auto found = perturbation.local.find(pin);
    if (found == perturbation.local.end() || !known(slack(pin, scene, setup))) return 0.0;
    return found->second.edge(setup, edge);
  };

  using Entry = std::pair<double, int>;
  std::priority_queue<Entry> queue;
  auto pushSources = [&](int pin) {
    if (!replaced(pin))
      for (const Link& link : fanin[pin]) queue.emplace(level[link.pin], link.pin);
    auto found = into.find(pin);
    if (found != into.end())
      for (int from : found->second) queue.emplace(level[from], from);
  };
  for (const auto& [pin, arcs] : out_of) queue.emplace(level[pin], pin);
  for (const auto& [pin, loss] : perturbation.local) pushSources(pin);

  auto active = [&](int pin, int edge) { return backward_stamp[pin] == stamp && backward_active[2 * pin + edge]; };
  long visited = 0;
  while (!queue.empty()) {
    int pin = queue.top().second;
    queue.pop();
    if (backward_stamp[pin] == stamp) continue;
    backward_stamp[pin] = stamp;
    backward_active[2 * pin] = backward_active[2 * pin + 1] = 0;
    backward_touched.push_back(pin);
    if (++visited > kVisitLimit) return;

    double floor[2] = {tightening(pin, scene, setup, 0), tightening(pin, scene, setup, 1)};
    double bound[2] = {kInf, kInf}, loss[2] = {-kInf, -kInf};
    bool any[2] = {false, false};
    auto contribute = [&](int to, unsigned char mask, const double arc_loss[2], bool changed_arc) {
      for (int here = 0; here < 2; ++here) {
        for (int there = 0; there < 2; ++there) {
          if (!allowed(mask, here, there)) continue;
          double step = arc_loss[there] + localLoss(to, there);
          if (!changed_arc && !active(to, there) && step == 0) continue;
          double to_bound = tightening(to, scene, setup, there), to_loss = 0;
          if (active(to, there)) {
            to_bound = backward_bound[2 * to + there];
            to_loss = backward_loss[2 * to + there];
          }
          bound[here] = std::min(bound[here], std::max(to_bound - step, floor[here] - step - to_loss));
          loss[here] = std::max(loss[here], to_loss + step);
          any[here] = true;
        }
      }
    };

    std::vector<int> counted;
    auto changed = out_of.find(pin);
    if (changed != out_of.end()) {
      for (const Changed& entry : changed->second) {
        contribute(entry.to, entry.mask, entry.loss, true);
        counted.push_back(entry.to);
      }
    }
    static const double none[2] = {0, 0};
    for (const Link& link : fanout[pin]) {
      if (replaced(link.pin) || std::find(counted.begin(), counted.end(), link.pin) != counted.end())
        continue;
      contribute(link.pin, link.mask, none, false);
    }

    bool carries = false;
    for (int edge = 0; edge < 2; ++edge) {
      if (!any[edge]) continue;
      backward_bound[2 * pin + edge] = bound[edge];
      backward_loss[2 * pin + edge] = loss[edge];
      if (loss[edge] <= kNegligible) continue;
      backward_active[2 * pin + edge] = 1;
      carries = true;
    }
    if (carries && !current.pins[pin].clock) pushSources(pin);
  }
}

// ---------------------------------------------------------------------------------------------
// Arrival walk

// The fan-in of a pin on a listed path that still shows the pin's own arrival on one edge, or -1
int Predictor::State::listedFanin(int pin, int scene, bool setup, int edge, int& from_edge) const {
  double own = arrival_table[2 * scene + edge][pin];
  if (!known(own)) return -1;
  int cell = current.pins[pin].cell;
  for (const auto& [path_index, point] : paths_at[pin]) {
    const Path& path = current.paths[path_index];
    if (path.scene != scene || path.setup != setup || point == 0) continue;
    const PathPoint& here = path.points[point];
    if ((here.edge == 'f' ? 1 : 0) != edge || std::fabs(here.arrival - own) > kCreditTolerance) continue;
    const PathPoint& before = path.points[point - 1];
    from_edge = before.edge == 'f' ? 1 : 0;
    for (const Link& link : fanin[pin])
      if (link.pin == before.pin) return link.pin;

    // a path that lists only driver pins names the driver of the input's net
    for (const Link& link : fanin[pin]) {
      if (current.pins[link.pin].cell != cell) continue;
      for (const Link& up : fanin[link.pin])
        if (up.pin == before.pin) return link.pin;
    }
  }
  return -1;
}

// Every way into a pin (fan-in pin, its edge, the edge at the pin) with its offset: how far the
// arrival along that way lies below the pin's own. The pin's arrival comes from one way, the one
// its listed path takes or else the one with the latest estimate, which is the fan-in's arrival
// plus the arc's NLDM delay at the present transition and load. The other ways take their
// estimate's distance below that one, less kSideMargin and kSideShare of the arc delay for the
// error of the estimate, so a way within that error of the worst counts as the worst. A fan-in
// edge without an arrival carries no timed path and gets an infinite offset, unless the fan-in
// has a slack and no arrival on either edge, a gap in the data, where it counts as the worst.
void Predictor::State::sideOffsets(int pin, int scene, bool setup, std::vector<SideTerm>& terms) const {
  constexpr double kSideMargin = 1.0;  // ps
  constexpr double kSideShare = 0.1;
  terms.clear();
  int count[2] = {0, 0};
  for (const Link& link : fanin[pin])
    for (int out = 0; out < 2; ++out)
      for (int in = 0; in < 2; ++in)
        if (allowed(link.mask, in, out)) {
          terms.push_back({link.pin, in, out, 0.0});
          ++count[out];
        }
  auto timed = [&](const SideTerm& term) { return known(signedArrival(term.from, scene, setup, term.in_edge)); };
  for (SideTerm& term : terms)
    if (!timed(term) && (known(signedArrival(term.from, scene, setup, 1 - term.in_edge)) ||
                         !known(slack(term.from, scene, setup))))
      term.offset = kInf;
  if (count[0] < 2 && count[1] < 2) return;

  // estimated arrival along each way
  const Pin& p = current.pins[pin];
  const Master* master = p.cell >= 0 ? masters[p.cell] : nullptr;
  if (!master) return;
  const Scene& sc = current.scenes[scene];
  double load = loadAt(pin, scene, !setup);
  std::vector<double> estimate(terms.size(), kNone), share(terms.size(), 0.0);
  std::map<int, ArcTiming> timing;
  for (size_t k = 0; k < terms.size(); ++k) {
    const SideTerm& term = terms[k];
    if (term.offset == kInf || !timed(term) || count[term.out_edge] < 2) continue;
    auto found = timing.find(term.from);
    if (found == timing.end())
      found = timing.emplace(term.from, arcTiming(*master, sc.corner, current.pins[term.from].port_name, p.port_name,
                                                  slewAt(term.from, scene), load)).first;
    const ArcTiming& arc = found->second;
    if (!arc.found[term.out_edge]) continue;
    double delay = setup ? arc.delay_max[term.out_edge] * sc.cell_late : -arc.delay_min[term.out_edge] * sc.cell_early;
    estimate[k] = signedArrival(term.from, scene, setup, term.in_edge) + delay;
    share[k] = kSideShare * std::fabs(delay);
  }

  // A single-output cell whose arcs into this edge are all unate gives every path through a
  // fan-in edge the same required time here, so the fan-ins' slacks differ by exactly the
  // distance between their ways
  bool exact_cell = confirm_side_ways && p.cell >= 0 && edge_slacks;
  if (exact_cell) {
    int outputs = 0;
    for (int other : current.cells[p.cell].pins) outputs += isOutput(other) ? 1 : 0;
    exact_cell = outputs == 1;
  }

  for (int out = 0; out < 2; ++out) {
    if (count[out] < 2) continue;
    double reference = -kInf;
    int from_edge = 0;
    int listed = listedFanin(pin, scene, setup, out, from_edge);
    for (size_t k = 0; k < terms.size(); ++k) {
      const SideTerm& term = terms[k];
      if (term.out_edge != out || !known(estimate[k])) continue;
      if (listed >= 0 ? term.from == listed && term.in_edge == from_edge : estimate[k] > reference)
        reference = estimate[k];
    }
    if (reference == -kInf) continue;

    // the lowest fan-in slack on this edge, where every way into it is unate and has a slack
    double lowest = kInf;
    bool exact = exact_cell;
    for (size_t k = 0; k < terms.size() && exact; ++k) {
      const SideTerm& term = terms[k];
      if (term.out_edge != out || term.offset == kInf) continue;
      const Link* link = nullptr;
      for (const Link& candidate : fanin[pin])
        if (candidate.pin == term.from) link = &candidate;
      double value = edgeSlack(term.from, scene, setup, term.in_edge);
      if (!link || link->mask == kBoth || !known(value)) exact = false;
      else lowest = std::min(lowest, value);
    }

    for (size_t k = 0; k < terms.size(); ++k) {
      SideTerm& term = terms[k];
      if (term.out_edge != out || !known(estimate[k])) continue;
      term.offset = std::max(0.0, reference - estimate[k] - kSideMargin - share[k]);

      // Where the slacks confirm the estimate, the margin is dropped. The estimate still caps the
      // offset, because a committed change moves arrivals but leaves a side pin's slack at its bound.
      if (exact && lowest < kInf) {
        double confirmed = std::min(edgeSlack(term.from, scene, setup, term.in_edge) - lowest, reference - estimate[k]);
        term.offset = std::max(term.offset, confirmed);
      }
    }
  }
}

// New arrivals through the changed cone, in topological order, for one scene and the check it is
// judged for. Each pin's arrival moves by the largest change over the ways into it, where a way's
// change is its fan-in's change plus the change of the arc, less the way's offset below the pin's
// arrival. An endpoint's slack then moves by its arrival change, and its own check's change is a
// local change at the pin. Arrivals are kept with the sign of the check, so a positive change
// loses slack for setup and for hold alike. With the cut-off, a pin where every path that a change
// reached is at or above the safe level is not followed past the last changed arc.
WalkResult Predictor::State::arrivalWalk(const EditModel& model, int scene, bool setup, bool cut_off) const {
  WalkResult result;
  const ScenePerturbation& perturbation = model.scenes[scene];
  ++walk_id;
  walk_touched.clear();

  // index the changed arcs by their end
  struct Changed {
    int from;
    bool composite;
    double loss[2];
  };
  std::unordered_map<int, std::vector<Changed>> into;
  std::unordered_map<int, std::vector<int>> composite_from;
  for (const auto& [arc, loss] : perturbation.arcs)
    into[arc.second].push_back({arc.first, false, {loss.edge(setup, 0), loss.edge(setup, 1)}});
  for (const auto& [arc, loss] : perturbation.composite) {
    into[arc.second].push_back({arc.first, true, {loss.edge(setup, 0), loss.edge(setup, 1)}});
    composite_from[arc.first].push_back(arc.second);
  }

  using Entry = std::pair<double, int>;
  std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> queue;
  double last_target = -kInf;
  auto push = [&](int pin) {
    if (walk_queued[pin] == walk_id) return;
    walk_queued[pin] = walk_id;
    queue.emplace(level[pin], pin);
  };
  auto target = [&](int pin) {
    push(pin);
    last_target = std::max(last_target, level[pin]);
  };
  for (const auto& [pin, arcs] : into) target(pin);
  for (const auto& [pin, loss] : perturbation.local) target(pin);

  double safe = setup ? 0.0 : std::max(0.0, hold_guard);
  auto change = [&](int pin, int edge) { return walk_stamp[pin] == walk_id ? walk_delta[2 * pin + edge] : 0.0; };
  std::vector<SideTerm> driver_terms;

  while (!queue.empty()) {
    int pin = queue.top().second;
    queue.pop();
    if (walk_stamp[pin] == walk_id) continue;
    walk_stamp[pin] = walk_id;
    walk_delta[2 * pin] = walk_delta[2 * pin + 1] = 0;
    walk_touched.push_back(pin);
    if (++result.visited > kVisitLimit) {
      result.aborted = true;
      return result;
    }

    // An edge with an arrival carries a timed path. A pin with a slack but no arrival on
    // either edge is a gap in the data.
    bool timed[2];
    for (int edge = 0; edge < 2; ++edge) timed[edge] = known(signedArrival(pin, scene, setup, edge));
    if (!timed[0] && !timed[1] && known(slack(pin, scene, setup))) {
      result.missing = true;
      return result;
    }

    double worst[2] = {-kInf, -kInf};
    auto way = [&](int out, double value) { worst[out] = std::max(worst[out], value); };
    auto found = into.find(pin);
    auto lossFrom = [&](int from) -> const double* {
      if (found == into.end()) return nullptr;
      for (const Changed& entry : found->second)
        if (entry.from == from && !entry.composite) return entry.loss;
      return nullptr;
    };
    if (!replaced(pin)) {
      // the netlist's ways in, then changed arcs that the netlist graph does not hold
      sideOffsets(pin, scene, setup, side_terms);
      for (const SideTerm& term : side_terms) {
        if (term.offset == kInf) continue;
        const double* loss = lossFrom(term.from);
        way(term.out_edge, change(term.from, term.in_edge) + (loss ? loss[term.out_edge] : 0.0) - term.offset);
      }
      if (found != into.end()) {
        for (const Changed& entry : found->second) {
          bool linked = std::any_of(fanin[pin].begin(), fanin[pin].end(),
                                    [&](const Link& link) { return link.pin == entry.from; });
          if (linked) continue;
          for (int out = 0; out < 2; ++out)
            for (int in = 0; in < 2; ++in) way(out, change(entry.from, in) + entry.loss[out]);
        }
      }
    } else if (found != into.end()) {
      // A moved load arrives through the new cells only. Ways from a cloned cell's inputs keep
      // their offsets at the original output.
      int original = fanin[pin].size() == 1 ? fanin[pin].front().pin : -1;
      if (original >= 0) sideOffsets(original, scene, setup, driver_terms);
      for (const Changed& entry : found->second) {
        for (int out = 0; out < 2; ++out) {
          for (int in = 0; in < 2; ++in) {
            double offset = 0;
            if (original >= 0 && entry.from != original)
              for (const SideTerm& term : driver_terms)
                if (term.from == entry.from && term.in_edge == in && term.out_edge == out) offset = term.offset;
            if (offset == kInf) continue;
            way(out, change(entry.from, in) + entry.loss[out] - offset);
          }
        }
      }
    }

    // a change at the pin itself reaches every path through it
    auto local = perturbation.local.find(pin);
    bool carries = false, safe_everywhere = true;
    for (int edge = 0; edge < 2; ++edge) {
      double value = worst[edge] == -kInf ? 0.0 : worst[edge];
      if (local != perturbation.local.end()) value += local->second.edge(setup, edge);
      if (!timed[edge]) value = 0;
      walk_delta[2 * pin + edge] = value;
      if (std::fabs(value) <= kNegligible) continue;
      carries = true;
      safe_everywhere &= edgeSlack(pin, scene, setup, edge) - std::max(0.0, value) >= safe;
    }
    if (!carries) continue;

    // an edge without a timed path takes the pin's worst, as in the snapshot
    if (is_endpoint[pin]) {
      std::array<double, 2> slacks;
      double worst_edge = kNone;
      for (int edge = 0; edge < 2; ++edge) {
        slacks[edge] = timed[edge] ? edgeSlack(pin, scene, setup, edge) - walk_delta[2 * pin + edge] : kNone;
        worst_edge = std::min(worst_edge, slacks[edge]);
      }
      for (int edge = 0; edge < 2; ++edge)
        if (!timed[edge]) slacks[edge] = worst_edge;
      result.endpoints.emplace_back(pin, slacks);
    }

    if (cut_off && safe_everywhere && level[pin] > last_target) continue;
    for (const Link& link : fanout[pin])
      if (!replaced(link.pin)) push(link.pin);
    auto composites = composite_from.find(pin);
    if (composites != composite_from.end())
      for (int next : composites->second) push(next);
  }
  return result;
}

// Moves the arrivals of every pin the last walk changed
void Predictor::State::commitArrivals(int scene, bool setup) {
  for (int pin : walk_touched) {
    for (int edge = 0; edge < 2; ++edge) {
      double value = arrival_table[2 * scene + edge][pin];
      double moved = walk_delta[2 * pin + edge];
      if (known(value) && moved != 0) setArrival(pin, scene, edge, value + (setup ? moved : -moved));
    }
  }
}

void Predictor::State::setEndpointSlacks(int pin, int scene, bool setup, const std::array<double, 2>& values) {
  std::multiset<double>& endpoint_values = setup ? setup_values[scene] : hold_values[scene];
  auto found = endpoint_values.find(slack(pin, scene, setup));
  if (found != endpoint_values.end()) endpoint_values.erase(found);
  endpoint_values.insert(std::min(values[0], values[1]));
  setSlacks(pin, scene, setup, values[0], values[1]);
}

// ---------------------------------------------------------------------------------------------
// Prediction and commit

Prediction Predictor::State::predict(const Edit& edit, bool commit_mode, EditModel* keep) {
  Prediction prediction;
  EditModel edit_model = model(edit);
  prediction.added_area = edit_model.added_area;
  size_t scene_count = current.scenes.size();
  prediction.tns_setup = tns_setup;
  prediction.wns_setup = wns_setup;
  prediction.tns_hold = tns_hold;
  prediction.wns_hold = wns_hold;
  if (!edit_model.valid) {
    prediction.valid = false;
    prediction.note = edit_model.note;
    return prediction;
  }

  ++replaced_id;
  any_replaced = !edit_model.replaced.empty();
  for (int pin : edit_model.replaced) replaced_stamp[pin] = replaced_id;

  std::map<std::pair<int, int>, PinEffect> effects;
  auto effect = [&](int pin, int scene) -> PinEffect& {
    PinEffect& entry = effects[{pin, scene}];
    if (entry.pin < 0) {
      const Pin& p = current.pins[pin];
      entry.pin = pin;
      entry.scene = scene;
      entry.setup_slack = p.setup_slack[scene];
      entry.hold_slack = p.hold_slack[scene];
      entry.max_slew = p.max_slew[scene];
      entry.max_cap = p.max_cap[scene];
    }
    return entry;
  };

  for (size_t s = 0; s < scene_count; ++s) {
    int scene = static_cast<int>(s);
    const ScenePerturbation& perturbation = edit_model.scenes[s];
    for (bool setup : {true, false}) {
      ++stamp;
      BoundResult bound = forward(edit_model, scene, setup, !commit_mode && edit.watch.empty());
      prediction.visited += bound.visited;
      if (bound.aborted) {
        prediction.valid = false;
        prediction.note = "the changed cone is too large to bound";
        return prediction;
      }
      std::map<int, double> after(bound.endpoints.begin(), bound.endpoints.end());

      // credit along listed paths whose worst slack is still their endpoint's
      std::set<int> affected;
      auto collect = [&](int pin) {
        for (const auto& [path, point] : paths_at[pin])
          if (current.paths[path].scene == scene && current.paths[path].setup == setup) affected.insert(path);
      };
      for (const auto& [arc, loss] : perturbation.arcs) collect(arc.second);
      for (const auto& [arc, loss] : perturbation.composite) collect(arc.second);
      for (const auto& [pin, loss] : perturbation.local) collect(pin);

      AnalysisUpdate update;
      std::map<int, double> credited;
      for (int path : affected) {
        double loss = pathLoss(edit_model, scene, setup, path);
        if (std::isnan(loss)) continue;
        double value = path_slack[path] - loss;
        update.paths.emplace_back(path, value);
        int endpoint = current.paths[path].endpoint;
        int path_edge = current.paths[path].points.back().edge == 'f' ? 1 : 0;
        if (std::fabs(edgeSlack(endpoint, scene, setup, path_edge) - path_slack[path]) > kCreditTolerance) continue;

        // The endpoint's other paths, changed or not, still bound it. Where the walk stopped
        // short of the endpoint, the other edge keeps its old slack.
        double bound = kInf;
        for (int edge = 0; edge < 2; ++edge) {
          if (forward_stamp[endpoint] != stamp) {
            if (edge_slacks && edge != path_edge) bound = std::min(bound, edgeSlack(endpoint, scene, setup, edge));
            continue;
          }
          if (forward_active[2 * endpoint + edge]) bound = std::min(bound, forward_bound[2 * endpoint + edge]);
          bound = std::min(bound, forward_unchanged[2 * endpoint + edge]);
        }
        after[endpoint] = std::min(value, bound);
      }

      // Where the snapshot gives arrivals, the check a scene is judged for is also walked by
      // arrival, and an endpoint takes the higher of the two values. The bound is a floor drawn
      // from the pins' slacks downstream, and the walk, drawn from the arrivals upstream, sees
      // the gains that the bound misses. The bound alone judges a cone in which a pin has a
      // slack but no arrival.
      WalkResult walk;
      bool by_arrival = arrivalCheck(scene, setup);
      if (by_arrival) {
        walk = arrivalWalk(edit_model, scene, setup, !commit_mode && edit.watch.empty());
        prediction.visited += walk.visited;
        if (walk.aborted) {
          prediction.valid = false;
          prediction.note = "the changed cone is too large to bound";
          return prediction;
        }
        by_arrival = !walk.missing;
      }

      // An endpoint that the bound did not reach lies behind pins whose paths stayed at or
      // above the safe level or moved by a negligible amount
      if (by_arrival) {
        double safe = setup ? 0.0 : std::max(0.0, hold_guard);
        for (const auto& [pin, values] : walk.endpoints) {
          double value = std::min(values[0], values[1]);
          auto found = after.find(pin);
          double bound = found != after.end() ? found->second : std::min(slack(pin, scene, setup), safe);
          after[pin] = std::max(bound, value);
        }
      }

      // watched pins that are not endpoints take the bound over every path through them
      for (int pin : edit.watch) {
        if (pin < 0 || pin >= static_cast<int>(current.pins.size()) || is_endpoint[pin] || forward_stamp[pin] != stamp) continue;
        double lowest = kInf;
        for (int edge = 0; edge < 2; ++edge) {
          double changed = forward_loss[2 * pin + edge] > -kInf ? forward_bound[2 * pin + edge] : kInf;
          lowest = std::min(lowest, std::min(changed, forward_unchanged[2 * pin + edge]));
        }
        if (lowest < kInf && known(slack(pin, scene, setup)))
          (setup ? effect(pin, scene).setup_slack : effect(pin, scene).hold_slack) = lowest;
      }

      // record endpoint effects
      for (const auto& [pin, value] : after) {
        PinEffect& entry = effect(pin, scene);
        (setup ? entry.setup_slack : entry.hold_slack) = value;
        double old_value = slack(pin, scene, setup);
        double& tns = setup ? prediction.tns_setup[s] : prediction.tns_hold[s];
        tns += std::min(0.0, value) - std::min(0.0, old_value);
      }
      {
        // WNS: the smallest unchanged value, or a new one
        const std::multiset<double>& values = setup ? setup_values[s] : hold_values[s];
        std::multiset<double> skipped;
        double smallest = kNone;
        for (const auto& [pin, value] : after) {
          skipped.insert(slack(pin, scene, setup));
          smallest = std::min(smallest, value);
        }
        for (double value : values) {
          auto match = skipped.find(value);
          if (match != skipped.end()) {
            skipped.erase(match);
            continue;
          }
          smallest = std::min(smallest, value);
          break;
        }
        (setup ? prediction.wns_setup[s] : prediction.wns_hold[s]) = smallest;
      }

      if (commit_mode) {
        backward(edit_model, scene, setup);

        // Each endpoint edge that the walk reached takes the higher of the bound and its
        // arrival. One that the walk did not reach takes the bound, as the prediction did, so
        // that a loss only the bound sees is never dropped from the committed state.
        std::map<int, std::array<double, 2>> by_walk;
        if (by_arrival)
          for (const auto& [pin, values] : walk.endpoints) by_walk[pin] = values;
        commitAnalysis(scene, setup, update);
        if (by_arrival) {
          for (auto& [pin, values] : by_walk) {
            for (int edge = 0; edge < 2; ++edge)
              values[edge] = std::max(values[edge], edgeSlack(pin, scene, setup, edge));
            setEndpointSlacks(pin, scene, setup, values);
          }
          commitArrivals(scene, setup);
        }
      }
    }

    // electrical effects
    for (const auto& [pin, electrical] : perturbation.electrical) {
      PinEffect& entry = effect(pin, scene);
      entry.slew = electrical.slew;
      entry.cap = electrical.cap;
      if (known(electrical.max_slew)) entry.max_slew = electrical.max_slew;
      if (known(electrical.max_cap)) entry.max_cap = electrical.max_cap;
    }
    for (const PinEffect& entry : perturbation.new_pins) prediction.effects.push_back(entry);
  }
  for (auto& [key, entry] : effects) prediction.effects.push_back(entry);
  if (keep) *keep = std::move(edit_model);
  return prediction;
}

// New slack of every pin the two bounds touched, per edge at the pin. For each edge, either of
//   min(V, U) - L+   (prefix bound over every path, less the largest loss after the pin)
//   min(S, W) - D+   (suffix bound, less the largest loss before the pin)
// holds for every path through the pin on that edge, so the edge takes the better of the two and
// the pin's worst slack is the worse edge. The prefix bound may lie above the old value, where
// every path that could have been worse took a gain. A clock pin keeps at most its old value,
// because its slack describes the network.
void Predictor::State::commitAnalysis(int scene, bool setup, const AnalysisUpdate& update) {
  std::unordered_map<int, std::array<double, 2>> updates;
  auto fActive = [&](int pin, int edge) { return forward_stamp[pin] == stamp && forward_active[2 * pin + edge]; };
  auto bActive = [&](int pin, int edge) { return backward_stamp[pin] == stamp && backward_active[2 * pin + edge]; };
  auto prefixLoss = [&](int pin, int edge) {
    return fActive(pin, edge) ? std::max(0.0, forward_loss[2 * pin + edge]) : 0.0;
  };
  auto suffixLoss = [&](int pin, int edge) {
    return bActive(pin, edge) ? std::max(0.0, backward_loss[2 * pin + edge]) : 0.0;
  };

  auto consider = [&](int pin) {
    if (!known(slack(pin, scene, setup)) || updates.count(pin)) return;
    bool seen = forward_stamp[pin] == stamp;
    std::array<double, 2> values{kInf, kInf};
    for (int edge = 0; edge < 2; ++edge) {
      double old_value = edgeSlack(pin, scene, setup, edge);
      double prefix = old_value;
      if (seen) {
        double changed = forward_loss[2 * pin + edge] > -kInf ? forward_bound[2 * pin + edge] : kInf;
        double all = std::min(changed, forward_unchanged[2 * pin + edge]);
        if (all < kInf) prefix = all;
      }
      double suffix = bActive(pin, edge) ? std::min(old_value, backward_bound[2 * pin + edge]) : old_value;
      values[edge] = std::max(prefix - suffixLoss(pin, edge), suffix - prefixLoss(pin, edge));
      if (is_clock[pin]) values[edge] = std::min(values[edge], old_value);
    }
    updates[pin] = values;
  };
  for (int pin : forward_touched) consider(pin);
  for (int pin : backward_touched) consider(pin);

  // Listed paths that stay the worst through their pins on their edge carry their new slack, at
  // the pins after the change, where the paths that did not change are bounded too. A pin before
  // it keeps its value, because its other paths need not pass the change. Without edge slacks the
  // credit covers both edges and takes both edges' bounds.
  std::map<std::pair<int, int>, double> credited;  // pin and edge
  for (const auto& [path, value] : update.paths) {
    double old_path = path_slack[path];
    for (const PathPoint& point : current.paths[path].points) {
      int pin = point.pin, path_edge = point.edge == 'f' ? 1 : 0;
      double old_value = edgeSlack(pin, scene, setup, path_edge);
      if (!known(old_value) || std::fabs(old_value - old_path) > kCreditTolerance) continue;
      if (forward_stamp[pin] != stamp) continue;
      double candidate = value;
      for (int edge = 0; edge < 2; ++edge) {
        if (edge_slacks && edge != path_edge) continue;
        if (fActive(pin, edge)) candidate = std::min(candidate, forward_bound[2 * pin + edge] - suffixLoss(pin, edge));
        candidate = std::min(candidate, forward_unchanged[2 * pin + edge] - suffixLoss(pin, edge));
        if (bActive(pin, edge)) candidate = std::min(candidate, backward_bound[2 * pin + edge] - prefixLoss(pin, edge));
      }
      auto key = std::make_pair(pin, edge_slacks ? path_edge : 0);
      auto found = credited.find(key);
      credited[key] = found == credited.end() ? candidate : std::min(found->second, candidate);
    }
  }
  for (const auto& [key, value] : credited) {
    auto found = updates.find(key.first);
    if (found == updates.end())
      found = updates.emplace(key.first, std::array<double, 2>{edgeSlack(key.first, scene, setup, 0),
                                                               edgeSlack(key.first, scene, setup, 1)}).first;
    if (edge_slacks)
      found->second[key.second] = value;
    else
      found->second = {value, value};
  }
  for (const auto& [path, value] : update.paths) path_slack[path] = value;

  // apply
  for (const auto& [pin, values] : updates) {
    if (current.pins[pin].endpoint) {
      std::multiset<double>& endpoint_values = setup ? setup_values[scene] : hold_values[scene];
      auto found = endpoint_values.find(slack(pin, scene, setup));
      if (found != endpoint_values.end()) endpoint_values.erase(found);
      endpoint_values.insert(std::min(values[0], values[1]));
    }
    setSlacks(pin, scene, setup, values[0], values[1]);
  }
}

void Predictor::State::resizeScratch() {
  size_t count = current.pins.size();
  forward_stamp.resize(count, 0);
  backward_stamp.resize(count, 0);
  forward_bound.resize(2 * count, 0);
  forward_loss.resize(2 * count, 0);
  backward_bound.resize(2 * count, 0);
  backward_loss.resize(2 * count, 0);
  forward_active.resize(2 * count, 0);
  forward_unchanged.resize(2 * count, 0);
  backward_active.resize(2 * count, 0);
  paths_at.resize(count);
  fanout.resize(count);
  fanin.resize(count);
  level.resize(count, 0);
  replaced_stamp.resize(count, 0);
  size_t known_pins = is_clock.size();
  is_clock.resize(count, 0);
  is_endpoint.resize(count, 0);
  untimed.resize(count, 0);
  queued_stamp.resize(count, 0);
  marked_stamp.resize(count, 0);
  for (size_t p = known_pins; p < count; ++p) {
    is_clock[p] = current.pins[p].clock;
    is_endpoint[p] = current.pins[p].endpoint;
    if (known_pins > 0 || is_clock[p]) continue;
    const Pin& pin = current.pins[p];
    for (size_t s = 0; s < current.scenes.size() && s < 32; ++s)
      if (!known(pin.setup_slack[s]) && !known(pin.hold_slack[s])) untimed[p] |= 1u << s;
  }
  walk_stamp.resize(count, 0);
  walk_queued.resize(count, 0);
  walk_delta.resize(2 * count, 0);
  if (arrivals) {
    arrival_table.resize(2 * current.scenes.size());
    for (size_t s = 0; s < current.scenes.size(); ++s) {
      for (int edge = 0; edge < 2; ++edge) {
        std::vector<double>& table = arrival_table[2 * s + edge];
        size_t from = table.size();
        table.resize(count);
        for (size_t p = from; p < count; ++p) table[p] = current.pins[p].arrival[s][edge];
      }
    }
  }
  slack_table.resize(2 * current.scenes.size());
  edge_table.resize(4 * current.scenes.size());
  for (size_t s = 0; s < current.scenes.size(); ++s) {
    for (int check = 0; check < 2; ++check) {
      std::vector<double>& table = slack_table[2 * s + check];
      size_t from = table.size();
      table.resize(count);
      for (size_t p = from; p < count; ++p)
        table[p] = check == 0 ? current.pins[p].setup_slack[s] : current.pins[p].hold_slack[s];

      // a pin without edge values (one of a committed cell) takes its worst slack on both edges
      for (int edge = 0; edge < 2; ++edge) {
        std::vector<double>& edges = edge_table[4 * s + 2 * check + edge];
        edges.resize(count);
        for (size_t p = from; p < count; ++p) {
          const auto& given = check == 0 ? current.pins[p].setup_edge_slack : current.pins[p].hold_edge_slack;
          edges[p] = s < given.size() ? given[s][edge] : table[p];
        }
      }
    }
  }
}

// Netlist change of a committed edit. New pins take the worst slack over the loads they now
// drive, because every path through them continues to one of those loads.
void Predictor::State::applyStructure(const Edit& edit, const EditModel& model) {
  size_t scene_count = current.scenes.size();
  auto newName = [&](const std::vector<std::string>& names, size_t k, const char* kind) {
    if (k < names.size() && !names[k].empty()) return names[k];
    return "eco_predicted_" + std::string(kind) + std::to_string(invented++);
  };
  auto electricalOf = [&](size_t scene, const std::string& name, PinEffect& out) {
    for (const PinEffect& entry : model.scenes[scene].new_pins)
      if (entry.new_pin == name) out = entry;
  };
  auto addPin = [&](const std::string& port, int cell, int net, const std::string& direction, Point point,
                    const std::string& local_name) {
    Pin pin;
    pin.name = current.cells[cell].name + "/" + port;
    pin.port_name = port;
    pin.direction = direction;
    pin.cell = cell;
    pin.net = net;
    pin.x = point.x;
    pin.y = point.y;
    pin.setup_slack.assign(scene_count, kNone);
    pin.hold_slack.assign(scene_count, kNone);
    pin.setup_edge_slack.assign(scene_count, {kNone, kNone});
    pin.hold_edge_slack.assign(scene_count, {kNone, kNone});
    if (arrivals) pin.arrival.assign(scene_count, {kNone, kNone});
    pin.slew.assign(scene_count, kNone);
    pin.max_slew.assign(scene_count, kNone);
    pin.cap.assign(scene_count, kNone);
    pin.max_cap.assign(scene_count, kNone);
    for (size_t s = 0; s < scene_count; ++s) {
      PinEffect entry;
      electricalOf(s, local_name, entry);
      pin.slew[s] = entry.slew;
      pin.max_slew[s] = entry.max_slew;
      if (direction == "output") {
        pin.cap[s] = entry.cap;
        pin.max_cap[s] = entry.max_cap;
      }
    }
    int index = static_cast<int>(current.pins.size());
    current.pin_index[pin.name] = index;
    current.cells[cell].pins.push_back(index);
    current.pins.push_back(std::move(pin));
    resizeScratch();
    return index;
  };
  auto addCell = [&](const EditModel::NewCell& spec, const std::string& name) {
    Cell cell;
    cell.name = name;
    cell.master = spec.master->name;
    cell.orient = "N";
    cell.status = "PLACED";
    cell.kind = "logic";
    cell.x = spec.x;
    cell.y = spec.y;
    int index = static_cast<int>(current.cells.size());
    current.cell_index[name] = index;
    current.cells.push_back(std::move(cell));
    masters.push_back(spec.master);
    return index;
  };
  auto addNet = [&](const std::string& name) {
    Net net;
    net.name = name;
    int index = static_cast<int>(current.nets.size());
    current.net_index[name] = index;
    current.nets.push_back(std::move(net));
    return index;
  };
  auto connect = [&](int from, int to, unsigned char mask) {
    fanout[from].push_back({to, mask});
    fanin[to].push_back({from, mask});
  };
  auto disconnect = [&](int from, int to) {
    auto& out = fanout[from];
    out.erase(std::remove_if(out.begin(), out.end(), [&](const Link& link) { return link.pin == to; }), out.end());
    auto& in = fanin[to];
    in.erase(std::remove_if(in.begin(), in.end(), [&](const Link& link) { return link.pin == from; }), in.end());
  };
  // Edge by edge where the inversions between the pin and the loads are known (flip 0 or 1),
  // otherwise the worst edge of the loads on both edges (flip -1)
  auto worstOver = [&](const std::vector<int>& loads, int target, int flip) {
    for (size_t s = 0; s < scene_count; ++s) {
      for (bool setup : {true, false}) {
        double edges[2] = {kNone, kNone};
        for (int load : loads) {
          const Pin& p = current.pins[load];
          const std::array<double, 2>& given = setup ? p.setup_edge_slack[s] : p.hold_edge_slack[s];
          for (int e = 0; e < 2; ++e)
            edges[e] = std::min(edges[e], flip < 0 ? std::min(given[0], given[1]) : given[e ^ flip]);
        }
        setSlacks(target, static_cast<int>(s), setup, edges[0], edges[1]);
      }
    }
  };
  // New pins take the latest arrival (the earliest for hold) of the pins they stand for, on either
  // edge, wherever they carry a timed path
  auto arrivalOver = [&](const std::vector<int>& sources, int target) {
    if (!arrivals) return;
    for (size_t s = 0; s < scene_count; ++s) {
      int scene = static_cast<int>(s);
      bool setup = current.scenes[s].check == "setup";
      double worst = -kInf;
      for (int source : sources)
        for (int e = 0; e < 2; ++e) {
          double value = signedArrival(source, scene, setup, e);
          if (known(value)) worst = std::max(worst, value);
        }
      for (int e = 0; e < 2; ++e) {
        bool timed = known(edgeSlack(target, scene, setup, e)) && worst > -kInf;
        setArrival(target, scene, e, timed ? (setup ? worst : -worst) : kNone);
      }
    }
  };
  std::vector<int> moved(edit.moved_loads.begin(), edit.moved_loads.end());
  std::sort(moved.begin(), moved.end());
  moved.erase(std::unique(moved.begin(), moved.end()), moved.end());

  if (edit.kind == Edit::VtSwap || edit.kind == Edit::Resize) {
    current.cells[edit.cell].master = edit.new_master;
    masters[edit.cell] = library->master(edit.new_master);
    return;
  }

  // the sink's clock pin changes nets and takes its predicted arrival
  if (edit.kind == Edit::ClockTap) {
    Pin& pin = current.pins[edit.pin_a];
    Net& old_net = current.nets[pin.net];
    Net& new_net = current.nets[edit.net];
    old_net.loads.erase(std::remove(old_net.loads.begin(), old_net.loads.end(), edit.pin_a), old_net.loads.end());
    if (old_net.driver >= 0) disconnect(old_net.driver, edit.pin_a);
    new_net.loads.push_back(edit.pin_a);
    if (new_net.driver >= 0) connect(new_net.driver, edit.pin_a, kSame);
    pin.net = edit.net;
    ClockPin& entry = current.clock[current.clock_of_pin.at(edit.pin_a)];
    for (size_t s = 0; s < scene_count && s < model.clock_after.size(); ++s) {
      entry.late[s] = model.clock_after[s][0];
      entry.early[s] = model.clock_after[s][1];
      entry.slew[s] = model.clock_after[s][2];
      pin.slew[s] = model.clock_after[s][2];
    }
    return;
  }

  // the two pins trade ports, names and places, and keep their nets and timing
  if (edit.kind == Edit::PinSwap) {
    Pin& a = current.pins[edit.pin_a];
    Pin& b = current.pins[edit.pin_b];
    std::swap(a.port_name, b.port_name);
    std::swap(a.name, b.name);
    std::swap(a.x, b.x);
    std::swap(a.y, b.y);
    current.pin_index[a.name] = edit.pin_a;
    current.pin_index[b.name] = edit.pin_b;
    return;
  }

  if (edit.kind == Edit::Buffer || edit.kind == Edit::Delay) {
    int split = edit.net;
    int driver = current.nets[split].driver;
    double low = level[driver], high = kInf;
    for (int load : moved) high = std::min(high, level[load]);
    if (high == kInf || high <= low) high = low + 1;
    double step = (high - low) / (2.0 * model.new_cells.size() + 1);

    // take the moved loads off the split net
    std::vector<int>& loads = current.nets[split].loads;
    loads.erase(std::remove_if(loads.begin(), loads.end(),
                               [&](int pin) { return std::binary_search(moved.begin(), moved.end(), pin); }),
                loads.end());
    for (int load : moved) disconnect(driver, load);

    int previous_net = split, previous_driver = driver;
    for (size_t k = 0; k < model.new_cells.size(); ++k) {
      const EditModel::NewCell& spec = model.new_cells[k];
      int cell = addCell(spec, newName(edit.new_cells, k, "c"));
      int net = addNet(newName(edit.new_nets, k, "n"));
      Point in_point = pinPosition(current, spec.master->name, spec.in_port, spec.x, spec.y, spec.master->width);
      Point out_point = pinPosition(current, spec.master->name, spec.out_port, spec.x, spec.y, spec.master->width);
      int in = addPin(spec.in_port, cell, previous_net, "input", in_point, std::to_string(k) + "/" + spec.in_port);
      int out = addPin(spec.out_port, cell, net, "output", out_point, std::to_string(k) + "/" + spec.out_port);
      current.nets[previous_net].loads.push_back(in);
      current.nets[net].driver = out;
      connect(previous_driver, in, kSame);
      connect(in, out, spec.master->is_inverter ? kOpposite : kSame);
      level[in] = low + step * (2 * k + 1);
      level[out] = low + step * (2 * k + 2);
      previous_net = net;
      previous_driver = out;
    }
    for (int load : moved) {
      current.nets[previous_net].loads.push_back(load);
      current.pins[load].net = previous_net;
      connect(previous_driver, load, kSame);
    }
    size_t first_cell = current.cells.size() - model.new_cells.size();
    int flip = 0;
    for (size_t k = model.new_cells.size(); k-- > 0;) {
      const Cell& cell = current.cells[first_cell + k];
      for (int pin : cell.pins)
        if (isOutput(pin)) worstOver(moved, pin, flip);
      flip ^= model.new_cells[k].master->is_inverter ? 1 : 0;
      for (int pin : cell.pins)
        if (!isOutput(pin)) worstOver(moved, pin, flip);
      for (int pin : cell.pins) arrivalOver(moved, pin);
    }
  } else if (edit.kind == Edit::Clone) {
    const EditModel::NewCell& spec = model.new_cells.front();
    int original = edit.cell;
    int out = -1;
    for (int pin : current.cells[original].pins)
      if (isOutput(pin)) out = pin;
    int split = current.pins[out].net;
    int cell = addCell(spec, newName(edit.new_cells, 0, "c"));
    int net = addNet(newName(edit.new_nets, 0, "n"));

    std::vector<int>& loads = current.nets[split].loads;
    loads.erase(std::remove_if(loads.begin(), loads.end(),
                               [&](int pin) { return std::binary_search(moved.begin(), moved.end(), pin); }),
                loads.end());
    for (int load : moved) disconnect(out, load);

    std::vector<int> original_pins = current.cells[original].pins;
    int clone_out = -1;
    std::vector<int> clone_inputs;
    for (int pin : original_pins) {
      std::string port = current.pins[pin].port_name;
      Point point = pinPosition(current, spec.master->name, port, spec.x, spec.y, spec.master->width);
      if (pin == out) {
        clone_out = addPin(port, cell, net, "output", point, "0/" + port);
        level[clone_out] = level[out];
        continue;
      }
      int input_net = current.pins[pin].net;
      double input_level = level[pin];
      int clone_in = addPin(port, cell, input_net, "input", point, "0/" + port);
      level[clone_in] = input_level;
      clone_inputs.push_back(clone_in);
      if (input_net >= 0) {
        current.nets[input_net].loads.push_back(clone_in);
        if (current.nets[input_net].driver >= 0) connect(current.nets[input_net].driver, clone_in, kSame);
      }
    }
    current.nets[net].driver = clone_out;
    for (const CellArc& arc : arcsOf(spec.master)) {
      int a = pinOf(cell, arc.from), b = pinOf(cell, arc.to);
      if (a >= 0 && b >= 0) connect(a, b, arc.mask);
    }
    for (int load : moved) {
      current.nets[net].loads.push_back(load);
      current.pins[load].net = net;
      connect(clone_out, load, kSame);
    }
    for (int pin : current.cells[cell].pins) worstOver(moved, pin, pin == clone_out ? 0 : -1);
    for (int pin : current.cells[cell].pins) {
      int twin = pin == clone_out ? out : pinOf(original, current.pins[pin].port_name);
      arrivalOver({twin}, pin);
    }
  }
}

// ---------------------------------------------------------------------------------------------
// Predictor

Predictor::Predictor(const Design& design, const Library& library)
    : design_(design), library_(library), state_(std::make_shared<State>()) {
  State& state = *state_;
  state.current = design;
  state.snapshot_loads.reserve(design.nets.size());
  for (const Net& net : design.nets) state.snapshot_loads.push_back(net.loads);
  state.library = &library;
  state.edge_slacks = design.edge_slacks;
  state.arrivals = design.arrivals;
  for (Pin& pin : state.current.pins) {
    if (state.arrivals && pin.arrival.size() != design.scenes.size())
      pin.arrival.assign(design.scenes.size(), {kNone, kNone});
    if (pin.setup_edge_slack.size() != design.scenes.size()) {
      pin.setup_edge_slack.clear();
      for (double value : pin.setup_slack) pin.setup_edge_slack.push_back({value, value});
    }
    if (pin.hold_edge_slack.size() != design.scenes.size()) {
      pin.hold_edge_slack.clear();
      for (double value : pin.hold_slack) pin.hold_edge_slack.push_back({value, value});
    }
  }
  state.hold_guard = design.option("hold_guard_ps", 5.0);

  state.masters.reserve(design.cells.size());
  for (const Cell& cell : design.cells) state.masters.push_back(library.master(cell.master));

  // wire RC of the three lowest routing layers; M1 carries a token capacitance in the rc file
  for (int corner = 0; corner < CornerCount; ++corner) {
    WireRc& rc = state.wire[corner];
    int taken = 0;
    for (const Layer& layer : design.layers) {
      if (layer.cap[corner] < 0.01 || taken == 3) continue;
      if (!taken) {
        rc.r_min = rc.r_max = layer.res[corner];
        rc.c_min = rc.c_max = layer.cap[corner];
      }
      rc.r_min = std::min(rc.r_min, layer.res[corner]);
      rc.r_max = std::max(rc.r_max, layer.res[corner]);
      rc.c_min = std::min(rc.c_min, layer.cap[corner]);
      rc.c_max = std::max(rc.c_max, layer.cap[corner]);
      ++taken;
    }
  }

  state.resizeScratch();
  state.buildGraph();

  // take an ideal clock's transition from the start points of the listed paths
  state.ideal_clock_slew.assign(design.scenes.size(), 0.0);
  for (const Path& path : design.paths) {
    if (path.points.empty() || path.scene < 0) continue;
    const PathPoint& first = path.points.front();
    if (state.is_clock[first.pin] && known(first.slew))
      state.ideal_clock_slew[path.scene] = std::max(state.ideal_clock_slew[path.scene], first.slew);
  }
  for (double& slew : state.ideal_clock_slew)
    if (slew <= 0) slew = kDefaultSlew;

  state.path_slack.reserve(design.paths.size());
  for (size_t p = 0; p < design.paths.size(); ++p) {
    state.path_slack.push_back(design.paths[p].slack);
    const std::vector<PathPoint>& points = design.paths[p].points;
    for (size_t k = 0; k < points.size(); ++k)
      state.paths_at[points[k].pin].emplace_back(static_cast<int>(p), static_cast<int>(k));
  }

  for (size_t p = 0; p < design.pins.size(); ++p)
    if (design.pins[p].endpoint) state.endpoints.push_back(static_cast<int>(p));
  state.computeFigures();
  size_t scene_count = design.scenes.size();
  state.setup_values.assign(scene_count, {});
  state.hold_values.assign(scene_count, {});
  for (int pin : state.endpoints) {
    for (size_t s = 0; s < scene_count; ++s) {
      if (known(design.pins[pin].setup_slack[s])) state.setup_values[s].insert(design.pins[pin].setup_slack[s]);
      if (known(design.pins[pin].hold_slack[s])) state.hold_values[s].insert(design.pins[pin].hold_slack[s]);
    }
  }
}

Prediction Predictor::predict(const Edit& edit) const { return state_->predict(edit, false, nullptr); }

void Predictor::commit(const Edit& edit, const Prediction& prediction) {
  if (!prediction.valid) throw StepError("an edit that could not be predicted was committed: " + prediction.note);
  State& state = *state_;
  EditModel model;
  Prediction full = state.predict(edit, true, &model);
  if (!full.valid) throw StepError("a committed edit could not be predicted again: " + full.note);

  // electrical state
  for (size_t s = 0; s < model.scenes.size(); ++s) {
    for (const auto& [pin, electrical] : model.scenes[s].electrical) {
      Pin& p = state.current.pins[pin];
      if (known(electrical.slew)) p.slew[s] = electrical.slew;
      if (known(electrical.cap)) p.cap[s] = electrical.cap;
      if (known(electrical.max_slew)) p.max_slew[s] = electrical.max_slew;
      if (known(electrical.max_cap)) p.max_cap[s] = electrical.max_cap;
    }
  }
  state.applyStructure(edit, model);
  state.computeFigures();
}

void Predictor::confirmSideWays(bool on) { state_->confirm_side_ways = on; }

double Predictor::setupSlack(int pin, int scene) const { return state_->current.pins[pin].setup_slack[scene]; }
double Predictor::holdSlack(int pin, int scene) const { return state_->current.pins[pin].hold_slack[scene]; }
double Predictor::slew(int pin, int scene) const { return state_->current.pins[pin].slew[scene]; }
double Predictor::cap(int pin, int scene) const { return state_->current.pins[pin].cap[scene]; }
double Predictor::tnsSetup(int scene) const { return state_->tns_setup[scene]; }
double Predictor::wnsSetup(int scene) const { return state_->wns_setup[scene]; }
double Predictor::tnsHold(int scene) const { return state_->tns_hold[scene]; }
double Predictor::wnsHold(int scene) const { return state_->wns_hold[scene]; }
const Design& Predictor::current() const { return state_->current; }

std::pair<double, double> Predictor::clockArrival(int pin, int scene) const {
  const Design& design = state_->current;
  auto found = design.clock_of_pin.find(pin);
  if (found == design.clock_of_pin.end()) return {kNone, kNone};
  return {design.clock[found->second].late[scene], design.clock[found->second].early[scene]};
}

std::vector<int> Predictor::endpointsThrough(int pin) const {
  const State& state = *state_;
  std::set<int> result;
  if (pin >= 0 && pin < static_cast<int>(state.paths_at.size()))
    for (const auto& [path, point] : state.paths_at[pin]) result.insert(state.current.paths[path].endpoint);
  if (pin >= 0 && pin < static_cast<int>(state.current.pins.size()) && state.current.pins[pin].endpoint)
    result.insert(pin);
  return std::vector<int>(result.begin(), result.end());
}

}  // namespace eco
