// Change planner
#include "eco/planner.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <iomanip>
#include <map>
#include <ostream>
#include <set>
#include <sstream>
#include <unordered_map>
#include <unordered_set>

#include "eco/error.h"

namespace eco {

const char* reasonName(Reason reason) {
  switch (reason) {
    case Reason::HoldSetupConflict: return "hold_setup_conflict";
    case Reason::NoRoom: return "no_room";
    case Reason::DontTouch: return "dont_touch";
    case Reason::AreaBudget: return "area_budget";
    case Reason::MacroPin: return "macro_pin";
    case Reason::ClockNetwork: return "clock_network";
    case Reason::NoLegalMove: return "no_legal_move";
    case Reason::NotRealised: return "not_realised";
  }
  return "no_legal_move";
}

double masterArea(const Design& design, const Library& library, const std::string& name) {
  auto geometry = design.masters.find(name);
  if (geometry != design.masters.end()) return geometry->second.width * geometry->second.height;
  const Master* master = library.master(name);
  return master ? master->area : -1.0;
}

double standardCellArea(const Design& design, const Library& library) {
  double area = 0;
  for (const auto& cell : design.cells) {
    if (cell.kind == "fill" || cell.kind == "tap" || cell.kind == "macro") continue;
    double own = masterArea(design, library, cell.master);
    if (own < 0) {
      throw InputError(design.folder + "/cells.tsv: instance " + cell.name + ": master " + cell.master +
                       " is in neither masters.tsv nor the Liberty files");
    }
    area += own;
  }
  return area;
}

namespace {

constexpr double kEps = 1e-3;       // ps, fF: smaller changes count as none
constexpr int kSetupTries = 8;      // accepted moves per setup endpoint
constexpr int kSetupCells = 8;      // cells of a path tried per setup move, by arc delay
constexpr double kRepeatWireCap = 3.0;  // fF of wire at the slow corner before a net gets a repeater or a clone of its own
// ps of slow TNS, both modes, that a repeater or an own clone must give. Each reroutes a long
// net, whose delay the prediction bounds only from the old route.
constexpr double kRepeatGain = 5.0;
constexpr int kElectricalTries = 16;
// shares of a new buffer's load limit that a cluster of a split may fill, and the detour of its star wire
constexpr double kClusterShares[] = {0.7, 0.45, 0.25};
constexpr double kClusterDetour = 1.3;
// fast hold slack above the guard below which a load counts as on a short path for a split
constexpr double kSplitHoldMargin = 60.0;
// a split's new input on a net over its slew limit may exceed the net's worst slew by this factor
constexpr double kSplitInputSlack = 1.02;
// fF that a step of a split must take off the driver when it leaves the worst pin as it was
constexpr double kSplitStepLoad = 1.0;
constexpr double kConeGain = 1.0;
// ps of slow TNS, both modes, that a like-pin swap must give in the cone. Both of its nets are
// rerouted, which moves their wire delays by a few ps on a small driver.
constexpr double kPinSwapGain = 5.0;
// Largest load count and slow-corner wire capacitance (fF, about 20 um of M2 or M3) of a net that a
// like-pin swap reroutes. In round 3 of runs/memctl-pinswap a swap rerouted a net of three loads
// and 7.0 fF, which came back at 11.3 fF and 12 ps later on the worst paths through it.
constexpr size_t kPinSwapLoads = 2;
constexpr double kPinSwapWireCap = 3.0;
constexpr double kConeHoldMargin = 30.0;  // ps of fast hold above the guard, about six swaps on one short path
constexpr double kSlowHoldRatio = 3.0;  // slow-corner delay change per ps at the fast corner, derates included   // ps of slow TNS, both modes, that a cone move must give
constexpr int kHoldTries = 4;
constexpr int kMaxChain = 8;        // delay cells in one insertion
constexpr int kSpeedupTries = 4;
constexpr int kChainRounds = 3;     // chains judged at one insertion point
constexpr double kMinGain = 0.5;    // ps a longer chain or another point must add to be preferred

double seconds(std::chrono::steady_clock::time_point since) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - since).count();
}

std::string fixed(double value, int digits = 1) {
  if (value == kNone) return "-";
  std::ostringstream out;
  out << std::fixed << std::setprecision(digits) << value;
  return out.str();
}

std::string coordinate(double value) {
  std::ostringstream out;
  out << std::fixed << std::setprecision(3) << value;
  return out.str();
}

// Candidates refused for each cause, while one violation is worked
struct Blockers {
  int candidates = 0;  // judged by the prediction or stopped by area or room
  int rules = 0, room = 0, area = 0;
  int dont_touch = 0, clock = 0;  // moves not generated
  bool conflict = false;
  std::string last_rule, last_room, conflict_detail;

  void add(const Blockers& other) {
    candidates += other.candidates;
    rules += other.rules;
    room += other.room;
    area += other.area;
    dont_touch += other.dont_touch;
    clock += other.clock;
    if (!other.last_rule.empty()) last_rule = other.last_rule;
    if (!other.last_room.empty()) last_room = other.last_room;
  }
};

struct Candidate {
  Edit edit;
  std::string kind;     // vt_swap, resize, buffer, clone, delay, pin_swap
  std::string purpose;  // setup, hold, slew, cap
  int target = -1;      // pin the move is made for
  int cell = -1;        // vt_swap, resize, clone
  const Master* from = nullptr;
  const Master* to = nullptr;           // vt_swap, resize, and the clone's master
  std::vector<const Master*> inserted;  // buffer and delay cells, first nearest the driver
  int net = -1;
  std::vector<int> loads;
  double target_x = 0, target_y = 0;
  double area = 0;
  std::vector<int> extra_depends;
  bool enabling = false;  // a swap on a violating path may be taken without a gain of its own
  double least_gain = 0;  // ps of slow TNS, both modes, the move must give
  std::vector<std::pair<long long, double>> losses;  // endpoint slack key and predicted loss
  std::unordered_map<long long, double> allowances;  // what each of those endpoints may lose

  // filled when judged
  Prediction prediction;
  SiteMap::Spot spot;
  double block_width = 0;
  double tns_gain = 0;
  std::string failed_rule;  // setup, hold, slew, cap, tns or invalid
  std::vector<RegionBound> bounds;
};

// One delay cell with its fast-corner gain and slow-corner cost, derates included
struct DelayUnit {
  const Master* master;
  double fast_gain, slow_gain, slow_cost;
};

struct Outcome {
  Blockers blockers;
  bool worked = false;
};

// Key of one pin in one scene for one kind of slack
long long slackKey(int pin, int scene, bool setup) {
  return (static_cast<long long>(pin) * 64 + scene) * 2 + (setup ? 1 : 0);
}

}  // namespace

struct Planner::Impl {
  const Design& d;
  const Design& start;
  const Library& lib;
  Predictor& pred;
  SiteMap& sites;
  PlanOptions opt;
  std::ostream& log;

  std::vector<int> slow_scenes, fast_scenes;
  std::vector<int> start_scene;      // start scene index per scene
  std::vector<double> start_wns;     // per scene, the mode's starting setup WNS
  std::vector<int> fast_twin;        // per scene, the fast scene of the same mode, or -1
  std::vector<int> start_pin;        // start pin index per pin, -1 when new since the start

  std::vector<const Master*> master;  // current master per cell
  std::vector<int> cell_owner, net_owner;
  std::vector<char> pin_moved, net_split, electrical_split;
  std::unordered_map<int, int> chain_net_owner;  // last net of a delay chain of this round, by its change
  std::unordered_map<long long, std::vector<std::pair<int, double>>> gains;
  std::set<int> reached;

  std::unordered_map<int, std::vector<int>> setup_paths, hold_paths;
  std::map<std::pair<int, std::string>, Outcome> outcomes;

  double start_area = 0, spent_before = 0, budget = 0, added = 0;
  long predictions = 0;
  int next_cell = 1, next_net = 1;
  ChangeList list;
  std::vector<RegionBound> regions;
  std::map<std::string, int> accepted;
  std::map<long long, std::pair<std::vector<const Master*>, double>> chain_cache;
  std::vector<DelayUnit> units;
  std::unordered_map<std::string, std::pair<size_t, std::string>> refused;  // by the change count it was judged at
  std::vector<const Master*> split_buffers;

  // The cone judges every move on the state it begins with, and committing them one by one piles
  // up their worst cases, so the report takes that state plus each move's own change instead.
  bool in_cone = false, cone_ran = false;
  int fixing_net = -1;  // the net the electrical phase is working
  std::vector<double> cone_setup, cone_hold;  // per pin and scene
  std::vector<double> cone_base_setup, cone_base_hold;

  Impl(const Design& design, const Design& start_design, const Library& library,
       Predictor& predictor, SiteMap& site_map, const PlanOptions& options, std::ostream& out)
      : d(design), start(start_design), lib(library), pred(predictor), sites(site_map),
        opt(options), log(out) {}

  // ---------------------------------------------------------------- set-up

  void prepare() {
    for (size_t s = 0; s < d.scenes.size(); ++s) {
      (d.scenes[s].corner == Slow ? slow_scenes : fast_scenes).push_back(static_cast<int>(s));
      int other = start.scene(d.scenes[s].name);
      if (other < 0) {
        throw InputError(start.folder + "/scenes.tsv: scene " + d.scenes[s].name +
                         " of the snapshot is missing");
      }
      start_scene.push_back(other);
    }

    // map pins to the start
    start_pin.assign(d.pins.size(), -1);
    for (size_t p = 0; p < d.pins.size(); ++p) {
      if (&start == &d) {
        start_pin[p] = static_cast<int>(p);
        continue;
      }
      auto found = start.pin_index.find(d.pins[p].name);
      if (found != start.pin_index.end()) start_pin[p] = found->second;
    }

    fast_twin.assign(d.scenes.size(), -1);
    for (size_t s = 0; s < d.scenes.size(); ++s)
      for (int fast : fast_scenes)
        if (d.scenes[s].corner == Slow && d.scenes[fast].mode == d.scenes[s].mode) fast_twin[s] = fast;

    // take each mode's starting WNS
    for (size_t s = 0; s < d.scenes.size(); ++s) {
      const Scene& scene = start.scenes[start_scene[s]];
      double wns = scene.wns_setup;
      if (wns == kNone) {
        wns = 0;
        for (const auto& pin : start.pins) {
          if (pin.endpoint && pin.setup_slack[start_scene[s]] != kNone)
            wns = std::min(wns, pin.setup_slack[start_scene[s]]);
        }
      }
      // a mode without violations has a WNS of zero, not its worst positive slack
      start_wns.push_back(std::min(0.0, wns));
    }

    // resolve masters
    master.assign(d.cells.size(), nullptr);
    int unknown = 0;
    for (size_t c = 0; c < d.cells.size(); ++c) {
      master[c] = lib.master(d.cells[c].master);
      if (!master[c] && editableKind(d.cells[c].kind)) ++unknown;
    }
    if (unknown > 0) log << "note: " << unknown << " logic cells have no Liberty master and are not edited\n";

    cell_owner.assign(d.cells.size(), 0);
    net_owner.assign(d.nets.size(), 0);
    pin_moved.assign(d.pins.size(), 0);
    net_split.assign(d.nets.size(), 0);
    electrical_split.assign(d.nets.size(), 0);

    for (size_t i = 0; i < d.paths.size(); ++i) {
      const Path& path = d.paths[i];
      (path.setup ? setup_paths : hold_paths)[path.endpoint].push_back(static_cast<int>(i));
    }

    // size the area budget
    start_area = standardCellArea(start, lib);
    spent_before = &start == &d ? 0.0 : standardCellArea(d, lib) - start_area;
    budget = start_area * opt.area_budget_pct / 100.0;
    list.round = opt.round;
    split_buffers = buffers(false);
    log << "area: start " << fixed(start_area, 2) << " um2, budget " << fixed(budget, 2)
        << " um2, spent by earlier rounds " << fixed(spent_before, 2) << " um2\n";
  }

  // ---------------------------------------------------------------- helpers

  // LEF area, which the area bar is measured in
  double area(const Master* m) const { return masterArea(d, lib, m->name); }

  static bool editableKind(const std::string& kind) {
    return kind == "logic" || kind == "sequential" || kind == "port";
  }

  double startSetup(int pin, int scene) const {
    int other = start_pin[pin];
    if (other < 0) return d.pins[pin].setup_slack[scene];
    return start.pins[other].setup_slack[start_scene[scene]];
  }

  double startHold(int pin, int scene) const {
    int other = start_pin[pin];
    if (other < 0) return d.pins[pin].hold_slack[scene];
    return start.pins[other].hold_slack[start_scene[scene]];
  }

  bool isMacroPin(int pin) const {
    int cell = d.pins[pin].cell;
    return cell >= 0 && d.cells[cell].kind == "macro";
  }

  bool onClock(int pin) const {
    const Pin& p = d.pins[pin];
    if (p.clock) return true;
    if (p.net >= 0 && d.nets[p.net].clock) return true;
    return p.cell >= 0 && d.cells[p.cell].kind == "clock";
  }

  // Whether a cell may be swapped, resized or cloned; counts the refusal
  bool cellEditable(int cell, Blockers& blockers) const {
    const Cell& c = d.cells[cell];
    if (c.kind == "clock") {
      ++blockers.clock;
      return false;
    }
    if (c.dont_touch) {
      ++blockers.dont_touch;
      return false;
    }
    if (!editableKind(c.kind) || !master[cell]) return false;
    return true;
  }

  // Whether a net's loads may be moved to a new driver; counts the refusal
  bool netEditable(int net, Blockers& blockers, bool again = false) const {
    if (net < 0) return false;
    const Net& n = d.nets[net];
    if (n.clock) {
      ++blockers.clock;
      return false;
    }
    if (n.dont_touch) {
      ++blockers.dont_touch;
      return false;
    }
    if (n.special || n.driver < 0 || (net_split[net] && !again)) return false;
    int driver_cell = d.pins[n.driver].cell;
    if (driver_cell >= 0 && d.cells[driver_cell].dont_touch) {
      ++blockers.dont_touch;
      return false;
    }
    return true;
  }

  // Name of a snapshot net, or of a net that an accepted change of this round created
  const std::string& netName(int net) const {
    return net < static_cast<int>(d.nets.size()) ? d.nets[net].name : pred.current().nets[net].name;
  }

  // The net of a delay chain of this round that drives a moved pin, or -1. The hold phase may put
  // a further chain on it, because the pin's own net is split once per round.
  int chainNet(int pin) const {
    if (!pin_moved[pin]) return -1;
    int net = pred.current().pins[pin].net;
    return chain_net_owner.count(net) ? net : -1;
  }

