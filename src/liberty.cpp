// Liberty reader
#include "eco/liberty.h"

#include <zlib.h>

#include <algorithm>
#include <charconv>
#include <cmath>
#include <string_view>
#include <unordered_map>

#include "eco/error.h"

namespace eco {

namespace {

// Token stream

enum class TokenKind { Word, String, Punct, End };

struct Token {
  TokenKind kind = TokenKind::End;
  std::string_view text;
  int line = 0;
};

class Lexer {
 public:
  Lexer(std::string_view text, const std::string& file) : text_(text), file_(file) {}

  const Token& peek() {
    if (!has_peek_) {
      peeked_ = scan();
      has_peek_ = true;
    }
    return peeked_;
  }

  Token next() {
    if (has_peek_) {
      has_peek_ = false;
      return peeked_;
    }
    return scan();
  }

  [[noreturn]] void fail(int line, const std::string& message) const {
    throw InputError(file_ + ":" + std::to_string(line) + ": " + message);
  }

  const std::string& file() const { return file_; }

 private:
  static bool isPunct(char c) {
    return c == '{' || c == '}' || c == '(' || c == ')' || c == ':' || c == ';' || c == ',';
  }

  Token scan() {
    skipSpace();
    Token token;
    token.line = line_;
    if (pos_ >= text_.size()) return token;
    char c = text_[pos_];

    // quoted string, which may hold escaped line ends
    if (c == '"') {
      size_t start = ++pos_;
      while (pos_ < text_.size() && text_[pos_] != '"') {
        if (text_[pos_] == '\\' && pos_ + 1 < text_.size()) ++pos_;
        if (text_[pos_] == '\n') ++line_;
        ++pos_;
      }
      if (pos_ >= text_.size()) fail(token.line, "unterminated string");
      token.kind = TokenKind::String;
      token.text = text_.substr(start, pos_ - start);
      ++pos_;
      return token;
    }

    if (isPunct(c)) {
      token.kind = TokenKind::Punct;
      token.text = text_.substr(pos_++, 1);
      return token;
    }

    // bare word up to the next space, punctuation or quote
    size_t start = pos_;
    while (pos_ < text_.size()) {
      char d = text_[pos_];
      if (d == ' ' || d == '\t' || d == '\r' || d == '\n' || d == '"' || isPunct(d)) break;
      if (d == '\\' && continuationAt(pos_)) break;
      if (d == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') break;
      ++pos_;
    }
    token.kind = TokenKind::Word;
    token.text = text_.substr(start, pos_ - start);
    return token;
  }

  // A backslash followed by blanks and a line end joins two lines
  bool continuationAt(size_t at) const {
    size_t i = at + 1;
    while (i < text_.size() && (text_[i] == ' ' || text_[i] == '\t' || text_[i] == '\r')) ++i;
    return i >= text_.size() || text_[i] == '\n';
  }

  void skipSpace() {
    while (pos_ < text_.size()) {
      char c = text_[pos_];
      if (c == '\n') {
        ++line_;
        ++pos_;
      } else if (c == ' ' || c == '\t' || c == '\r') {
        ++pos_;
      } else if (c == '\\' && continuationAt(pos_)) {
        ++pos_;
      } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
        int start_line = line_;
        size_t end = text_.find("*/", pos_ + 2);
        if (end == std::string_view::npos) fail(start_line, "unterminated comment");
        line_ += static_cast<int>(std::count(text_.begin() + pos_, text_.begin() + end, '\n'));
        pos_ = end + 2;
      } else {
        break;
      }
    }
  }

  std::string_view text_;
  std::string file_;
  size_t pos_ = 0;
  int line_ = 1;
  Token peeked_;
  bool has_peek_ = false;
};

// Syntax tree, with views into the file text

struct Attribute {
  std::string_view name;
  std::vector<std::string_view> values;
  bool complex = false;  // name (a, b) rather than name : value
  int line = 0;
};

struct Group {
  std::string_view type;
  std::vector<std::string_view> args;
  std::vector<Attribute> attributes;
  std::vector<Group> groups;
  int line = 0;

