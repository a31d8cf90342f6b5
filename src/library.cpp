// Cell library with families and Vt variants
#include "eco/library.h"

#include <fnmatch.h>

#include <algorithm>
#include <atomic>
#include <cctype>
#include <cmath>
#include <exception>
#include <thread>

#include "eco/error.h"

namespace eco {

namespace {

constexpr double kRowHeight = 0.27;  // ASAP7 7.5-track row, um
constexpr const char* kStdSuffix = "_ASAP7_75t_";

Corner parseCorner(const std::string& name) {
  if (name == "slow") return Slow;
  if (name == "fast") return Fast;
  throw InputError("libraries: unknown corner '" + name + "'");
}

Vt suffixVt(const std::string& suffix) {
  if (suffix == "R") return Vt::RVT;
  if (suffix == "L") return Vt::LVT;
  if (suffix == "SL") return Vt::SLVT;
  return Vt::Other;
}

// NAND2xp5 gives NAND2, xp5 and 0.5; BUFx12f gives BUF, x12f and 12
bool splitDrive(const std::string& base, std::string& family, std::string& drive, double& rank) {
  for (size_t at = base.rfind('x'); at != std::string::npos && at > 0; at = base.rfind('x', at - 1)) {
    size_t pos = at + 1;
    std::string whole, fraction;
    if (pos < base.size() && base[pos] == 'p') {
      ++pos;
      while (pos < base.size() && std::isdigit(static_cast<unsigned char>(base[pos]))) fraction += base[pos++];
      if (fraction.empty()) continue;
    } else {
      while (pos < base.size() && std::isdigit(static_cast<unsigned char>(base[pos]))) whole += base[pos++];
      if (whole.empty()) continue;
      if (pos < base.size() && base[pos] == 'p') {
        ++pos;
        while (pos < base.size() && std::isdigit(static_cast<unsigned char>(base[pos]))) fraction += base[pos++];
        if (fraction.empty()) continue;
      }
    }
    bool letters_only = true;
    for (size_t i = pos; i < base.size(); ++i)
      if (!std::isalpha(static_cast<unsigned char>(base[i]))) letters_only = false;
    if (!letters_only) continue;
    family = base.substr(0, at);
    drive = base.substr(at);
    rank = (whole.empty() ? 0.0 : std::stod(whole)) + (fraction.empty() ? 0.0 : std::stod("0." + fraction));
    return true;
  }
  return false;
}

std::string normalizeFunction(const std::string& function) {
  std::string text;
  for (char c : function)
    if (!std::isspace(static_cast<unsigned char>(c))) text += c;
  while (text.size() >= 2 && text.front() == '(' && text.back() == ')') text = text.substr(1, text.size() - 2);
  return text;
}

bool startsWith(const std::string& text, const char* prefix) { return text.rfind(prefix, 0) == 0; }

// Classify a master from one of its views
void classify(Master& master, const LibCell& cell) {
  const LibPin* input = nullptr;
  const LibPin* output = nullptr;
  int inputs = 0, outputs = 0;
  for (const LibPin& pin : cell.pins) {
    if (pin.direction == "input") {
      ++inputs;
      input = &pin;
    } else if (pin.direction == "output" || pin.direction == "inout") {
      ++outputs;
      output = &pin;
    }
  }
  if (inputs == 1 && outputs == 1 && !cell.sequential) {
    std::string function = normalizeFunction(output->function);
    Sense sense = Sense::NonUnate;
    bool has_arc = false;
    for (const TimingArc& arc : output->arcs) {
      if (arc.related_pin != input->name || !arc.isDelay()) continue;
      if (!has_arc) sense = arc.sense;
      else if (sense != arc.sense) sense = Sense::NonUnate;
      has_arc = true;
    }
    master.is_buffer = has_arc && sense == Sense::PositiveUnate && function == input->name;
    master.is_inverter = has_arc && sense == Sense::NegativeUnate &&
                         (function == "!" + input->name || function == input->name + "'");
  }

  const std::string& family = master.family;
  master.is_delay = master.is_buffer && family.size() > 2 && startsWith(family, "HB") &&
                    std::all_of(family.begin() + 2, family.end(), [](unsigned char c) { return std::isdigit(c); });
  master.clock_only = master.clock_only || cell.clock_cell || startsWith(family, "CK");
  bool special = startsWith(family, "TIE") || startsWith(family, "TAPCELL") || startsWith(family, "FILL") ||
                 startsWith(family, "DECAP");
  master.usable = master.usable && !cell.dont_use && !special && !master.clock_only;
}

// Liberty function of one output, as a tree over the cell's inputs
class BoolExpr {
 public:
  BoolExpr(const std::string& text, const std::vector<std::string>& inputs) : text_(text), inputs_(inputs) {
    root_ = parseOr();
    skipSpace();
    if (at_ != text_.size()) ok_ = false;
  }
  bool ok() const { return ok_ && root_ >= 0; }
  bool uses(int input) const {
    for (const Node& node : nodes_)
      if (node.op == 'v' && node.input == input) return true;
    return false;
  }
  bool eval(unsigned bits) const { return eval(root_, bits); }

