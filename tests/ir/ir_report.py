import argparse
import csv
import os
import re
import sys

PADS_PER_RAIL = 6
RAILS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

parser = argparse.ArgumentParser(description="Write the IR report of one mode from the logs of its run.")
parser.add_argument("report", help="report file to write")
parser.add_argument("--mode", required=True, help="mode name, the first word of the verdict")
parser.add_argument("--work", required=True, help="folder with the logs and voltage files")
parser.add_argument("--source", required=True, help="where the activity comes from")
parser.add_argument("--database", required=True)
parser.add_argument("--parasitics", required=True)
parser.add_argument("--constraints", required=True)
parser.add_argument("--models", required=True, help="Liberty corner of the power figures")
parser.add_argument("--cycles", type=int, required=True, help="clock cycles per window")
parser.add_argument("--clock", required=True, help="clock whose cycles the windows count")
parser.add_argument("--factor", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=2.0, help="drop limit, percent of the supply")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins annotated, percent")
parser.add_argument("--failure", help="reason the run stopped before the grid was solved")
arguments = parser.parse_args()
mode = arguments.mode.upper()
work = arguments.work
lines = []


def write(verdict):
    lines.append("")
    lines.append(verdict)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(verdict)
    sys.exit(0 if verdict.startswith(f"{mode} IR PASS") else 1)


def fail(reason):
    write(f"{mode} IR FAIL: {reason}")


def read(name):
    path = os.path.join(work, name)
    if not os.path.isfile(path):
        fail(f"no {name} in {work}")
    with open(path) as handle:
        return handle.read()


# INPUTS
lines += [
    f"Hammerhead-IFR static IR drop in {arguments.mode} mode",
    "",
    f"Database      {arguments.database}",
    f"Parasitics    {arguments.parasitics}",
    f"Constraints   {arguments.constraints}",
    f"Models        {arguments.models}, so every power and drop figure below is an estimate",
    f"Activity      {arguments.source}",
]
if arguments.failure:
    fail(arguments.failure)

# WINDOWS
windows = {}
for number, line in enumerate(read("windows.log").splitlines(), 1):
    words = line.split()
    if len(words) != 4 or not re.fullmatch(r"window_\d+\.vcd", words[0]):
        fail(f"windows.log line {number} cannot be read: {line}")
    windows[words[0]] = (float(words[1]), float(words[2]))
if not windows:
    fail("windows.log lists no window")

ratings = {}
for line in read("ratings.log").splitlines():
    match = re.fullmatch(r"Window (window_\d+\.vcd): ([0-9.]+) mW", line)
    if match is None:
        fail(f"ratings.log line cannot be read: {line}")
    if match.group(1) in ratings:
        fail(f"{match.group(1)} is rated twice")
    ratings[match.group(1)] = float(match.group(2))
if set(ratings) != set(windows):
    fail(f"{len(ratings)} windows rated of {len(windows)} cut")
peak = max(ratings, key=ratings.get)
peak_mw = ratings[peak]
start, end = windows[peak]
low = min(ratings.values())
mean = sum(ratings.values()) / len(ratings)

# GRID LOG
grid = read("grid.log")
match = re.search(r"^Peak window: (window_\d+\.vcd), ([0-9.]+) mW$", grid, re.M)
if match is None or match.group(1) != peak or abs(float(match.group(2)) - peak_mw) > 1e-3 * peak_mw:
    fail(f"the grid session did not load {peak} at {peak_mw:.3f} mW")
annotated = re.search(r"^vcd +(\d+)$", grid, re.M)
unannotated = re.search(r"^unannotated +(\d+)$", grid, re.M)
if annotated is None or unannotated is None:
    fail("grid.log has no activity annotation")
annotated = int(annotated.group(1))
pins = annotated + int(unannotated.group(1))
share = 100.0 * annotated / pins if pins else 0.0

feeds = {}
for rail in RAILS:
    feeds[rail] = re.findall(rf"^Feed: {rail} (\S+), (\d+) ring crossings$", grid, re.M)
    total = re.search(rf"^Feed: {rail} from (\d+) pads$", grid, re.M)
    if total is None or int(total.group(1)) != len(feeds[rail]):
        fail(f"grid.log does not list the {rail} pads")

solved = {}
for block in re.findall(r"^Net +: (\S+)\n(.*?)^#+$", grid, re.M | re.S):
    power = re.search(r"^Total power +: (\S+) W$", block[1], re.M)
    drop = re.search(r"^Worstcase IR drop: (\S+) V$", block[1], re.M)
    if power and drop:
        solved[block[0]] = (float(power.group(1)), float(drop.group(1)))