  const Attribute* attribute(std::string_view name) const {
    for (const Attribute& attribute : attributes)
      if (attribute.name == name) return &attribute;
    return nullptr;
  }
};

// Groups that carry nothing the engine uses; they are checked for syntax and dropped
bool skipped(std::string_view type) {
  static const char* const names[] = {
      "internal_power", "leakage_power", "normalized_driver_waveform", "input_voltage",
      "output_voltage", "operating_conditions", "power_lut_template", "pg_pin",
      "receiver_capacitance", "output_current_rise", "output_current_fall", "ccsn_first_stage",
      "ccsn_last_stage", "ocv_sigma_cell_rise", "ocv_sigma_cell_fall",
      "ocv_sigma_rise_transition", "ocv_sigma_fall_transition", "dynamic_current",
      "intrinsic_parasitic", "leakage_current", "memory_read", "memory_write"};
  for (const char* name : names)
    if (type == name) return true;
  return false;
}

class Parser {
 public:
  explicit Parser(Lexer& lexer) : lexer_(lexer) {}

  // Top level holds exactly one library group
  Group parseFile() {
    Token name = lexer_.next();
    if (name.kind != TokenKind::Word || name.text != "library")
      lexer_.fail(name.line, "expected 'library' group");
    Group library;
    parseStatement(name, &library, true);
    Token end = lexer_.next();
    if (end.kind != TokenKind::End) lexer_.fail(end.line, "text after the library group");
    if (library.groups.size() != 1) lexer_.fail(name.line, "expected 'library' group");
    return std::move(library.groups.front());
  }

 private:
  void parseBody(Group* group, int open_line) {
    for (;;) {
      Token token = lexer_.next();
      if (token.kind == TokenKind::End) lexer_.fail(open_line, "group has no closing '}'");
      if (token.kind == TokenKind::Punct && token.text == "}") return;
      if (token.kind == TokenKind::Punct && token.text == ";") continue;
      if (token.kind != TokenKind::Word)
        lexer_.fail(token.line, "expected an attribute or group name, found '" + std::string(token.text) + "'");
      parseStatement(token, group, false);
    }
  }

  void parseStatement(const Token& name, Group* parent, bool top) {
    Token token = lexer_.next();

    // simple attribute: name : value ;
    if (token.kind == TokenKind::Punct && token.text == ":") {
      if (top) lexer_.fail(name.line, "expected 'library' group");
      Attribute attribute;
      attribute.name = name.text;
      attribute.line = name.line;
      for (;;) {
        const Token& value = lexer_.peek();
        if (value.kind == TokenKind::Punct) {
          if (value.text == ";") lexer_.next();
          else if (value.text != "}") lexer_.fail(value.line, "unexpected '" + std::string(value.text) + "' in attribute " + std::string(name.text));
          break;
        }
        if (value.kind == TokenKind::End) break;
        if (!attribute.values.empty() && value.line != name.line) break;
        attribute.values.push_back(lexer_.next().text);
      }
      if (attribute.values.empty()) lexer_.fail(name.line, "attribute " + std::string(name.text) + " has no value");
      if (parent) parent->attributes.push_back(std::move(attribute));
      return;
    }

    if (!(token.kind == TokenKind::Punct && token.text == "("))
      lexer_.fail(name.line, "expected ':' or '(' after " + std::string(name.text));

    // argument list
    std::vector<std::string_view> args;
    for (;;) {
      Token arg = lexer_.next();
      if (arg.kind == TokenKind::End) lexer_.fail(name.line, "unterminated argument list of " + std::string(name.text));
      if (arg.kind == TokenKind::Punct) {
        if (arg.text == ")") break;
        if (arg.text == ",") continue;
        lexer_.fail(arg.line, "unexpected '" + std::string(arg.text) + "' in argument list of " + std::string(name.text));
      }
      args.push_back(arg.text);
    }

    // group body, or a complex attribute
    const Token& after = lexer_.peek();
    if (after.kind == TokenKind::Punct && after.text == "{") {
      int open_line = lexer_.next().line;
      bool keep = parent && !skipped(name.text);
      Group group;
      group.type = name.text;
      group.args = std::move(args);
      group.line = name.line;
      parseBody(keep ? &group : nullptr, open_line);
      if (keep) parent->groups.push_back(std::move(group));
      return;
    }
    if (top) lexer_.fail(name.line, "expected 'library' group");
    if (after.kind == TokenKind::Punct && after.text == ";") lexer_.next();
    if (parent) {
      Attribute attribute;
      attribute.name = name.text;
      attribute.values = std::move(args);
      attribute.complex = true;
      attribute.line = name.line;
      parent->attributes.push_back(std::move(attribute));
    }
  }

