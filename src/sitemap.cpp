// Site map and placement of new cells
#include "eco/sitemap.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <map>
#include <sstream>
#include <tuple>

#include "eco/error.h"

namespace eco {

namespace {

// Coordinates are kept in nm, the LEF manufacturing grid, so that site arithmetic is exact
using Coord = int64_t;
Coord nm(double um) { return std::llround(um * 1000.0); }
double um(Coord value) { return static_cast<double>(value) / 1000.0; }

struct Span {
  Coord lo = 0, hi = 0;
};

struct Row {
  std::string name, orient, site;
  Coord y = 0, height = 0, site_width = 0;
  std::vector<Span> free;  // sorted, disjoint
};

struct Rect {
  Coord xlo, ylo, xhi, yhi;
  bool operator<(const Rect& other) const {
    return std::tie(xlo, ylo, xhi, yhi) < std::tie(other.xlo, other.ylo, other.xhi, other.yhi);
  }
};

std::string format(double value) {
  std::ostringstream out;
  out << value;
  return out.str();
}

}  // namespace

std::string dbOrient(const std::string& def_orient) {
  if (def_orient == "N") return "R0";
  if (def_orient == "S") return "R180";
  if (def_orient == "FN") return "MY";
  if (def_orient == "FS") return "MX";
  if (def_orient == "W") return "R90";
  if (def_orient == "E") return "R270";
  if (def_orient == "FW") return "MXR90";
  if (def_orient == "FE") return "MYR90";
  return def_orient;
}

struct SiteMap::Impl {
  const Design& design;
  int spare_tracks = 0;
  std::vector<Row> rows;  // sorted by y, then x of the first interval
  int m2 = -1, m3 = -1;

  // gcell grid, dense by (col, row)
  std::vector<Coord> col_lo, col_hi, row_lo, row_hi;
  std::vector<int> col_ids, row_ids;
  std::vector<int> grid;  // gcell index or -1
  std::vector<double> reserved_m2, reserved_m3;

  std::vector<std::string> masters;  // current master per cell
  std::vector<Coord> widths;         // current width per cell

  explicit Impl(const Design& d) : design(d) {}

  const MasterGeometry* geometry(const std::string& name) const {
    auto found = design.masters.find(name);
    return found == design.masters.end() ? nullptr : &found->second;
  }

  int gcellAt(Coord x, Coord y) const {
    if (col_lo.empty() || row_lo.empty()) return -1;
    auto col = std::upper_bound(col_lo.begin(), col_lo.end(), x) - col_lo.begin() - 1;
    auto row = std::upper_bound(row_lo.begin(), row_lo.end(), y) - row_lo.begin() - 1;
    if (col < 0) col = 0;
    if (row < 0) row = 0;
    if (x >= col_hi[col] && col + 1 < static_cast<long>(col_lo.size())) ++col;
    if (y >= row_hi[row] && row + 1 < static_cast<long>(row_lo.size())) ++row;
    return grid[col * row_lo.size() + row];
  }

  double freeTracks(int gcell, int layer) const {
    const GCell& g = design.gcells[gcell];
    double reserved = layer == m2 ? reserved_m2[gcell] : reserved_m3[gcell];
    return g.capacity[layer] - g.used[layer] - reserved;
  }

  // The home gcell must keep the spare tracks after the new pins; a neighbour must keep them as it
  // is. Layers without capacity in a neighbour (over a macro) are not counted.
  bool usable(int gcell, int new_pins) const {
    if (gcell < 0) return false;
    for (int layer : {m2, m3}) {
      if (freeTracks(gcell, layer) - new_pins < spare_tracks) return false;
    }
    const GCell& home = design.gcells[gcell];
    static const int steps[4][2] = {{1, 0}, {-1, 0}, {0, 1}, {0, -1}};
    for (const auto& step : steps) {
      int col = -1, row = -1;
      auto col_found = std::lower_bound(col_ids.begin(), col_ids.end(), home.col + step[0]);
      auto row_found = std::lower_bound(row_ids.begin(), row_ids.end(), home.row + step[1]);
      if (col_found == col_ids.end() || *col_found != home.col + step[0]) continue;
      if (row_found == row_ids.end() || *row_found != home.row + step[1]) continue;
      col = static_cast<int>(col_found - col_ids.begin());
      row = static_cast<int>(row_found - row_ids.begin());
      int neighbour = grid[col * row_lo.size() + row];
      if (neighbour < 0) continue;
      for (int layer : {m2, m3}) {
        if (design.gcells[neighbour].capacity[layer] <= 0) continue;
        if (freeTracks(neighbour, layer) < spare_tracks) return false;
      }
    }
    return true;
  }

