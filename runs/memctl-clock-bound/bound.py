#!/usr/bin/env python3
# Bound of the slow TNS that clock-arrival moves can add
#
# Reads the tables of run_windows.sh and tree.tcl from one folder:
#   bound.py DIR START_SETUP_SLACK_TSV [GUARD_PS]

import collections
import csv
import sys

folder, start_table = sys.argv[1], sys.argv[2]
guard = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
modes = ["func", "coremux"]
scenes = [f"{mode}.{corner}" for mode in modes for corner in ("slow", "fast")]


def read(path):
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    return [dict(zip(rows[0], row)) for row in rows[1:]]


def number(text):
    return None if text == "-" else float(text)


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Load the tables
sinks = collections.defaultdict(dict)
for scene in scenes:
    for row in read(f"{folder}/{scene}/sinks.tsv"):
        sinks[row["sink"]][scene] = row
pairs = {mode: collections.defaultdict(dict) for mode in modes}
for mode in modes:
    for row in read(f"{folder}/{mode}.slow/paths.tsv"):
        pairs[mode][row["endpoint"]][row["startpoint"]] = float(row["slack"])
start_slack = {}
for row in read(start_table):
    start_slack[row["endpoint"]] = {mode: number(row[f"{mode}.slow"]) for mode in modes}
tree = {row["cell"]: row for row in read(f"{folder}/tree_slow.tsv")}
tree_fast = {row["cell"]: row for row in read(f"{folder}/tree_fast.tsv")}
driver_of = {row["output_net"]: row for row in tree.values()}
places = {row["sink"].replace("\\", ""): row for row in read(f"{folder}/tree_slow_sinks.tsv")}
loads_of = collections.defaultdict(list)
for row in tree.values():
    loads_of[row["input_net"]].append(row)

# Fit the slow and fast wire delay from a leaf driver to its sinks
samples = []
for name, place in places.items():
    driver = driver_of.get(place["clock_net"])
    if driver is None or name not in sinks:
        continue
    distance = abs(float(place["x"]) - float(driver["x"])) + abs(float(place["y"]) - float(driver["y"]))
    samples.append((distance, float(sinks[name]["func.slow"]["arrival_late"]) - float(driver["out_late"])))
mean_x = sum(x for x, _ in samples) / len(samples)
mean_y = sum(y for _, y in samples) / len(samples)
slope = sum((x - mean_x) * (y - mean_y) for x, y in samples) / sum((x - mean_x) ** 2 for x, _ in samples)
offset = mean_y - slope * mean_x
print(f"bound: slow wire delay from a clock driver to a sink {offset:.2f} ps + {slope:.3f} ps/um, "
      f"fitted on {len(samples)} sinks")


# Sinks that launch or capture a violating path
def sink_of(pin):
    name = instance(pin)
    return name if name in sinks else None


launchers = set()
captures = set()
for mode in modes:
    for endpoint, starts in pairs[mode].items():
        captures.add(sink_of(endpoint))
        launchers.update(filter(None, map(sink_of, starts)))
captures.discard(None)
print(f"bound: {len(launchers)} launching and {len(captures)} capturing sinks, "
      f"{len(launchers & captures)} both")


# Window of one sink in slow-corner ps, earlier and later. Fast-corner
# shifts are the slow ones times the sink's ratio of fast to slow arrival.
def ratio(name):
    return float(sinks[name]["func.fast"]["arrival_early"]) / float(sinks[name]["func.slow"]["arrival_late"])


def room(values, floor=0.0):
    values = [value - floor for value in values if value is not None]
    return max(0.0, min(values)) if values else float("inf")


