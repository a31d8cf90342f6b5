// Engine command
#include <sys/stat.h>

#include <chrono>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "eco/changes.h"
#include "eco/check.h"
#include "eco/error.h"
#include "eco/library.h"
#include "eco/planner.h"
#include "eco/predictor.h"
#include "eco/report.h"
#include "eco/sitemap.h"
#include "eco/snapshot.h"

using namespace eco;

namespace {

const char* kUsage =
    "usage: elster-eco-engine plan  --snapshot DIR --out DIR [--start DIR] [--round N] [--option NAME=VALUE ...]\n"
    "       elster-eco-engine check --snapshot DIR --plan DIR --timing FILE --electrical FILE --out DIR [--pass N]\n";

const std::set<std::string> kOptions = {"hold_guard_ps", "area_budget_pct", "search_radius_um", "spare_tracks",
                                        "max_paths", "dont_use", "trace", "setup_trade_ps", "trade_ratio", "side_slack_offsets", "clock_moves"};

struct Arguments {
  std::string command;
  std::map<std::string, std::string> values;
  std::vector<std::string> options;  // NAME=VALUE
};

Arguments parse(int argc, char** argv) {
  Arguments args;
  if (argc < 2) throw InputError("command line: no command given");
  args.command = argv[1];
  if (args.command != "plan" && args.command != "check")
    throw InputError("command line: unknown command '" + args.command + "'");
  std::set<std::string> allowed = args.command == "plan"
                                      ? std::set<std::string>{"--snapshot", "--out", "--start", "--round", "--option"}
                                      : std::set<std::string>{"--snapshot", "--plan", "--timing", "--electrical", "--out",
                                                              "--pass"};
  for (int i = 2; i < argc; ++i) {
    std::string word = argv[i];
    if (!allowed.count(word)) throw InputError("command line: unknown argument '" + word + "'");
    if (i + 1 >= argc) throw InputError("command line: " + word + " needs a value");
    if (word == "--option") {
      while (i + 1 < argc && std::string(argv[i + 1]).rfind("--", 0) != 0) args.options.push_back(argv[++i]);
      continue;
    }
    if (args.values.count(word)) throw InputError("command line: " + word + " given twice");
    args.values[word] = argv[++i];
  }
  return args;
}

std::string required(const Arguments& args, const std::string& name) {
  auto found = args.values.find(name);
  if (found == args.values.end()) throw InputError("command line: " + name + " is required");
  return found->second;
}

int positive(const std::string& name, const std::string& text) {
  char* end = nullptr;
  long value = std::strtol(text.c_str(), &end, 10);
  if (text.empty() || *end != '\0' || value < 1 || value > 1000000)
    throw InputError("command line: " + name + " must be a positive integer, not '" + text + "'");
  return static_cast<int>(value);
}

bool isFolder(const std::string& path) {
  struct stat info {};
  return stat(path.c_str(), &info) == 0 && S_ISDIR(info.st_mode);
}

void makeFolder(const std::string& path) {
  if (isFolder(path)) return;
  auto slash = path.find_last_of('/');
  if (slash != std::string::npos && slash > 0) makeFolder(path.substr(0, slash));
  if (mkdir(path.c_str(), 0777) != 0 && !isFolder(path)) throw StepError("cannot create folder " + path);
}

// Prints each step as it finishes and keeps its run time for the report
class Steps {
 public:
  explicit Steps(const std::string& command) : command_(command) {}

  template <typename Work>
  auto run(const std::string& name, Work&& work) -> decltype(work()) {
    current_ = name;
    auto begin = std::chrono::steady_clock::now();
    if constexpr (std::is_void_v<decltype(work())>) {
      work();
      finish(name, begin);
    } else {
      auto result = work();
      finish(name, begin);
      return result;
    }
  }

  void record(const std::string& name, double seconds) {
    std::printf("%s: %-22s %8.2f s\n", command_.c_str(), name.c_str(), seconds);
    std::fflush(stdout);
    times_.push_back({name, seconds});
  }

  const std::string& current() const { return current_; }
  const StepTimes& times() const { return times_; }

 private:
  void finish(const std::string& name, std::chrono::steady_clock::time_point begin) {
    record(name, std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count());
  }

