// Check of an applied change list
#include "eco/check.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <iomanip>
#include <map>
#include <ostream>
#include <set>
#include <sstream>
#include <tuple>

#include <sys/stat.h>

#include "eco/error.h"
#include "eco/report.h"

namespace eco {

namespace {

constexpr double kTolerance = 1e-3;  // ps or fF; the files carry three decimals

bool hasFormatLine(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw InputError(path + ": cannot open file");
  return in.peek() == '#';
}

std::string number(double value) {
  if (value >= 0.5 * kNone || value <= -0.5 * kNone) return "-";
  std::ostringstream out;
  out << std::fixed << std::setprecision(3) << value;
  return out.str();
}

}  // namespace

Retimed readTiming(const std::string& path, const Design& design) {
  TsvReader file(path, "timing", hasFormatLine(path));
  int pin = file.column("pin");
  std::vector<int> setup, hold;
  Retimed result;
  for (const Scene& scene : design.scenes) {
    setup.push_back(file.column("setup_slack." + scene.name));
    hold.push_back(file.column("hold_slack." + scene.name));
    result.scenes.push_back(scene.name);
  }
  while (file.next()) {
    std::string name = file.text(pin);
    if (result.setup.count(name)) file.fail("pin '" + name + "' appears twice");
    std::vector<double>& setup_values = result.setup[name];
    std::vector<double>& hold_values = result.hold[name];
    for (size_t s = 0; s < setup.size(); ++s) {
      setup_values.push_back(file.optional(setup[s]));
      hold_values.push_back(file.optional(hold[s]));
    }
  }
  return result;
}

std::vector<ElectricalViolation> readElectrical(const std::string& path, const Design& design) {
  TsvReader file(path, "electrical", hasFormatLine(path));
  int pin = file.column("pin"), scene = file.column("scene"), kind = file.column("kind");
  int value = file.column("value"), limit = file.column("limit");
  std::vector<ElectricalViolation> result;
  while (file.next()) {
    ElectricalViolation violation;
    violation.pin = file.text(pin);
    violation.scene = file.text(scene);
    if (design.scene(violation.scene) < 0) file.fail("scene '" + violation.scene + "' is not in scenes.tsv");
    violation.kind = file.oneOf(kind, {"slew", "cap"});
    violation.value = file.number(value);
    violation.limit = file.number(limit);
    result.push_back(violation);
  }
  return result;
}

CheckResult decideWithdrawals(const ChangeList& list, const std::vector<RegionBound>& regions,
                              const Retimed& timing, const std::vector<ElectricalViolation>& electrical, int pass) {
  std::map<int, size_t> position;
  for (size_t c = 0; c < list.changes.size(); ++c) position[list.changes[c].id] = c;
  std::map<std::tuple<std::string, std::string, std::string>, double> over;
  for (const ElectricalViolation& violation : electrical) {
    double& value = over[{violation.pin, violation.scene, violation.kind}];
    value = std::max(value, violation.value);
  }

  // first and worst broken bound of each change
  std::map<int, Withdrawal> broken;
  for (const RegionBound& region : regions) {
    if (!position.count(region.change))
      throw InputError("regions.tsv: change " + std::to_string(region.change) + " is not in the change list");
    auto scene = std::find(timing.scenes.begin(), timing.scenes.end(), region.scene);
    if (scene == timing.scenes.end()) throw InputError("regions.tsv: scene '" + region.scene + "' is not in scenes.tsv");
    size_t s = scene - timing.scenes.begin();

    double value = kNone, excess = 0;
    if (region.check == "setup" || region.check == "hold") {
      const auto& table = region.check == "setup" ? timing.setup : timing.hold;
      auto found = table.find(region.object);
      if (found == table.end())
        throw InputError("regions.tsv: change " + std::to_string(region.change) + ": endpoint '" + region.object +
                         "' is not in timing.tsv");
      value = found->second[s];
      if (value >= 0.5 * kNone) continue;  // no constrained path left through it
      excess = region.bound - value;
    } else {
      auto found = over.find({region.object, region.scene, region.check});
      if (found == over.end()) continue;  // within its limit
      value = found->second;
      excess = value - region.bound;
    }
    if (excess <= kTolerance) continue;

    auto entry = broken.find(region.change);
    if (entry != broken.end() && entry->second.bound != kNone) {
      double previous = entry->second.check == "setup" || entry->second.check == "hold"
                            ? entry->second.bound - entry->second.value
                            : entry->second.value - entry->second.bound;
      if (previous >= excess) continue;
    }
    Withdrawal withdrawal;
    withdrawal.change = region.change;
    withdrawal.cause = "bound";
    withdrawal.via = region.change;
    withdrawal.object = region.object;
    withdrawal.scene = region.scene;
    withdrawal.check = region.check;
    withdrawal.bound = region.bound;
    withdrawal.value = value;
    broken[region.change] = withdrawal;
  }

  // changes taken with the broken ones
  std::map<int, Withdrawal> taken = broken;
  std::map<int, std::vector<int>> dependants, neighbours;
  for (const Change& change : list.changes) {
    for (int on : change.depends) {
      dependants[on].push_back(change.id);
      neighbours[on].push_back(change.id);
      neighbours[change.id].push_back(on);
    }
  }
  const auto& links = pass >= 3 ? neighbours : dependants;
  for (const auto& [id, withdrawal] : broken) {
    std::vector<int> stack{id};
    while (!stack.empty()) {
      int current = stack.back();
      stack.pop_back();
      auto next = links.find(current);
      if (next == links.end()) continue;
      for (int other : next->second) {
        if (taken.count(other)) continue;
        Withdrawal entry;
        entry.change = other;
        entry.via = id;
        entry.cause = pass >= 3 ? "group" : "dependant";
        taken[other] = entry;
        stack.push_back(other);
      }
    }
  }

  CheckResult result;
  std::vector<int> ids;
  for (const auto& [id, withdrawal] : taken) ids.push_back(id);
  result.kept = withoutChanges(list, ids);
  for (const Change& change : list.changes) {
    auto found = taken.find(change.id);
    if (found != taken.end()) result.withdrawn.push_back(found->second);
  }
  for (const RegionBound& region : regions)
    if (!taken.count(region.change)) result.kept_regions.push_back(region);
  return result;
}

void writeWithdrawn(const std::vector<Withdrawal>& withdrawn, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw StepError("cannot write " + path);
  out << "change\tcause\tvia\tobject\tscene\tcheck\tbound\tvalue\n";
  for (const Withdrawal& row : withdrawn) {
    out << row.change << '\t' << row.cause << '\t' << row.via << '\t' << row.object << '\t' << row.scene << '\t'
        << row.check << '\t' << number(row.bound) << '\t' << number(row.value) << '\n';
  }
  if (!out) throw StepError("cannot write " + path);
}

CheckResult runCheck(const CheckOptions& options, std::ostream& log) {
  // read
  Design design;
  design.folder = options.snapshot;
  design.scenes = readScenes(options.snapshot);
  ChangeList list = readChangeList(options.plan + "/changes.tcl");
  std::vector<RegionBound> regions = readRegions(options.plan + "/regions.tsv");
  Retimed timing = readTiming(options.timing, design);
  std::vector<ElectricalViolation> electrical = readElectrical(options.electrical, design);
  log << "check pass " << options.pass << ": " << list.changes.size() << " changes, " << regions.size()
      << " bounds, " << timing.setup.size() << " endpoints re-timed, " << electrical.size()
      << " slew and load violations\n";

  // decide
  CheckResult result = decideWithdrawals(list, regions, timing, electrical, options.pass);
  int own = 0;
  for (const Withdrawal& row : result.withdrawn) {
    if (row.cause != "bound") continue;
    ++own;
    log << "  withdraw change " << row.change << ": " << row.check << " at " << row.object << " in " << row.scene
        << " is " << number(row.value) << " against " << number(row.bound) << "\n";
  }
  log << "check pass " << options.pass << ": " << own << " changes broke a bound, "
      << result.withdrawn.size() - own << " taken with them, " << result.kept.changes.size() << " kept\n";

  // write
  mkdir(options.out.c_str(), 0777);
  writeWithdrawn(result.withdrawn, options.out + "/withdrawn.tsv");
  if (result.withdrawn.empty()) {
    // keep the list byte for byte when nothing is withdrawn
    std::ifstream in(options.plan + "/changes.tcl", std::ios::binary);
    std::ofstream out(options.out + "/changes.tcl", std::ios::binary);
    out << in.rdbuf();
    if (!in || !out) throw StepError("cannot copy the change list to " + options.out + "/changes.tcl");
  } else {
    writeChangeList(result.kept, options.out + "/changes.tcl");
  }
  PlanResult kept;
  kept.regions = result.kept_regions;
  writeRegions(kept, options.out + "/regions.tsv");
  return result;
}

}  // namespace eco