  // A load pin that may be moved to a new net
  bool movable(int pin) const {
    const Pin& p = d.pins[pin];
    if (p.cell < 0 || pin_moved[pin] || p.clock) return false;
    const Cell& cell = d.cells[p.cell];
    return !cell.dont_touch && cell.kind != "clock";
  }

  const LibCell* view(const Master* m, Corner corner) const { return lib.view(*m, corner); }

  std::string pinOf(const Master* m, const char* direction) const {
    const LibCell* cell = view(m, Slow);
    if (!cell) return "";
    for (const auto& pin : cell->pins) {
      if (pin.direction == direction) return pin.name;
    }
    return "";
  }

  bool combinational(const Master* m) const {
    const LibCell* cell = view(m, Slow);
    return cell && !cell->sequential;
  }

  int outputPins(int cell, int* only) const {
    int count = 0;
    for (int pin : d.cells[cell].pins) {
      if (d.pins[pin].direction == "output" && d.pins[pin].net >= 0) {
        ++count;
        *only = pin;
      }
    }
    return count;
  }

  double pinCap(int pin) const {
    const Pin& p = d.pins[pin];
    if (p.cell < 0 || !master[p.cell]) return 0.5;
    return lib.inputCap(*master[p.cell], Slow, p.port_name);
  }

  std::string newName(bool cell) {
    for (;;) {
      int& counter = cell ? next_cell : next_net;
      std::string name = "eco_r" + std::to_string(opt.round) + (cell ? "_c" : "_n") +
                         std::to_string(counter++);
      if (cell && !d.cell_index.count(name)) return name;
      if (!cell && !d.net_index.count(name)) return name;
    }
  }

  std::vector<const Master*> buffers(bool delay_cells) const {
    std::vector<const Master*> result;
    for (const Master* m : lib.buffers(Vt::Other)) {
      if (!m->usable || m->vt == Vt::Other) continue;
      if (!delay_cells && m->is_delay) continue;
      if (pinOf(m, "input").empty() || pinOf(m, "output").empty()) continue;
      result.push_back(m);
    }
    return result;
  }

  // ---------------------------------------------------------------- candidates

  void vtCandidates(int cell, bool faster, const std::string& purpose, int target,
                    std::vector<Candidate>& out) const {
    const Master* m = master[cell];
    if (!m || m->vt == Vt::Other) return;
    static const Vt order[] = {Vt::RVT, Vt::LVT, Vt::SLVT};
    int at = m->vt == Vt::RVT ? 0 : m->vt == Vt::LVT ? 1 : 2;
    for (int i = 0; i < 3; ++i) {
      if (faster ? i <= at : i >= at) continue;
      const Master* variant = lib.vtVariant(*m, order[i]);
      if (!variant) continue;
      Candidate c;
      c.kind = "vt_swap";
      c.purpose = purpose;
      c.target = target;
      c.cell = cell;
      c.from = m;
      c.to = variant;
      c.area = area(variant) - area(m);
      c.edit.kind = Edit::VtSwap;
      c.edit.cell = cell;
      c.edit.new_master = variant->name;
      out.push_back(c);
    }
  }

  void sizeCandidates(int cell, bool up, int steps, const std::string& purpose, int target,
                      std::vector<Candidate>& out) const {
    const Master* m = master[cell];
    if (!m) return;
    auto sizes = lib.sizes(*m);
    auto at = std::find(sizes.begin(), sizes.end(), m);
    if (at == sizes.end()) return;
    std::vector<const Master*> picked;
    if (up) {
      for (auto it = at + 1; it != sizes.end() && static_cast<int>(picked.size()) < steps; ++it) {
        if ((*it)->drive_rank > m->drive_rank) picked.push_back(*it);
      }
    } else {
      for (auto it = at; it != sizes.begin() && static_cast<int>(picked.size()) < steps;) {
        --it;
        if ((*it)->drive_rank < m->drive_rank) picked.push_back(*it);
      }
    }
    for (const Master* size : picked) {
      Candidate c;
      c.kind = "resize";
      c.purpose = purpose;
      c.target = target;
      c.cell = cell;
      c.from = m;
      c.to = size;
      c.area = area(size) - area(m);
      c.edit.kind = Edit::Resize;
      c.edit.cell = cell;
      c.edit.new_master = size->name;
      out.push_back(c);
    }
  }

  // Like input pins of a combinational cell that trade nets, where one of the two carries a
  // violating slow-corner setup path. Both nets must be editable, since both are rerouted.
  void pinSwapCandidates(int cell, const std::string& purpose, int target, std::vector<Candidate>& out) const {
    const Master* m = master[cell];
    if (!m || m->like_pins.empty() || d.cells[cell].kind != "logic") return;
    Blockers ignored;
    for (const auto& [first, second] : m->like_pins) {
      int a = -1, b = -1;
      for (int pin : d.cells[cell].pins) {
        if (d.pins[pin].port_name == first) a = pin;
        if (d.pins[pin].port_name == second) b = pin;
      }
      if (a < 0 || b < 0 || d.pins[a].net < 0 || d.pins[b].net < 0 || d.pins[a].net == d.pins[b].net) continue;

      // The commands name the snapshot's nets, so a cell, pin or net that an earlier change of
      // the round touched is left alone.
      if (cell_owner[cell] || pin_moved[a] || pin_moved[b] || net_split[d.pins[a].net] || net_split[d.pins[b].net])
        continue;
      // Both nets are rerouted whole, with every other wire held. A long or shared net can come
      // back several fF heavier and slow every path through it, so only short local nets trade.
      bool editable = true;
      for (int pin : {a, b}) {
        const Net& n = d.nets[d.pins[pin].net];
        if (n.clock || n.dont_touch || n.special || d.pins[pin].clock) editable = false;
        if (n.loads.size() > kPinSwapLoads || n.wire_cap[Slow] > kPinSwapWireCap) editable = false;
      }
      if (!editable) continue;
      double slack_a = worstSetup(a, true, nullptr), slack_b = worstSetup(b, true, nullptr);
      bool violating = (slack_a != kNone && slack_a < 0) || (slack_b != kNone && slack_b < 0);
      if (!violating) continue;
      Candidate c;
      c.kind = "pin_swap";
      c.purpose = purpose;
      c.target = target;
      c.cell = cell;
      c.from = m;
      c.to = m;
      c.area = 0;
      c.edit.kind = Edit::PinSwap;
      c.edit.cell = cell;
      c.edit.pin_a = a;
      c.edit.pin_b = b;
      out.push_back(c);
    }
  }

  void bufferCandidate(int net, const std::vector<int>& loads, const Master* buffer,
                       const std::string& purpose, int target, std::vector<Candidate>& out,
                       bool beside_driver = false, double least_gain = 0) const {
    if (loads.empty()) return;
    Candidate c;
    c.kind = "buffer";
    c.purpose = purpose;
    c.target = target;
    c.net = net;
    c.loads = loads;
    c.inserted = {buffer};
    c.area = area(buffer);

    // aim at the moved loads, or half way to a single one
    double x = 0, y = 0;
    for (int load : loads) {
      x += d.pins[load].x;
      y += d.pins[load].y;
    }
    x /= loads.size();
    y /= loads.size();
    if (loads.size() == 1 && d.nets[net].driver >= 0) {
      x = (x + d.pins[d.nets[net].driver].x) / 2;
      y = (y + d.pins[d.nets[net].driver].y) / 2;
    }
    if (beside_driver && d.nets[net].driver >= 0) {
      x = d.pins[d.nets[net].driver].x;
      y = d.pins[d.nets[net].driver].y;
    }
    c.least_gain = least_gain;
    c.target_x = x;
    c.target_y = y;
    c.edit.kind = Edit::Buffer;
    c.edit.new_master = buffer->name;
    c.edit.net = net;
    c.edit.moved_loads = loads;
    out.push_back(c);
  }

  void cloneCandidate(int cell, int out_pin, const std::vector<int>& loads,
                      const std::string& purpose, int target, std::vector<Candidate>& out,
                      bool beside_original = false) const {
    const Master* m = master[cell];
    if (!m || !combinational(m) || loads.empty()) return;

    // An own clone sits on the critical path, so it takes the fastest Vt, and since the held
    // route reroutes its input nets whole, they must be as short as those of a like-pin swap.
    if (beside_original) {
      if (const Master* fastest = lib.vtVariant(*m, Vt::SLVT); fastest && fastest->usable) m = fastest;
      for (int pin : d.cells[cell].pins) {
        const Pin& p = d.pins[pin];
        if (p.direction != "input" || p.net < 0) continue;
        const Net& n = d.nets[p.net];
        if (n.loads.size() > kPinSwapLoads || n.wire_cap[Slow] > kPinSwapWireCap) return;
      }
    }

    // copy a dont_use master as the next usable drive of its family
    if (!m->usable) {
      const Master* usable = nullptr;
      for (const Master* size : lib.sizes(*m)) {
        if (size->usable && size->drive_rank > m->drive_rank) {
          usable = size;
          break;
        }
      }
      if (!usable) return;
      m = usable;
    }
    for (int pin : d.cells[cell].pins) {
      const Pin& p = d.pins[pin];
      if (p.direction != "input") continue;
      if (p.net < 0) return;
      const Net& net = d.nets[p.net];
      if (net.clock || net.dont_touch || net.special || net_split[p.net]) return;
    }
    Candidate c;
    c.kind = "clone";
    c.purpose = purpose;
    c.target = target;
    c.cell = cell;
    c.to = m;
    c.net = d.pins[out_pin].net;
    c.loads = loads;
    c.area = area(m);
    double x = 0, y = 0;
    for (int load : loads) {
      x += d.pins[load].x;
      y += d.pins[load].y;
    }
    c.target_x = x / loads.size();
    c.target_y = y / loads.size();
    if (beside_original) {
      c.target_x = d.pins[out_pin].x;
      c.target_y = d.pins[out_pin].y;
      c.least_gain = kRepeatGain;
    }
    c.edit.kind = Edit::Clone;
    c.edit.cell = cell;
    c.edit.new_master = m->name;
    c.edit.net = c.net;
    c.edit.moved_loads = loads;
    out.push_back(c);
  }

  void delayCandidate(int pin, int net, const std::vector<const Master*>& chain, int target,
                      std::vector<Candidate>& out) const {
    Candidate c;
    c.kind = "delay";
    c.purpose = "hold";
    c.target = target;
    c.net = net;
    c.loads = {pin};
    c.inserted = chain;
    for (const Master* m : chain) c.area += area(m);
    c.target_x = d.pins[pin].x;
    c.target_y = d.pins[pin].y;
    c.edit.kind = Edit::Delay;
    c.edit.net = c.net;
    c.edit.moved_loads = {pin};
    c.edit.new_master = chain.front()->name;
    for (const Master* m : chain) c.edit.chain.push_back(m->name);
    out.push_back(c);
  }

  // Loads of a net ordered by distance from its driver, farthest first
  std::vector<int> loadsByDistance(int net) const {
    const Net& n = d.nets[net];
    std::vector<int> loads;
    for (int load : n.loads) {
      if (movable(load)) loads.push_back(load);
    }
    if (n.driver < 0) return loads;
    const Pin& driver = d.pins[n.driver];
    std::sort(loads.begin(), loads.end(), [&](int a, int b) {
      double da = std::fabs(d.pins[a].x - driver.x) + std::fabs(d.pins[a].y - driver.y);
      double db = std::fabs(d.pins[b].x - driver.x) + std::fabs(d.pins[b].y - driver.y);
      return da > db;
    });
    return loads;
  }

  // ---------------------------------------------------------------- judging

  double slowTnsGain(const Prediction& p) const {
    double gain = 0;
    for (const auto& e : p.effects) {
      if (e.pin < 0 || e.pin >= static_cast<int>(d.pins.size())) continue;
      if (e.setup_slack == kNone || d.scenes[e.scene].corner != Slow || !d.pins[e.pin].endpoint) continue;
      double before = pred.setupSlack(e.pin, e.scene);
      if (before == kNone) before = 0;
      gain += std::min(0.0, e.setup_slack) - std::min(0.0, before);
    }
    return gain;
  }

  // An inserted cell's input sits on a net that already exists: the split net for a buffer or
  // delay chain, the driver's input nets for a clone. Its slew before the move is that net's.
  double inputSlewBefore(const Candidate& c, const PinEffect& e) const {
    auto slash = e.new_pin.find('/');
    if (slash == std::string::npos || e.new_pin.compare(0, slash, "0") != 0) return kNone;
    std::string port = e.new_pin.substr(slash + 1);
    if (c.kind == "clone") {
      for (int pin : d.cells[c.cell].pins) {
        if (d.pins[pin].port_name == port && d.pins[pin].direction == "input") return pred.slew(pin, e.scene);
      }
      return kNone;
    }
    // A net that the electrical phase splits again keeps the violation it had when the round began
    // as the slew a new input on it may take, since each split lowers it only in part.
    if (c.inserted.empty() || c.net < 0 || c.net >= static_cast<int>(d.nets.size()) ||
        port != pinOf(c.inserted.front(), "input"))
      return kNone;
    double worst = kNone;
    const Net& net = d.nets[c.net];
    std::vector<int> pins = net.loads;
    if (net.driver >= 0) pins.push_back(net.driver);
    for (int pin : pins) {
      double slew = electrical_split[c.net] ? std::max(pred.slew(pin, e.scene), d.pins[pin].slew[e.scene])
                                            : pred.slew(pin, e.scene);
      if (slew != kNone && (worst == kNone || slew > worst)) worst = slew;
    }
    return worst;
  }

