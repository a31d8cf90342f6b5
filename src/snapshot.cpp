// Snapshot reader
#include "eco/snapshot.h"

#include <algorithm>
#include <array>
#include <cctype>
#include <charconv>
#include <cmath>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <set>
#include <sstream>
#include <string_view>
#include <unordered_set>

#include "eco/error.h"

namespace eco {

namespace {

const char* const kFormat = "#elster-eco-snapshot";

std::string readWhole(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw InputError(path + ": cannot open file");
  std::string text;
  in.seekg(0, std::ios::end);
  std::streamoff size = in.tellg();
  if (size < 0) throw InputError(path + ": cannot read file");
  text.resize(static_cast<size_t>(size));
  in.seekg(0);
  in.read(text.data(), size);
  if (!in) throw InputError(path + ": cannot read file");
  return text;
}

void splitTabs(std::string_view line, std::vector<std::string_view>& fields) {
  fields.clear();
  size_t start = 0;
  while (true) {
    size_t tab = line.find('\t', start);
    if (tab == std::string_view::npos) {
      fields.push_back(line.substr(start));
      return;
    }
    fields.push_back(line.substr(start, tab - start));
    start = tab + 1;
  }
}

}  // namespace

TsvReader::TsvReader(const std::string& path, const std::string& kind, bool format_line) : path_(path) {
  text_ = readWhole(path_);

  // check the format line
  if (format_line) {
    if (!nextLine()) fail("empty file, expected the format line");
    splitTabs(line_, fields_);
    if (fields_.size() != 3 || fields_[0] != kFormat || fields_[1] != "1" || fields_[2] != kind)
      fail("format line must be '" + std::string(kFormat) + "<tab>1<tab>" + kind + "'");
  }

  // read the header
  if (!nextLine()) fail("missing header line");
  splitTabs(line_, fields_);
  for (size_t i = 0; i < fields_.size(); ++i) {
    std::string name(fields_[i]);
    if (name.empty()) fail("empty column name in header");
    if (!columns_.emplace(name, static_cast<int>(i)).second) fail("column '" + name + "' appears twice");
    header_.push_back(name);
  }
  header_line_ = line_number_;
}

int TsvReader::column(const std::string& name) const {
  auto it = columns_.find(name);
  if (it == columns_.end())
    throw InputError(path_ + ":" + std::to_string(header_line_) + ": missing column '" + name + "'");
  return it->second;
}

bool TsvReader::hasColumn(const std::string& name) const { return columns_.count(name) != 0; }

bool TsvReader::next() {
  while (nextLine()) {
    if (line_.empty()) continue;
    splitTabs(line_, fields_);
    if (fields_.size() != header_.size())
      fail("expected " + std::to_string(header_.size()) + " fields, found " + std::to_string(fields_.size()));
    return true;
  }
  return false;
}

double TsvReader::number(int column) const {
  std::string_view value = fields_[column];
  double result = 0;
  const char* end = value.data() + value.size();
  auto parsed = std::from_chars(value.data(), end, result);
  if (value.empty() || parsed.ec != std::errc() || parsed.ptr != end || !std::isfinite(result))
    fail("column '" + header_[column] + "': cannot parse number '" + std::string(value) + "'");
  return result;
}

double TsvReader::optional(int column) const {
  if (fields_[column] == "-") return kNone;
  return number(column);
}

int TsvReader::integer(int column) const {
  std::string_view value = fields_[column];
  int result = 0;
  const char* end = value.data() + value.size();
  auto parsed = std::from_chars(value.data(), end, result);
  if (value.empty() || parsed.ec != std::errc() || parsed.ptr != end)
    fail("column '" + header_[column] + "': cannot parse integer '" + std::string(value) + "'");
  return result;
}

bool TsvReader::flag(int column) const {
  std::string_view value = fields_[column];
  if (value == "0") return false;
  if (value == "1") return true;
  fail("column '" + header_[column] + "': flag must be 0 or 1, found '" + std::string(value) + "'");
}

std::string TsvReader::oneOf(int column, std::initializer_list<const char*> allowed) const {
  std::string_view value = fields_[column];
  std::string list;
  for (const char* word : allowed) {
    if (value == word) return std::string(value);
    list += list.empty() ? "" : ", ";
    list += word;
  }
  fail("column '" + header_[column] + "': '" + std::string(value) + "' is not one of " + list);
}

void TsvReader::fail(const std::string& message) const {
  throw InputError(path_ + ":" + std::to_string(line_number_) + ": " + message);
}

bool TsvReader::nextLine() {
  if (position_ >= text_.size()) return false;
  size_t end = text_.find('\n', position_);
  if (end == std::string::npos) end = text_.size();
  line_ = std::string_view(text_).substr(position_, end - position_);
  if (!line_.empty() && line_.back() == '\r') line_.remove_suffix(1);
  position_ = end + 1;
  ++line_number_;
  return true;
}

namespace {

TsvReader openSnapshotFile(const Design& design, const std::string& kind) {
  return TsvReader(design.folder + "/" + kind + ".tsv", kind, true);
}

// Expand $FLOW_HOME and $PLATFORM_DIR and resolve a path against the snapshot folder
std::string resolvePath(const std::string& path, const std::string& folder) {
  std::string result;
  for (size_t i = 0; i < path.size();) {
    if (path[i] == '$') {
      size_t start = i + 1;
      bool braced = start < path.size() && path[start] == '{';
      if (braced) ++start;
      size_t end = start;
      while (end < path.size() && (std::isalnum(static_cast<unsigned char>(path[end])) || path[end] == '_')) ++end;
      std::string name = path.substr(start, end - start);
      const char* value = std::getenv(name.c_str());
      std::string expansion = value ? value : "";
      if (!value && name == "FLOW_HOME") expansion = "/opt/orfs/flow";
      if (!value && name == "PLATFORM_DIR") {
        const char* flow = std::getenv("FLOW_HOME");
        expansion = std::string(flow ? flow : "/opt/orfs/flow") + "/platforms/asap7";
      }
      result += expansion;
      i = braced && end < path.size() && path[end] == '}' ? end + 1 : end;
    } else {
      result += path[i++];
    }
  }
  if (!result.empty() && result[0] != '/') result = folder + "/" + result;
  return result;
}

Corner parseCorner(const TsvReader& file, int column) {
  std::string name = file.oneOf(column, {"slow", "fast"});
  return name == "slow" ? Slow : Fast;
}

struct SceneColumns {
  std::vector<int> columns;
  SceneColumns(const TsvReader& file, const std::string& prefix, const std::vector<Scene>& scenes) {
    for (const Scene& scene : scenes) columns.push_back(file.column(prefix + "." + scene.name));
  }
};

struct CornerColumns {
  int columns[CornerCount] = {-1, -1};
  CornerColumns(const TsvReader& file, const std::string& prefix, const bool present[CornerCount]) {
    const char* names[CornerCount] = {"slow", "fast"};
    for (int corner = 0; corner < CornerCount; ++corner)
      if (present[corner]) columns[corner] = file.column(prefix + "." + names[corner]);
  }
};

void readScenes(Design& design) {
  TsvReader file = openSnapshotFile(design, "scenes");
  int scene_column = file.column("scene"), mode = file.column("mode"), corner = file.column("corner");
  int check = file.column("check");
  int cell_early = file.column("cell_early"), cell_late = file.column("cell_late");
  int net_early = file.column("net_early"), net_late = file.column("net_late");
  int wns_setup = file.column("wns_setup"), tns_setup = file.column("tns_setup");
  int wns_hold = file.column("wns_hold"), tns_hold = file.column("tns_hold");

  while (file.next()) {
    Scene scene;
    scene.name = file.text(scene_column);
    scene.mode = file.text(mode);
    scene.corner = parseCorner(file, corner);
    scene.corner_name = file.text(corner);
    scene.check = file.oneOf(check, {"setup", "hold"});
    if (scene.name != scene.mode + "." + scene.corner_name)
      file.fail("scene '" + scene.name + "' must be named MODE.CORNER");
    if (design.scene(scene.name) >= 0) file.fail("scene '" + scene.name + "' appears twice");
    scene.cell_early = file.number(cell_early);
    scene.cell_late = file.number(cell_late);
    scene.net_early = file.number(net_early);
    scene.net_late = file.number(net_late);
    scene.wns_setup = file.optional(wns_setup);
    scene.tns_setup = file.optional(tns_setup);
    scene.wns_hold = file.optional(wns_hold);
    scene.tns_hold = file.optional(tns_hold);
    design.scenes.push_back(scene);
  }
  if (design.scenes.empty()) file.fail("no scenes");
}

void readLibraries(Design& design) {
  TsvReader file = openSnapshotFile(design, "libraries");
  int corner = file.column("corner"), set = file.column("set"), path = file.column("path");
  while (file.next()) {
    file.oneOf(corner, {"slow", "fast"});
    file.oneOf(set, {"RVT", "LVT", "SLVT", "other"});
    design.libraries.emplace_back(file.text(corner), file.text(set), resolvePath(file.text(path), design.folder));
  }
}

void readOptions(Design& design) {
  TsvReader file = openSnapshotFile(design, "options");
  int option = file.column("option"), value = file.column("value");
  while (file.next()) {
    if (!design.options.emplace(file.text(option), file.text(value)).second)
      file.fail("option '" + file.text(option) + "' appears twice");
  }
}

void readLayers(Design& design, const bool corners[CornerCount]) {
  TsvReader file = openSnapshotFile(design, "layers");
  int layer = file.column("layer"), direction = file.column("direction"), pitch = file.column("pitch");
  CornerColumns res(file, "res", corners), cap(file, "cap", corners);
  while (file.next()) {
    Layer entry;
    entry.name = file.text(layer);
    entry.direction = file.oneOf(direction, {"H", "V"})[0];
    entry.pitch = file.optional(pitch);
    for (int c = 0; c < CornerCount; ++c) {
      if (!corners[c]) continue;
      entry.res[c] = file.number(res.columns[c]);
      entry.cap[c] = file.number(cap.columns[c]);
    }
    design.layers.push_back(entry);
  }
}

void readMasters(Design& design) {
  TsvReader file = openSnapshotFile(design, "masters");
  int master = file.column("master"), width = file.column("width"), height = file.column("height");
  int site = file.column("site"), cls = file.column("class");
  while (file.next()) {
    MasterGeometry geometry;
    geometry.name = file.text(master);
    geometry.width = file.number(width);
    geometry.height = file.number(height);
    geometry.site = file.text(site);
    geometry.cls = file.text(cls);
    if (!design.masters.emplace(geometry.name, geometry).second)
      file.fail("master '" + geometry.name + "' appears twice");
  }

  TsvReader pins = openSnapshotFile(design, "master_pins");
  int pin_master = pins.column("master"), pin = pins.column("pin"), direction = pins.column("direction");
  int layer = pins.column("layer");
  int xlo = pins.column("xlo"), ylo = pins.column("ylo"), xhi = pins.column("xhi"), yhi = pins.column("yhi");
  while (pins.next()) {
    auto it = design.masters.find(pins.text(pin_master));
    if (it == design.masters.end()) pins.fail("master '" + pins.text(pin_master) + "' is not in masters.tsv");
    MasterGeometry::Shape shape{pins.text(pin), pins.text(direction), pins.text(layer),
                                pins.number(xlo), pins.number(ylo), pins.number(xhi), pins.number(yhi)};
    it->second.shapes.push_back(shape);
  }
}

void readCells(Design& design) {
  TsvReader file = openSnapshotFile(design, "cells");
  int instance = file.column("instance"), master = file.column("master");
  int x = file.column("x"), y = file.column("y"), orient = file.column("orient");
  int status = file.column("status"), dont_touch = file.column("dont_touch"), kind = file.column("kind");
  while (file.next()) {
    Cell cell;
    cell.name = file.text(instance);
    cell.master = file.text(master);
    if (!design.masters.count(cell.master)) file.fail("master '" + cell.master + "' is not in masters.tsv");
    cell.x = file.number(x);
    cell.y = file.number(y);
    cell.orient = file.oneOf(orient, {"N", "S", "E", "W", "FN", "FS", "FE", "FW"});
    cell.status = file.oneOf(status, {"PLACED", "FIXED", "FIRM"});
    cell.dont_touch = file.flag(dont_touch);
    cell.kind = file.oneOf(kind, {"logic", "sequential", "clock", "tap", "fill", "macro", "tie", "port"});
    int index = static_cast<int>(design.cells.size());
    if (!design.cell_index.emplace(cell.name, index).second) file.fail("instance '" + cell.name + "' appears twice");
    design.cells.push_back(std::move(cell));
  }
}

struct NetRefs {
  std::string driver;
  std::string loads;
  int line = 0;
};

void readNets(Design& design, const bool corners[CornerCount], std::vector<NetRefs>& refs) {
  TsvReader file = openSnapshotFile(design, "nets");
  int net = file.column("net"), driver = file.column("driver"), fanout = file.column("fanout");
  int loads = file.column("loads");
  CornerColumns total(file, "total_cap", corners), wire(file, "wire_cap", corners), res(file, "wire_res", corners);
  int dont_touch = file.column("dont_touch"), clock = file.column("clock"), special = file.column("special");
  while (file.next()) {
    Net entry;
    entry.name = file.text(net);
    for (int c = 0; c < CornerCount; ++c) {
      if (!corners[c]) continue;
      entry.total_cap[c] = file.optional(total.columns[c]);
      entry.wire_cap[c] = file.optional(wire.columns[c]);
      entry.wire_res[c] = file.optional(res.columns[c]);
    }
    entry.dont_touch = file.flag(dont_touch);
    entry.clock = file.flag(clock);
    entry.special = file.flag(special);
    // a net without loads, such as a supply net, may give '-'
    int count = file.field(fanout) == "-" ? 0 : file.integer(fanout);
    if (count < 0) file.fail("negative fanout");
    NetRefs ref{file.text(driver), file.text(loads), file.lineNumber()};

    // count the loads now so the line is still known
    size_t words = 0;
    std::istringstream stream(ref.loads);
    std::string word;
    while (stream >> word) ++words;
    if (ref.loads == "-") words = 0;
    if (static_cast<int>(words) != count)
      file.fail("fanout " + std::to_string(count) + " but " + std::to_string(words) + " loads listed");

    int index = static_cast<int>(design.nets.size());
    if (!design.net_index.emplace(entry.name, index).second) file.fail("net '" + entry.name + "' appears twice");
    design.nets.push_back(std::move(entry));
    refs.push_back(std::move(ref));
  }
}

void readPins(Design& design) {
  TsvReader file = openSnapshotFile(design, "pins");
  int pin = file.column("pin"), instance = file.column("instance"), net = file.column("net");
  int direction = file.column("direction"), x = file.column("x"), y = file.column("y");
  int endpoint = file.column("endpoint"), clock = file.column("clock");
  SceneColumns setup(file, "setup_slack", design.scenes), hold(file, "hold_slack", design.scenes);
  SceneColumns slew(file, "slew", design.scenes), max_slew(file, "max_slew", design.scenes);
  SceneColumns cap(file, "cap", design.scenes), max_cap(file, "max_cap", design.scenes);
  size_t scene_count = design.scenes.size();

  // The edge columns are optional, but a snapshot that has one of them must have all of them
  const char* const edge_prefixes[4] = {"setup_slack_rise", "setup_slack_fall", "hold_slack_rise", "hold_slack_fall"};
  for (const std::string& name : file.header()) {
    size_t dot = name.find('.');
    if (dot == std::string::npos) continue;
    std::string prefix = name.substr(0, dot);
    if (std::none_of(std::begin(edge_prefixes), std::end(edge_prefixes), [&](const char* p) { return prefix == p; }))
      continue;
    design.edge_slacks = true;
    if (design.scene(name.substr(dot + 1)) < 0)
      throw InputError(file.path() + ":2: column '" + name + "' names a scene that is not in scenes.tsv");
  }
  std::vector<std::array<int, 4>> edge_columns(scene_count, {-1, -1, -1, -1});
  if (design.edge_slacks)
    for (size_t s = 0; s < scene_count; ++s)
      for (int k = 0; k < 4; ++k) edge_columns[s][k] = file.column(std::string(edge_prefixes[k]) + "." + design.scenes[s].name);

  // The arrival columns are optional too, all or none, and need the edge columns
  const char* const arrival_prefixes[2] = {"arrival_rise", "arrival_fall"};
  for (const std::string& name : file.header()) {
    size_t dot = name.find('.');
    if (dot == std::string::npos) continue;
    std::string prefix = name.substr(0, dot);
    if (prefix != arrival_prefixes[0] && prefix != arrival_prefixes[1]) continue;
    design.arrivals = true;
    if (design.scene(name.substr(dot + 1)) < 0)
      throw InputError(file.path() + ":2: column '" + name + "' names a scene that is not in scenes.tsv");
  }
  if (design.arrivals && !design.edge_slacks)
    throw InputError(file.path() + ":2: arrival columns need the slack columns per edge");
  std::vector<std::array<int, 2>> arrival_columns(scene_count, {-1, -1});
  if (design.arrivals)
    for (size_t s = 0; s < scene_count; ++s)
      for (int e = 0; e < 2; ++e)
        arrival_columns[s][e] = file.column(std::string(arrival_prefixes[e]) + "." + design.scenes[s].name);

  // An edge without a value takes the worst, which must be the lower of the edges that have one
  auto edgeSlacks = [&](double worst, int rise_column, int fall_column, const std::string& check,
                        const std::string& scene) {
    std::array<double, 2> values{worst, worst};
    if (rise_column < 0) return values;
    double given[2] = {file.optional(rise_column), file.optional(fall_column)};
    double lowest = kNone;
    for (int e = 0; e < 2; ++e) {
      if (given[e] == kNone) continue;
      values[e] = given[e];
      lowest = std::min(lowest, given[e]);
    }
    if (lowest == kNone) return values;
    if (lowest != worst)
      file.fail(check + "_slack." + scene + " must be the lower of " + check + "_slack_rise." + scene + " and " +
                check + "_slack_fall." + scene);
    return values;
  };

  while (file.next()) {
    Pin entry;
    entry.name = file.text(pin);
    entry.direction = file.oneOf(direction, {"input", "output", "inout"});

    // attach to the instance, or a top port
    std::string_view owner = file.field(instance);
    if (owner != "-") {
      auto it = design.cell_index.find(std::string(owner));
      if (it == design.cell_index.end()) file.fail("instance '" + std::string(owner) + "' is not in cells.tsv");
      entry.cell = it->second;
      if (entry.name.size() <= owner.size() + 1 || entry.name.compare(0, owner.size(), owner) != 0 ||
          entry.name[owner.size()] != '/')
        file.fail("pin '" + entry.name + "' is not named INSTANCE/PIN for instance '" + std::string(owner) + "'");
      entry.port_name = entry.name.substr(owner.size() + 1);
    } else {
      entry.port_name = entry.name;
    }

    std::string_view net_name = file.field(net);
    if (net_name != "-") {
      auto it = design.net_index.find(std::string(net_name));
      if (it == design.net_index.end()) file.fail("net '" + std::string(net_name) + "' is not in nets.tsv");
      entry.net = it->second;
    }

    entry.x = file.number(x);
    entry.y = file.number(y);
    entry.endpoint = file.flag(endpoint);
    entry.clock = file.flag(clock);

    entry.setup_slack.resize(scene_count);
    entry.hold_slack.resize(scene_count);
    entry.slew.resize(scene_count);
    entry.max_slew.resize(scene_count);
    entry.cap.resize(scene_count);
    entry.max_cap.resize(scene_count);
    entry.setup_edge_slack.resize(scene_count);
    entry.hold_edge_slack.resize(scene_count);
    if (design.arrivals) entry.arrival.resize(scene_count);
    for (size_t s = 0; s < scene_count; ++s) {
      entry.setup_slack[s] = file.optional(setup.columns[s]);
      entry.hold_slack[s] = file.optional(hold.columns[s]);
      const std::string& scene = design.scenes[s].name;
      entry.setup_edge_slack[s] = edgeSlacks(entry.setup_slack[s], edge_columns[s][0], edge_columns[s][1], "setup", scene);
      entry.hold_edge_slack[s] = edgeSlacks(entry.hold_slack[s], edge_columns[s][2], edge_columns[s][3], "hold", scene);
      entry.slew[s] = file.optional(slew.columns[s]);
      entry.max_slew[s] = file.optional(max_slew.columns[s]);
      entry.cap[s] = file.optional(cap.columns[s]);
      entry.max_cap[s] = file.optional(max_cap.columns[s]);

      // an arrival comes from the path that gives the judged check's slack on that edge
      if (!design.arrivals) continue;
      bool setup_scene = design.scenes[s].check == "setup";
      for (int e = 0; e < 2; ++e) {
        double arrival = file.optional(arrival_columns[s][e]);
        double slack = file.optional(edge_columns[s][(setup_scene ? 0 : 2) + e]);
        const char* edge = e == 0 ? "rise" : "fall";
        if ((arrival == kNone) != (slack == kNone))
          file.fail(std::string("arrival_") + edge + "." + scene + " and " + (setup_scene ? "setup" : "hold") +
                    "_slack_" + edge + "." + scene + " must both be given or both be '-'");
        entry.arrival[s][e] = arrival;
      }
    }

    int index = static_cast<int>(design.pins.size());
    if (!design.pin_index.emplace(entry.name, index).second) file.fail("pin '" + entry.name + "' appears twice");
    if (entry.cell >= 0) design.cells[entry.cell].pins.push_back(index);
    design.pins.push_back(std::move(entry));
  }
}

// Resolve the driver and load names of nets.tsv against pins.tsv
void connectNets(Design& design, const std::vector<NetRefs>& refs) {
  std::string path = design.folder + "/nets.tsv";
  auto fail = [&](int line, const std::string& message) {
    throw InputError(path + ":" + std::to_string(line) + ": " + message);
  };
  auto lookup = [&](const std::string& name, int net, int line) {
    auto it = design.pin_index.find(name);
    if (it == design.pin_index.end()) fail(line, "pin '" + name + "' is not in pins.tsv");
    if (design.pins[it->second].net != net)
      fail(line, "pin '" + name + "' is on another net in pins.tsv");
    return it->second;
  };

  for (size_t n = 0; n < design.nets.size(); ++n) {
    Net& net = design.nets[n];
    const NetRefs& ref = refs[n];
    if (ref.driver != "-") net.driver = lookup(ref.driver, static_cast<int>(n), ref.line);
    if (ref.loads == "-") continue;
    std::istringstream stream(ref.loads);
    std::string word;
    while (stream >> word) net.loads.push_back(lookup(word, static_cast<int>(n), ref.line));
  }
}

void readPaths(Design& design) {
  TsvReader file = openSnapshotFile(design, "paths");
  int path = file.column("path"), scene = file.column("scene"), check = file.column("check");
  int endpoint = file.column("endpoint"), slack = file.column("slack"), point = file.column("point");
  int pin = file.column("pin"), edge = file.column("edge"), arrival = file.column("arrival");
  int delay = file.column("delay"), slew = file.column("slew"), load = file.column("load");

  auto pinOf = [&](int column) {
    auto it = design.pin_index.find(file.text(column));
    if (it == design.pin_index.end()) file.fail("pin '" + file.text(column) + "' is not in pins.tsv");
    return it->second;
  };

  std::unordered_map<int, int> by_number;
  while (file.next()) {
    int number = file.integer(path);
    int scene_index = design.scene(file.text(scene));
    if (scene_index < 0) file.fail("scene '" + file.text(scene) + "' is not in scenes.tsv");
    bool setup = file.oneOf(check, {"setup", "hold"}) == "setup";
    int endpoint_pin = pinOf(endpoint);
    double path_slack = file.number(slack);

    auto [it, added] = by_number.emplace(number, static_cast<int>(design.paths.size()));
    if (added) {
      Path entry;
      entry.scene = scene_index;
      entry.setup = setup;
      entry.endpoint = endpoint_pin;
      entry.slack = path_slack;
      design.paths.push_back(entry);
    }
    Path& entry = design.paths[it->second];
    if (entry.scene != scene_index || entry.setup != setup || entry.endpoint != endpoint_pin ||
        entry.slack != path_slack)
      file.fail("path " + std::to_string(number) + " changes its scene, check, endpoint or slack");
    if (file.integer(point) != static_cast<int>(entry.points.size()))
      file.fail("path " + std::to_string(number) + ": point " + file.text(point) + " out of order");

    PathPoint item;
    item.pin = pinOf(pin);
    item.edge = file.oneOf(edge, {"r", "f"})[0];
    item.arrival = file.number(arrival);
    item.delay = file.optional(delay);
    item.slew = file.optional(slew);
    item.load = file.optional(load);
    entry.points.push_back(item);
  }

  for (const Path& entry : design.paths) {
    if (entry.points.back().pin != entry.endpoint)
      throw InputError(file.path() + ": a path to '" + design.pins[entry.endpoint].name +
                       "' does not end at its endpoint");
  }
}

void readSites(Design& design) {
  TsvReader file = openSnapshotFile(design, "sites");
  int row = file.column("row"), y = file.column("y"), height = file.column("height");
  int orient = file.column("orient"), site = file.column("site"), site_width = file.column("site_width");
  int x_lo = file.column("x_lo"), x_hi = file.column("x_hi");
  while (file.next()) {
    FreeInterval interval;
    interval.row = file.text(row);
    interval.y = file.number(y);
    interval.height = file.number(height);
    interval.orient = file.text(orient);
    interval.site = file.text(site);
    interval.site_width = file.number(site_width);
    interval.x_lo = file.number(x_lo);
    interval.x_hi = file.number(x_hi);
    if (interval.x_hi < interval.x_lo) file.fail("x_hi is below x_lo");
    if (interval.site_width <= 0) file.fail("site_width must be positive");
    design.free_sites.push_back(interval);
  }
}

void readGCells(Design& design) {
  TsvReader file = openSnapshotFile(design, "gcells");
  int col = file.column("col"), row = file.column("row");
  int x_lo = file.column("x_lo"), y_lo = file.column("y_lo"), x_hi = file.column("x_hi"), y_hi = file.column("y_hi");

  // take the routing layers from the cap.LAYER columns in header order
  std::vector<int> capacity, used;
  for (const std::string& name : file.header()) {
    if (name.compare(0, 4, "cap.") != 0) continue;
    std::string layer = name.substr(4);
    design.gcell_layers.push_back(layer);
    capacity.push_back(file.column(name));
    used.push_back(file.column("used." + layer));
  }
  for (const std::string& name : file.header()) {
    if (name.compare(0, 5, "used.") == 0 && !file.hasColumn("cap." + name.substr(5)))
      throw InputError(file.path() + ":2: missing column 'cap." + name.substr(5) + "'");
  }
  if (design.gcell_layers.empty()) throw InputError(file.path() + ":2: no cap.LAYER columns");

  while (file.next()) {
    GCell gcell;
    gcell.col = file.integer(col);
    gcell.row = file.integer(row);
    gcell.x_lo = file.number(x_lo);
    gcell.y_lo = file.number(y_lo);
    gcell.x_hi = file.number(x_hi);
    gcell.y_hi = file.number(y_hi);
    for (size_t l = 0; l < capacity.size(); ++l) {
      gcell.capacity.push_back(file.number(capacity[l]));
      gcell.used.push_back(file.number(used[l]));
    }
    design.gcells.push_back(std::move(gcell));
  }
}

// The clock network, where the snapshot has one. Older snapshots have no clock.tsv and get no
// clock-arrival move.
void readClock(Design& design) {
  std::string path = design.folder + "/clock.tsv";
  if (!std::filesystem::exists(path)) return;
  TsvReader file = openSnapshotFile(design, "clock");
  int pin = file.column("pin"), net = file.column("net"), role = file.column("role"), root = file.column("root");
  std::vector<std::array<int, 3>> columns;
  for (const Scene& scene : design.scenes)
    columns.push_back({file.column("arrival_late." + scene.name), file.column("arrival_early." + scene.name),
                       file.column("slew." + scene.name)});
  while (file.next()) {
    ClockPin entry;
    auto found = design.pin_index.find(file.text(pin));
    if (found == design.pin_index.end()) file.fail("pin '" + file.text(pin) + "' is not in pins.tsv");
    entry.pin = found->second;
    if (design.pins[entry.pin].net < 0 || design.nets[design.pins[entry.pin].net].name != file.text(net))
      file.fail("pin '" + file.text(pin) + "' is not on net '" + file.text(net) + "' in pins.tsv");
    std::string kind = file.oneOf(role, {"driver", "input", "sink"});
    entry.role = kind == "driver" ? ClockPin::Driver : kind == "input" ? ClockPin::Input : ClockPin::Sink;
    auto root_net = design.net_index.find(file.text(root));
    if (root_net == design.net_index.end()) file.fail("root net '" + file.text(root) + "' is not in nets.tsv");
    entry.root = root_net->second;
    for (const auto& column : columns) {
      entry.late.push_back(file.optional(column[0]));
      entry.early.push_back(file.optional(column[1]));
      entry.slew.push_back(file.optional(column[2]));
    }
    if (design.clock_of_pin.count(entry.pin)) file.fail("pin '" + file.text(pin) + "' is listed twice");
    design.clock_of_pin[entry.pin] = static_cast<int>(design.clock.size());
    design.clock.push_back(std::move(entry));
  }
  design.clock_table = true;
}

}  // namespace

int Design::scene(const std::string& name) const {
  for (size_t s = 0; s < scenes.size(); ++s)
    if (scenes[s].name == name) return static_cast<int>(s);
  return -1;
}

double Design::option(const std::string& name, double fallback) const {
  auto it = options.find(name);
  if (it == options.end()) return fallback;
  const std::string& text = it->second;
  double value = 0;
  auto parsed = std::from_chars(text.data(), text.data() + text.size(), value);
  if (text.empty() || parsed.ec != std::errc() || parsed.ptr != text.data() + text.size() || !std::isfinite(value))
    throw InputError(folder + "/options.tsv: option '" + name + "' is not a number: '" + text + "'");
  return value;
}

std::vector<Scene> readScenes(const std::string& folder) {
  Design design;
  design.folder = folder;
  readScenes(design);
  return design.scenes;
}

Design readSnapshot(const std::string& folder) {
  Design design;
  design.folder = folder;

  readScenes(design);
  bool corners[CornerCount] = {false, false};
  for (const Scene& scene : design.scenes) corners[scene.corner] = true;

  readLibraries(design);
  readOptions(design);
  readLayers(design, corners);
  readMasters(design);
  readCells(design);

  std::vector<NetRefs> refs;
  readNets(design, corners, refs);
  readPins(design);
  connectNets(design, refs);

  readPaths(design);
  readSites(design);
  readGCells(design);
  readClock(design);
  return design;
}

}  // namespace eco
