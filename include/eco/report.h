// Plan report
#pragma once

#include <string>
#include <utility>
#include <vector>

#include "eco/planner.h"
#include "eco/snapshot.h"

namespace eco {

// Step name and run time in seconds, in the order run
using StepTimes = std::vector<std::pair<std::string, double>>;

// Files of the plan folder. Each is tab-separated with one header line and no format line;
// a value that does not apply is '-'.
void writeReport(const Design& design, const PlanResult& plan, const std::string& path);     // report.tsv
void writeSummary(const Design& design, const PlanResult& plan, const std::string& path);    // summary.tsv
void writePredicted(const Design& design, const PlanResult& plan, const std::string& path);  // predicted.tsv
void writeRegions(const PlanResult& plan, const std::string& path);                          // regions.tsv
void writeReportText(const Design& design, const PlanResult& plan, const StepTimes& steps,
                     const std::string& path);                                               // report.txt

// Reads regions.tsv; throws InputError naming the file and line
std::vector<RegionBound> readRegions(const std::string& path);

}  // namespace eco