# WORST NODES
# The solver prints its worst drop to three digits. The worst pin of the
# voltage file gives the place and the exact figure. A worse node off the
# pins, beyond that rounding, is taken as the figure instead.
worst = {}
for rail in RAILS:
    if rail not in solved:
        fail(f"grid.log has no IR result for {rail}")
    path = os.path.join(work, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {rail}.voltage.csv in {work}")
    found = None
    with open(path) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{rail}.voltage.csv has an unknown header")
        for number, row in enumerate(rows, 2):
            try:
                volts = float(row[5])
                drop = arguments.volts - volts if rail == "VDD" else volts
                place = (row[0], row[2], float(row[3]), float(row[4]))
            except (IndexError, ValueError):
                fail(f"{rail}.voltage.csv line {number} cannot be read")
            if found is None or drop > found[0]:
                found = (drop,) + place
    if found is None:
        fail(f"{rail}.voltage.csv holds no pin")
    printed = solved[rail][1]
    if found[0] > 1.006 * printed + 1e-6:
        fail(f"the worst {rail} pin drops {1e3 * found[0]:.3f} mV, more than the solver's {1e3 * printed:.3f} mV")
    if printed > 1.006 * found[0] + 1e-6:
        found = (printed,) + found[1:]
    worst[rail] = found

# REPORT
length = arguments.cycles
lines += [
    f"Windows       {len(windows)} windows of {length} {arguments.clock} cycles,"
    f" core power {low:.2f} to {peak_mw:.2f} mW, mean {mean:.2f} mW",
    f"Peak window   {peak}, from {start / 1e3:.3f} us to {end / 1e3:.3f} us ({length} cycles),"
    f" {peak_mw:.2f} mW",
    f"Annotated     {annotated} of {pins} pins ({share:.1f}%, at least {arguments.coverage:.0f}% wanted)",
    f"Scaled power  {arguments.factor:.2f} x {peak_mw:.2f} mW = {arguments.factor * peak_mw:.2f} mW",
    "",
    "Each rail is fed only where the straps of its core supply pads cross the core ring. The pads'",
    "own current and the pad ring are left out. The solver runs at the peak window's power, and",
    f"static drop is linear in current, so the drops below are {arguments.factor:.2f} times its figures.",
    "Dynamic drop, current density and the other corners were not analysed.",
    "",
]
for rail, master in RAILS.items():
    lines.append(f"{rail} sources   {len(feeds[rail])} {master}: " + ", ".join(name for name, _ in feeds[rail]))
limit_mv = 10.0 * arguments.limit * arguments.volts
lines += [
    "",
    f"Rail  Solver power  Drop at {arguments.factor:.2f} x  Share of {arguments.volts:.1f} V  Limit"
    "            Worst pin (x, y in um, layer)",
]
verdict = True
figures = []
for rail in RAILS:
    drop, instance, layer, x, y = worst[rail]
    scaled = arguments.factor * drop
    percent = 100.0 * scaled / arguments.volts
    if percent > arguments.limit:
        verdict = False
    lines.append(f"{rail:<5} {1e3 * solved[rail][0]:8.1f} mW  {1e3 * scaled:10.2f} mV  {percent:14.2f}%"
                 f"  {arguments.limit:g}% ({limit_mv:.1f} mV)  {instance} ({x:.2f}, {y:.2f}, {layer})")
    figures.append(f"{rail} {1e3 * scaled:.2f} mV ({percent:.2f}%)")

# VERDICT
problems = []
for rail in RAILS:
    if len(feeds[rail]) != PADS_PER_RAIL:
        problems.append(f"{rail} fed from {len(feeds[rail])} pads")
    if abs(solved[rail][0] - 1e-3 * peak_mw) > 0.02 * 1e-3 * peak_mw:
        problems.append(f"the {rail} solver took {1e3 * solved[rail][0]:.2f} mW")
if share < arguments.coverage:
    problems.append(f"{share:.1f}% of pins annotated")
summary = (f"{', '.join(figures)} at {arguments.factor:.2f} times the peak window"
           f" ({peak_mw:.2f} mW), limit {arguments.limit:.0f}% of {arguments.volts:.1f} V")
if problems:
    fail(f"{summary}, but {' and '.join(problems)}")
write(f"{mode} IR {'PASS' if verdict else 'FAIL'}: {summary}")