 private:
  struct Node {
    char op;  // v input, c constant, ! not, & and, | or, ^ xor
    int input = -1, left = -1, right = -1;
    bool value = false;
  };

  int add(char op, int input = -1, int left = -1, int right = -1) {
    Node node;
    node.op = op;
    node.input = input;
    node.left = left;
    node.right = right;
    nodes_.push_back(node);
    return static_cast<int>(nodes_.size()) - 1;
  }
  void skipSpace() {
    while (at_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[at_]))) ++at_;
  }
  int parseOr() {
    int left = parseAnd();
    for (;;) {
      skipSpace();
      if (at_ < text_.size() && (text_[at_] == '+' || text_[at_] == '|')) {
        ++at_;
        int right = parseAnd();
        left = add('|', -1, left, right);
      } else {
        return left;
      }
    }
  }
  int parseXor() {
    int left = parseUnary();
    for (;;) {
      skipSpace();
      if (at_ < text_.size() && text_[at_] == '^') {
        ++at_;
        int right = parseUnary();
        left = add('^', -1, left, right);
      } else {
        return left;
      }
    }
  }
  // a space between two operands is an AND in Liberty, and XOR binds tighter than AND
  int parseAnd() {
    int left = parseXor();
    for (;;) {
      skipSpace();
      if (at_ >= text_.size()) return left;
      char next = text_[at_];
      if (next == '*' || next == '&') {
        ++at_;
        int right = parseXor();
        left = add('&', -1, left, right);
      } else if (next == '!' || next == '(' || std::isalnum(static_cast<unsigned char>(next)) || next == '_') {
        int right = parseXor();
        left = add('&', -1, left, right);
      } else {
        return left;
      }
    }
  }
  int parseUnary() {
    skipSpace();
    if (at_ >= text_.size()) {
      ok_ = false;
      return add('c');
    }
    int node;
    if (text_[at_] == '!') {
      ++at_;
      int operand = parseUnary();
      node = add('!', -1, operand);
    } else if (text_[at_] == '(') {
      ++at_;
      node = parseOr();
      skipSpace();
      if (at_ < text_.size() && text_[at_] == ')')
        ++at_;
      else
        ok_ = false;
    } else {
      size_t start = at_;
      while (at_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' ||
                                    text_[at_] == '[' || text_[at_] == ']'))
        ++at_;
      std::string word = text_.substr(start, at_ - start);
      if (word == "0" || word == "1") {
        node = add('c');
        nodes_[node].value = word == "1";
      } else {
        auto found = std::find(inputs_.begin(), inputs_.end(), word);
        if (word.empty() || found == inputs_.end()) ok_ = false;
        node = add('v', static_cast<int>(found - inputs_.begin()));
      }
    }
    skipSpace();
    while (at_ < text_.size() && text_[at_] == '\'') {
      ++at_;
      node = add('!', -1, node);
      skipSpace();
    }
    return node;
  }
  bool eval(int index, unsigned bits) const {
    const Node& node = nodes_[index];
    switch (node.op) {
      case 'v': return node.input >= 0 && ((bits >> node.input) & 1u);
      case 'c': return node.value;
      case '!': return !eval(node.left, bits);
      case '&': return eval(node.left, bits) && eval(node.right, bits);
      case '|': return eval(node.left, bits) || eval(node.right, bits);
      default: return eval(node.left, bits) != eval(node.right, bits);
    }
  }

  std::string text_;
  std::vector<std::string> inputs_;
  std::vector<Node> nodes_;
  size_t at_ = 0;
  int root_ = -1;
  bool ok_ = true;
};

