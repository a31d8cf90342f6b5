// Change list
#pragma once

#include <string>
#include <vector>

namespace eco {

struct Change {
  int id = 0;
  std::string kind;     // vt_swap, resize, buffer, clone, delay
  std::string purpose;  // setup, hold, slew, cap
  std::string target;   // endpoint or pin, unbraced
  std::vector<int> depends;
  double area_um2 = 0;
  std::vector<std::string> commands;  // Tcl lines, names already braced
  // Endpoints and pins whose bounds the change was judged on. changes.tcl does not carry
  // them, so readChangeList leaves this empty.
  std::vector<std::string> region;
};

struct ChangeList {
  std::string design;
  int round = 1;
  std::vector<Change> changes;
};

// Writes the list in the format of the specification; throws StepError on a change or
// command that the format does not allow, so a bad list is never written
void writeChangeList(const ChangeList& list, const std::string& path);
// Reads a change list written by writeChangeList; throws InputError on anything else
ChangeList readChangeList(const std::string& path);
// Ids of the given changes and every change that depends on them, directly or not,
// in list order; throws StepError on an id that is not in the list
std::vector<int> withDependants(const ChangeList& list, const std::vector<int>& ids);
// The list without the given changes and every change that depends on them
ChangeList withoutChanges(const ChangeList& list, const std::vector<int>& ids);
// Brace a name for Tcl. A name that braces cannot hold literally (an unbalanced brace,
// a trailing backslash or a line end) has each special character backslash-quoted instead.
std::string tclWord(const std::string& name);
// Checks one command line against the change-list grammar; returns an empty string when it
// is valid, else the reason
std::string checkCommand(const std::string& line);

}  // namespace eco
