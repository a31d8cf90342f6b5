// Change list
#pragma once

#include <string>
#include <vector>

namespace eco {

struct Change {
  int id = 0;
  std::string kind;     // vt_swap, resize, buffer, clone, delay
  std::string purpose;  // setup, hold, slew, cap
  std::string target;   // endpoint or pin
  std::vector<int> depends;
  double area_um2 = 0;
  std::vector<std::string> commands;  // Tcl lines, names already braced
  std::vector<std::string> region;    // endpoints and pins whose bounds the change was judged on
};

struct ChangeList {
  std::string design;
  int round = 1;
  std::vector<Change> changes;
};

void writeChangeList(const ChangeList& list, const std::string& path);
// Reads a change list written by writeChangeList; throws InputError on anything else
ChangeList readChangeList(const std::string& path);
// Ids of the given changes and every change that depends on them, directly or not
std::vector<int> withDependants(const ChangeList& list, const std::vector<int>& ids);
// Brace a name for Tcl
std::string tclWord(const std::string& name);

}  // namespace eco