// Inputs of a combinational single-output cell that may trade nets. Every view must agree on
// the function, and a pair needs the same arc sense to the output.
void findLikePins(Master& master) {
  master.like_pins.clear();
  const LibCell* cell = master.view[Slow] ? master.view[Slow] : master.view[Fast];
  if (!cell || cell->sequential || cell->clock_cell) return;
  const LibPin* output = nullptr;
  std::vector<std::string> inputs;
  for (const LibPin& pin : cell->pins) {
    if (pin.direction == "output") {
      if (output) return;
      output = &pin;
    } else if (pin.direction == "input") {
      inputs.push_back(pin.name);
    } else if (pin.direction != "internal") {
      return;
    }
  }
  if (!output || output->function.empty() || inputs.size() < 2) return;
  auto sense = [&](const LibCell* view, const std::string& from) {
    const LibPin* out = view->pin(output->name);
    if (!out) return -1;
    for (const TimingArc& arc : out->arcs)
      if (arc.related_pin == from && arc.isDelay()) return static_cast<int>(arc.sense);
    return -1;
  };
  for (size_t i = 0; i < inputs.size(); ++i)
    for (size_t j = i + 1; j < inputs.size(); ++j) {
      bool like = true;
      for (const LibCell* view : master.view) {
        if (!view) continue;
        const LibPin* out = view->pin(output->name);
        if (!out || !symmetricInputs(out->function, inputs, inputs[i], inputs[j])) like = false;
        int first = sense(view, inputs[i]);
        if (first < 0 || first != sense(view, inputs[j])) like = false;
      }
      if (like) master.like_pins.push_back({inputs[i], inputs[j]});
    }
}

}  // namespace

bool symmetricInputs(const std::string& function, const std::vector<std::string>& inputs, const std::string& a,
                     const std::string& b) {
  int ia = static_cast<int>(std::find(inputs.begin(), inputs.end(), a) - inputs.begin());
  int ib = static_cast<int>(std::find(inputs.begin(), inputs.end(), b) - inputs.begin());
  int count = static_cast<int>(inputs.size());
  if (ia == ib || ia >= count || ib >= count || count > 12) return false;
  BoolExpr expr(function, inputs);
  if (!expr.ok() || !expr.uses(ia) || !expr.uses(ib)) return false;
  for (unsigned bits = 0; bits < (1u << count); ++bits) {
    unsigned bit_a = (bits >> ia) & 1u, bit_b = (bits >> ib) & 1u;
    unsigned swapped = (bits & ~((1u << ia) | (1u << ib))) | (bit_a << ib) | (bit_b << ia);
    if (expr.eval(bits) != expr.eval(swapped)) return false;
  }
  return true;
}

Vt parseVt(const std::string& set) {
  if (set == "RVT") return Vt::RVT;
  if (set == "LVT") return Vt::LVT;
  if (set == "SLVT") return Vt::SLVT;
  if (set == "other") return Vt::Other;
  throw InputError("libraries: unknown Liberty set '" + set + "'");
}

