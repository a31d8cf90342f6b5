// Site map and placement of new cells
#pragma once

#include <memory>
#include <string>
#include <vector>

#include "eco/snapshot.h"

namespace eco {

class SiteMap {
 public:
  SiteMap(const Design& design, int spare_tracks);

  struct Spot { bool found = false; double x = 0, y = 0; std::string orient; std::string reason; };
  // Nearest legal free interval for a cell of this width, in rings around (x, y), within radius,
  // on a site whose gcell and neighbours keep spare M2 and M3 tracks after the new pins
  Spot find(double x, double y, double width, double radius, int new_pins) const;
  void reserve(const Spot& spot, double width, int new_pins);
  // Free width to the right of a placed cell's right edge in its row
  double freeRight(int cell) const;
  void growRight(int cell, double extra_width);

 private:
  struct Impl;
  std::shared_ptr<Impl> impl_;
};

}  // namespace eco
