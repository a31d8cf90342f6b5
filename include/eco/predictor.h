// Slack prediction for candidate edits
#pragma once

#include <memory>
#include <string>
#include <vector>

#include "eco/library.h"
#include "eco/snapshot.h"

namespace eco {

// One candidate edit, before it is accepted. Cell, net and pin indexes refer to
// Predictor::current(), which keeps the snapshot's indexes and appends committed objects.
struct Edit {
  enum Kind { VtSwap, Resize, Buffer, Clone, Delay, PinSwap, ClockTap } kind = VtSwap;
  int cell = -1;                 // VtSwap, Resize, Clone, PinSwap: the cell changed or cloned; ClockTap: the sink
  int pin_a = -1, pin_b = -1;    // PinSwap: two like input pins of the cell, which trade nets; ClockTap: pin_a is
                                 // the sink's clock pin
  std::string new_master;        // VtSwap, Resize: the new master; Buffer, Clone, Delay: the inserted master
  int net = -1;                  // Buffer, Clone, Delay: the net that is split; ClockTap: the new clock net
  std::vector<int> moved_loads;  // Buffer, Clone, Delay: load pins moved to the new driver
  std::vector<std::string> chain;  // Delay: masters of a chain of cells, first nearest the driver
  double x = 0, y = 0;           // Buffer, Clone, Delay: origin of the new cell(s)
  // Names given to the inserted cells (one per chain element) and to the net each of them
  // drives; commit() invents names when these are empty
  std::vector<std::string> new_cells, new_nets;
  // Pins whose new slack the prediction must report, endpoints or not. The whole changed cone
  // is then walked, without the early cut-off at safe slack.
  std::vector<int> watch;
};

// Predicted effect on one pin in one scene. The slack fields hold the predicted value where the
// edit reaches the endpoint and the current value otherwise; slew and cap are kNone where the
// edit leaves them, and the limits are the ones that apply after the edit.
struct PinEffect {
  int pin = -1;                // -1 for a pin of an inserted cell, named in new_pin
  std::string new_pin;         // e.g. "0/Y": inserted cell 0 (chain order), pin Y
  int scene = -1;
  double setup_slack = kNone;  // new worst setup slack through the pin
  double hold_slack = kNone;
  double slew = kNone;         // new transition where it changed
  double cap = kNone;          // new driver load where it changed
  double max_slew = kNone;     // limit after the edit, with slew or cap
  double max_cap = kNone;
};

struct Prediction {
  std::vector<PinEffect> effects;  // endpoints and electrically changed pins only
  double added_area = 0;
  std::vector<double> tns_setup;   // per scene, after the edit
  std::vector<double> wns_setup, tns_hold, wns_hold;
  bool valid = true;               // false when the model cannot judge the edit
  std::string note;
  long visited = 0;                // pins the slack bound visited
};

// Keeps the current predicted state of the design and answers what-if queries.
// predict() reuses scratch space, so one Predictor must not be queried from two threads.
class Predictor {
 public:
  Predictor(const Design& design, const Library& library);
  // Lets the fan-ins' slacks confirm a side way's distance in the arrival walk
  void confirmSideWays(bool on);

  Prediction predict(const Edit& edit) const;
  // Makes the edit part of the current state, so later predictions include it. The state is
  // recomputed without the early cut-off that predict() takes at safe slack, so a committed
  // edit can lower positive slacks that its prediction did not list.
  void commit(const Edit& edit, const Prediction& prediction);

  // Current predicted values
  double setupSlack(int pin, int scene) const;
  double holdSlack(int pin, int scene) const;
  double slew(int pin, int scene) const;
  double cap(int pin, int scene) const;
  double tnsSetup(int scene) const;
  double wnsSetup(int scene) const;
  double tnsHold(int scene) const;
  double wnsHold(int scene) const;

  // Clock arrival at a sink's clock pin as the prediction keeps it (late, early), kNone where unknown
  std::pair<double, double> clockArrival(int pin, int scene) const;

  // Endpoints whose worst path runs through a pin, from the snapshot's paths and connectivity
  std::vector<int> endpointsThrough(int pin) const;

  // The design with every committed edit applied and every slack, slew and load predicted
  const Design& current() const;

 private:
  struct State;
  const Design& design_;
  const Library& library_;
  std::shared_ptr<State> state_;
};

}  // namespace eco