  // Applies the acceptance rules to a prediction and collects the bounds the change relies on
  bool rules(Candidate& c) {
    const Prediction& p = c.prediction;
    bool hold_move = c.purpose == "hold";
    c.bounds.clear();
    auto nameOf = [&](const PinEffect& e) { return e.pin >= 0 ? d.pins[e.pin].name : "new pin " + e.new_pin; };
    auto fail = [&](const std::string& rule, const PinEffect& e, double value, double bound) {
      c.failed_rule = rule;
      std::ostringstream out;
      out << rule << " at " << nameOf(e) << " in " << d.scenes[e.scene].name << ": " << fixed(value, 2)
          << " against " << fixed(bound, 2);
      c.prediction.note = out.str();
      return false;
    };
    // pins of inserted cells are named "#INDEX/PIN" until the change is accepted and its cells named
    auto keep = [&](const std::string& check, const PinEffect& e, double bound, double value) {
      RegionBound region;
      // the predicted design carries the names of pins that an earlier swap moved
      region.object = e.pin >= 0 ? pred.current().pins[e.pin].name : "#" + e.new_pin;
      region.scene = d.scenes[e.scene].name;
      region.check = check;
      region.bound = bound;
      region.predicted = value;
      c.bounds.push_back(region);
    };

    // how far a setup move takes endpoints below their floors, to be paid for in TNS
    double below_floor = 0;
    const PinEffect* first_below = nullptr;

    std::unordered_map<long long, double> fast_hold;
    for (const auto& e : p.effects)
      if (e.pin >= 0 && e.scene >= 0 && e.hold_slack != kNone && d.scenes[e.scene].corner != Slow)
        fast_hold[slackKey(e.pin, e.scene, false)] = e.hold_slack;

    for (const auto& e : p.effects) {
      if (e.pin >= static_cast<int>(d.pins.size()) || e.scene < 0) continue;
      bool slow = d.scenes[e.scene].corner == Slow;

      // electrical limits, on inserted pins too
      double slew_limit = e.max_slew != kNone ? e.max_slew : e.pin >= 0 ? d.pins[e.pin].max_slew[e.scene] : kNone;
      double cap_limit = e.max_cap != kNone ? e.max_cap : e.pin >= 0 ? d.pins[e.pin].max_cap[e.scene] : kNone;
      if (e.slew != kNone && slew_limit != kNone) {
        double before = e.pin >= 0 ? pred.slew(e.pin, e.scene) : inputSlewBefore(c, e);
        // Pins of a net that the electrical phase is splitting in steps keep the slew they had
        // when the round began as their bound, since one cluster can lower the driver's load
        // less than the estimate's own error.
        if (e.pin >= 0 && fixing_net >= 0 && d.pins[e.pin].net == fixing_net && d.pins[e.pin].slew[e.scene] != kNone &&
            d.pins[e.pin].slew[e.scene] > slew_limit + kEps)
          before = std::max(before == kNone ? 0.0 : before, d.pins[e.pin].slew[e.scene] * kSplitInputSlack);
        bool was_over = before != kNone && before > slew_limit + kEps;
        // the input of a split's buffer stands at the centre of loads that already had that
        // slew, and the estimate of its wire is coarse, so it may come out a little above it
        if (was_over && e.pin < 0 && c.kind == "buffer" && c.purpose != "setup" && c.purpose != "hold")
          before *= kSplitInputSlack;
        if (e.slew > slew_limit + kEps && (!was_over || e.slew > before + kEps))
          return fail("slew", e, e.slew, was_over ? before : slew_limit);
        if (before == kNone || e.slew > before + kEps) keep("slew", e, was_over ? before : slew_limit, e.slew);
      }
      if (e.cap != kNone && cap_limit != kNone) {
        double before = e.pin >= 0 ? pred.cap(e.pin, e.scene) : kNone;
        bool was_over = before != kNone && before > cap_limit + kEps;
        if (e.cap > cap_limit + kEps && (!was_over || e.cap > before + kEps))
          return fail("cap", e, e.cap, was_over ? before : cap_limit);
        if (before == kNone || e.cap > before + kEps) keep("cap", e, was_over ? before : cap_limit, e.cap);
      }
      if (e.pin < 0 || e.pin >= static_cast<int>(d.pins.size()) || !d.pins[e.pin].endpoint) continue;

      // Slow-corner hold is also judged through the fast corner of the same mode, whose slacks
      // the arrival walk keeps close, and the better of the two lower bounds counts. The slow
      // bound alone piles up every committed move's worst case and soon refuses every move
      // near a macro pin with hundreds of ps to spare.
      // A clock move shifts the slow corner by its own arrivals, which the fast corner does not
      // follow, so its slow-corner hold is judged by the slow prediction alone.
      // Where the move lowers slow hold but not fast hold, the two corners bind on different
      // paths, so the fast corner says nothing and the slow prediction alone counts. The ratio
      // is the larger of three and the move's own, since some arcs lose more at SS.
      if (e.hold_slack != kNone && slow && fast_twin[e.scene] >= 0 && c.kind.compare(0, 6, "clock_") != 0) {
        int fast = fast_twin[e.scene];
        auto twin = fast_hold.find(slackKey(e.pin, fast, false));
        double fast_now = pred.holdSlack(e.pin, fast), slow_now = pred.holdSlack(e.pin, e.scene);
        double fast_after = twin != fast_hold.end() ? twin->second : fast_now;
        double fast_start = startHold(e.pin, fast), slow_start = startHold(e.pin, e.scene);
        double fast_loss = fast_now != kNone && fast_after != kNone ? fast_now - fast_after : 0.0;
        double slow_loss = slow_now != kNone ? slow_now - e.hold_slack : 0.0;
        bool same_path = slow_loss <= kEps || fast_loss > kEps;
        if (same_path && fast_after != kNone && fast_start != kNone && slow_start != kNone) {
          double ratio = kSlowHoldRatio;
          if (fast_loss > kEps && slow_loss > kEps) ratio = std::max(ratio, slow_loss / fast_loss);
          double estimate = std::max(e.hold_slack, slow_start - ratio * std::max(0.0, fast_start - fast_after));
          double bound = std::min(0.0, slow_start);
          if (estimate < bound - kEps) return fail("hold", e, estimate, bound);
          keep("hold", e, bound, estimate);
          goto setup_rule;
        }
      }

      // hold slack: the guard at the fast corner, the start slack at the slow one
      if (e.hold_slack != kNone) {
        double before = pred.holdSlack(e.pin, e.scene);
        double bound = slow ? std::min(0.0, startHold(e.pin, e.scene))
                            : std::min(opt.hold_guard_ps, before == kNone ? opt.hold_guard_ps : before);
        if (before != kNone) bound = std::min(bound, before);
        if (bound != kNone && e.hold_slack < bound - kEps) return fail("hold", e, e.hold_slack, bound);
        if (before == kNone || e.hold_slack < before - kEps) keep("hold", e, bound, e.hold_slack);
      }

    setup_rule:
      // setup slack: the start slack at the fast corner; the mode's WNS and the move's own floor at the slow one
      if (e.setup_slack != kNone) {
        double before = pred.setupSlack(e.pin, e.scene);
        double start_slack = startSetup(e.pin, e.scene);
        double floor = start_slack == kNone ? 0.0 : std::min(0.0, start_slack);
        double bound = floor;
        if (slow) {
          if (hold_move) floor = before == kNone ? 0.0 : std::min(0.0, before);
          else floor -= opt.setup_trade_ps;
          bound = std::max(start_wns[e.scene], floor);
        }
        if (before != kNone) bound = std::min(bound, before);
        if (e.setup_slack < bound - kEps) {
          // a setup move may go below its floor, down to the mode's starting WNS, if it pays for it
          bool tradable = slow && !hold_move && c.purpose == "setup" && opt.trade_ratio > 0 &&
                          e.setup_slack >= std::min(start_wns[e.scene], before == kNone ? 0.0 : before) - kEps;
          if (!tradable) return fail("setup", e, e.setup_slack, bound);
          if (below_floor == 0) first_below = &e;
          below_floor += bound - e.setup_slack;
          bound = std::min(bound, e.setup_slack);
        }
        if (before == kNone || e.setup_slack < before - kEps) keep("setup", e, bound, e.setup_slack);
      }
    }

    c.tns_gain = slowTnsGain(p);
    if (below_floor > 0 && c.tns_gain < opt.trade_ratio * below_floor - kEps) {
      fail("setup", *first_below, first_below->setup_slack, first_below->setup_slack + below_floor);
      c.prediction.note += " (slow-corner TNS rises by " + fixed(c.tns_gain, 3) + " ps, less than " +
                           fixed(opt.trade_ratio, 0) + " times the " + fixed(below_floor, 3) + " ps below the floors)";
      return false;
    }
    if (c.purpose == "setup" && c.tns_gain <= kEps && !c.enabling) {
      c.failed_rule = "tns";
      c.prediction.note = "slow-corner TNS does not rise (" + fixed(c.tns_gain, 3) + " ps)";
      return false;
    }
    // only moves with a least gain of their own, so an enabling swap keeps its exemption
    if (c.purpose == "setup" && c.least_gain > 0 && c.tns_gain < c.least_gain - kEps) {
      c.failed_rule = "tns";
      c.prediction.note = "slow-corner TNS rises by " + fixed(c.tns_gain, 3) + " ps, less than the " +
                          fixed(c.least_gain, 1) + " ps a rerouting move must give";
      return false;
    }
    return true;
  }

  // Area, placement and prediction of one candidate; false with the cause counted
  bool judge(Candidate& c, Blockers& blockers) {
    bool ok = judgeCandidate(c, blockers);
    if (opt.trace) {
      log << "candidate " << c.purpose << " " << c.kind;
      if (c.cell >= 0) log << " cell=" << d.cells[c.cell].name;
      if (c.to) log << " to=" << c.to->name;
      if (c.net >= 0) log << " net=" << netName(c.net);
      if (c.kind == "pin_swap" && c.edit.pin_a >= 0 && c.edit.pin_b >= 0)
        log << " pins=" << d.pins[c.edit.pin_a].port_name << "," << d.pins[c.edit.pin_b].port_name;
      log << " " << (ok ? "ok" : c.failed_rule);
      if (ok) log << " gain=" << fixed(c.tns_gain, 2);
      if (!ok && !c.prediction.note.empty()) log << " (" << c.prediction.note << ")";
      log << "\n";
    }
    return ok;
  }

  bool judgeCandidate(Candidate& c, Blockers& blockers) {
    ++blockers.candidates;
    c.failed_rule.clear();

    // a swap or resize refused on the same predicted state is refused again
    std::string key;
    if (c.kind == "pin_swap") {
      key = c.purpose + " " + std::to_string(c.cell) + " swap " + std::to_string(c.edit.pin_a) + " " +
            std::to_string(c.edit.pin_b);
    } else if (c.kind == "vt_swap" || c.kind == "resize") {
      key = c.purpose + " " + std::to_string(c.cell) + " " + c.to->name;
      auto found = refused.find(key);
      if (found != refused.end() && found->second.first == list.changes.size()) {
        ++blockers.rules;
        blockers.last_rule = found->second.second;
        c.failed_rule = "cached";
        return false;
      }
    }

    // placement, which a pin swap and a clock tap leave as it is
    if (c.kind == "pin_swap" || c.kind == "clock_tap") {
    } else if (c.kind == "vt_swap" || c.kind == "resize") {
      auto resize = sites.checkResize(c.cell, c.to->name);
      if (!resize.ok) {
        if (resize.reason == "no_room") {
          ++blockers.room;
          blockers.last_room = resize.detail;
        } else if (resize.reason == "clock_network") {
          --blockers.candidates;
          ++blockers.clock;
        } else if (resize.reason == "dont_touch") {
          --blockers.candidates;
          ++blockers.dont_touch;
        } else {
          ++blockers.rules;
          blockers.last_rule = resize.detail;
        }
        c.failed_rule = resize.reason;
        return false;
      }
    } else {
      std::vector<const Master*> placed = c.inserted;
      if (c.kind == "clone") placed = {c.to};
      c.block_width = 0;
      for (const Master* m : placed) c.block_width += m->width;
      std::string site;
      if (auto found = d.masters.find(placed.front()->name); found != d.masters.end()) site = found->second.site;
      c.spot = sites.find(c.target_x, c.target_y, c.block_width, opt.search_radius_um,
                          2 * static_cast<int>(placed.size()), site);
      if (!c.spot.found) {
        ++blockers.room;
        blockers.last_room = c.spot.detail;
        c.failed_rule = "no_room";
        return false;
      }
      c.edit.x = c.spot.x;
      c.edit.y = c.spot.y;
    }

    // prediction and acceptance rules
    c.prediction = pred.predict(c.edit);
    ++predictions;
    if (!c.prediction.valid) {
      ++blockers.rules;
      c.failed_rule = "invalid";
      blockers.last_rule = "not predicted: " + c.prediction.note;
      return false;
    }
    if (!rules(c)) {
      ++blockers.rules;
      blockers.last_rule = c.prediction.note;
      if (!key.empty()) refused[key] = {list.changes.size(), c.prediction.note};
      return false;
    }

    // area budget, last, so that area_budget names a move that was legal otherwise
    if (c.area > kEps && spent_before + added + c.area > budget + kEps) {
      ++blockers.area;
      c.failed_rule = "area";
      return false;
    }
    return true;
  }

  // ---------------------------------------------------------------- accepting

  // place_inst takes the origin of the master's own frame, so a mirrored cell is given the
  // corner of its box that the mirror maps the master's origin to
  std::string placeCommand(const std::string& name, const Master* m, double x, double y,
                           const std::string& orient) const {
    double width = m->width, height = 0.27;
    if (auto found = d.masters.find(m->name); found != d.masters.end()) {
      width = found->second.width;
      height = found->second.height;
    }
    std::string db = dbOrient(orient);
    if (db == "MX" || db == "R180") y += height;
    if (db == "MY" || db == "R180") x += width;
    return "place_inst -name " + tclWord(name) + " -origin {" + coordinate(x) + " " + coordinate(y) +
           "} -orientation " + db + " -status PLACED";
  }

  // make_net would append a number to the name, so new nets come from OpenDB
  static std::string makeNet(const std::string& name) {
    return "odb::dbNet_create [ord::get_db_block] " + tclWord(name);
  }