  Lexer& lexer_;
};

// File access

std::string readWhole(const std::string& path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) throw InputError(path + ": cannot open");
  gzbuffer(file, 1 << 18);
  std::string text;
  std::vector<char> chunk(1 << 20);
  for (;;) {
    int count = gzread(file, chunk.data(), static_cast<unsigned>(chunk.size()));
    if (count < 0) {
      int code = 0;
      std::string message = gzerror(file, &code);
      gzclose(file);
      throw InputError(path + ": read error: " + message);
    }
    if (count == 0) break;
    text.append(chunk.data(), static_cast<size_t>(count));
  }

  // a truncated or corrupt gzip stream ends early with an error instead of a short read
  int code = Z_OK;
  std::string message = gzerror(file, &code);
  gzclose(file);
  if (code != Z_OK && code != Z_STREAM_END) throw InputError(path + ": read error: " + message);
  return text;
}

// Building the library from the tree

struct Template {
  std::vector<std::string> variables;
  std::vector<std::vector<double>> indexes;
};

enum class Axis { Slew, Load, Constrained, Related };

class Builder {
 public:
  Builder(LibertyLibrary& library, const std::string& file) : library_(library), file_(file) {}

  [[noreturn]] void fail(int line, const std::string& message) const {
    throw InputError(file_ + ":" + std::to_string(line) + ": " + message);
  }

  void build(const Group& root) {
    if (root.args.size() != 1) fail(root.line, "library group needs one name");
    library_.name = std::string(root.args[0]);

    // units come first, because every later number is scaled by them
    for (const Attribute& attribute : root.attributes) {
      if (attribute.name == "time_unit") library_.time_scale = timeUnit(attribute);
      else if (attribute.name == "capacitive_load_unit") library_.cap_scale = capUnit(attribute);
      else if (attribute.name == "delay_model" && single(attribute) != "table_lookup")
        fail(attribute.line, "unsupported delay_model " + std::string(single(attribute)));
    }

    // slews are converted to the 10-90% measure, as OpenSTA does between libraries
    double lower[2] = {20, 20}, upper[2] = {80, 80}, derate = 1.0;
    for (const Attribute& attribute : root.attributes) {
      if (attribute.name == "slew_lower_threshold_pct_rise") lower[0] = number(attribute);
      else if (attribute.name == "slew_lower_threshold_pct_fall") lower[1] = number(attribute);
      else if (attribute.name == "slew_upper_threshold_pct_rise") upper[0] = number(attribute);
      else if (attribute.name == "slew_upper_threshold_pct_fall") upper[1] = number(attribute);
      else if (attribute.name == "slew_derate_from_library") derate = number(attribute);
    }
    if (lower[0] != lower[1] || upper[0] != upper[1])
      fail(root.line, "rise and fall slew thresholds differ, which is not supported");
    if (!(upper[0] > lower[0]) || !(derate > 0)) fail(root.line, "bad slew thresholds or slew_derate_from_library");
    library_.slew_ratio = derate * 80.0 / (upper[0] - lower[0]);
    library_.slew_scale = library_.time_scale * library_.slew_ratio;

    for (const Attribute& attribute : root.attributes)
      if (attribute.name == "default_max_transition")
        library_.default_max_transition = number(attribute) * library_.slew_scale;

    // templates and bus types
    for (const Group& group : root.groups) {
      if (group.type == "lu_table_template") readTemplate(group);
      else if (group.type == "type") readBusType(group, bus_types_);
    }

    for (const Group& group : root.groups)
      if (group.type == "cell") readCell(group);
  }

