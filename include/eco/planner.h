// Change planner
#pragma once

#include <functional>
#include <iosfwd>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "eco/changes.h"
#include "eco/library.h"
#include "eco/predictor.h"
#include "eco/sitemap.h"
#include "eco/snapshot.h"

namespace eco {

// Why a violation is left, in the report's fixed list
enum class Reason { HoldSetupConflict, NoRoom, DontTouch, AreaBudget, MacroPin, ClockNetwork, NoLegalMove, NotRealised };
const char* reasonName(Reason reason);

struct PlanOptions {
  int round = 1;
  double hold_guard_ps = 5;
  double area_budget_pct = 2.5;
  double search_radius_um = 20;
  int spare_tracks = 2;
  std::vector<std::string> dont_use;  // glob patterns of masters never placed
  bool trace = false;                 // log every judged candidate
  double setup_trade_ps = 5;          // slow setup an endpoint may lose below min(0, start), never below the start WNS
  bool side_slack_offsets = false;    // fan-in slacks confirm side ways in the arrival walk
  double trade_ratio = 0;             // TNS gain a setup move must show per ps it takes endpoints below their floors
  bool clock_moves = false;           // clock-arrival moves after the setup moves
};

// One bound a change was accepted on. The check withdraws the change when the re-timed value of
// the object breaks it: a setup or hold slack below the bound, a slew or load above it.
// Written to regions.tsv in the plan folder.
struct RegionBound {
  int change = 0;
  std::string object;  // endpoint or pin
  std::string scene;
  std::string check;   // setup, hold, slew, cap
  double bound = 0;
  double predicted = 0;
};

struct LeftViolation {
  int pin = -1;
  int scene = -1;
  std::string check;  // setup, hold, slew, cap
  double start = kNone, final = kNone;  // slack, or the value over the limit for slew and cap
  Reason reason = Reason::NoLegalMove;
  std::string detail;
};

// Predicted slacks of one endpoint that a change reaches, per scene
struct EndpointSlacks {
  int pin = -1;
  std::vector<double> setup_before, setup_after, hold_before, hold_after;
};

// WNS, TNS and count of one scene and check; slew and cap are given as limit minus value
struct SceneFigures {
  int scene = -1;
  std::string check;
  double wns_before = 0, tns_before = 0, wns_after = 0, tns_after = 0;
  int count_before = 0, count_after = 0;
};

struct PlanResult {
  ChangeList changes;
  std::vector<RegionBound> regions;
  std::vector<LeftViolation> left;
  std::vector<EndpointSlacks> predicted;
  std::vector<SceneFigures> summary;
  double start_area = 0;    // standard cells of the start without fill and taps
  double spent_before = 0;  // added by earlier rounds
  double added_area = 0;    // added by this plan
  double budget_area = 0;
  long predictions = 0;     // candidates judged
  std::map<std::string, int> accepted;  // by purpose and kind, e.g. setup vt_swap
};

class Planner {
 public:
  // start gives the start slacks of the acceptance rules and the base of the area budget; it may
  // be the same object as design
  Planner(const Design& design, const Design& start, const Library& library, Predictor& predictor,
          SiteMap& sites, const PlanOptions& options, std::ostream& log);
  ~Planner();
  // Called after each phase with its name and run time
  void onStep(std::function<void(const std::string& step, double seconds)> callback);
  PlanResult run();

 private:
  struct Impl;
  std::unique_ptr<Impl> impl_;
  std::function<void(const std::string&, double)> step_;
};

// LEF area of a master from masters.tsv, else its Liberty area; -1 when neither knows it
double masterArea(const Design& design, const Library& library, const std::string& name);
// Standard-cell area of a design without fill, taps and macros
double standardCellArea(const Design& design, const Library& library);

}  // namespace eco
