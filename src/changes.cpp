// Change list
#include "eco/changes.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

#include "eco/error.h"

namespace eco {

namespace {

const std::set<std::string> kKinds = {"vt_swap", "resize", "buffer", "clone", "delay", "pin_swap",
                                      "clock_tap", "clock_delay", "clock_resize"};
const std::set<std::string> kPurposes = {"setup", "hold", "slew", "cap"};
const std::set<std::string> kOrients = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"};

bool isBlank(char c) { return c == ' ' || c == '\t'; }

// One Tcl word from text at pos; on success pos is past the word
bool readWord(const std::string& text, size_t& pos, std::string& value, std::string& error) {
  value.clear();
  if (pos >= text.size() || isBlank(text[pos])) {
    error = "missing word";
    return false;
  }

  // braced word: literal up to the matching brace
  if (text[pos] == '{') {
    int depth = 1;
    size_t i = pos + 1;
    for (; i < text.size(); ++i) {
      char c = text[i];
      if (c == '\\') {
        if (i + 1 >= text.size()) break;
        ++i;
      } else if (c == '{') {
        ++depth;
      } else if (c == '}' && --depth == 0) {
        break;
      }
    }
    if (depth != 0) {
      error = "unbalanced braces";
      return false;
    }
    if (i + 1 < text.size() && !isBlank(text[i + 1])) {
      error = "text after a closing brace";
      return false;
    }
    value = text.substr(pos + 1, i - pos - 1);
    pos = i + 1;
    return true;
  }

  // bare word: backslash escapes only, nothing Tcl would substitute
  size_t i = pos;
  for (; i < text.size() && !isBlank(text[i]); ++i) {
    char c = text[i];
    if (c == '\\') {
      if (i + 1 >= text.size()) {
        error = "trailing backslash";
        return false;
      }
      char next = text[++i];
      value += next == 'n' ? '\n' : next == 't' ? '\t' : next == 'r' ? '\r' : next;
    } else if (c == '[' || c == ']' || c == '$' || c == '{' || c == '}' || c == '"' || c == ';') {
      error = std::string("unquoted '") + c + "'";
      return false;
    } else {
      value += c;
    }
  }
  pos = i;
  return true;
}

bool splitWords(const std::string& text, std::vector<std::string>& words, std::string& error) {
  words.clear();
  size_t pos = 0;
  for (;;) {
    while (pos < text.size() && isBlank(text[pos])) ++pos;
    if (pos >= text.size()) return true;
    std::string word;
    if (!readWord(text, pos, word, error)) return false;
    words.push_back(word);
  }
}

bool isMasterName(const std::string& name) {
  return !name.empty() && std::all_of(name.begin(), name.end(), [](unsigned char c) { return std::isalnum(c) || c == '_'; });
}

bool isDecimal(const std::string& text) {
  size_t i = text[0] == '-' ? 1 : 0;
  size_t digits = 0, dots = 0;
  for (; i < text.size(); ++i) {
    if (std::isdigit(static_cast<unsigned char>(text[i]))) ++digits;
    else if (text[i] == '.' && dots == 0 && digits > 0) ++dots;
    else return false;
  }
  return digits > 0 && text.back() != '.';
}

bool parseInt(const std::string& text, int& value) {
  if (text.empty() || text.size() > 9 || !std::all_of(text.begin(), text.end(), [](unsigned char c) { return std::isdigit(c); }))
    return false;
  value = std::stoi(text);
  return true;
}

bool parseArea(const std::string& text, double& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  return end == text.c_str() + text.size() && std::isfinite(value) && !std::isspace(static_cast<unsigned char>(text[0]));
}

std::string formatArea(double area) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%.6f", area);
  std::string text = buffer;
  while (!text.empty() && text.back() == '0') text.pop_back();
  if (!text.empty() && text.back() == '.') text.pop_back();
  if (text == "-0") text = "0";
  return text;
}

std::string joinDepends(const std::vector<int>& depends) {
  std::string text;
  for (size_t i = 0; i < depends.size(); ++i) text += (i ? "," : "") + std::to_string(depends[i]);
  return text;
}

// Rules shared by the writer and the reader; returns the reason or an empty string
std::string checkChange(const Change& change, const std::set<int>& earlier) {
  if (change.id <= 0) return "change number " + std::to_string(change.id) + " is not positive";
  if (earlier.count(change.id)) return "change number " + std::to_string(change.id) + " is repeated";
  if (!kKinds.count(change.kind)) return "unknown kind '" + change.kind + "'";
  if (!kPurposes.count(change.purpose)) return "unknown purpose '" + change.purpose + "'";
  if (change.target.empty()) return "empty target";
  if (!std::isfinite(change.area_um2)) return "area is not a number";
  for (int id : change.depends)
    if (!earlier.count(id)) return "depends on change " + std::to_string(id) + ", which is not an earlier change";
  return "";
}

}  // namespace