 private:
  std::string_view single(const Attribute& attribute) const {
    if (attribute.values.size() != 1)
      fail(attribute.line, "attribute " + std::string(attribute.name) + " needs one value");
    return attribute.values[0];
  }

  double parseNumber(std::string_view text, int line) const {
    while (!text.empty() && (text.front() == ' ' || text.front() == '\t')) text.remove_prefix(1);
    while (!text.empty() && (text.back() == ' ' || text.back() == '\t')) text.remove_suffix(1);
    if (!text.empty() && text.front() == '+') text.remove_prefix(1);
    double value = 0;
    auto result = std::from_chars(text.data(), text.data() + text.size(), value);
    if (result.ec != std::errc() || result.ptr != text.data() + text.size() || !std::isfinite(value))
      fail(line, "cannot parse number '" + std::string(text) + "'");
    return value;
  }

  double number(const Attribute& attribute) const { return parseNumber(single(attribute), attribute.line); }

  bool flag(const Attribute& attribute) const {
    std::string_view value = single(attribute);
    if (value == "true") return true;
    if (value == "false") return false;
    fail(attribute.line, "expected true or false for " + std::string(attribute.name));
  }

  // Comma or blank separated numbers, from one or more quoted strings
  std::vector<double> numberList(const std::vector<std::string_view>& strings, int line) const {
    std::vector<double> numbers;
    for (std::string_view text : strings) {
      size_t pos = 0;
      while (pos < text.size()) {
        while (pos < text.size() && (text[pos] == ' ' || text[pos] == ',' || text[pos] == '\t' ||
                                     text[pos] == '\\' || text[pos] == '\n' || text[pos] == '\r'))
          ++pos;
        if (pos >= text.size()) break;
        size_t end = pos;
        while (end < text.size() && text[end] != ' ' && text[end] != ',' && text[end] != '\t' &&
               text[end] != '\\' && text[end] != '\n' && text[end] != '\r')
          ++end;
        numbers.push_back(parseNumber(text.substr(pos, end - pos), line));
        pos = end;
      }
    }
    return numbers;
  }

  double timeUnit(const Attribute& attribute) const {
    std::string_view text = single(attribute);
    size_t split = 0;
    while (split < text.size() && (std::isdigit(static_cast<unsigned char>(text[split])) || text[split] == '.')) ++split;
    double count = split ? parseNumber(text.substr(0, split), attribute.line) : 1.0;
    std::string_view unit = text.substr(split);
    if (unit == "ps") return count;
    if (unit == "ns") return count * 1e3;
    if (unit == "fs") return count * 1e-3;
    if (unit == "us") return count * 1e6;
    fail(attribute.line, "unsupported time_unit " + std::string(text));
  }

  double capUnit(const Attribute& attribute) const {
    if (attribute.values.size() != 2) fail(attribute.line, "capacitive_load_unit needs a number and a unit");
    double count = parseNumber(attribute.values[0], attribute.line);
    std::string unit(attribute.values[1]);
    std::transform(unit.begin(), unit.end(), unit.begin(), [](unsigned char c) { return std::tolower(c); });
    if (unit == "ff") return count;
    if (unit == "pf") return count * 1e3;
    fail(attribute.line, "unsupported capacitive_load_unit " + std::string(attribute.values[1]));
  }

  void readTemplate(const Group& group) {
    if (group.args.size() != 1) fail(group.line, "lu_table_template needs one name");
    Template table;
    table.variables.resize(3);
    table.indexes.resize(3);
    for (const Attribute& attribute : group.attributes) {
      for (int i = 0; i < 3; ++i) {
        if (attribute.name == "variable_" + std::to_string(i + 1))
          table.variables[i] = std::string(single(attribute));
        else if (attribute.name == "index_" + std::to_string(i + 1))
          table.indexes[i] = numberList(attribute.values, attribute.line);
      }
    }
    templates_[std::string(group.args[0])] = std::move(table);
  }

