// Plan report
#include "eco/report.h"

#include <fstream>
#include <iomanip>
#include <map>
#include <sstream>

#include "eco/error.h"

namespace eco {

namespace {

std::string number(double value, int digits = 3) {
  if (value == kNone) return "-";
  std::ostringstream out;
  out << std::fixed << std::setprecision(digits) << value;
  return out.str();
}

// Keeps a free-text field on one line and in one column
std::string field(const std::string& text) {
  std::string clean = text.empty() ? "-" : text;
  for (char& c : clean) {
    if (c == '\t' || c == '\n' || c == '\r') c = ' ';
  }
  return clean;
}

std::ofstream open(const std::string& path) {
  std::ofstream out(path);
  if (!out) throw StepError("cannot write " + path);
  return out;
}

void close(std::ofstream& out, const std::string& path) {
  out.close();
  if (!out) throw StepError("cannot write " + path);
}

}  // namespace

void writeReport(const Design& design, const PlanResult& plan, const std::string& path) {
  auto out = open(path);
  out << "scene\tcheck\tobject\tstart\tfinal\treason\tdetail\n";
  for (const auto& left : plan.left) {
    out << design.scenes[left.scene].name << '\t' << left.check << '\t' << design.pins[left.pin].name << '\t'
        << number(left.start) << '\t' << number(left.final) << '\t' << reasonName(left.reason) << '\t'
        << field(left.detail) << '\n';
  }
  close(out, path);
}

void writeSummary(const Design& design, const PlanResult& plan, const std::string& path) {
  auto out = open(path);
  out << "scene\tcheck\twns_before\ttns_before\tcount_before\twns_after\ttns_after\tcount_after\n";
  for (const auto& row : plan.summary) {
    out << design.scenes[row.scene].name << '\t' << row.check << '\t' << number(row.wns_before) << '\t'
        << number(row.tns_before) << '\t' << row.count_before << '\t' << number(row.wns_after) << '\t'
        << number(row.tns_after) << '\t' << row.count_after << '\n';
  }
  close(out, path);
}

void writePredicted(const Design& design, const PlanResult& plan, const std::string& path) {
  auto out = open(path);
  out << "endpoint";
  for (const char* name : {"setup_slack_before", "setup_slack_after", "hold_slack_before", "hold_slack_after"}) {
    for (const auto& scene : design.scenes) out << '\t' << name << '.' << scene.name;
  }
  out << '\n';
  for (const auto& row : plan.predicted) {
    out << design.pins[row.pin].name;
    for (const auto* values : {&row.setup_before, &row.setup_after, &row.hold_before, &row.hold_after}) {
      for (double value : *values) out << '\t' << number(value);
    }
    out << '\n';
  }
  close(out, path);
}

void writeRegions(const PlanResult& plan, const std::string& path) {
  auto out = open(path);
  out << "change\tobject\tscene\tcheck\tbound\tpredicted\n";
  for (const auto& region : plan.regions) {
    out << region.change << '\t' << region.object << '\t' << region.scene << '\t' << region.check << '\t'
        << number(region.bound) << '\t' << number(region.predicted) << '\n';
  }
  close(out, path);
}

std::vector<RegionBound> readRegions(const std::string& path) {
  TsvReader file(path, "regions", false);
  int change = file.column("change"), object = file.column("object"), scene = file.column("scene");
  int check = file.column("check"), bound = file.column("bound"), predicted = file.column("predicted");
  std::vector<RegionBound> regions;
  while (file.next()) {
    RegionBound region;
    region.change = file.integer(change);
    region.object = file.text(object);
    region.scene = file.text(scene);
    region.check = file.oneOf(check, {"setup", "hold", "slew", "cap"});
    region.bound = file.number(bound);
    region.predicted = file.number(predicted);
    regions.push_back(region);
  }
  return regions;
}

void writeReportText(const Design& design, const PlanResult& plan, const StepTimes& steps,
                     const std::string& path) {
  auto out = open(path);
  out << "elster-eco plan report, round " << plan.changes.round << "\n\n";

  // violations left, by scene and reason
  std::map<std::string, std::map<std::string, int>> counts;
  for (const auto& left : plan.left) {
    counts[design.scenes[left.scene].name + " " + left.check][reasonName(left.reason)]++;
  }
  out << "Violations left after the plan, by reason\n";
  if (counts.empty()) out << "  none\n";
  for (const auto& entry : counts) {
    out << "  " << std::left << std::setw(24) << entry.first;
    for (const auto& reason : entry.second) out << "  " << reason.first << " " << reason.second;
    out << "\n";
  }

  // figures before and after
  out << "\nPredicted figures (slew and cap as limit minus value)\n";
  out << "  " << std::left << std::setw(16) << "scene" << std::setw(7) << "check" << std::right << std::setw(11)
      << "WNS before" << std::setw(13) << "TNS before" << std::setw(8) << "count" << std::setw(11) << "WNS after"
      << std::setw(13) << "TNS after" << std::setw(8) << "count" << "\n";
  for (const auto& row : plan.summary) {
    out << "  " << std::left << std::setw(16) << design.scenes[row.scene].name << std::setw(7) << row.check
        << std::right << std::setw(11) << number(row.wns_before, 2) << std::setw(13) << number(row.tns_before, 2)
        << std::setw(8) << row.count_before << std::setw(11) << number(row.wns_after, 2) << std::setw(13)
        << number(row.tns_after, 2) << std::setw(8) << row.count_after << "\n";
  }

  // changes and area
  out << "\nChanges accepted: " << plan.changes.changes.size() << "\n";
  for (const auto& entry : plan.accepted) out << "  " << std::left << std::setw(20) << entry.first << entry.second << "\n";
  out << "\nArea (um2): start " << number(plan.start_area, 2) << ", earlier rounds " << number(plan.spent_before, 2)
      << ", this plan " << number(plan.added_area, 2) << ", budget " << number(plan.budget_area, 2) << "\n";
  out << "Candidates judged: " << plan.predictions << "\n";

  out << "\nRun time (s)\n";
  for (const auto& step : steps) out << "  " << std::left << std::setw(20) << step.first << number(step.second, 2) << "\n";
  close(out, path);
}

}  // namespace eco