const char* vtName(Vt vt) {
  switch (vt) {
    case Vt::RVT: return "RVT";
    case Vt::LVT: return "LVT";
    case Vt::SLVT: return "SLVT";
    case Vt::Other: break;
  }
  return "other";
}

void Library::load(const std::vector<std::tuple<std::string, std::string, std::string>>& files, int threads) {
  // read each distinct file once, since a single-view macro library is listed for both corners
  std::vector<std::string> paths;
  for (const auto& [corner, set, path] : files) {
    parseCorner(corner);
    parseVt(set);
    if (std::find(paths.begin(), paths.end(), path) == paths.end()) paths.push_back(path);
  }
  std::vector<std::unique_ptr<LibertyLibrary>> read(paths.size());
  std::vector<std::exception_ptr> errors(paths.size());
  std::atomic<size_t> next{0};
  auto worker = [&]() {
    for (size_t i = next++; i < paths.size(); i = next++) {
      try {
        read[i] = readLiberty(paths[i]);
      } catch (...) {
        errors[i] = std::current_exception();
      }
    }
  };
  int count = std::max(1, std::min<int>(threads, static_cast<int>(paths.size())));
  std::vector<std::thread> pool;
  for (int i = 1; i < count; ++i) pool.emplace_back(worker);
  worker();
  for (std::thread& thread : pool) thread.join();
  for (const std::exception_ptr& error : errors)
    if (error) std::rethrow_exception(error);

  // register every cell as a view of its master
  std::map<std::string, std::string> view_file[CornerCount];
  for (const auto& [corner_name, set, path] : files) {
    Corner corner = parseCorner(corner_name);
    Vt set_vt = parseVt(set);
    size_t index = static_cast<size_t>(std::find(paths.begin(), paths.end(), path) - paths.begin());
    const LibertyLibrary& library = *read[index];
    for (const auto& [name, cell] : library.cells) {
      std::unique_ptr<Master>& slot = masters_[name];
      if (!slot) {
        slot = std::make_unique<Master>();
        Master& master = *slot;
        master.name = name;
        master.area = cell.area;
        master.width = cell.area / kRowHeight;
        master.family = name;
        master.drive_rank = 1;
        size_t at = name.rfind(kStdSuffix);
        if (at != std::string::npos) {
          std::string base = name.substr(0, at);
          Vt name_vt = suffixVt(name.substr(at + std::char_traits<char>::length(kStdSuffix)));
          if (set_vt != Vt::Other && name_vt != set_vt)
            throw InputError(path + ":" + std::to_string(cell.line) + ": cell " + name + " is listed in set " +
                             vtName(set_vt) + " but its name says " + vtName(name_vt));
          if (!splitDrive(base, master.family, master.drive, master.drive_rank)) master.family = base;
        }
        master.vt = set_vt;
      } else if (slot->vt != set_vt) {
        throw InputError(path + ":" + std::to_string(cell.line) + ": cell " + name + " is listed in set " +
                         vtName(set_vt) + " and in set " + vtName(slot->vt));
      }
      Master& master = *slot;
      if (master.view[corner])
        throw InputError(path + ":" + std::to_string(cell.line) + ": cell " + name + " is also defined in " +
                         view_file[corner][name] + " for the " + corner_name + " corner");
      master.view[corner] = &cell;
      view_file[corner][name] = path;
    }
  }
  for (auto& library : read) libraries_.push_back(std::move(library));

  // classify and group into families
  families_.clear();
  for (auto& [name, master] : masters_) {
    for (const LibCell* cell : master->view)
      if (cell) classify(*master, *cell);
    families_[master->family].push_back(master.get());
    findLikePins(*master);
  }
}

void Library::setMasterWidths(const std::map<std::string, double>& widths) {
  for (const auto& [name, width] : widths) {
    auto found = masters_.find(name);
    if (found != masters_.end()) found->second->width = width;
  }
}