  void readBusType(const Group& group, std::unordered_map<std::string, std::pair<int, int>>& types) const {
    if (group.args.size() != 1) fail(group.line, "type group needs one name");
    const Attribute* from = group.attribute("bit_from");
    const Attribute* to = group.attribute("bit_to");
    if (!from || !to) fail(group.line, "bus type " + std::string(group.args[0]) + " lacks bit_from or bit_to");
    types[std::string(group.args[0])] = {static_cast<int>(number(*from)), static_cast<int>(number(*to))};
  }

  // Normalizes a table to the axes of Table, in ps and fF
  Table readTable(const Group& group, bool constraint, bool transition = false) const {
    if (group.args.size() > 1) fail(group.line, std::string(group.type) + " needs one template name");
    Template shape;
    shape.variables.resize(3);
    shape.indexes.resize(3);
    std::string template_name = group.args.empty() ? "scalar" : std::string(group.args[0]);
    if (template_name != "scalar") {
      auto found = templates_.find(template_name);
      if (found == templates_.end()) fail(group.line, "unknown table template " + template_name);
      shape = found->second;
    }

    // index overrides in the table itself
    const Attribute* values_attribute = nullptr;
    for (const Attribute& attribute : group.attributes) {
      if (attribute.name == "values") values_attribute = &attribute;
      for (int i = 0; i < 3; ++i)
        if (attribute.name == "index_" + std::to_string(i + 1))
          shape.indexes[i] = numberList(attribute.values, attribute.line);
    }
    if (!values_attribute) fail(group.line, std::string(group.type) + " has no values");
    std::vector<double> values = numberList(values_attribute->values, values_attribute->line);

    // axes in use
    int dimensions = 0;
    Axis axes[3] = {Axis::Slew, Axis::Slew, Axis::Slew};
    for (int i = 0; i < 3; ++i) {
      const std::string& variable = shape.variables[i];
      if (variable.empty()) continue;
      if (i != dimensions) fail(group.line, "template " + template_name + " skips a variable");
      if (shape.indexes[i].empty()) fail(group.line, "table " + std::string(group.type) + " has no index_" + std::to_string(i + 1));
      if (variable == "input_net_transition" && !constraint) axes[i] = Axis::Slew;
      else if (variable == "total_output_net_capacitance" && !constraint) axes[i] = Axis::Load;
      else if (variable == "constrained_pin_transition" && constraint) axes[i] = Axis::Constrained;
      else if (variable == "related_pin_transition" && constraint) axes[i] = Axis::Related;
      else fail(group.line, "unsupported table variable " + variable + " in " + std::string(group.type));
      ++dimensions;
    }
    if (dimensions > 2) fail(group.line, "three-dimensional tables are not supported");
    if (dimensions == 2 && axes[0] == axes[1]) fail(group.line, "template " + template_name + " repeats a variable");

    size_t expected = 1;
    for (int i = 0; i < dimensions; ++i) expected *= shape.indexes[i].size();
    if (values.size() != expected)
      fail(values_attribute->line, std::string(group.type) + " has " + std::to_string(values.size()) +
                                       " values, expected " + std::to_string(expected));
    for (int i = 0; i < dimensions; ++i)
      for (size_t k = 1; k < shape.indexes[i].size(); ++k)
        if (!(shape.indexes[i][k] > shape.indexes[i][k - 1]))
          fail(group.line, "index_" + std::to_string(i + 1) + " of " + std::string(group.type) + " is not increasing");

    // place each source axis on the normalized one
    Axis first = constraint ? Axis::Constrained : Axis::Slew;
    int source_of[2] = {-1, -1};
    for (int i = 0; i < dimensions; ++i) source_of[axes[i] == first ? 0 : 1] = i;

    Table table;
    double scale_of_axis[2] = {library_.slew_scale, constraint ? library_.slew_scale : library_.cap_scale};
    std::vector<double>* targets[2] = {&table.index1, &table.index2};
    for (int k = 0; k < 2; ++k) {
      if (source_of[k] < 0) {
        targets[k]->assign(1, 0.0);
      } else {
        for (double x : shape.indexes[source_of[k]]) targets[k]->push_back(x * scale_of_axis[k]);
      }
    }
    size_t n1 = table.index1.size(), n2 = table.index2.size();
    table.values.resize(n1 * n2);
    bool transposed = dimensions == 2 && source_of[0] == 1;
    double scale = transition ? library_.slew_scale : library_.time_scale;
    for (size_t i = 0; i < n1; ++i)
      for (size_t j = 0; j < n2; ++j)
        table.values[i * n2 + j] = (transposed ? values[j * n1 + i] : values[i * n2 + j]) * scale;
    return table;
  }