  std::vector<std::string> commands(const Candidate& c) const {
    std::vector<std::string> lines;
    if (c.kind == "pin_swap") {
      const Pin& a = d.pins[c.edit.pin_a];
      const Pin& b = d.pins[c.edit.pin_b];
      const std::string& net_a = d.nets[a.net].name;
      const std::string& net_b = d.nets[b.net].name;
      lines.push_back("disconnect_pin " + tclWord(net_a) + " " + tclWord(a.name));
      lines.push_back("disconnect_pin " + tclWord(net_b) + " " + tclWord(b.name));
      lines.push_back("connect_pin " + tclWord(net_b) + " " + tclWord(a.name));
      lines.push_back("connect_pin " + tclWord(net_a) + " " + tclWord(b.name));
      return lines;
    }
    if (c.kind == "clock_tap") {
      const Design& now = pred.current();
      const Pin& pin = now.pins[c.edit.pin_a];
      lines.push_back("disconnect_pin " + tclWord(now.nets[pin.net].name) + " " + tclWord(d.pins[c.edit.pin_a].name));
      lines.push_back("connect_pin " + tclWord(now.nets[c.net].name) + " " + tclWord(d.pins[c.edit.pin_a].name));
      return lines;
    }
    if (c.kind == "vt_swap" || c.kind == "resize") {
      const Cell& cell = d.cells[c.cell];
      lines.push_back("replace_cell " + tclWord(cell.name) + " " + c.to->name);

      // replace_cell keeps the master's origin, which a mirrored cell has on its right edge, so
      // place it again to keep its lower-left corner and grow it to the right
      auto before = d.masters.find(sites.master(c.cell));
      auto after = d.masters.find(c.to->name);
      bool mirrored = cell.orient == "FN" || cell.orient == "S";
      if (mirrored && before != d.masters.end() && after != d.masters.end() &&
          std::llround(before->second.width * 1000) != std::llround(after->second.width * 1000)) {
        lines.push_back(placeCommand(cell.name, c.to, cell.x, cell.y, cell.orient));
      }
      return lines;
    }
    const std::string& net = netName(c.net);
    if (c.kind == "clone") {
      const std::string& cell = c.edit.new_cells.front();
      const std::string& new_net = c.edit.new_nets.front();
      std::string output;
      lines.push_back(makeNet(new_net));
      lines.push_back("make_instance " + tclWord(cell) + " " + c.to->name);
      lines.push_back(placeCommand(cell, c.to, c.spot.x, c.spot.y, c.spot.orient));
      for (int pin : d.cells[c.cell].pins) {
        const Pin& p = d.pins[pin];
        if (p.net < 0) continue;
        if (p.direction == "input") {
          lines.push_back("connect_pin " + tclWord(d.nets[p.net].name) + " " + tclWord(cell + "/" + p.port_name));
        } else if (p.net == c.net) {
          output = p.port_name;
        }
      }
      for (int load : c.loads) lines.push_back("disconnect_pin " + tclWord(net) + " " + tclWord(d.pins[load].name));
      lines.push_back("connect_pin " + tclWord(new_net) + " " + tclWord(cell + "/" + output));
      for (int load : c.loads) lines.push_back("connect_pin " + tclWord(new_net) + " " + tclWord(d.pins[load].name));
      return lines;
    }

    // buffer and delay chains: cells abut from left to right in one free interval
    const auto& cells = c.edit.new_cells;
    const auto& nets = c.edit.new_nets;
    for (const auto& name : nets) lines.push_back(makeNet(name));
    double x = c.spot.x;
    for (size_t i = 0; i < c.inserted.size(); ++i) {
      lines.push_back("make_instance " + tclWord(cells[i]) + " " + c.inserted[i]->name);
      lines.push_back(placeCommand(cells[i], c.inserted[i], x, c.spot.y, c.spot.orient));
      x += c.inserted[i]->width;
    }
    for (int load : c.loads) lines.push_back("disconnect_pin " + tclWord(net) + " " + tclWord(d.pins[load].name));
    std::string driving = net;
    for (size_t i = 0; i < c.inserted.size(); ++i) {
      lines.push_back("connect_pin " + tclWord(driving) + " " + tclWord(cells[i] + "/" + pinOf(c.inserted[i], "input")));
      lines.push_back("connect_pin " + tclWord(nets[i]) + " " + tclWord(cells[i] + "/" + pinOf(c.inserted[i], "output")));
      driving = nets[i];
    }
    for (int load : c.loads) lines.push_back("connect_pin " + tclWord(driving) + " " + tclWord(d.pins[load].name));
    return lines;
  }

  // Changes whose gains at an endpoint this move spends: without them it would break its floor
  void roomDepends(const Candidate& c, std::set<int>& depends) const {
    for (const auto& e : c.prediction.effects) {
      if (e.pin < 0 || e.pin >= static_cast<int>(d.pins.size()) || !d.pins[e.pin].endpoint) continue;
      bool slow = d.scenes[e.scene].corner == Slow;
      for (int kind = 0; kind < 2; ++kind) {
        bool setup = kind == 0;
        double value = setup ? e.setup_slack : e.hold_slack;
        if (value == kNone) continue;
        double before = setup ? pred.setupSlack(e.pin, e.scene) : pred.holdSlack(e.pin, e.scene);
        if (before == kNone || value >= before - kEps) continue;
        double threshold;
        if (setup && slow && c.purpose == "hold") {
          threshold = 0.0;
        } else if (!setup && !slow) {
          threshold = opt.hold_guard_ps;
        } else {
          continue;
        }
        auto found = gains.find(slackKey(e.pin, e.scene, setup));
        if (found == gains.end()) continue;
        double total = 0;
        for (const auto& gain : found->second) total += gain.second;
        if (value - total < std::min(threshold, before - total) - kEps) {
          for (const auto& gain : found->second) depends.insert(gain.first);
        }
      }
    }
  }

  int accept(Candidate& c) {
    Change change;
    change.id = static_cast<int>(list.changes.size()) + 1;
    change.kind = c.kind;
    change.purpose = c.purpose;
    change.target = c.target >= 0 ? d.pins[c.target].name : "";
    change.area_um2 = c.area;

    // dependencies through cells, nets and setup room
    std::set<int> depends(c.extra_depends.begin(), c.extra_depends.end());
    if (c.cell >= 0) {
      depends.insert(cell_owner[c.cell]);
      for (int pin : d.cells[c.cell].pins) {
        if (d.pins[pin].net >= 0) depends.insert(net_owner[d.pins[pin].net]);
      }
    }
    bool on_chain = c.net >= static_cast<int>(d.nets.size());
    if (on_chain) {
      depends.insert(chain_net_owner.at(c.net));
    } else if (c.net >= 0) {
      depends.insert(net_owner[c.net]);
      int driver = d.nets[c.net].driver;
      if (driver >= 0 && d.pins[driver].cell >= 0) depends.insert(cell_owner[d.pins[driver].cell]);
    }
    roomDepends(c, depends);

    // A cone move was judged on the state before the cone, so roomDepends can miss fast hold
    // room that an earlier change made and the move spends. It relies on every such change.
    for (const auto& [key, loss] : c.losses) {
      if (key % 2 == 1) continue;
      auto found = gains.find(key);
      if (found == gains.end()) continue;
      for (const auto& gain : found->second) depends.insert(gain.first);
    }
    depends.erase(0);
    change.depends.assign(depends.begin(), depends.end());

    // name the new cells and nets
    c.edit.new_cells.clear();
    c.edit.new_nets.clear();
    size_t created = c.kind == "clone" ? 1 : c.inserted.size();
    for (size_t i = 0; i < created; ++i) {
      c.edit.new_cells.push_back(newName(true));
      c.edit.new_nets.push_back(newName(false));
    }
    for (auto& bound : c.bounds) {
      if (bound.object.empty() || bound.object[0] != '#') continue;
      auto slash = bound.object.find('/');
      size_t index = std::stoul(bound.object.substr(1, slash - 1));
      if (index < c.edit.new_cells.size()) bound.object = c.edit.new_cells[index] + bound.object.substr(slash);
    }
    change.commands = commands(c);

    // The bounds were found on the pins' names before the swap. Each signal then lies on the
    // other pin, so a bound on one follows it there.
    if (c.kind == "pin_swap") {
      const std::string name_a = d.pins[c.edit.pin_a].name, name_b = d.pins[c.edit.pin_b].name;
      for (auto& bound : c.bounds) {
        if (bound.object == name_a)
          bound.object = name_b;
        else if (bound.object == name_b)
          bound.object = name_a;
      }
    }

    // the old clock net of a tap, which the commit below changes
    int tapped_from = c.kind == "clock_tap" ? pred.current().pins[c.edit.pin_a].net : -1;

    // update the site map and the predicted state
    if (c.kind == "pin_swap" || c.kind == "clock_tap") {
    } else if (c.kind == "vt_swap" || c.kind == "resize") {
      sites.resize(c.cell, c.to->name);
    } else {
      std::vector<const Master*> placed = c.kind == "clone" ? std::vector<const Master*>{c.to} : c.inserted;
      sites.reserve(c.spot, c.block_width, 2 * static_cast<int>(placed.size()));
    }
    for (const auto& e : c.prediction.effects) {
      if (e.pin < 0 || e.pin >= static_cast<int>(d.pins.size()) || !d.pins[e.pin].endpoint) continue;
      if (in_cone) {
        size_t key = static_cast<size_t>(e.pin) * d.scenes.size() + e.scene;
        double before_setup = pred.setupSlack(e.pin, e.scene), before_hold = pred.holdSlack(e.pin, e.scene);
        if (e.setup_slack != kNone && before_setup != kNone && cone_setup[key] != kNone)
          cone_setup[key] += e.setup_slack - coneBase(e.pin, e.scene, true);
        if (e.hold_slack != kNone && before_hold != kNone && cone_hold[key] != kNone)
          cone_hold[key] += e.hold_slack - coneBase(e.pin, e.scene, false);
      }
      if (e.setup_slack != kNone) {
        double before = pred.setupSlack(e.pin, e.scene);
        if (before != kNone && e.setup_slack > before + kEps)
          gains[slackKey(e.pin, e.scene, true)].push_back({change.id, e.setup_slack - before});
      }
      if (e.hold_slack != kNone) {
        double before = pred.holdSlack(e.pin, e.scene);
        if (before != kNone && e.hold_slack > before + kEps)
          gains[slackKey(e.pin, e.scene, false)].push_back({change.id, e.hold_slack - before});
      }
      reached.insert(e.pin);
    }
    pred.commit(c.edit, c.prediction);

    // record ownership for later dependencies
    if (c.cell >= 0 && c.kind != "clone") {
      if (c.kind != "pin_swap" && c.kind != "clock_tap") master[c.cell] = c.to;
      cell_owner[c.cell] = change.id;
    }
    if (tapped_from >= 0 && tapped_from < static_cast<int>(net_owner.size())) {
      net_owner[tapped_from] = change.id;
      pin_moved[c.edit.pin_a] = 1;
    }
    if (c.kind == "pin_swap") {
      pin_moved[c.edit.pin_a] = 1;
      pin_moved[c.edit.pin_b] = 1;
    }
    if (c.net >= 0 && !on_chain) {
      net_owner[c.net] = change.id;
      net_split[c.net] = 1;
    }
    if (c.net >= 0) {
      for (int load : c.loads) pin_moved[load] = 1;
    }
    if (c.kind == "delay") {
      for (int load : c.loads) chain_net_owner[pred.current().pins[load].net] = change.id;
    }
    for (auto& bound : c.bounds) {
      bound.change = change.id;
      regions.push_back(bound);
    }
    for (const auto& bound : c.bounds) change.region.push_back(bound.object);
    std::sort(change.region.begin(), change.region.end());
    change.region.erase(std::unique(change.region.begin(), change.region.end()), change.region.end());

    added += c.area;
    ++accepted[c.purpose + " " + c.kind];
    log << "accept " << change.id << " " << c.purpose << " " << c.kind << " target=" << change.target;
    if (c.cell >= 0) log << " cell=" << d.cells[c.cell].name;
    if (c.from && c.to) log << " " << c.from->name << "->" << c.to->name;
    if (!c.inserted.empty()) {
      log << " cells=";
      for (size_t i = 0; i < c.inserted.size(); ++i) log << (i ? "," : "") << c.inserted[i]->name;
      log << " at=" << coordinate(c.spot.x) << "," << coordinate(c.spot.y);
    }
    log << " tns_gain=" << fixed(c.tns_gain, 2) << " area=" << fixed(c.area, 4);
    if (!change.depends.empty()) {
      log << " depends=";
      for (size_t i = 0; i < change.depends.size(); ++i) log << (i ? "," : "") << change.depends[i];
    }
    log << "\n";
    list.changes.push_back(std::move(change));
    return list.changes.back().id;
  }

  Outcome& outcome(int pin, const std::string& check) { return outcomes[{pin, check}]; }

  // ---------------------------------------------------------------- electrical

  // Worst excess over the limit on a net's pins, in each pin's own unit; 0 when clean
  double netExcess(int net, const Prediction* prediction, bool* cap_violation) const {
    const Net& n = d.nets[net];
    std::vector<int> pins = n.loads;
    if (n.driver >= 0) pins.push_back(n.driver);
    std::unordered_map<long long, const PinEffect*> changed;
    if (prediction) {
      for (const auto& e : prediction->effects) changed[static_cast<long long>(e.pin) * 64 + e.scene] = &e;
    }
    double worst = 0;
    for (int pin : pins) {
      const Pin& p = d.pins[pin];
      for (size_t s = 0; s < d.scenes.size(); ++s) {
        auto found = changed.find(static_cast<long long>(pin) * 64 + s);
        const PinEffect* e = found == changed.end() ? nullptr : found->second;
        double slew = e && e->slew != kNone ? e->slew : pred.slew(pin, s);
        double cap = e && e->cap != kNone ? e->cap : pred.cap(pin, s);
        if (slew != kNone && p.max_slew[s] != kNone && slew > p.max_slew[s]) {
          worst = std::max(worst, (slew - p.max_slew[s]) / std::max(p.max_slew[s], 1.0));
        }
        if (cap != kNone && p.max_cap[s] != kNone && cap > p.max_cap[s]) {
          worst = std::max(worst, (cap - p.max_cap[s]) / std::max(p.max_cap[s], 0.1));
          if (cap_violation) *cap_violation = true;
        }
      }
    }
    return worst;
  }

  // The load a new buffer would drive, against the limit it would have
  bool bufferCanDrive(const Master* buffer, const std::vector<int>& loads, double limit) const {
    if (!view(buffer, Slow)) return false;
    double load = 0;
    for (int pin : loads) load += pinCap(pin) + 0.2;
    return limit == kNone || load <= limit;
  }

  bool bufferCanDrive(const Master* buffer, const std::vector<int>& loads) const {
    double limit = kNone;
    if (const LibCell* cell = view(buffer, Slow))
      for (const auto& pin : cell->pins)
        if (pin.direction == "output" && pin.max_capacitance > 0) limit = std::min(limit, pin.max_capacitance);
    return bufferCanDrive(buffer, loads, limit);
  }

  void electrical() {
    std::map<int, double> nets;
    std::map<int, std::vector<std::pair<int, std::string>>> violators;
    for (size_t p = 0; p < d.pins.size(); ++p) {
      const Pin& pin = d.pins[p];
      if (pin.net < 0) continue;
      for (size_t s = 0; s < d.scenes.size(); ++s) {
        double slew = pred.slew(p, s), cap = pred.cap(p, s);
        if (slew != kNone && pin.max_slew[s] != kNone && slew > pin.max_slew[s]) {
          nets[pin.net] = std::max(nets[pin.net], slew / std::max(pin.max_slew[s], 1.0));
          violators[pin.net].push_back({static_cast<int>(p), "slew"});
        }
        if (cap != kNone && pin.max_cap[s] != kNone && cap > pin.max_cap[s]) {
          nets[pin.net] = std::max(nets[pin.net], cap / std::max(pin.max_cap[s], 0.1));
          violators[pin.net].push_back({static_cast<int>(p), "cap"});
        }
      }
    }
    std::vector<std::pair<double, int>> order;
    for (const auto& entry : nets) order.push_back({-entry.second, entry.first});
    std::sort(order.begin(), order.end());
    log << "electrical: " << order.size() << " nets with slew or capacitance violations\n";

    for (const auto& entry : order) {
      int net = entry.second;
      Blockers blockers;
      fixNet(net, blockers);
      for (const auto& violator : violators[net]) {
        Outcome& o = outcome(violator.first, violator.second);
        o.worked = true;
        o.blockers.add(blockers);
      }
    }
  }