void Library::markDontUse(const std::vector<std::string>& patterns) {
  for (auto& [name, master] : masters_)
    for (const std::string& pattern : patterns)
      if (fnmatch(pattern.c_str(), name.c_str(), 0) == 0) master->usable = false;
}

const Master* Library::master(const std::string& name) const {
  auto found = masters_.find(name);
  return found == masters_.end() ? nullptr : found->second.get();
}

const LibCell* Library::view(const Master& m, Corner corner) const {
  return m.view[corner] ? m.view[corner] : m.view[1 - corner];
}

const Master* Library::vtVariant(const Master& m, Vt vt) const {
  auto family = families_.find(m.family);
  if (family == families_.end()) return nullptr;
  for (const Master* other : family->second) {
    if (other->vt != vt || other->drive != m.drive || !other->usable || other == &m) continue;
    if (std::fabs(other->width - m.width) > 1e-6) continue;
    return other;
  }
  return nullptr;
}

std::vector<const Master*> Library::sizes(const Master& m) const {
  std::vector<const Master*> result;
  auto family = families_.find(m.family);
  if (family != families_.end())
    for (const Master* other : family->second)
      if (other->vt == m.vt && (other->usable || other == &m)) result.push_back(other);
  if (result.empty()) result.push_back(&m);
  std::sort(result.begin(), result.end(), [](const Master* a, const Master* b) {
    if (a->drive_rank != b->drive_rank) return a->drive_rank < b->drive_rank;
    return a->name < b->name;
  });
  return result;
}

std::vector<const Master*> Library::buffers(Vt vt) const {
  std::vector<const Master*> result;
  for (const auto& [name, master] : masters_)
    if (master->is_buffer && master->usable && (vt == Vt::Other || master->vt == vt)) result.push_back(master.get());
  std::sort(result.begin(), result.end(), [](const Master* a, const Master* b) {
    if (a->is_delay != b->is_delay) return b->is_delay;
    if (a->drive_rank != b->drive_rank) return a->drive_rank < b->drive_rank;
    return a->name < b->name;
  });
  return result;
}

Library::ArcResult Library::arc(const Master& m, Corner corner, const std::string& from, const std::string& to,
                                double input_slew, double load) const {
  return arcEdges(m, corner, from, to, input_slew, input_slew, load);
}

Library::ArcResult Library::arcEdges(const Master& m, Corner corner, const std::string& from, const std::string& to,
                                     double input_rise_slew, double input_fall_slew, double load) const {
  ArcResult result;
  const LibCell* cell = view(m, corner);
  const LibPin* pin = cell ? cell->pin(to) : nullptr;
  if (!pin) return result;

  for (const TimingArc& arc : pin->arcs) {
    if (arc.related_pin != from || !arc.isDelay()) continue;

    // input transitions that drive each output edge, worst and best
    double worst_for_rise = 0, worst_for_fall = 0, best_for_rise = 0, best_for_fall = 0;
    if (arc.type == ArcType::RisingEdge) {
      worst_for_rise = worst_for_fall = best_for_rise = best_for_fall = input_rise_slew;
    } else if (arc.type == ArcType::FallingEdge) {
      worst_for_rise = worst_for_fall = best_for_rise = best_for_fall = input_fall_slew;
    } else if (arc.sense == Sense::PositiveUnate) {
      worst_for_rise = best_for_rise = input_rise_slew;
      worst_for_fall = best_for_fall = input_fall_slew;
    } else if (arc.sense == Sense::NegativeUnate) {
      worst_for_rise = best_for_rise = input_fall_slew;
      worst_for_fall = best_for_fall = input_rise_slew;
    } else {
      worst_for_rise = worst_for_fall = std::max(input_rise_slew, input_fall_slew);
      best_for_rise = best_for_fall = std::min(input_rise_slew, input_fall_slew);
    }

    struct Edge { const Table& delay; const Table& slew; double worst_in, best_in; double* out_delay; double* out_slew; };
    Edge edges[2] = {{arc.cell_rise, arc.rise_transition, worst_for_rise, best_for_rise, &result.rise_delay, &result.rise_slew},
                     {arc.cell_fall, arc.fall_transition, worst_for_fall, best_for_fall, &result.fall_delay, &result.fall_slew}};
    for (Edge& edge : edges) {
      if (edge.delay.empty()) continue;
      double delay = edge.delay.lookup(edge.worst_in, load);
      double delay_best = edge.delay.lookup(edge.best_in, load);
      double slew = edge.slew.empty() ? 0.0 : edge.slew.lookup(edge.worst_in, load);
      double slew_best = edge.slew.empty() ? 0.0 : edge.slew.lookup(edge.best_in, load);
      if (!result.found) {
        result.delay = delay;
        result.slew = slew;
        result.delay_min = delay_best;
        result.slew_min = slew_best;
        *edge.out_delay = delay;
        *edge.out_slew = slew;
        result.found = true;
      } else {
        result.delay = std::max(result.delay, delay);
        result.slew = std::max(result.slew, slew);
        result.delay_min = std::min(result.delay_min, delay_best);
        result.slew_min = std::min(result.slew_min, slew_best);
        *edge.out_delay = std::max(*edge.out_delay, delay);
        *edge.out_slew = std::max(*edge.out_slew, slew);
      }
    }
  }
  return result;
}