  static ArcType arcType(std::string_view name) {
    if (name == "combinational" || name == "combinational_rise" || name == "combinational_fall") return ArcType::Combinational;
    if (name == "rising_edge") return ArcType::RisingEdge;
    if (name == "falling_edge") return ArcType::FallingEdge;
    if (name == "setup_rising") return ArcType::SetupRising;
    if (name == "hold_rising") return ArcType::HoldRising;
    if (name == "setup_falling") return ArcType::SetupFalling;
    if (name == "hold_falling") return ArcType::HoldFalling;
    return ArcType::Other;
  }

  // One timing group; related_pin may name several pins
  void readTiming(const Group& group, std::vector<TimingArc>& arcs) const {
    TimingArc arc;
    arc.type_name = "combinational";
    std::vector<std::string> related;
    for (const Attribute& attribute : group.attributes) {
      if (attribute.name == "related_pin") {
        for (std::string_view value : attribute.values) {
          size_t pos = 0;
          while (pos < value.size()) {
            while (pos < value.size() && (value[pos] == ' ' || value[pos] == '\t')) ++pos;
            size_t end = pos;
            while (end < value.size() && value[end] != ' ' && value[end] != '\t') ++end;
            if (end > pos) related.emplace_back(value.substr(pos, end - pos));
            pos = end;
          }
        }
      } else if (attribute.name == "timing_type") {
        arc.type_name = std::string(single(attribute));
        arc.type = arcType(arc.type_name);
      } else if (attribute.name == "timing_sense") {
        std::string_view sense = single(attribute);
        if (sense == "positive_unate") arc.sense = Sense::PositiveUnate;
        else if (sense == "negative_unate") arc.sense = Sense::NegativeUnate;
        else if (sense == "non_unate") arc.sense = Sense::NonUnate;
        else fail(attribute.line, "unknown timing_sense " + std::string(sense));
      } else if (attribute.name == "when") {
        arc.when = std::string(single(attribute));
      }
    }
    if (related.empty()) fail(group.line, "timing group without related_pin");

    for (const Group& table : group.groups) {
      if (table.type == "cell_rise") arc.cell_rise = readTable(table, false);
      else if (table.type == "cell_fall") arc.cell_fall = readTable(table, false);
      else if (table.type == "rise_transition") arc.rise_transition = readTable(table, false, true);
      else if (table.type == "fall_transition") arc.fall_transition = readTable(table, false, true);
      else if (table.type == "rise_constraint") arc.rise_constraint = readTable(table, true);
      else if (table.type == "fall_constraint") arc.fall_constraint = readTable(table, true);
    }

    for (const std::string& name : related) {
      arcs.push_back(arc);
      arcs.back().related_pin = name;
    }
  }