std::string tclWord(const std::string& name) {
  bool braceable = true;
  int depth = 0;
  for (size_t i = 0; i < name.size() && braceable; ++i) {
    char c = name[i];
    if (c == '\n' || c == '\r') braceable = false;
    else if (c == '\\') {
      if (i + 1 >= name.size() || name[i + 1] == '\n' || name[i + 1] == '\r') braceable = false;
      ++i;
    } else if (c == '{') {
      ++depth;
    } else if (c == '}' && --depth < 0) {
      braceable = false;
    }
  }
  if (braceable && depth == 0) return "{" + name + "}";

  std::string word;
  for (char c : name) {
    switch (c) {
      case '\n': word += "\\n"; break;
      case '\t': word += "\\t"; break;
      case '\r': word += "\\r"; break;
      case ' ': case ';': case '$': case '[': case ']': case '{': case '}': case '"': case '\\':
        word += '\\';
        word += c;
        break;
      default: word += c;
    }
  }
  return word;
}

std::string checkCommand(const std::string& line) {
  std::vector<std::string> words;
  std::string error;
  if (line.find('\n') != std::string::npos || line.find('\r') != std::string::npos) return "line end inside a command";
  // new nets come from OpenDB, because make_net appends a number to the name
  const std::string net_create = "odb::dbNet_create [ord::get_db_block] ";
  if (line.compare(0, net_create.size(), net_create) == 0) {
    if (!splitWords(line.substr(net_create.size()), words, error)) return error;
    if (words.size() != 1) return "odb::dbNet_create takes the block and one net";
    return words[0].empty() ? "empty net name" : "";
  }
  if (!splitWords(line, words, error)) return error;
  if (words.empty()) return "empty command";
  const std::string& command = words[0];

  auto name = [&](size_t i) -> std::string { return words[i].empty() ? "empty name in word " + std::to_string(i + 1) : ""; };
  auto master = [&](size_t i) -> std::string { return isMasterName(words[i]) ? "" : "bad master name '" + words[i] + "'"; };

  if (command == "replace_cell" || command == "make_instance") {
    if (words.size() != 3) return command + " takes an instance and a master";
    std::string reason = name(1);
    return reason.empty() ? master(2) : reason;
  }
  if (command == "connect_pin" || command == "disconnect_pin") {
    if (words.size() != 3) return command + " takes a net and a pin";
    std::string reason = name(1);
    return reason.empty() ? name(2) : reason;
  }
  if (command == "place_inst") {
    if (words.size() != 9 || words[1] != "-name" || words[3] != "-origin" || words[5] != "-orientation" ||
        words[7] != "-status")
      return "place_inst takes -name, -origin, -orientation and -status in that order";
    std::string reason = name(2);
    if (!reason.empty()) return reason;
    std::vector<std::string> origin;
    if (!splitWords(words[4], origin, error) || origin.size() != 2 || !isDecimal(origin[0]) || !isDecimal(origin[1]))
      return "bad origin '" + words[4] + "'";
    if (!kOrients.count(words[6])) return "bad orientation '" + words[6] + "'";
    if (words[8] != "PLACED") return "status must be PLACED";
    return "";
  }
  return "command '" + command + "' is not allowed in a change list";
}

void writeChangeList(const ChangeList& list, const std::string& path) {
  // check everything before the file is opened
  if (!isMasterName(list.design)) throw StepError("change list: bad design name '" + list.design + "'");
  if (list.round <= 0) throw StepError("change list: round must be positive");
  std::set<int> earlier;
  for (const Change& change : list.changes) {
    std::string reason = checkChange(change, earlier);
    if (reason.empty() && change.commands.empty()) reason = "no commands";
    for (size_t i = 0; reason.empty() && i < change.commands.size(); ++i) {
      reason = checkCommand(change.commands[i]);
      if (!reason.empty()) reason = "'" + change.commands[i] + "': " + reason;
    }
    if (!reason.empty()) throw StepError("change list: change " + std::to_string(change.id) + ": " + reason);
    earlier.insert(change.id);
  }

  std::ostringstream text;
  text << "# elster-eco change list 1\n";
  text << "# design " << list.design << " round " << list.round << "\n";
  for (const Change& change : list.changes) {
    text << "# change " << change.id << " kind=" << change.kind << " purpose=" << change.purpose
         << " target=" << tclWord(change.target) << " depends=" << joinDepends(change.depends)
         << " area_um2=" << formatArea(change.area_um2) << "\n";
    for (const std::string& command : change.commands) text << command << "\n";
  }

  std::ofstream out(path, std::ios::binary | std::ios::trunc);
  if (!out) throw StepError("change list: cannot write " + path);
  out << text.str();
  out.close();
  if (!out) throw StepError("change list: write to " + path + " failed");
}