  Row* rowOf(Coord y, Coord x) {
    for (auto& row : rows) {
      if (row.y != y) continue;
      for (const auto& span : row.free) {
        if (x >= span.lo && x <= span.hi) return &row;
      }
    }
    return nullptr;
  }

  void take(Coord y, Coord lo, Coord hi) {
    for (auto& row : rows) {
      if (row.y != y) continue;
      for (size_t i = 0; i < row.free.size(); ++i) {
        Span span = row.free[i];
        if (lo < span.lo || hi > span.hi) continue;
        row.free.erase(row.free.begin() + i);
        if (hi < span.hi) row.free.insert(row.free.begin() + i, Span{hi, span.hi});
        if (lo > span.lo) row.free.insert(row.free.begin() + i, Span{span.lo, lo});
        return;
      }
    }
    throw StepError("site map: no free interval holds " + format(um(lo)) + " to " +
                    format(um(hi)) + " at y " + format(um(y)));
  }

  // Gives sites back after a cell shrinks; they join the interval that starts at its new right edge
  void giveBack(Coord y, Coord lo, Coord hi) {
    Row* target = nullptr;
    for (auto& row : rows) {
      if (row.y != y) continue;
      for (const auto& span : row.free) {
        if (span.lo == hi || span.hi == lo) target = &row;
      }
    }
    if (!target) {
      for (auto& row : rows) {
        if (row.y == y) target = &row;
      }
    }
    if (!target) return;
    target->free.push_back(Span{lo, hi});
    std::sort(target->free.begin(), target->free.end(),
              [](const Span& a, const Span& b) { return a.lo < b.lo; });
    std::vector<Span> merged;
    for (const auto& span : target->free) {
      if (!merged.empty() && merged.back().hi >= span.lo) {
        merged.back().hi = std::max(merged.back().hi, span.hi);
      } else {
        merged.push_back(span);
      }
    }
    target->free = merged;
  }