  // Attributes and timing of a pin group, applied to one pin record
  void readPinBody(const Group& group, LibPin& pin, LibCell& cell) const {
    double rise_cap = -1, fall_cap = -1, range_min = -1;
    bool has_cap = false;
    for (const Attribute& attribute : group.attributes) {
      if (attribute.name == "direction") pin.direction = std::string(single(attribute));
      else if (attribute.name == "function") pin.function = std::string(single(attribute));
      else if (attribute.name == "capacitance") {
        pin.capacitance = number(attribute) * library_.cap_scale;
        has_cap = true;
      } else if (attribute.name == "rise_capacitance") rise_cap = number(attribute) * library_.cap_scale;
      else if (attribute.name == "fall_capacitance") fall_cap = number(attribute) * library_.cap_scale;
      else if (attribute.name == "max_capacitance") pin.max_capacitance = number(attribute) * library_.cap_scale;
      else if (attribute.name == "max_transition") pin.max_transition = number(attribute) * library_.slew_scale;
      else if (attribute.name == "clock") pin.clock = flag(attribute);
      else if (attribute.name == "rise_capacitance_range" || attribute.name == "fall_capacitance_range") {
        if (attribute.values.size() != 2) fail(attribute.line, std::string(attribute.name) + " needs two numbers");
        double low = parseNumber(attribute.values[0], attribute.line) * library_.cap_scale;
        range_min = range_min < 0 ? low : std::min(range_min, low);
      }
    }
    if (!has_cap && (rise_cap >= 0 || fall_cap >= 0)) pin.capacitance = std::max(rise_cap, fall_cap);
    pin.capacitance_min = range_min >= 0 ? std::min(range_min, pin.capacitance) : pin.capacitance;
    for (const Group& timing : group.groups) {
      if (timing.type != "timing") continue;
      size_t first = pin.arcs.size();
      readTiming(timing, pin.arcs);
      for (size_t i = first; i < pin.arcs.size(); ++i) {
        ArcType type = pin.arcs[i].type;
        if (type == ArcType::RisingEdge || type == ArcType::FallingEdge || type == ArcType::SetupRising ||
            type == ArcType::SetupFalling || type == ArcType::HoldRising || type == ArcType::HoldFalling)
          cell.sequential = true;
      }
    }
  }

  static std::vector<std::string> splitNames(const std::vector<std::string_view>& args) {
    std::vector<std::string> names;
    for (std::string_view arg : args) {
      size_t pos = 0;
      while (pos < arg.size()) {
        while (pos < arg.size() && (arg[pos] == ' ' || arg[pos] == '\t')) ++pos;
        size_t end = pos;
        while (end < arg.size() && arg[end] != ' ' && arg[end] != '\t') ++end;
        if (end > pos) names.emplace_back(arg.substr(pos, end - pos));
        pos = end;
      }
    }
    return names;
  }

  LibPin& pinRecord(LibCell& cell, const std::string& name) const {
    for (LibPin& pin : cell.pins)
      if (pin.name == name) return pin;
    cell.pins.emplace_back();
    cell.pins.back().name = name;
    return cell.pins.back();
  }

  void readCell(const Group& group) {
    if (group.args.size() != 1) fail(group.line, "cell group needs one name");
    LibCell cell;
    cell.name = std::string(group.args[0]);
    cell.line = group.line;
    cell.slew_ratio = library_.slew_ratio;
    cell.default_max_transition = library_.default_max_transition;
    if (library_.cells.count(cell.name)) fail(group.line, "cell " + cell.name + " is defined twice");

    for (const Attribute& attribute : group.attributes) {
      if (attribute.name == "area") cell.area = number(attribute);
      else if (attribute.name == "dont_use") cell.dont_use = flag(attribute);
      else if (attribute.name == "is_clock_cell") cell.clock_cell = cell.clock_cell || flag(attribute);
      else if (attribute.name == "clock_gating_integrated_cell") cell.clock_cell = true;
    }

    // bus types may also be declared inside the cell
    std::unordered_map<std::string, std::pair<int, int>> types = bus_types_;
    for (const Group& child : group.groups)
      if (child.type == "type") readBusType(child, types);

    std::unordered_map<std::string, std::vector<std::string>> buses;
    for (const Group& child : group.groups) {
      if (child.type == "ff" || child.type == "latch" || child.type == "ff_bank" ||
          child.type == "latch_bank" || child.type == "statetable") {
        cell.sequential = true;
      } else if (child.type == "pin") {
        for (const std::string& name : splitNames(child.args)) readPinBody(child, pinRecord(cell, name), cell);
      } else if (child.type == "bus") {
        readBus(child, types, cell, buses);
      }
    }

    // a related pin that names a bus stands for each of its bits
    for (LibPin& pin : cell.pins) {
      bool to_bus = std::any_of(pin.arcs.begin(), pin.arcs.end(),
                                [&](const TimingArc& arc) { return buses.count(arc.related_pin) > 0; });
      if (!to_bus) continue;
      std::vector<TimingArc> expanded;
      for (TimingArc& arc : pin.arcs) {
        auto bus = buses.find(arc.related_pin);
        if (bus == buses.end()) {
          expanded.push_back(std::move(arc));
          continue;
        }
        for (const std::string& bit : bus->second) {
          expanded.push_back(arc);
          expanded.back().related_pin = bit;
        }
      }
      pin.arcs = std::move(expanded);
    }

    for (const LibPin& pin : cell.pins) {
      if (pin.direction.empty()) fail(group.line, "pin " + pin.name + " of cell " + cell.name + " has no direction");
      for (const TimingArc& arc : pin.arcs)
        if (!cell.pin(arc.related_pin))
          fail(group.line, "timing arc of " + cell.name + "/" + pin.name + " names unknown pin " + arc.related_pin);
    }
    library_.cells.emplace(cell.name, std::move(cell));
  }

