// Check of an applied change list
#pragma once

#include <iosfwd>
#include <string>
#include <unordered_map>
#include <vector>

#include "eco/changes.h"
#include "eco/planner.h"
#include "eco/snapshot.h"

namespace eco {

// Re-timed slacks of every endpoint, from timing.tsv; per scene in snapshot order, kNone for '-'
struct Retimed {
  std::vector<std::string> scenes;
  std::unordered_map<std::string, std::vector<double>> setup, hold;
};

// One slew or load violation after the re-time, from electrical.tsv
struct ElectricalViolation {
  std::string pin, scene, kind;  // kind: slew or cap
  double value = 0, limit = 0;
};

// timing.tsv and electrical.tsv may start with a format line ("#elster-eco-snapshot", "1",
// "timing" or "electrical"); without one the first line is the header.
Retimed readTiming(const std::string& path, const Design& design);
std::vector<ElectricalViolation> readElectrical(const std::string& path, const Design& design);

// One row of withdrawn.tsv. A change whose own bound broke has cause "bound" and the object,
// scene, check, bound and value that broke it; a change taken with it has cause "dependant"
// (it depends on that change) or "group" (it shares a dependency group with it, from the third
// pass on), and via names that change.
struct Withdrawal {
  int change = 0;
  std::string cause;
  int via = 0;
  std::string object = "-", scene = "-", check = "-";
  double bound = kNone, value = kNone;
};

struct CheckResult {
  ChangeList kept;
  std::vector<RegionBound> kept_regions;
  std::vector<Withdrawal> withdrawn;  // in change-list order
};

// Withdraws every change with a broken bound, and its dependants; from pass 3 on, every change
// of its dependency group. A slack breaks its bound below it, a slew or load above it.
CheckResult decideWithdrawals(const ChangeList& list, const std::vector<RegionBound>& regions,
                              const Retimed& timing, const std::vector<ElectricalViolation>& electrical, int pass);

struct CheckOptions {
  std::string snapshot, plan, timing, electrical, out;
  int pass = 1;
};

// Reads the snapshot's scenes, plan/changes.tcl, plan/regions.tsv and the re-timed files, and
// writes out/withdrawn.tsv, out/changes.tcl and out/regions.tsv. The out folder can serve as
// the plan folder of the next pass.
CheckResult runCheck(const CheckOptions& options, std::ostream& log);

void writeWithdrawn(const std::vector<Withdrawal>& withdrawn, const std::string& path);

}  // namespace eco