  std::vector<Rect> pinShapes(const MasterGeometry& geometry, const std::string& pin,
                              const std::string& orient, Coord x, Coord y, bool* known) const {
    std::vector<Rect> shapes;
    Coord width = nm(geometry.width), height = nm(geometry.height);
    *known = true;
    for (const auto& shape : geometry.shapes) {
      if (shape.pin != pin) continue;
      Coord xlo = nm(shape.xlo), ylo = nm(shape.ylo), xhi = nm(shape.xhi), yhi = nm(shape.yhi);
      Rect placed{};
      if (orient == "N") {
        placed = {x + xlo, y + ylo, x + xhi, y + yhi};
      } else if (orient == "FS") {
        placed = {x + xlo, y + height - yhi, x + xhi, y + height - ylo};
      } else if (orient == "FN") {
        placed = {x + width - xhi, y + ylo, x + width - xlo, y + yhi};
      } else if (orient == "S") {
        placed = {x + width - xhi, y + height - yhi, x + width - xlo, y + height - ylo};
      } else {
        *known = false;
        return {};
      }
      shapes.push_back(placed);
    }
    std::sort(shapes.begin(), shapes.end());
    return shapes;
  }
};

SiteMap::SiteMap(const Design& design, int spare_tracks) : impl_(std::make_shared<Impl>(design)) {
  Impl& map = *impl_;
  map.spare_tracks = spare_tracks;

  // collect rows and free intervals
  std::map<std::pair<Coord, std::string>, Row> rows;
  for (const auto& interval : design.free_sites) {
    auto key = std::make_pair(nm(interval.y), interval.row);
    Row& row = rows[key];
    row.name = interval.row;
    row.orient = interval.orient;
    row.site = interval.site;
    row.y = nm(interval.y);
    row.height = nm(interval.height);
    row.site_width = nm(interval.site_width);
    if (row.site_width <= 0) {
      throw InputError("sites.tsv: row " + interval.row + ": site width is not positive");
    }
    if (interval.x_hi > interval.x_lo) row.free.push_back(Span{nm(interval.x_lo), nm(interval.x_hi)});
  }
  for (auto& entry : rows) {
    auto& free = entry.second.free;
    std::sort(free.begin(), free.end(), [](const Span& a, const Span& b) { return a.lo < b.lo; });
    map.rows.push_back(std::move(entry.second));
  }
  std::stable_sort(map.rows.begin(), map.rows.end(),
                   [](const Row& a, const Row& b) { return a.y < b.y; });

  // find the pin access layers
  for (size_t i = 0; i < design.gcell_layers.size(); ++i) {
    if (design.gcell_layers[i] == "M2") map.m2 = static_cast<int>(i);
    if (design.gcell_layers[i] == "M3") map.m3 = static_cast<int>(i);
  }
  if (map.m2 < 0) throw InputError("gcells.tsv: layer M2: no cap.M2 and used.M2 columns");
  if (map.m3 < 0) throw InputError("gcells.tsv: layer M3: no cap.M3 and used.M3 columns");
  if (design.gcells.empty()) throw InputError("gcells.tsv: no gcell rows");

  // index the gcell grid
  std::map<int, std::pair<Coord, Coord>> cols, grid_rows;
  for (const auto& gcell : design.gcells) {
    cols[gcell.col] = {nm(gcell.x_lo), nm(gcell.x_hi)};
    grid_rows[gcell.row] = {nm(gcell.y_lo), nm(gcell.y_hi)};
  }
  for (const auto& entry : cols) {
    map.col_ids.push_back(entry.first);
    map.col_lo.push_back(entry.second.first);
    map.col_hi.push_back(entry.second.second);
  }
  for (const auto& entry : grid_rows) {
    map.row_ids.push_back(entry.first);
    map.row_lo.push_back(entry.second.first);
    map.row_hi.push_back(entry.second.second);
  }
  map.grid.assign(map.col_ids.size() * map.row_ids.size(), -1);
  for (size_t i = 0; i < design.gcells.size(); ++i) {
    const GCell& gcell = design.gcells[i];
    if (gcell.capacity.size() != design.gcell_layers.size() ||
        gcell.used.size() != design.gcell_layers.size()) {
      throw InputError("gcells.tsv: gcell " + std::to_string(gcell.col) + " " +
                       std::to_string(gcell.row) + ": wrong number of layer columns");
    }
    size_t col = std::lower_bound(map.col_ids.begin(), map.col_ids.end(), gcell.col) -
                 map.col_ids.begin();
    size_t row = std::lower_bound(map.row_ids.begin(), map.row_ids.end(), gcell.row) -
                 map.row_ids.begin();
    map.grid[col * map.row_ids.size() + row] = static_cast<int>(i);
  }
  map.reserved_m2.assign(design.gcells.size(), 0.0);
  map.reserved_m3.assign(design.gcells.size(), 0.0);

  // record placed widths
  map.masters.reserve(design.cells.size());
  map.widths.reserve(design.cells.size());
  for (const auto& cell : design.cells) {
    map.masters.push_back(cell.master);
    const MasterGeometry* geometry = map.geometry(cell.master);
    map.widths.push_back(geometry ? nm(geometry->width) : 0);
  }
}

SiteMap::Spot SiteMap::find(double x, double y, double width, double radius, int new_pins,
                            const std::string& site) const {
  const Impl& map = *impl_;
  Spot spot;
  spot.reason = "no_room";
  Coord target_x = nm(x), target_y = nm(y), reach = nm(radius);
  Coord cell_width = nm(width);

  struct Candidate {
    Coord distance;
    size_t row;
    Coord x;
  };
  std::vector<Candidate> candidates;

  // list the nearest site in every free interval and gcell column within reach
  for (size_t r = 0; r < map.rows.size(); ++r) {
    const Row& row = map.rows[r];
    if (!site.empty() && row.site != site) continue;
    Coord row_centre = row.y + row.height / 2;
    Coord dy = std::llabs(row_centre - target_y);
    if (dy > reach) continue;
    Coord sites = (cell_width + row.site_width - 1) / row.site_width;
    Coord w = sites * row.site_width;
    Coord reach_x = reach - dy;
    for (const auto& span : row.free) {
      if (span.hi - span.lo < w) continue;
      if (span.hi < target_x - reach_x - w || span.lo > target_x + reach_x + w) continue;
      size_t first_col = std::upper_bound(map.col_lo.begin(), map.col_lo.end(), span.lo) -
                         map.col_lo.begin();
      first_col = first_col > 0 ? first_col - 1 : 0;
      for (size_t col = first_col; col < map.col_lo.size() && map.col_lo[col] < span.hi; ++col) {
        Coord low = std::max(span.lo, map.col_lo[col] - w / 2);
        Coord high = std::min(span.hi - w, map.col_hi[col] - w / 2 - 1);
        if (low > high) continue;
        Coord wanted = std::clamp(target_x - w / 2, low, high);
        Coord steps = (wanted - span.lo + row.site_width / 2) / row.site_width;
        Coord placed = span.lo + steps * row.site_width;
        while (placed < low) placed += row.site_width;
        while (placed > high) placed -= row.site_width;
        if (placed < low || placed > span.hi - w) continue;
        Coord distance = std::llabs(placed + w / 2 - target_x) + dy;
        if (distance > reach) continue;
        candidates.push_back({distance, r, placed});
      }
    }
  }
  std::sort(candidates.begin(), candidates.end(), [&](const Candidate& a, const Candidate& b) {
    return std::tie(a.distance, map.rows[a.row].y, a.x) <
           std::tie(b.distance, map.rows[b.row].y, b.x);
  });

  // take the nearest that keeps spare tracks
  for (const auto& candidate : candidates) {
    const Row& row = map.rows[candidate.row];
    Coord sites = (cell_width + row.site_width - 1) / row.site_width;
    Coord w = sites * row.site_width;
    int gcell = map.gcellAt(candidate.x + w / 2, row.y + row.height / 2);
    if (!map.usable(gcell, new_pins)) continue;
    spot.found = true;
    spot.x = um(candidate.x);
    spot.y = um(row.y);
    spot.orient = row.orient;
    spot.reason.clear();
    return spot;
  }
  if (candidates.empty()) {
    spot.detail = "no free interval of " + format(width) + " um within " + format(radius) + " um";
  } else {
    spot.detail = std::to_string(candidates.size()) + " free positions within " + format(radius) +
                  " um, none keeps " + std::to_string(map.spare_tracks) +
                  " spare M2 and M3 tracks";
  }
  return spot;
}

void SiteMap::reserve(const Spot& spot, double width, int new_pins) {
  Impl& map = *impl_;
  Coord x = nm(spot.x), y = nm(spot.y);
  Row* row = map.rowOf(y, x);
  if (!row) throw StepError("site map: no row at " + format(spot.x) + " " + format(spot.y));
  Coord sites = (nm(width) + row->site_width - 1) / row->site_width;
  Coord w = sites * row->site_width;
  map.take(y, x, x + w);
  int gcell = map.gcellAt(x + w / 2, y + row->height / 2);
  if (gcell >= 0) {
    map.reserved_m2[gcell] += new_pins;
    map.reserved_m3[gcell] += new_pins;
  }
}

double SiteMap::freeRight(int cell) const {
  const Impl& map = *impl_;
  const Cell& placed = map.design.cells[cell];
  Coord right = nm(placed.x) + map.widths[cell], y = nm(placed.y);
  for (const auto& row : map.rows) {
    if (row.y != y) continue;
    for (const auto& span : row.free) {
      if (std::llabs(span.lo - right) <= 1) return um(span.hi - span.lo);
    }
  }
  return 0.0;
}

void SiteMap::growRight(int cell, double extra_width) {
  Impl& map = *impl_;
  const Cell& placed = map.design.cells[cell];
  Coord right = nm(placed.x) + map.widths[cell], y = nm(placed.y);
  Coord extra = nm(extra_width);
  if (extra > 0) {
    map.take(y, right, right + extra);
  } else if (extra < 0) {
    map.giveBack(y, right + extra, right);
  }
  map.widths[cell] += extra;
}

SiteMap::Resize SiteMap::checkResize(int cell, const std::string& new_master) const {
  const Impl& map = *impl_;
  Resize result;
  const Cell& placed = map.design.cells[cell];
  const MasterGeometry* from = map.geometry(map.masters[cell]);
  const MasterGeometry* to = map.geometry(new_master);
  if (!from || !to) {
    result.reason = "no_legal_move";
    result.detail = "masters.tsv has no geometry for " + (from ? new_master : map.masters[cell]);
    return result;
  }
  if (nm(from->height) != nm(to->height) || from->site != to->site) {
    result.reason = "no_legal_move";
    result.detail = new_master + " has another height or site";
    return result;
  }

  // keep the shapes of pins on held nets
  for (int pin_index : placed.pins) {
    const Pin& pin = map.design.pins[pin_index];
    if (pin.net < 0) continue;
    const Net& net = map.design.nets[pin.net];
    if (!net.clock && !net.dont_touch) continue;
    bool known_from = false, known_to = false;
    auto before = map.pinShapes(*from, pin.port_name, placed.orient, nm(placed.x), nm(placed.y),
                                &known_from);
    auto after = map.pinShapes(*to, pin.port_name, placed.orient, nm(placed.x), nm(placed.y),
                               &known_to);
    bool same = known_from && known_to && !before.empty() && before.size() == after.size();
    for (size_t i = 0; same && i < before.size(); ++i) {
      same = before[i].xlo == after[i].xlo && before[i].ylo == after[i].ylo &&
             before[i].xhi == after[i].xhi && before[i].yhi == after[i].yhi;
    }
    if (!same) {
      result.reason = net.clock ? "clock_network" : "dont_touch";
      result.detail = "pin " + pin.name + " on " + (net.clock ? "clock" : "dont-touch") + " net " +
                      net.name + " would move in " + new_master;
      return result;
    }
  }

  // grow only into free sites on the right
  result.extra_width = to->width - from->width;
  if (nm(result.extra_width) > 0 && nm(freeRight(cell)) < nm(result.extra_width)) {
    result.reason = "no_room";
    result.detail = "needs " + format(result.extra_width) + " um right of " + placed.name +
                    ", has " + format(freeRight(cell));
    return result;
  }
  result.ok = true;
  return result;
}

void SiteMap::resize(int cell, const std::string& new_master) {
  Impl& map = *impl_;
  const MasterGeometry* from = map.geometry(map.masters[cell]);
  const MasterGeometry* to = map.geometry(new_master);
  if (from && to) growRight(cell, to->width - from->width);
  map.masters[cell] = new_master;
}

const std::string& SiteMap::master(int cell) const { return impl_->masters[cell]; }

double SiteMap::width(int cell) const { return um(impl_->widths[cell]); }

double SiteMap::spareAt(double x, double y) const {
  const Impl& map = *impl_;
  int gcell = map.gcellAt(nm(x), nm(y));
  if (gcell < 0) return 0.0;
  return std::min(map.freeTracks(gcell, map.m2), map.freeTracks(gcell, map.m3));
}

}  // namespace eco