def window(name):
    rows = sinks[name]
    fast = ratio(name)
    d_setup = [number(rows[f"{mode}.slow"]["d_setup"]) for mode in modes]
    q_setup = [number(rows[f"{mode}.slow"]["q_setup"]) for mode in modes]
    earlier = min(
        room(d_setup),
        room([number(rows[f"{mode}.fast"]["q_hold"]) for mode in modes], guard) / fast,
        room([number(rows[f"{mode}.slow"]["q_hold"]) for mode in modes]),
        room([number(rows[f"{mode}.fast"]["d_setup"]) for mode in modes]) / fast)
    later = min(
        room([number(rows[f"{mode}.fast"]["d_hold"]) for mode in modes], guard) / fast,
        room([number(rows[f"{mode}.slow"]["d_hold"]) for mode in modes]),
        room(q_setup),
        room([number(rows[f"{mode}.fast"]["q_setup"]) for mode in modes]) / fast)
    return earlier, later


# Slow TNS over both modes for given shifts (positive is later)
def total(shift):
    result = 0.0
    worst = 0.0
    for mode in modes:
        for endpoint, starts in pairs[mode].items():
            capture = shift.get(sink_of(endpoint), 0.0)
            slack = min(slack - shift.get(sink_of(start), 0.0) + capture for start, slack in starts.items())
            floor = min(0.0, start_slack.get(endpoint, {}).get(mode) or 0.0)
            result += min(0.0, slack)
            worst = min(worst, slack - floor)
    return result, worst


base, _ = total({})
print(f"bound: delivered slow TNS over both modes {base:.1f} ps")

# Bound 1: every sink at the edge of its own window
windows = {name: window(name) for name in launchers | captures}
shift = {}
for name in launchers | captures:
    earlier, later = windows[name]
    if name in launchers and name not in captures:
        shift[name] = -earlier
    elif name in captures and name not in launchers:
        shift[name] = later
best, _ = total(shift)
for name in launchers & captures:
    earlier, later = windows[name]
    trials = [-earlier + step * (earlier + later) / 20 for step in range(21)]
    value, best_shift = max((total({**shift, name: trial})[0], trial) for trial in trials)
    shift[name] = best_shift
    best = value
print(f"bound: windows alone: slow TNS {best:.1f} ps ({100 * (1 - best / base):.1f}% of what is left)")


# Bound 2: what the tree gives. A launcher moves to the net that feeds its
# leaf buffer, and a capturing sink gets one delay cell, both inside its window.
def parent_arrival(name):
    place = places.get(name)
    leaf = driver_of.get(place["clock_net"]) if place else None
    if leaf is None or leaf["input_net"] not in driver_of:
        return None
    parent = driver_of[leaf["input_net"]]
    x, y = float(place["x"]), float(place["y"])
    best = None
    for pin in [parent] + loads_of[leaf["input_net"]]:
        arrival = float(parent["out_late"]) if pin is parent else float(pin["in_late"])
        distance = abs(x - float(pin["x"])) + abs(y - float(pin["y"]))
        candidate = arrival + offset + slope * distance
        if best is None or candidate < best[0]:
            best = (candidate, distance, parent["cell"])
    return best


delay_cells = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else []
tree_shift = {}
rows = []
for name in sorted(launchers | captures):
    earlier, later = windows[name]
    now = float(sinks[name]["func.slow"]["arrival_late"])
    if name in launchers:
        found = parent_arrival(name)
        gain = max(0.0, now - found[0]) if found else 0.0
        tree_shift[name] = -min(gain, earlier)
        rows.append((name, now, earlier, later, -gain, tree_shift[name], found[2] if found else "-",
                     f"{found[1]:.1f}" if found else "-"))
    else:
        fits = [delay for delay in delay_cells if delay <= later]
        tree_shift[name] = max(fits) if fits else 0.0
        rows.append((name, now, earlier, later, 0.0, tree_shift[name], "delay cell", "-"))
achieved, worst = total(tree_shift)
print(f"bound: tree moves: slow TNS {achieved:.1f} ps ({100 * (1 - achieved / base):.1f}% of what is left), "
      f"worst endpoint {worst:.1f} ps against its floor")
with open(f"{folder}/bound_sinks.tsv", "w") as handle:
    handle.write("sink\tarrival_slow\twindow_earlier\twindow_later\ttree_gain\tshift\ttap\tdistance_um\n")
    for row in rows:
        handle.write("\t".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")
print(f"bound: per-sink figures in {folder}/bound_sinks.tsv")