  std::string command_, current_;
  StepTimes times_;
};

// Words of a Tcl list without nested lists
std::vector<std::string> tclList(const std::string& text, const std::string& where) {
  std::vector<std::string> words;
  size_t i = 0;
  while (i < text.size()) {
    if (std::isspace(static_cast<unsigned char>(text[i]))) {
      ++i;
      continue;
    }
    std::string word;
    if (text[i] == '{') {
      size_t close = text.find('}', i + 1);
      if (close == std::string::npos) throw InputError(where + ": unbalanced brace in '" + text + "'");
      word = text.substr(i + 1, close - i - 1);
      i = close + 1;
    } else {
      while (i < text.size() && !std::isspace(static_cast<unsigned char>(text[i]))) word += text[i++];
    }
    if (word.find_first_of("{}") != std::string::npos) throw InputError(where + ": nested list in '" + text + "'");
    if (!word.empty()) words.push_back(word);
  }
  return words;
}

// Options of the snapshot with the command line's overrides, checked by name and range
PlanOptions planOptions(const Design& design, const std::vector<std::string>& overrides, int round) {
  std::map<std::string, std::string> values, source;
  for (const auto& entry : design.options) {
    if (entry.first == "design") continue;
    if (!kOptions.count(entry.first))
      throw InputError(design.folder + "/options.tsv: option '" + entry.first + "' is not known");
    values[entry.first] = entry.second;
    source[entry.first] = design.folder + "/options.tsv";
  }
  for (const auto& text : overrides) {
    auto equals = text.find('=');
    if (equals == std::string::npos) throw InputError("command line: --option '" + text + "' is not NAME=VALUE");
    std::string name = text.substr(0, equals);
    if (!kOptions.count(name)) throw InputError("command line: option '" + name + "' is not known");
    values[name] = text.substr(equals + 1);
    source[name] = "command line";
  }
  auto number = [&](const std::string& name, double fallback, double low) {
    auto found = values.find(name);
    if (found == values.end()) return fallback;
    char* end = nullptr;
    double value = std::strtod(found->second.c_str(), &end);
    if (found->second.empty() || *end != '\0' || !std::isfinite(value) || value < low)
      throw InputError(source[name] + ": option " + name + ": '" + found->second + "' is not a number of at least " +
                       std::to_string(low));
    return value;
  };
  PlanOptions options;
  options.round = round;
  options.hold_guard_ps = number("hold_guard_ps", options.hold_guard_ps, 0);
  options.area_budget_pct = number("area_budget_pct", options.area_budget_pct, 0);
  options.search_radius_um = number("search_radius_um", options.search_radius_um, 0);
  double spare = number("spare_tracks", options.spare_tracks, 0);
  if (spare != std::floor(spare)) throw InputError(source["spare_tracks"] + ": option spare_tracks: must be a whole number of tracks");
  options.spare_tracks = static_cast<int>(spare);
  options.setup_trade_ps = number("setup_trade_ps", options.setup_trade_ps, 0);
  options.trade_ratio = number("trade_ratio", options.trade_ratio, 0);
  number("max_paths", 0, 0);
  if (values.count("dont_use")) options.dont_use = tclList(values["dont_use"], "option dont_use");
  double side = number("side_slack_offsets", 0, 0);
  if (side != 0 && side != 1) throw InputError(source["side_slack_offsets"] + ": option side_slack_offsets: must be 0 or 1");
  options.side_slack_offsets = side == 1;
  double clock_moves = number("clock_moves", 0, 0);
  if (clock_moves != 0 && clock_moves != 1) throw InputError(source["clock_moves"] + ": option clock_moves: must be 0 or 1");
  options.clock_moves = clock_moves == 1;
  double trace = number("trace", 0, 0);
  if (trace != 0 && trace != 1) throw InputError(source["trace"] + ": option trace: must be 0 or 1");
  options.trace = trace == 1;
  return options;
}

// The three Vt sets must be there for every corner the scenes use
void checkLibraries(const Design& design) {
  std::map<std::string, std::set<std::string>> sets;
  for (const auto& entry : design.libraries) sets[std::get<0>(entry)].insert(std::get<1>(entry));
  for (const auto& scene : design.scenes) {
    for (const char* set : {"RVT", "LVT", "SLVT"}) {
      if (!sets[scene.corner_name].count(set))
        throw InputError(design.folder + "/libraries.tsv: corner " + scene.corner_name + " has no " + set +
                         " Liberty file");
    }
  }
}

// Every logic cell needs a Liberty view before any decision is taken on it
void checkMasters(const Design& design, const Library& library) {
  for (const auto& cell : design.cells) {
    if (cell.kind != "logic" && cell.kind != "sequential") continue;
    if (!library.master(cell.master))
      throw InputError(design.folder + "/cells.tsv: instance " + cell.name + ": master " + cell.master +
                       " is in no Liberty file of libraries.tsv");
  }
}

int plan(const Arguments& args, Steps& steps) {
  std::string snapshot_folder = required(args, "--snapshot");
  std::string out = required(args, "--out");
  std::string start_folder = args.values.count("--start") ? args.values.at("--start") : snapshot_folder;
  int round = args.values.count("--round") ? positive("--round", args.values.at("--round")) : 1;

  // read the inputs
  Design design = steps.run("read snapshot", [&] { return readSnapshot(snapshot_folder); });
  Design start_copy;
  bool own_start = start_folder != snapshot_folder;
  if (own_start) start_copy = steps.run("read start", [&] { return readSnapshot(start_folder); });
  const Design& start = own_start ? start_copy : design;
  PlanOptions options = planOptions(design, args.options, round);
  checkLibraries(design);

  Library library;
  steps.run("read liberty", [&] {
    library.load(design.libraries, 3);
    std::map<std::string, double> widths;
    for (const auto& entry : design.masters) widths[entry.first] = entry.second.width;
    library.setMasterWidths(widths);
    library.markDontUse(options.dont_use);
  });
  checkMasters(design, library);
  SiteMap sites = steps.run("build site map", [&] { return SiteMap(design, options.spare_tracks); });
  Predictor predictor = steps.run("build predictor", [&] { return Predictor(design, library); });
  predictor.confirmSideWays(options.side_slack_offsets);

  // plan the changes
  std::ostringstream log;
  log << "snapshot " << snapshot_folder << "\nstart " << start_folder << "\nround " << round << "\n";
  log << "options: hold_guard_ps " << options.hold_guard_ps << ", area_budget_pct " << options.area_budget_pct
      << ", search_radius_um " << options.search_radius_um << ", spare_tracks " << options.spare_tracks << "\n";
  Planner planner(design, start, library, predictor, sites, options, log);
  planner.onStep([&](const std::string& name, double seconds) { steps.record("plan " + name, seconds); });
  PlanResult result = planner.run();
  auto found = design.options.find("design");
  result.changes.design = found != design.options.end() ? found->second : "block";

  // write the plan folder
  steps.run("write plan", [&] {
    makeFolder(out);
    writeChangeList(result.changes, out + "/changes.tcl");
    writeRegions(result, out + "/regions.tsv");
    writePredicted(design, result, out + "/predicted.tsv");
    writeReport(design, result, out + "/report.tsv");
    writeSummary(design, result, out + "/summary.tsv");
  });
  writeReportText(design, result, steps.times(), out + "/report.txt");
  std::ofstream plan_log(out + "/plan.log");
  plan_log << log.str();
  for (const auto& step : steps.times()) plan_log << "step " << step.first << " " << step.second << " s\n";
  if (!plan_log) throw StepError("cannot write " + out + "/plan.log");
  std::printf("plan: %zu changes, %zu violations left, added area %.3f um2, written to %s\n",
              result.changes.changes.size(), result.left.size(), result.added_area, out.c_str());
  return 0;
}

int check(const Arguments& args, Steps& steps) {
  CheckOptions options;
  options.snapshot = required(args, "--snapshot");
  options.plan = required(args, "--plan");
  options.timing = required(args, "--timing");
  options.electrical = required(args, "--electrical");
  options.out = required(args, "--out");
  options.pass = args.values.count("--pass") ? positive("--pass", args.values.at("--pass")) : 1;

  // withdraw and write the reduced list
  std::ostringstream log;
  log << "snapshot " << options.snapshot << "\nplan " << options.plan << "\ntiming " << options.timing
      << "\nelectrical " << options.electrical << "\npass " << options.pass << "\n";
  CheckResult result = steps.run("check", [&] { return runCheck(options, log); });
  std::ofstream check_log(options.out + "/check.log");
  check_log << log.str();
  for (const auto& step : steps.times()) check_log << "step " << step.first << " " << step.second << " s\n";
  if (!check_log) throw StepError("cannot write " + options.out + "/check.log");
  std::printf("check: pass %d, %zu changes kept, %zu withdrawn, written to %s\n", options.pass,
              result.kept.changes.size(), result.withdrawn.size(), options.out.c_str());
  return 0;
}

void writeError(const std::string& out, const std::string& message) {
  if (out.empty()) return;
  try {
    makeFolder(out);
    std::ofstream file(out + "/error.txt");
    file << message << "\n";
  } catch (const std::exception&) {
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string out;
  for (int i = 2; i + 1 < argc; ++i) {
    if (std::string(argv[i]) == "--out") out = argv[i + 1];
  }
  Steps steps(argc > 1 ? argv[1] : "elster-eco-engine");
  try {
    Arguments args = parse(argc, argv);
    return args.command == "plan" ? plan(args, steps) : check(args, steps);
  } catch (const InputError& error) {
    std::string message = std::string("error: bad input: ") + error.what();
    std::fprintf(stderr, "%s\n", message.c_str());
    if (std::string(error.what()).rfind("command line:", 0) == 0) std::fprintf(stderr, "%s", kUsage);
    writeError(out, message);
    return 2;
  } catch (const std::exception& error) {
    std::string message = "error: step '" + steps.current() + "' failed: " + error.what();
    std::fprintf(stderr, "%s\n", message.c_str());
    writeError(out, message);
    return 1;
  }
}