  // Largest load a new buffer on a net may drive: its own Liberty limit and the limit that applies
  // at the net's driver, which carries the SDC's
  double splitLoadLimit(int net, const Master* buffer) const {
    double limit = kNone;
    const LibCell* cell = view(buffer, Slow);
    if (cell) {
      for (const auto& pin : cell->pins)
        if (pin.direction == "output" && pin.max_capacitance > 0) limit = std::min(limit, pin.max_capacitance);
    }
    int driver = d.nets[net].driver;
    if (driver >= 0) {
      for (int s : slow_scenes) {
        double value = pred.current().pins[driver].max_cap[s];
        if (value != kNone) limit = std::min(limit, value);
      }
    }
    return limit;
  }

  double wireCapPerUm() const {
    double worst = 0;
    int taken = 0;
    for (const Layer& layer : d.layers) {
      if (layer.cap[Slow] < 0.01 || taken == 3) continue;
      worst = std::max(worst, layer.cap[Slow]);
      ++taken;
    }
    return worst > 0 ? worst : 0.2;
  }

  // Loads taken in the given order while their pins and the star wire from their centre stay
  // within a share of the load a buffer may drive
  std::vector<int> fillGroup(const std::vector<int>& order, double target) const {
    std::vector<int> group;
    double per_um = wireCapPerUm() * kClusterDetour;
    double pins = 0;
    for (int load : order) {
      group.push_back(load);
      double x = 0, y = 0;
      for (int member : group) {
        x += d.pins[member].x;
        y += d.pins[member].y;
      }
      x /= group.size();
      y /= group.size();
      double star = 0;
      for (int member : group) star += std::fabs(d.pins[member].x - x) + std::fabs(d.pins[member].y - y);
      if (pins + pinCap(load) + per_um * star > target && group.size() > 1) {
        group.pop_back();
        break;
      }
      pins += pinCap(load);
    }
    return group;
  }