double Library::slewRatio(const Master& m, Corner corner) const {
  const LibCell* cell = view(m, corner);
  return cell ? cell->slew_ratio : 1.0;
}

double Library::maxTransition(const Master& m, Corner corner, const std::string& pin) const {
  const LibCell* cell = view(m, corner);
  const LibPin* found = cell ? cell->pin(pin) : nullptr;
  if (!found) return -1.0;
  return found->max_transition >= 0 ? found->max_transition : cell->default_max_transition;
}

double Library::maxCapacitance(const Master& m, Corner corner, const std::string& pin) const {
  const LibCell* cell = view(m, corner);
  const LibPin* found = cell ? cell->pin(pin) : nullptr;
  return found ? found->max_capacitance : -1.0;
}

double Library::inputCap(const Master& m, Corner corner, const std::string& pin) const {
  const LibCell* cell = view(m, corner);
  if (!cell) throw InputError("master " + m.name + " has no Liberty view");
  const LibPin* found = cell->pin(pin);
  if (!found) throw InputError("master " + m.name + " has no pin " + pin + " in its Liberty view");
  return found->capacitance;
}

double Library::constraint(const Master& m, Corner corner, const std::string& pin, bool setup, double data_slew,
                           double clock_slew, int data_edge) const {
  const LibCell* cell = view(m, corner);
  const LibPin* found = cell ? cell->pin(pin) : nullptr;
  if (!found) return 0.0;
  bool any = false;
  double worst = 0.0;
  for (const TimingArc& arc : found->arcs) {
    // recovery and removal checks of asynchronous pins count as setup and hold
    bool wanted = setup ? (arc.type == ArcType::SetupRising || arc.type == ArcType::SetupFalling ||
                           arc.type_name == "recovery_rising" || arc.type_name == "recovery_falling")
                        : (arc.type == ArcType::HoldRising || arc.type == ArcType::HoldFalling ||
                           arc.type_name == "removal_rising" || arc.type_name == "removal_falling");
    if (!wanted) continue;
    const Table* tables[2] = {&arc.rise_constraint, &arc.fall_constraint};
    for (int edge = 0; edge < 2; ++edge) {
      const Table* table = tables[edge];
      if (table->empty() || (data_edge >= 0 && edge != data_edge)) continue;
      double value = table->lookup(data_slew, clock_slew);
      worst = any ? std::max(worst, value) : value;
      any = true;
    }
  }
  return worst;
}

}  // namespace eco