ChangeList readChangeList(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw InputError(path + ": cannot open");
  auto fail = [&](int line, const std::string& message) -> InputError {
    return InputError(path + ":" + std::to_string(line) + ": " + message);
  };

  ChangeList list;
  std::set<int> earlier;
  std::string text;
  int line_number = 0;
  bool in_change = false;
  while (std::getline(in, text)) {
    ++line_number;
    if (text.find('\r') != std::string::npos) throw fail(line_number, "carriage return in line");

    // format and design lines
    if (line_number == 1) {
      if (text != "# elster-eco change list 1") throw fail(line_number, "expected '# elster-eco change list 1'");
      continue;
    }
    if (line_number == 2) {
      std::istringstream words(text);
      std::string hash, design_word, design, round_word, round, extra;
      words >> hash >> design_word >> design >> round_word >> round;
      if (hash != "#" || design_word != "design" || round_word != "round" || !isMasterName(design) ||
          !parseInt(round, list.round) || list.round <= 0 || (words >> extra) ||
          text != "# design " + design + " round " + round)
        throw fail(line_number, "expected '# design NAME round N'");
      list.design = design;
      continue;
    }

    // change line
    if (text.rfind("# change ", 0) == 0) {
      if (in_change && list.changes.back().commands.empty())
        throw fail(line_number, "change " + std::to_string(list.changes.back().id) + " has no commands");
      Change change;
      size_t pos = 9;
      size_t end = text.find(' ', pos);
      if (end == std::string::npos || !parseInt(text.substr(pos, end - pos), change.id))
        throw fail(line_number, "expected a change number");
      pos = end;
      std::set<std::string> seen;
      while (pos < text.size()) {
        if (text[pos] != ' ') throw fail(line_number, "expected one space between attributes");
        ++pos;
        size_t equals = text.find('=', pos);
        if (equals == std::string::npos) throw fail(line_number, "expected key=value");
        std::string key = text.substr(pos, equals - pos);
        pos = equals + 1;
        std::string value, error;
        if (key == "target") {
          if (!readWord(text, pos, value, error)) throw fail(line_number, "target: " + error);
        } else {
          size_t stop = text.find(' ', pos);
          if (stop == std::string::npos) stop = text.size();
          value = text.substr(pos, stop - pos);
          pos = stop;
        }
        if (!seen.insert(key).second) throw fail(line_number, "attribute " + key + " is repeated");
        if (key == "kind") change.kind = value;
        else if (key == "purpose") change.purpose = value;
        else if (key == "target") change.target = value;
        else if (key == "area_um2") {
          if (!parseArea(value, change.area_um2)) throw fail(line_number, "bad area_um2 '" + value + "'");
        } else if (key == "depends") {
          size_t start = 0;
          while (!value.empty() && start <= value.size()) {
            size_t comma = value.find(',', start);
            if (comma == std::string::npos) comma = value.size();
            int id = 0;
            if (!parseInt(value.substr(start, comma - start), id)) throw fail(line_number, "bad depends '" + value + "'");
            change.depends.push_back(id);
            start = comma + 1;
          }
        } else {
          throw fail(line_number, "unknown attribute '" + key + "'");
        }
      }
      for (const char* key : {"kind", "purpose", "target", "depends", "area_um2"})
        if (!seen.count(key)) throw fail(line_number, std::string("missing attribute ") + key);
      std::string reason = checkChange(change, earlier);
      if (!reason.empty()) throw fail(line_number, reason);
      earlier.insert(change.id);
      list.changes.push_back(std::move(change));
      in_change = true;
      continue;
    }

    // command line
    if (!in_change) throw fail(line_number, "expected '# change' line");
    std::string reason = checkCommand(text);
    if (!reason.empty()) throw fail(line_number, reason);
    list.changes.back().commands.push_back(text);
  }
  if (in.bad()) throw InputError(path + ": read error");
  if (line_number < 2) throw fail(line_number + 1, "file ends before the design line");
  if (in_change && list.changes.back().commands.empty())
    throw fail(line_number, "change " + std::to_string(list.changes.back().id) + " has no commands");
  return list;
}

std::vector<int> withDependants(const ChangeList& list, const std::vector<int>& ids) {
  std::set<int> marked;
  std::map<int, size_t> position;
  for (size_t i = 0; i < list.changes.size(); ++i) position[list.changes[i].id] = i;
  for (int id : ids) {
    if (!position.count(id)) throw StepError("change " + std::to_string(id) + " is not in the change list");
    marked.insert(id);
  }

  // repeat until stable, so the order of the list does not matter
  for (bool grown = true; grown;) {
    grown = false;
    for (const Change& change : list.changes) {
      if (marked.count(change.id)) continue;
      for (int id : change.depends) {
        if (marked.count(id)) {
          marked.insert(change.id);
          grown = true;
          break;
        }
      }
    }
  }

  std::vector<int> result;
  for (const Change& change : list.changes)
    if (marked.count(change.id)) result.push_back(change.id);
  return result;
}

ChangeList withoutChanges(const ChangeList& list, const std::vector<int>& ids) {
  std::vector<int> removed = withDependants(list, ids);
  std::set<int> gone(removed.begin(), removed.end());
  ChangeList reduced;
  reduced.design = list.design;
  reduced.round = list.round;
  for (const Change& change : list.changes)
    if (!gone.count(change.id)) reduced.changes.push_back(change);
  return reduced;
}

}  // namespace eco