  // A group around the first load, the nearest others first. Large nets are split in several
  // such groups, since one buffer for half of them can be over the limit itself.
  std::vector<int> loadCluster(const std::vector<int>& loads, double target) const {
    if (loads.empty()) return {};
    const Pin& seed = d.pins[loads.front()];
    std::vector<int> order(loads.begin(), loads.end());
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
      double da = std::fabs(d.pins[a].x - seed.x) + std::fabs(d.pins[a].y - seed.y);
      double db = std::fabs(d.pins[b].x - seed.x) + std::fabs(d.pins[b].y - seed.y);
      return da < db;
    });
    return fillGroup(order, target);
  }

  double fastHold(int pin) const {
    double worst = kNone;
    for (int s : fast_scenes) {
      double slack = pred.holdSlack(pin, s);
      if (slack != kNone) worst = std::min(worst, slack);
    }
    return worst;
  }

  void fixNet(int net, Blockers& blockers) {
    const Net& n = d.nets[net];
    if (n.clock) {
      ++blockers.clock;
      return;
    }
    for (int attempt = 0; attempt < kElectricalTries; ++attempt) {
      bool cap_violation = false;
      double before = netExcess(net, nullptr, &cap_violation);
      if (before <= 0) return;
      std::string purpose = cap_violation ? "cap" : "slew";
      std::vector<Candidate> candidates;

      // upsize the driver
      int driver = n.driver;
      int driver_cell = driver >= 0 ? d.pins[driver].cell : -1;
      if (driver_cell >= 0 && cellEditable(driver_cell, blockers))
        sizeCandidates(driver_cell, true, 3, purpose, driver, candidates);

      // split the loads or clone the driver; a net this step split may be split again
      if (netEditable(net, blockers, electrical_split[net])) {
        auto loads = loadsByDistance(net);
        std::vector<int> far(loads.begin(), loads.begin() + (loads.size() + 1) / 2);
        std::vector<int> by_hold;
        for (int load : loads) {
          double slack = fastHold(load);
          if (slack != kNone && slack < opt.hold_guard_ps + kSplitHoldMargin) by_hold.push_back(load);
        }
        if (!by_hold.empty()) {
          by_hold = loads;
          std::stable_sort(by_hold.begin(), by_hold.end(), [&](int a, int b) { return fastHold(a) < fastHold(b); });
        }
        for (const Master* buffer : split_buffers) {
          if (buffer->vt != Vt::RVT || buffer->drive_rank > 8) continue;
          std::set<std::vector<int>> groups;
          double limit = splitLoadLimit(net, buffer);
          if (bufferCanDrive(buffer, far, limit) && groups.insert(far).second)
            bufferCandidate(net, far, buffer, purpose, driver, candidates);
          if (limit == kNone || loads.size() < 2) continue;
          for (double share : kClusterShares) {
            auto group = loadCluster(loads, share * limit);
            if (!group.empty() && groups.insert(group).second)
              bufferCandidate(net, group, buffer, purpose, driver, candidates);
            // A split speeds the loads left on the driver, so the loads on short hold paths
            // go behind the buffer first, nearest to the most critical one or by slack.
            if (!by_hold.empty()) {
              for (const auto& held : {loadCluster(by_hold, share * limit), fillGroup(by_hold, share * limit)}) {
                if (!held.empty() && groups.insert(held).second)
                  bufferCandidate(net, held, buffer, purpose, driver, candidates);
              }
            }
          }
        }
        if (driver_cell >= 0 && loads.size() >= 2 && !d.cells[driver_cell].dont_touch &&
            editableKind(d.cells[driver_cell].kind) && d.cells[driver_cell].kind != "port" && !net_split[net]) {
          int only = -1;
          if (outputPins(driver_cell, &only) == 1 && only == driver)
            cloneCandidate(driver_cell, driver, far, purpose, driver, candidates);
        }
      }
      if (candidates.empty()) return;

      // Take the largest reduction, then the least area. A split that leaves the worst pin as
      // it was still counts where it takes load off the driver, because the next one may clear it.
      fixing_net = net;
      Candidate* best = nullptr;
      double best_score = 0;
      double load_before = driverLoad(net, nullptr);
      for (auto& c : candidates) {
        if (!judge(c, blockers)) continue;
        double after = netExcess(net, &c.prediction, nullptr);
        double unloaded = c.kind == "buffer" ? load_before - driverLoad(net, &c.prediction) : 0.0;
        bool stepping = after <= before * kSplitInputSlack + kEps && unloaded >= kSplitStepLoad;
        if (after >= before - kEps && !stepping) {
          ++blockers.rules;
          blockers.last_rule = "does not reduce the violation on " + n.name;
          continue;
        }
        double score = (before - after) * 100.0 + unloaded + (after <= 0 ? 1000.0 : 0.0) - c.area;
        if (!best || score > best_score) {
          best = &c;
          best_score = score;
        }
      }
      fixing_net = -1;
      if (!best) return;
      bool split = best->kind == "buffer";
      accept(*best);
      if (split) electrical_split[net] = 1;
    }
  }

  // The worst predicted load at a net's driver over the slow scenes
  double driverLoad(int net, const Prediction* prediction) const {
    int driver = d.nets[net].driver;
    if (driver < 0) return 0;
    double worst = 0;
    for (int s : slow_scenes) {
      double value = pred.cap(driver, s);
      if (prediction)
        for (const auto& e : prediction->effects)
          if (e.pin == driver && e.scene == s && e.cap != kNone) value = e.cap;
      if (value != kNone) worst = std::max(worst, value);
    }
    return worst;
  }

  // ---------------------------------------------------------------- setup

  double worstSetup(int pin, bool slow_only, int* scene) const {
    double worst = kNone;
    for (size_t s = 0; s < d.scenes.size(); ++s) {
      if (slow_only && d.scenes[s].corner != Slow) continue;
      double slack = pred.setupSlack(pin, s);
      if (slack != kNone && (worst == kNone || slack < worst)) {
        worst = slack;
        if (scene) *scene = static_cast<int>(s);
      }
    }
    return worst;
  }

  // The listed path of an endpoint in a scene, or the worst listed one in any scene
  const Path* listedPath(const std::unordered_map<int, std::vector<int>>& paths, int endpoint, int scene) const {
    auto found = paths.find(endpoint);
    if (found == paths.end()) return nullptr;
    const Path* best = nullptr;
    for (int index : found->second) {
      const Path& path = d.paths[index];
      if (path.scene == scene) return &path;
      if (!best || path.slack < best->slack) best = &path;
    }
    return best;
  }

  struct Stage {
    int cell = -1, out_pin = -1, next_pin = -1;
    double delay = 0;
  };

  std::vector<Stage> stages(const Path& path) const {
    std::vector<Stage> result;
    for (size_t k = 0; k < path.points.size(); ++k) {
      const PathPoint& point = path.points[k];
      const Pin& pin = d.pins[point.pin];
      if (pin.cell < 0 || pin.direction != "output") continue;
      Stage stage;
      stage.cell = pin.cell;
      stage.out_pin = point.pin;
      stage.next_pin = k + 1 < path.points.size() ? path.points[k + 1].pin : -1;
      stage.delay = point.delay == kNone ? 0 : point.delay;

      // count the net the stage drives, because a long wire is fixed at its driver
      if (k + 1 < path.points.size() && path.points[k + 1].delay != kNone)
        stage.delay += path.points[k + 1].delay;
      result.push_back(stage);
    }
    return result;
  }

  void setup() {
    std::vector<std::pair<double, int>> targets;
    for (size_t p = 0; p < d.pins.size(); ++p) {
      if (!d.pins[p].endpoint) continue;
      double worst = worstSetup(p, false, nullptr);
      if (worst != kNone && worst < 0) targets.push_back({worst, static_cast<int>(p)});
    }
    std::sort(targets.begin(), targets.end());
    log << "setup: " << targets.size() << " endpoints below zero\n";

    for (const auto& target : targets) {
      int endpoint = target.second;
      Outcome& o = outcome(endpoint, "setup");
      o.worked = true;
      for (int attempt = 0; attempt < kSetupTries; ++attempt) {
        int scene = -1;
        double worst = worstSetup(endpoint, false, &scene);
        if (worst == kNone || worst >= 0) break;
        const Path* path = listedPath(setup_paths, endpoint, scene);
        if (!path) {
          o.blockers.last_rule = "no path listed in paths.tsv";
          break;
        }
        std::vector<Candidate> candidates;
        setupCandidates(*path, endpoint, o.blockers, candidates);
        if (candidates.empty()) break;

        // take the largest TNS gain; area costs half of it
        Candidate* best = nullptr;
        double best_score = 0;
        for (auto& c : candidates) {
          if (!judge(c, o.blockers)) continue;
          double score = c.tns_gain * (c.area > kEps ? 0.5 : 1.0);
          if (!best || score > best_score) {
            best = &c;
            best_score = score;
          }
        }
        if (!best) break;
        accept(*best);
      }
    }
  }

  // Cells that drive a pin on a violating slow-corner setup path, with the worst endpoint
  // that a listed path names through them
  std::vector<std::pair<int, int>> coneCells() const {
    std::vector<std::pair<int, int>> result;
    std::set<int> seen;
    Blockers ignored;
    for (size_t p = 0; p < d.pins.size(); ++p) {
      const Pin& pin = d.pins[p];
      if (pin.cell < 0 || seen.count(pin.cell)) continue;
      bool capture = pin.endpoint && d.cells[pin.cell].kind == "sequential";
      if (pin.direction != "output" && !capture) continue;
      double slack = worstSetup(static_cast<int>(p), true, nullptr);
      if (slack == kNone || slack >= -kEps) continue;
      if (!cellEditable(pin.cell, ignored)) continue;
      seen.insert(pin.cell);
      int target = static_cast<int>(p);
      double worst = kNone;
      for (int endpoint : pred.endpointsThrough(static_cast<int>(p))) {
        double value = worstSetup(endpoint, true, nullptr);
        if (value != kNone && (worst == kNone || value < worst)) {
          worst = value;
          target = endpoint;
        }
      }
      result.push_back({pin.cell, target});
    }
    return result;
  }

  // Losses a judged move predicts at endpoints, each with what the endpoint may still lose: down
  // to the floors of the acceptance rules, or for slow-corner hold to what the fast corner of
  // the same mode may lose
  void recordLosses(Candidate& c) const {
    c.losses.clear();
    c.allowances.clear();
    for (const auto& e : c.prediction.effects) {
      if (e.pin < 0 || e.pin >= static_cast<int>(d.pins.size()) || !d.pins[e.pin].endpoint) continue;
      bool slow = d.scenes[e.scene].corner == Slow;
      if (e.setup_slack != kNone) {
        double before = pred.setupSlack(e.pin, e.scene);
        if (before != kNone && e.setup_slack < before - kEps) {
          double start_slack = startSetup(e.pin, e.scene);
          double bound = start_slack == kNone ? 0.0 : std::min(0.0, start_slack);
          if (slow) bound = std::max(start_wns[e.scene], bound - opt.setup_trade_ps);
          bound = std::min(bound, before);
          long long key = slackKey(e.pin, e.scene, true);
          c.losses.push_back({key, before - e.setup_slack});
          c.allowances[key] = before - bound;
        }
      }
      if (e.hold_slack != kNone && !slow) {
        double before = pred.holdSlack(e.pin, e.scene);
        if (before != kNone && e.hold_slack < before - kEps) {
          double allowance = std::max(0.0, before - std::min(opt.hold_guard_ps, before));
          for (size_t s = 0; s < d.scenes.size(); ++s) {
            if (fast_twin[s] != e.scene) continue;
            double slow_start = startHold(e.pin, static_cast<int>(s)), fast_start = startHold(e.pin, e.scene);
            if (slow_start == kNone || fast_start == kNone) continue;
            double slow_room = (slow_start - std::min(0.0, slow_start)) / kSlowHoldRatio - (fast_start - before);
            allowance = std::min(allowance, std::max(0.0, slow_room));
          }
          long long key = slackKey(e.pin, e.scene, false);
          c.losses.push_back({key, before - e.hold_slack});
          c.allowances[key] = allowance;
        }
      }
    }
  }

  bool withinAllowance(const Candidate& c, const std::unordered_map<long long, double>& spent) const {
    for (const auto& [key, loss] : c.losses) {
      if (c.enabling && (key & 1)) continue;
      auto found = spent.find(key);
      double used = found == spent.end() ? 0.0 : found->second;
      if (used + loss > c.allowances.at(key) + kEps) return false;
    }
    return true;
  }

  // Every cell on a violating slow-corner path is judged on the state the pass begins with: its
  // faster Vt and its larger sizes, by the slow TNS they give. Moves with a gain go first, by
  // gain, and then Vt swaps of logic cells without a gain of their own, worst path first,
  // because on paths that run side by side only the last swap shows the gain of them all. Such
  // a swap slows nothing but its drivers, by its larger input capacitance, so its predicted
  // setup losses are left to the check's re-time. Its hold losses, and every loss of a resize, are summed per endpoint
  // against what the endpoint may lose, since judging each move again after the last commit
  // would pile up the worst case of every committed move. Returns the moves taken.
  // An endpoint's slack when the cone pass began
  double coneBase(int pin, int scene, bool setup) const {
    size_t key = static_cast<size_t>(pin) * d.scenes.size() + scene;
    return setup ? cone_base_setup[key] : cone_base_hold[key];
  }

  // Slack for the report. After the cone pass, hold is its starting state plus each cone move's
  // own loss, which is how the pass budgets it. Setup keeps the committed state, because summed
  // gains of moves on one fan-in overstate what they give together.
  double reportSlack(int pin, int scene, bool setup) const {
    if (!cone_ran || setup) return setup ? pred.setupSlack(pin, scene) : pred.holdSlack(pin, scene);
    size_t key = static_cast<size_t>(pin) * d.scenes.size() + scene;
    return setup ? cone_setup[key] : cone_hold[key];
  }

  int setupCone() {
    // keep the state the pass begins with
    size_t scenes = d.scenes.size();
    cone_base_setup.assign(d.pins.size() * scenes, kNone);
    cone_base_hold.assign(d.pins.size() * scenes, kNone);
    for (size_t p = 0; p < d.pins.size(); ++p) {
      if (!d.pins[p].endpoint) continue;
      for (size_t sc = 0; sc < scenes; ++sc) {
        cone_base_setup[p * scenes + sc] = pred.setupSlack(p, sc);
        cone_base_hold[p * scenes + sc] = pred.holdSlack(p, sc);
      }
    }
    cone_setup = cone_base_setup;
    cone_hold = cone_base_hold;
    cone_ran = true;
    in_cone = true;
    int taken = conePass();
    in_cone = false;
    return taken;
  }

  int conePass() {
    // the cone waives the TNS rule, so earlier refusals do not hold here
    refused.clear();
    auto cells = coneCells();
    std::vector<Candidate> candidates;
    Blockers blockers;
    std::map<int, double> cell_slack;
    for (const auto& [cell, target] : cells) {
      size_t first = candidates.size();
      vtCandidates(cell, true, "setup", target, candidates);
      // A faster register can have the longer setup time, so it must show its own gain. A swap
      // without a gain is summed at no endpoint, so it stays off cells that carry a short path
      // in the snapshot's own timing.
      double hold = kNone;
      for (int pin : d.cells[cell].pins)
        for (int scene : fast_scenes) {
          double slack = d.pins[pin].hold_slack[scene];
          if (slack != kNone && (hold == kNone || slack < hold)) hold = slack;
        }
      bool enabling = d.cells[cell].kind == "logic" && (hold == kNone || hold >= opt.hold_guard_ps + kConeHoldMargin);
      for (size_t i = first; i < candidates.size(); ++i) candidates[i].enabling = enabling;
      sizeCandidates(cell, true, 2, "setup", target, candidates);
      pinSwapCandidates(cell, "setup", target, candidates);
      double worst = kNone;
      for (int pin : d.cells[cell].pins) {
        double slack = worstSetup(pin, true, nullptr);
        if (slack != kNone && (worst == kNone || slack < worst)) worst = slack;
      }
      cell_slack[cell] = worst;
    }

    // rank
    auto score = [](const Candidate& c) { return c.tns_gain * (c.area > kEps ? 0.5 : 1.0); };
    std::vector<std::tuple<int, double, size_t>> order;
    for (size_t i = 0; i < candidates.size(); ++i) {
      Candidate& c = candidates[i];
      double least = c.kind == "pin_swap" ? kPinSwapGain : kConeGain;
      if (!judge(c, blockers) || !(c.enabling || c.tns_gain >= least)) continue;
      recordLosses(c);
      if (c.tns_gain >= least)
        order.push_back({0, -score(c), i});
      else
        order.push_back({1, cell_slack[c.cell], i});
    }
    std::sort(order.begin(), order.end());

    // take, one move a cell
    std::unordered_map<long long, double> spent;
    std::set<int> changed;
    int taken = 0;
    for (const auto& [group, ranked, index] : order) {
      Candidate& c = candidates[index];
      if (changed.count(c.cell)) continue;
      if (c.kind == "resize" && !sites.checkResize(c.cell, c.to->name).ok) continue;
      if (c.area > kEps && spent_before + added + c.area > budget + kEps) continue;
      if (!withinAllowance(c, spent)) continue;
      for (const auto& [key, loss] : c.losses) spent[key] += loss;
      accept(c);
      changed.insert(c.cell);
      ++taken;
    }
    log << "setup cone: " << cells.size() << " cells, " << candidates.size() << " candidates, " << order.size()
        << " passed, " << taken << " accepted\n";
    return taken;
  }

  void setupCandidates(const Path& path, int endpoint, Blockers& blockers, std::vector<Candidate>& out) {
    auto list_of = stages(path);
    std::sort(list_of.begin(), list_of.end(), [](const Stage& a, const Stage& b) { return a.delay > b.delay; });
    if (list_of.size() > static_cast<size_t>(kSetupCells)) list_of.resize(kSetupCells);

    // swap the capturing register too, because a faster register has a shorter setup time
    int capture = d.pins[endpoint].cell;
    if (capture >= 0 && d.cells[capture].kind == "sequential" && cellEditable(capture, blockers))
      vtCandidates(capture, true, "setup", endpoint, out);
    for (const auto& stage : list_of) {
      if (!cellEditable(stage.cell, blockers)) continue;
      vtCandidates(stage.cell, true, "setup", endpoint, out);
      sizeCandidates(stage.cell, true, 2, "setup", endpoint, out);

      int net = d.pins[stage.out_pin].net;
      if (net < 0 || stage.next_pin < 0) continue;

      // A long net with one load has nothing to split, so it gets a repeater beside its driver,
      // and a shared one a repeater half way to the critical load.
      if (d.nets[net].wire_cap[Slow] >= kRepeatWireCap) {
        Blockers quiet;
        if (netEditable(net, quiet) && movable(stage.next_pin)) {
          bool alone = d.nets[net].loads.size() == 1;
          for (const Master* buffer : repeaters({stage.next_pin}))
            bufferCandidate(net, {stage.next_pin}, buffer, "setup", endpoint, out, alone, kRepeatGain);
        }
      }

      // move loads off the critical net, behind a buffer or to a clone of the driver
      if (d.nets[net].loads.size() < 2) continue;
      if (!netEditable(net, blockers)) continue;
      std::vector<int> side;
      for (int load : d.nets[net].loads) {
        if (load != stage.next_pin && movable(load)) side.push_back(load);
      }
      auto loads = loadsByDistance(net);
      std::vector<int> far(loads.begin(), loads.begin() + loads.size() / 2);
      int only = -1;
      bool clonable = d.cells[stage.cell].kind == "logic" && outputPins(stage.cell, &only) == 1 && only == stage.out_pin;
      if (clonable && far.size() >= 1) cloneCandidate(stage.cell, stage.out_pin, far, "setup", endpoint, out);

      // give the critical load a clone of its own beside the driver, off the shared wire
      if (clonable && movable(stage.next_pin) && d.nets[net].wire_cap[Slow] >= kRepeatWireCap)
        cloneCandidate(stage.cell, stage.out_pin, {stage.next_pin}, "setup", endpoint, out, true);

      // Side loads with positive setup slack can take the new cell's delay, so they are also
      // moved on their own, leaving the critical ones on the faster driver.
      std::vector<int> relaxed;
      for (int load : side) {
        double slack = worstSetup(load, true, nullptr);
        if (slack != kNone && slack > 0) relaxed.push_back(load);
      }
      if (!relaxed.empty() && relaxed != side) {
        if (clonable && relaxed != far) cloneCandidate(stage.cell, stage.out_pin, relaxed, "setup", endpoint, out);
        splitCandidates(net, relaxed, endpoint, out);
      }
      if (side.size() < 2) continue;
      if (clonable && side != far) cloneCandidate(stage.cell, stage.out_pin, side, "setup", endpoint, out);
      splitCandidates(net, side, endpoint, out);
    }
  }

  // Buffers of the fastest Vt at drive 4 and 6, or the next larger, that can drive the loads.
  // A repeater sits on the critical path, so its own delay counts in full.
  std::vector<const Master*> repeaters(const std::vector<int>& loads) const {
    std::vector<const Master*> fastest;
    for (const Master* buffer : split_buffers) {
      if (buffer->vt != Vt::SLVT || !bufferCanDrive(buffer, loads)) continue;
      fastest.push_back(buffer);
    }
    std::stable_sort(fastest.begin(), fastest.end(), [&](const Master* a, const Master* b) {
      if (a->drive_rank != b->drive_rank) return a->drive_rank < b->drive_rank;
      return area(a) < area(b);
    });
    std::vector<const Master*> result;
    for (double rank : {4.0, 6.0}) {
      for (const Master* buffer : fastest) {
        if (buffer->drive_rank < rank) continue;
        if (std::find(result.begin(), result.end(), buffer) == result.end()) result.push_back(buffer);
        break;
      }
    }
    return result;
  }

  // The two smallest RVT buffers up to x4 that can drive some loads of a critical net, in front
  // of them. Larger ones rarely win and each costs a prediction.
  void splitCandidates(int net, const std::vector<int>& loads, int endpoint, std::vector<Candidate>& out) const {
    std::vector<const Master*> usable;
    for (const Master* buffer : split_buffers) {
      if (buffer->vt != Vt::RVT || buffer->drive_rank > 4) continue;
      if (bufferCanDrive(buffer, loads)) usable.push_back(buffer);
    }
    std::stable_sort(usable.begin(), usable.end(),
                     [](const Master* a, const Master* b) { return a->drive_rank < b->drive_rank; });
    if (usable.size() > 2) usable.resize(2);
    for (const Master* buffer : usable) bufferCandidate(net, loads, buffer, "setup", endpoint, out);
  }

  // ---------------------------------------------------------------- hold

  // Delay that an endpoint still needs at the fast corner (to the guard) and at the slow corner (to zero)
  void holdNeed(int endpoint, double* fast, double* slow, int* fast_scene) const {
    *fast = 0;
    *slow = 0;
    for (int s : fast_scenes) {
      double slack = pred.holdSlack(endpoint, s);
      if (slack != kNone && slack < 0 && opt.hold_guard_ps - slack > *fast) {
        *fast = opt.hold_guard_ps - slack;
        if (fast_scene) *fast_scene = s;
      }
    }
    for (int s : slow_scenes) {
      double slack = pred.holdSlack(endpoint, s);
      if (slack != kNone && slack < 0) *slow = std::max(*slow, -slack);
    }
  }

  // Delay of each candidate cell at a nominal slew and load, with the scenes' derates
  std::vector<DelayUnit> delayUnits() const {
    double early = 1, late = 1, slow_early = 1;
    for (int s : fast_scenes) early = std::min(early, d.scenes[s].cell_early);
    for (int s : slow_scenes) late = std::max(late, d.scenes[s].cell_late);
    for (int s : slow_scenes) slow_early = std::min(slow_early, d.scenes[s].cell_early);
    std::vector<DelayUnit> units;
    for (const Master* m : buffers(true)) {
      // large buffers load the split net heavily and waste area as delay cells
      if (!m->is_delay && m->drive_rank > 4) continue;
      std::string in = pinOf(m, "input"), out = pinOf(m, "output");
      double load = lib.inputCap(*m, Fast, in) + 0.3;
      auto fast = lib.arc(*m, Fast, in, out, 10.0, load);
      auto slow = lib.arc(*m, Slow, in, out, 20.0, lib.inputCap(*m, Slow, in) + 0.3);
      if (!fast.found || !slow.found || fast.delay_min <= 0) continue;
      units.push_back({m, fast.delay_min * early, slow.delay_min * slow_early, slow.delay * late});
    }
    std::sort(units.begin(), units.end(), [](const DelayUnit& a, const DelayUnit& b) {
      return a.slow_cost / a.fast_gain < b.slow_cost / b.fast_gain;
    });
    return units;
  }

  // Cheapest whole-cell chain by slow-corner cost that gives the fast-corner need
  std::pair<std::vector<const Master*>, double> cheapestChain(double need_fast, double need_slow) {
    long long key = std::llround(need_fast * 10) * 100000 + std::llround(need_slow * 10);
    auto cached = chain_cache.find(key);
    if (cached != chain_cache.end()) return cached->second;

    if (units.empty()) units = delayUnits();
    std::pair<std::vector<const Master*>, double> result{{}, kNone};
    if (units.empty()) return result;

    // cover the need in 0.1 ps steps with at most kMaxChain cells
    int need = static_cast<int>(std::ceil(need_fast * 10));
    std::vector<std::vector<double>> cost(kMaxChain + 1, std::vector<double>(need + 1, kNone));
    std::vector<std::vector<std::pair<int, int>>> from(kMaxChain + 1, std::vector<std::pair<int, int>>(need + 1, {-1, -1}));
    std::vector<std::vector<double>> slow_gain(kMaxChain + 1, std::vector<double>(need + 1, 0));
    cost[0][0] = 0;
    for (int k = 0; k < kMaxChain; ++k) {
      for (int j = 0; j <= need; ++j) {
        if (cost[k][j] == kNone) continue;
        for (size_t u = 0; u < units.size(); ++u) {
          int next = std::min(need, j + static_cast<int>(std::floor(units[u].fast_gain * 10)));
          double total = cost[k][j] + units[u].slow_cost;
          if (total < cost[k + 1][next]) {
            cost[k + 1][next] = total;
            from[k + 1][next] = {j, static_cast<int>(u)};
            slow_gain[k + 1][next] = slow_gain[k][j] + units[u].slow_gain;
          }
        }
      }
    }
    int best_k = -1;
    for (int k = 1; k <= kMaxChain; ++k) {
      if (cost[k][need] == kNone || slow_gain[k][need] + kEps < need_slow) continue;
      if (best_k < 0 || cost[k][need] < cost[best_k][need]) best_k = k;
    }
    if (best_k > 0) {
      std::vector<const Master*> chain;
      for (int k = best_k, j = need; k > 0; --k) {
        auto step = from[k][j];
        chain.push_back(units[step.second].master);
        j = step.first;
      }
      result = {chain, cost[best_k][need]};
    }
    chain_cache[key] = result;
    return result;
  }

  // Setup room of a pin over the slow scenes, and the scene that limits it
  double room(int pin, int* scene) const {
    double worst = kNone;
    for (int s : slow_scenes) {
      double slack = pred.setupSlack(pin, s);
      if (slack == kNone) continue;
      if (worst == kNone || slack < worst) {
        worst = slack;
        if (scene) *scene = s;
      }
    }
    return worst;
  }

  // Predicted fast-corner hold slack of an endpoint after a candidate, the worst scene
  double worstFastHold(const Candidate& c, int endpoint) const {
    double worst = kNone;
    for (int s : fast_scenes) {
      double value = pred.holdSlack(endpoint, s);
      for (const auto& e : c.prediction.effects)
        if (e.pin == endpoint && e.scene == s && e.hold_slack != kNone) value = e.hold_slack;
      if (value != kNone) worst = std::min(worst, value);
    }
    return worst == kNone ? opt.hold_guard_ps : worst;
  }

  double holdImprovement(const Candidate& c, int endpoint) const {
    double gain = kNone;
    for (const auto& e : c.prediction.effects) {
      if (e.pin != endpoint || e.hold_slack == kNone || d.scenes[e.scene].corner != Fast) continue;
      double before = pred.holdSlack(endpoint, e.scene);
      if (before == kNone || before >= opt.hold_guard_ps) continue;
      double delta = e.hold_slack - before;
      gain = gain == kNone ? delta : std::min(gain, delta);
    }
    return gain == kNone ? 0 : gain;
  }

  // ---------------------------------------------------------------- clock arrival

  bool isBuffer(int cell) const {
    const Master* m = cell >= 0 ? master[cell] : nullptr;
    return m && m->is_buffer;
  }

  // A clock net that a clock-arrival move may change: not a root, so below the clock mux, not
  // dont-touch, driven by a buffer, and loading only buffers and sinks, so not beside the mux
  bool editableClockNet(int net) const {
    const Design& now = pred.current();
    if (net < 0 || net >= static_cast<int>(d.nets.size())) return false;
    const Net& n = now.nets[net];
    if (!n.clock || n.dont_touch || n.special || n.driver < 0) return false;
    int driver_cell = now.pins[n.driver].cell;
    if (driver_cell < 0 || d.cells[driver_cell].dont_touch || !isBuffer(driver_cell)) return false;
    auto entry = now.clock_of_pin.find(n.driver);
    if (entry == now.clock_of_pin.end() || now.clock[entry->second].root == net) return false;
    for (int load : n.loads) {
      auto found = now.clock_of_pin.find(load);
      if (now.pins[load].cell < 0 || found == now.clock_of_pin.end()) return false;
      // a buffer or an inverter (such as a dummy load) below is fine, the mux or a gate is not
      const Master* m = master[now.pins[load].cell];
      if (now.clock[found->second].role == ClockPin::Input && !(m && (m->is_buffer || m->is_inverter))) return false;
    }
    return true;
  }

  // Distance from a pin to the nearest timed pin of a net
  double clockReach(int pin, int net) const {
    const Design& now = pred.current();
    double best = kNone;
    std::vector<int> pins = now.nets[net].loads;
    pins.push_back(now.nets[net].driver);
    for (int other : pins) {
      if (other < 0 || !now.clock_of_pin.count(other)) continue;
      double length = std::fabs(now.pins[pin].x - now.pins[other].x) + std::fabs(now.pins[pin].y - now.pins[other].y);
      best = std::min(best, length);
    }
    return best;
  }

  // Nets a sink's clock pin may move to: the net that feeds its leaf buffer, and the other leaf
  // nets driven from that net, each only where the arrival there moves the sink the way wanted
  std::vector<int> clockTaps(int clock_pin, bool earlier) const {
    const Design& now = pred.current();
    std::vector<int> taps;
    int leaf = now.pins[clock_pin].net;
    if (leaf < 0 || !editableClockNet(leaf) || now.nets[leaf].loads.size() < 2) return taps;
    int leaf_cell = now.pins[now.nets[leaf].driver].cell;
    int parent = -1;
    for (int pin : now.cells[leaf_cell].pins)
      if (now.pins[pin].direction == "input" && now.pins[pin].net >= 0) parent = now.pins[pin].net;
    if (parent < 0) return taps;
    auto own = now.clock_of_pin.find(clock_pin);
    if (own == now.clock_of_pin.end()) return taps;
    int first_slow = slow_scenes.empty() ? 0 : slow_scenes.front();
    double arrival = now.clock[own->second].late[first_slow];
    std::vector<int> nets{parent};
    for (int load : now.nets[parent].loads) {
      int cell = now.pins[load].cell;
      if (cell < 0 || cell == leaf_cell || !isBuffer(cell)) continue;
      for (int pin : now.cells[cell].pins)
        if (isOutput(pin) && now.pins[pin].net >= 0) nets.push_back(now.pins[pin].net);
    }
    for (int net : nets) {
      if (!editableClockNet(net)) continue;
      double reach = clockReach(clock_pin, net);
      if (reach == kNone || reach > opt.search_radius_um) continue;
      auto driver = now.clock_of_pin.find(now.nets[net].driver);
      double there = now.clock[driver->second].late[first_slow];
      if (arrival == kNone || there == kNone) continue;
      if (earlier ? there < arrival : (net != parent && there > arrival)) taps.push_back(net);
    }
    return taps;
  }

  bool isOutput(int pin) const { return d.pins[pin].direction == "output"; }

  // Moves of launching sinks to an earlier clock and of capturing sinks to a later one, for the
  // slow-corner setup violations left, best gain first, each judged again on the state the
  // last one leaves
  void clockPass() {
    if (!opt.clock_moves) return;
    if (!d.clock_table) {
      log << "clock arrival: the snapshot has no clock.tsv, so no clock-arrival move is made\n";
      return;
    }
    const Design& now = pred.current();

    // sinks that launch or capture a violating slow-corner path, with its endpoint
    std::map<std::pair<int, bool>, int> sinks;  // clock pin and earlier, to the target endpoint
    for (const Path& path : d.paths) {
      if (!path.setup || d.scenes[path.scene].corner != Slow || path.points.empty()) continue;
      double slack = pred.setupSlack(path.endpoint, path.scene);
      if (slack == kNone || slack >= -kEps) continue;
      int first = path.points.front().pin;
      if (first >= 0 && now.clock_of_pin.count(first) && now.clock[now.clock_of_pin.at(first)].role == ClockPin::Sink)
        sinks.emplace(std::make_pair(first, true), path.endpoint);
      int cell = d.pins[path.endpoint].cell;
      if (cell < 0) continue;
      for (int pin : d.cells[cell].pins)
        if (now.clock_of_pin.count(pin) && now.clock[now.clock_of_pin.at(pin)].role == ClockPin::Sink)
          sinks.emplace(std::make_pair(pin, false), path.endpoint);
    }

    // judge every tap once
    std::vector<Candidate> queue;
    Blockers blockers;
    for (const auto& [key, endpoint] : sinks) {
      auto [clock_pin, earlier] = key;
      int cell = d.pins[clock_pin].cell;
      if (d.cells[cell].dont_touch) continue;
      for (int net : clockTaps(clock_pin, earlier)) {
        Candidate c;
        c.kind = "clock_tap";
        c.purpose = "setup";
        c.target = endpoint;
        c.cell = cell;
        c.net = net;
        c.edit.kind = Edit::ClockTap;
        c.edit.cell = cell;
        c.edit.pin_a = clock_pin;
        c.edit.net = net;
        c.least_gain = 1.0;
        if (judge(c, blockers)) queue.push_back(c);
      }
    }

    // Best gain first. A gain judged before the last accept is stale, so the best is judged
    // again and taken only while it still beats the next one's older figure.
    std::set<int> moved_sinks;
    int taken = 0;
    auto by_gain = [](const Candidate& a, const Candidate& b) { return a.tns_gain > b.tns_gain; };
    size_t judged_at = list.changes.size();
    std::vector<size_t> stamp(queue.size(), judged_at);
    std::vector<size_t> order(queue.size());
    for (size_t k = 0; k < order.size(); ++k) order[k] = k;
    while (!order.empty()) {
      std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return by_gain(queue[a], queue[b]); });
      size_t best = order.front();
      order.erase(order.begin());
      Candidate& c = queue[best];
      if (moved_sinks.count(c.cell)) continue;
      if (stamp[best] != list.changes.size()) {
        if (!judge(c, blockers)) continue;
        stamp[best] = list.changes.size();
        if (!order.empty() && c.tns_gain < queue[order.front()].tns_gain - kEps) {
          order.push_back(best);
          continue;
        }
      }
      accept(c);
      moved_sinks.insert(c.cell);
      ++taken;
    }
    log << "clock arrival: " << taken << " clock taps of " << queue.size() << " with a gain when first judged\n";
  }

  void hold() {
    std::vector<std::pair<double, int>> targets;
    for (size_t p = 0; p < d.pins.size(); ++p) {
      if (!d.pins[p].endpoint) continue;
      double worst = kNone;
      for (size_t s = 0; s < d.scenes.size(); ++s) {
        double slack = pred.holdSlack(p, s);
        if (slack != kNone && (worst == kNone || slack < worst)) worst = slack;
      }
      if (worst != kNone && worst < 0) targets.push_back({worst, static_cast<int>(p)});
    }
    std::sort(targets.begin(), targets.end());
    log << "hold: " << targets.size() << " endpoints below zero\n";
    for (const auto& target : targets) fixHold(target.second);
  }

  void fixHold(int endpoint) {
    Outcome& o = outcome(endpoint, "hold");
    o.worked = true;
    Blockers& blockers = o.blockers;
    if (onClock(endpoint)) {
      ++blockers.clock;
      return;
    }
    double need_fast = 0, need_slow = 0;
    int fast_scene = fast_scenes.empty() ? -1 : fast_scenes.front();
    holdNeed(endpoint, &need_fast, &need_slow, &fast_scene);
    if (need_fast <= 0 && need_slow <= 0) return;
    const Path* path = listedPath(hold_paths, endpoint, fast_scene);
    if (!path) {
      blockers.last_rule = "no hold path listed in paths.tsv";
      return;
    }
    std::unordered_set<int> on_path;
    for (const auto& point : path->points) {
      if (d.pins[point.pin].cell >= 0) on_path.insert(d.pins[point.pin].cell);
    }

    // slow the hold path down without area: Vt back toward RVT, or a smaller drive
    for (int attempt = 0; attempt < kHoldTries && need_fast > 0; ++attempt) {
      std::vector<Candidate> candidates;
      for (const auto& stage : stages(*path)) {
        if (!cellEditable(stage.cell, blockers)) continue;
        vtCandidates(stage.cell, false, "hold", endpoint, candidates);
        sizeCandidates(stage.cell, false, 1, "hold", endpoint, candidates);
      }
      Candidate* best = nullptr;
      double best_gain = 0;
      for (auto& c : candidates) {
        if (!judge(c, blockers)) continue;
        double gain = holdImprovement(c, endpoint);
        if (gain > best_gain + kEps) {
          best = &c;
          best_gain = gain;
        }
      }
      if (!best) break;
      accept(*best);
      holdNeed(endpoint, &need_fast, &need_slow, nullptr);
    }

    // insert delay at the endpoint or on a side branch of the hold path
    std::vector<int> speedups;
    for (int attempt = 0; attempt < kHoldTries && (need_fast > 0 || need_slow > 0); ++attempt) {
      Insertion tried = insertDelay(*path, endpoint, need_fast, need_slow, speedups, blockers);
      if (tried.accepted) {
        holdNeed(endpoint, &need_fast, &need_slow, nullptr);
        continue;
      }
      if (!tried.conflict) break;

      // no point has the room: speed up the setup path that limits the best one, then try again
      if (!speedups.empty() || !speedUp(tried, on_path, endpoint, speedups, blockers)) {
        blockers.conflict = true;
        std::ostringstream detail;
        detail << "needs " << fixed(need_fast) << " ps at " << d.scenes[fast_scene].name << ", best point "
               << (tried.point >= 0 ? d.pins[tried.point].name : "-") << " costs " << fixed(tried.cost)
               << " ps against " << fixed(tried.room) << " ps setup room in "
               << (tried.scene >= 0 ? d.scenes[tried.scene].name : "-");
        if (!speedups.empty()) detail << " after " << speedups.size() << " Vt swaps";
        blockers.conflict_detail = detail.str();
        break;
      }
    }
  }

  // Input pins along a path in order, the endpoint last. A path may list only the output pins,
  // so the input that each stage's cell takes from the previous stage is found by connectivity.
  std::vector<int> pathInputs(const Path& path) const {
    std::vector<int> inputs;
    for (size_t k = 0; k < path.points.size(); ++k) {
      int pin = path.points[k].pin;
      const Pin& p = d.pins[pin];
      if (p.direction == "input") {
        if (inputs.empty() || inputs.back() != pin) inputs.push_back(pin);
        continue;
      }
      if (k == 0 || p.cell < 0) continue;
      const Pin& previous = d.pins[path.points[k - 1].pin];
      if (previous.direction == "input" || previous.net < 0) continue;
      for (int input : d.cells[p.cell].pins) {
        if (d.pins[input].direction == "input" && d.pins[input].net == previous.net) {
          inputs.push_back(input);
          break;
        }
      }
    }
    return inputs;
  }

  struct Insertion {
    bool accepted = false, conflict = false;
    int point = -1, scene = -1;
    double cost = kNone, room = kNone;
  };

  Insertion insertDelay(const Path& path, int endpoint, double need_fast, double need_slow,
                        const std::vector<int>& speedups, Blockers& blockers) {
    Insertion result;
    struct Point {
      int pin, net;
      double room, cost;
      int scene;
      std::vector<const Master*> chain;
    };
    std::vector<Point> points;
    bool generated = false;

    // cost every input pin of the path, from the endpoint back
    auto inputs = pathInputs(path);
    for (size_t k = inputs.size(); k-- > 0;) {
      int pin = inputs[k];
      const Pin& p = d.pins[pin];
      if (p.cell < 0 || p.direction != "input" || onClock(pin)) continue;
      int net = chainNet(pin);
      if (net < 0 && !movable(pin)) continue;
      if (net < 0 && !netEditable(p.net, blockers)) continue;
      if (net < 0) net = p.net;
      generated = true;
      auto chain = cheapestChain(need_fast, need_slow);
      if (chain.first.empty()) continue;
      int scene = -1;
      double available = room(pin, &scene);
      points.push_back({pin, net, available == kNone ? 1e9 : available, chain.second, scene, chain.first});
    }
    if (!generated) return result;

    // keep the points whose own room covers the cost, cheapest first
    std::vector<Point*> passing;
    Point* closest = nullptr;
    for (auto& point : points) {
      if (point.cost <= std::max(0.0, point.room) + kEps) passing.push_back(&point);
      bool extension = point.net != d.pins[point.pin].net;
      if (!extension && (!closest || point.room - point.cost > closest->room - closest->cost)) closest = &point;
    }
    // Prefer the shortest chain, then the point with the most setup room left after it, so that a
    // side branch is used before the endpoint spends the room that its own setup path needs.
    std::stable_sort(passing.begin(), passing.end(), [](const Point* a, const Point* b) {
      if (a->chain.size() != b->chain.size()) return a->chain.size() < b->chain.size();
      return a->room - a->cost > b->room - b->cost;
    });
    // A point on an earlier chain's net extends a chain that has stopped gaining, so the endpoint
    // is still a conflict unless a point on the path's own nets has the room.
    bool setup_refused = std::none_of(passing.begin(), passing.end(),
                                      [&](const Point* point) { return point->net == d.pins[point->pin].net; });
    std::vector<Candidate> best;
    double best_value = kNone;
    for (Point* point : passing) {
      // The chain is costed at a nominal transition and load, so when the prediction leaves the
      // endpoint short of the guard, cost a chain for the shortfall as well and judge it again,
      // as long as the longer chain still brings the endpoint closer.
      std::vector<Candidate> kept;
      double kept_value = kNone;
      std::vector<const Master*> chain = point->chain;
      double extra = 0;
      for (int round = 0; round < kChainRounds; ++round) {
        std::vector<Candidate> candidates;
        delayCandidate(point->pin, point->net, chain, endpoint, candidates);
        Candidate& c = candidates.front();
        c.extra_depends = speedups;
        if (!judge(c, blockers)) {
          if (c.failed_rule == "setup") setup_refused = true;
          break;
        }
        if (holdImprovement(c, endpoint) <= kEps && need_fast > 0) {
          ++blockers.rules;
          blockers.last_rule = "delay at " + d.pins[point->pin].name + " does not reach " + d.pins[endpoint].name;
          break;
        }
        double value = worstFastHold(c, endpoint);
        if (!kept.empty() && value <= kept_value + kMinGain) break;
        kept = std::move(candidates);
        kept_value = value;
        double shortfall = opt.hold_guard_ps - value;
        if (shortfall <= kEps) break;
        extra += shortfall;
        auto longer = cheapestChain(need_fast + extra, need_slow);
        if (longer.first.empty() || longer.first == chain || longer.second > std::max(0.0, point->room) + kEps) break;
        chain = longer.first;
      }
      if (kept.empty()) continue;

      // take the first point that reaches the guard, else the one that comes closest, because a
      // point whose endpoint has other short paths gains only up to them
      if (kept_value >= opt.hold_guard_ps - kEps) {
        best = std::move(kept);
        break;
      }
      if (best.empty() || kept_value > best_value + kMinGain) {
        best = std::move(kept);
        best_value = kept_value;
      }
    }
    if (!best.empty()) {
      accept(best.front());
      result.accepted = true;
      return result;
    }
    result.conflict = setup_refused;
    if (closest) {
      result.point = closest->pin;
      result.scene = closest->scene;
      result.cost = closest->cost;
      result.room = closest->room;
    }
    return result;
  }

  // Follows the worst setup path through a pin in one scene, back to its startpoint and on to
  // its endpoint, by the worst slack at each step
  std::vector<int> setupPathCells(int pin, int scene, int* endpoint) const {
    std::vector<int> cells;
    *endpoint = -1;
    int current = pin;
    for (int step = 0; step < 200; ++step) {
      const Pin& p = d.pins[current];
      if (p.net < 0) break;
      int driver = d.nets[p.net].driver;
      if (driver < 0 || d.pins[driver].cell < 0) break;
      int cell = d.pins[driver].cell;
      cells.push_back(cell);
      if (d.cells[cell].kind == "sequential" || d.cells[cell].kind == "macro") break;
      int next = -1;
      double worst = kNone;
      for (int input : d.cells[cell].pins) {
        if (d.pins[input].direction != "input" || d.pins[input].clock) continue;
        double slack = pred.setupSlack(input, scene);
        if (slack != kNone && (worst == kNone || slack < worst)) {
          worst = slack;
          next = input;
        }
      }
      if (next < 0) break;
      current = next;
    }
    current = pin;
    for (int step = 0; step < 200; ++step) {
      const Pin& p = d.pins[current];
      if (p.endpoint) {
        *endpoint = current;
        break;
      }
      if (p.cell < 0) break;
      int cell = p.cell;
      if (d.cells[cell].kind == "sequential" || d.cells[cell].kind == "macro") break;
      cells.push_back(cell);
      int next = -1;
      double worst = kNone;
      for (int out : d.cells[cell].pins) {
        if (d.pins[out].direction != "output" || d.pins[out].net < 0) continue;
        for (int load : d.nets[d.pins[out].net].loads) {
          double slack = pred.setupSlack(load, scene);
          if (slack != kNone && (worst == kNone || slack < worst)) {
            worst = slack;
            next = load;
          }
        }
      }
      if (next < 0) break;
      current = next;
    }
    return cells;
  }

  bool speedUp(const Insertion& tried, const std::unordered_set<int>& hold_cells, int endpoint,
               std::vector<int>& speedups, Blockers& blockers) {
    if (tried.point < 0 || tried.scene < 0) return false;
    int setup_endpoint = -1;
    auto cells = setupPathCells(tried.point, tried.scene, &setup_endpoint);
    if (setup_endpoint < 0) return false;
    for (int attempt = 0; attempt < kSpeedupTries; ++attempt) {
      std::vector<Candidate> candidates;
      for (int cell : cells) {
        if (hold_cells.count(cell)) continue;
        if (!cellEditable(cell, blockers)) continue;
        vtCandidates(cell, true, "hold", endpoint, candidates);
      }

      // judge each swap by the room it gives the insertion point over both slow scenes
      double before = room(tried.point, nullptr);
      Candidate* best = nullptr;
      double best_gain = 0;
      for (auto& c : candidates) {
        c.edit.watch = {tried.point};
        if (!judge(c, blockers)) continue;
        double after = kNone;
        for (int s : slow_scenes) {
          double value = pred.setupSlack(tried.point, s);
          for (const auto& e : c.prediction.effects)
            if (e.pin == tried.point && e.scene == s && e.setup_slack != kNone) value = e.setup_slack;
          if (value != kNone) after = std::min(after, value);
        }
        double gain = before == kNone || after == kNone ? 0.0 : after - before;
        if (gain > best_gain + kEps) {
          best = &c;
          best_gain = gain;
        }
      }
      if (!best) break;
      speedups.push_back(accept(*best));
    }
    return !speedups.empty();
  }

  // ---------------------------------------------------------------- report

  Reason reasonFor(int pin, const std::string& check, std::string* detail) const {
    auto found = outcomes.find({pin, check});
    if (onClock(pin)) {
      *detail = "pin on the clock network";
      return Reason::ClockNetwork;
    }
    if (found == outcomes.end() || !found->second.worked) {
      *detail = "no move was tried";
      return Reason::NoLegalMove;
    }
    const Blockers& b = found->second.blockers;
    std::ostringstream counts;
    counts << "candidates " << b.candidates << ", refused by rules " << b.rules << ", room " << b.room
           << ", area " << b.area << "; not generated for dont-touch " << b.dont_touch << ", clock " << b.clock;
    if (b.conflict) {
      *detail = b.conflict_detail;
      return Reason::HoldSetupConflict;
    }
    if (b.candidates == 0) {
      if (b.dont_touch > 0) {
        *detail = counts.str();
        return Reason::DontTouch;
      }
      if (isMacroPin(pin)) {
        *detail = "no move reaches the macro pin; " + counts.str();
        return Reason::MacroPin;
      }
      if (b.clock > 0) {
        *detail = counts.str();
        return Reason::ClockNetwork;
      }
      *detail = "no candidate move" + (b.last_rule.empty() ? std::string() : ": " + b.last_rule);
      return Reason::NoLegalMove;
    }
    if (b.area > 0) {
      *detail = "budget " + fixed(budget, 2) + " um2 spent; " + counts.str();
      return Reason::AreaBudget;
    }
    if (b.room > 0) {
      *detail = b.last_room + (b.last_rule.empty() ? std::string() : "; last rule: " + b.last_rule) + "; " + counts.str();
      return Reason::NoRoom;
    }
    *detail = (b.last_rule.empty() ? std::string("no improving candidate") : b.last_rule) + "; " + counts.str();
    return Reason::NoLegalMove;
  }

  void leftViolations(PlanResult& result) const {
    auto startValue = [&](int pin, int scene, const std::string& check) {
      int other = start_pin[pin];
      if (other < 0) return kNone;
      const Pin& p = start.pins[other];
      int s = start_scene[scene];
      if (check == "setup") return p.setup_slack[s];
      if (check == "hold") return p.hold_slack[s];
      if (check == "slew") return p.slew[s] == kNone || p.max_slew[s] == kNone ? kNone : p.slew[s] - p.max_slew[s];
      return p.cap[s] == kNone || p.max_cap[s] == kNone ? kNone : p.cap[s] - p.max_cap[s];
    };
    for (size_t p = 0; p < d.pins.size(); ++p) {
      const Pin& pin = d.pins[p];
      for (size_t s = 0; s < d.scenes.size(); ++s) {
        std::vector<std::pair<std::string, double>> found;
        if (pin.endpoint) {
          double setup = reportSlack(p, s, true), hold = reportSlack(p, s, false);
          if (setup != kNone && setup < 0) found.push_back({"setup", setup});
          if (hold != kNone && hold < 0) found.push_back({"hold", hold});
        }
        double slew = pred.slew(p, s), cap = pred.cap(p, s);
        if (slew != kNone && pin.max_slew[s] != kNone && slew > pin.max_slew[s])
          found.push_back({"slew", slew - pin.max_slew[s]});
        if (cap != kNone && pin.max_cap[s] != kNone && cap > pin.max_cap[s])
          found.push_back({"cap", cap - pin.max_cap[s]});
        for (const auto& entry : found) {
          LeftViolation left;
          left.pin = static_cast<int>(p);
          left.scene = static_cast<int>(s);
          left.check = entry.first;
          left.start = startValue(p, s, entry.first);
          left.final = entry.second;
          left.reason = reasonFor(p, entry.first, &left.detail);
          result.left.push_back(left);
        }
      }
    }
  }

  void figures(PlanResult& result) const {
    for (size_t s = 0; s < d.scenes.size(); ++s) {
      for (const char* check : {"setup", "hold", "slew", "cap"}) {
        SceneFigures row;
        row.scene = static_cast<int>(s);
        row.check = check;
        bool any_before = false, any_after = false;
        auto add = [](double value, double& wns, double& tns, int& count, bool& any) {
          if (value == kNone) return;
          wns = any ? std::min(wns, value) : value;
          any = true;
          if (value < 0) {
            tns += value;
            ++count;
          }
        };
        for (size_t p = 0; p < d.pins.size(); ++p) {
          const Pin& pin = d.pins[p];
          std::string kind = check;
          double before = kNone, after = kNone;
          if (kind == "setup" || kind == "hold") {
            if (!pin.endpoint) continue;
            before = kind == "setup" ? pin.setup_slack[s] : pin.hold_slack[s];
            after = kind == "setup" ? pred.setupSlack(p, s) : pred.holdSlack(p, s);
          } else if (kind == "slew") {
            if (pin.max_slew[s] == kNone) continue;
            if (pin.slew[s] != kNone) before = pin.max_slew[s] - pin.slew[s];
            double value = pred.slew(p, s);
            if (value != kNone) after = pin.max_slew[s] - value;
          } else {
            if (pin.max_cap[s] == kNone) continue;
            if (pin.cap[s] != kNone) before = pin.max_cap[s] - pin.cap[s];
            double value = pred.cap(p, s);
            if (value != kNone) after = pin.max_cap[s] - value;
          }
          add(before, row.wns_before, row.tns_before, row.count_before, any_before);
          add(after, row.wns_after, row.tns_after, row.count_after, any_after);
        }
        result.summary.push_back(row);
      }
    }
  }

  void endpointsReached(PlanResult& result) const {
    for (int pin : reached) {
      EndpointSlacks row;
      row.pin = pin;
      for (size_t s = 0; s < d.scenes.size(); ++s) {
        row.setup_before.push_back(d.pins[pin].setup_slack[s]);
        row.hold_before.push_back(d.pins[pin].hold_slack[s]);
        row.setup_after.push_back(pred.setupSlack(pin, s));
        row.hold_after.push_back(pred.holdSlack(pin, s));
      }
      result.predicted.push_back(row);
    }
  }
};