  void readBus(const Group& group, const std::unordered_map<std::string, std::pair<int, int>>& types, LibCell& cell,
               std::unordered_map<std::string, std::vector<std::string>>& buses) const {
    if (group.args.size() != 1) fail(group.line, "bus group needs one name");
    std::string name(group.args[0]);
    const Attribute* type = group.attribute("bus_type");
    if (!type) fail(group.line, "bus " + name + " has no bus_type");
    auto found = types.find(std::string(single(*type)));
    if (found == types.end()) fail(type->line, "unknown bus_type " + std::string(single(*type)));
    int from = found->second.first, to = found->second.second;
    int step = from <= to ? 1 : -1;

    std::vector<std::string>& bits = buses[name];
    for (int i = from;; i += step) {
      bits.push_back(name + "[" + std::to_string(i) + "]");
      if (i == to) break;
    }
    for (const std::string& bit : bits) readPinBody(group, pinRecord(cell, bit), cell);

    // pin groups inside the bus refine single bits
    for (const Group& child : group.groups) {
      if (child.type != "pin") continue;
      for (const std::string& bit : splitNames(child.args)) {
        std::string full = bit.find('[') == std::string::npos ? name + "[" + bit + "]" : bit;
        readPinBody(child, pinRecord(cell, full), cell);
      }
    }
  }

  LibertyLibrary& library_;
  std::string file_;
  std::unordered_map<std::string, Template> templates_;
  std::unordered_map<std::string, std::pair<int, int>> bus_types_;
};

void locate(const std::vector<double>& axis, double x, size_t& index, double& fraction) {
  if (axis.size() < 2) {
    index = 0;
    fraction = 0;
    return;
  }
  auto upper = std::upper_bound(axis.begin(), axis.end(), x);
  long position = static_cast<long>(upper - axis.begin()) - 1;
  position = std::clamp(position, 0L, static_cast<long>(axis.size()) - 2);
  index = static_cast<size_t>(position);
  fraction = (x - axis[index]) / (axis[index + 1] - axis[index]);
}

}  // namespace

double Table::lookup(double x1, double x2) const {
  if (values.empty()) return 0.0;
  size_t i = 0, j = 0;
  double t = 0, u = 0;
  locate(index1, x1, i, t);
  locate(index2, x2, j, u);
  size_t n2 = index2.size();
  size_t i1 = index1.size() > 1 ? i + 1 : i;
  size_t j1 = n2 > 1 ? j + 1 : j;
  double v00 = values[i * n2 + j], v01 = values[i * n2 + j1];
  double v10 = values[i1 * n2 + j], v11 = values[i1 * n2 + j1];
  return (1 - t) * (1 - u) * v00 + (1 - t) * u * v01 + t * (1 - u) * v10 + t * u * v11;
}

const LibPin* LibCell::pin(const std::string& name) const {
  for (const LibPin& pin : pins)
    if (pin.name == name) return &pin;
  return nullptr;
}

std::unique_ptr<LibertyLibrary> readLiberty(const std::string& path) {
  std::string text = readWhole(path);
  Lexer lexer(text, path);
  Parser parser(lexer);
  Group root = parser.parseFile();

  auto library = std::make_unique<LibertyLibrary>();
  library->file = path;
  Builder builder(*library, path);
  builder.build(root);
  return library;
}

}  // namespace eco
