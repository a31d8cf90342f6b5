// Site map and placement of new cells
#pragma once

#include <memory>
#include <string>
#include <vector>

#include "eco/snapshot.h"

namespace eco {

class SiteMap {
 public:
  // Throws InputError when gcells.tsv lacks M2 or M3
  SiteMap(const Design& design, int spare_tracks);

  struct Spot {
    bool found = false;
    double x = 0, y = 0;
    std::string orient;  // DEF orientation of the row
    std::string reason;  // no_room when not found
    std::string detail;
  };
  // Nearest legal free interval for a cell of this width, in rings around (x, y), within radius,
  // on a site whose gcell and neighbours keep spare M2 and M3 tracks after the new pins
  Spot find(double x, double y, double width, double radius, int new_pins,
            const std::string& site = "") const;
  void reserve(const Spot& spot, double width, int new_pins);
  // Free width to the right of a placed cell's right edge in its row
  double freeRight(int cell) const;
  void growRight(int cell, double extra_width);

  // Resize keeping the origin: the new master must fit the free sites on the right, and every pin
  // on a clock or dont-touch net must keep its shapes exactly
  struct Resize {
    bool ok = false;
    std::string reason;  // no_room, clock_network or dont_touch when refused
    std::string detail;
    double extra_width = 0;  // negative when the cell shrinks
  };
  Resize checkResize(int cell, const std::string& new_master) const;
  void resize(int cell, const std::string& new_master);

  const std::string& master(int cell) const;
  double width(int cell) const;
  // Free tracks left on M2 and M3 in the gcell at (x, y), the smaller of the two
  double spareAt(double x, double y) const;

 private:
  struct Impl;
  std::shared_ptr<Impl> impl_;
};

// OpenDB orientation (R0, MX, ...) of a DEF orientation (N, FS, ...)
std::string dbOrient(const std::string& def_orient);

}  // namespace eco