Planner::Planner(const Design& design, const Design& start, const Library& library, Predictor& predictor,
                 SiteMap& sites, const PlanOptions& options, std::ostream& log)
    : impl_(std::make_unique<Impl>(design, start, library, predictor, sites, options, log)) {}

Planner::~Planner() = default;

void Planner::onStep(std::function<void(const std::string&, double)> callback) { step_ = std::move(callback); }

PlanResult Planner::run() {
  Impl& plan = *impl_;
  auto step = [&](const std::string& name, auto&& work) {
    auto begin = std::chrono::steady_clock::now();
    work();
    double took = seconds(begin);
    plan.log << name << ": " << fixed(took, 2) << " s, " << plan.list.changes.size() << " changes, "
             << plan.predictions << " candidates judged\n";
    if (step_) step_(name, took);
  };

  step("prepare", [&] { plan.prepare(); });
  step("electrical", [&] { plan.electrical(); });
  // The cone pass comes last, because it leaves a predicted state too pessimistic to judge
  // other moves on. It keeps the hold fixes within their allowance.
  step("setup", [&] { plan.setup(); });
  step("clock arrival", [&] { plan.clockPass(); });
  step("hold", [&] { plan.hold(); });
  step("setup cone", [&] { plan.setupCone(); });

  PlanResult result;
  step("report", [&] {
    plan.leftViolations(result);
    plan.figures(result);
    plan.endpointsReached(result);
  });
  result.changes = plan.list;
  result.regions = plan.regions;
  result.start_area = plan.start_area;
  result.spent_before = plan.spent_before;
  result.added_area = plan.added;
  result.budget_area = plan.budget;
  result.predictions = plan.predictions;
  result.accepted = plan.accepted;
  return result;
}

}  // namespace eco
