import argparse
import os
import re
import sys


def fail(message):
    print(f"ir_windows: {message}", file=sys.stderr)
    sys.exit(1)


def sta_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Window:
    def __init__(self, path, header, time, values):
        self.path = path
        self.start = time
        self.edges = 0
        self.changes = 0
        self.file = open(path, "w")
        self.file.write(header)
        self.file.write(f"#{time}\n$dumpvars\n")
        self.file.write("".join(line for code, line in values.items() if code in kept))
        self.file.write("$end\n")

    def close(self, time, keep):
        self.end = time
        if keep:
            self.file.write(f"#{time}\n")
        self.file.close()
        if not keep:
            os.remove(self.path)


parser = argparse.ArgumentParser(description="Cut an activity dump into windows of whole clock cycles.")
parser.add_argument("vcd")
parser.add_argument("output", help="folder for window_NNN.vcd")
parser.add_argument("--scope", required=True, help="dotted scope of the chip in the dump")
parser.add_argument("--top", required=True, help="scope name written into each window")
parser.add_argument("--gate", required=True, help="dotted name of the one-bit signal that is high where windows lie")
parser.add_argument("--clock", default="clk", help="clock port of the chip whose rising edges count cycles")
parser.add_argument("--cycles", type=int, default=100)
parser.add_argument("--ends-low", action="store_true", help="fail if the gate is still high at the end of the dump")
arguments = parser.parse_args()
chip = arguments.scope.split(".")
gate_path = arguments.gate.split(".")
if arguments.cycles < 1:
    fail("a window needs at least one cycle")
os.makedirs(arguments.output, exist_ok=True)

try:
    dump = open(arguments.vcd)
except OSError as error:
    fail(f"cannot open the dump: {error}")

# HEADER
# The chip's ports and nets, and the pins of each cell, are kept. The power
# reader matches pins, so a cell scope is named as the instance is in the
# database, with its brackets escaped. Names of the cell models' own wires
# start with an underscore and are dropped.
path = []
timescale = None
scopes = {}
kept = set()
clock = None
gate = None
for line in dump:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        timescale = " ".join(words[1:-1]) if words[-1] == "$end" else next(dump).strip()
    elif words[0] == "$scope":
        path.append(words[2])
    elif words[0] == "$upscope":
        path.pop()
    elif words[0] == "$var":
        if words[-1] != "$end" or len(words) not in (6, 7):
            fail(f"cannot read the declaration '{line.strip()}'")
        width, code, name = words[2], words[3], words[4]
        if path + [name] == gate_path and width == "1":
            gate = code
        if path[:len(chip)] != chip or len(path) > len(chip) + 1:
            continue
        cell = path[len(chip)] if len(path) > len(chip) else ""
        if cell and name.startswith("_"):
            continue
        bits = f" {words[5]}" if len(words) == 7 else ""
        scopes.setdefault(cell, []).append(f"$var wire {width} {code} {name}{bits} $end")
        kept.add(code)
        if not cell and name == arguments.clock:
            clock = code
    elif words[0] == "$enddefinitions":
        break
else:
    fail(f"{arguments.vcd} has no end of definitions")
if timescale is None or "" not in scopes:
    fail(f"{arguments.vcd} has no timescale or no scope {arguments.scope}")
if clock is None:
    fail(f"no {arguments.clock} in scope {arguments.scope}")
if gate is None:
    fail(f"no one-bit signal {arguments.gate}")
watched = kept | {gate}
unit = re.fullmatch(r"(1|10|100) *(s|ms|us|ns|ps|fs)", timescale)
if unit is None:
    fail(f"cannot read the timescale '{timescale}'")
nanoseconds = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]

lines = [f"$timescale {timescale} $end", f"$scope module {arguments.top} $end"]
lines += scopes.pop("")
for cell, declarations in scopes.items():
    lines += [f"$scope module {sta_name(cell)} $end"] + declarations + ["$upscope $end"]
lines += ["$upscope $end", "$enddefinitions $end", ""]
header = "\n".join(lines)

# VALUE CHANGES
# Changes are gathered per time step, as the dump's own lines. A window opens
# and closes on a rising clock edge while the gate is high, and holds the
# changes of the edges that it opens with, never those of the edge that
# closes it. A window that the gate cuts short is dropped.
values = {}
window = None
windows = []
clock_high = f"1{clock}\n"
gate_high = f"1{gate}\n"


def step(time, changes, rising):
    global window
    if window is not None and rising:
        window.edges += 1
        if window.edges == arguments.cycles:
            window.close(time, True)
            windows.append(window)
            window = None
    if window is None and rising and values.get(gate) == gate_high:
        name = os.path.join(arguments.output, f"window_{len(windows):03d}.vcd")
        window = Window(name, header, time, values)
    for code, line in changes:
        values[code] = line
    if window is not None:
        if values.get(gate) != gate_high:
            window.close(time, False)
            window = None
            return
        lines = [line for code, line in changes if code in kept]
        window.file.write(f"#{time}\n" + "".join(lines))
        window.changes += len(lines)


time = None
changes = []
rising = False
for line in dump:
    kind = line[0]
    if kind == "#":
        if time is not None:
            step(time, changes, rising)
        try:
            time = int(line[1:])
        except ValueError:
            fail(f"cannot read the time '{line.strip()}'")
        changes = []
        rising = False
    elif kind in "01xzXZ":
        code = line[1:].rstrip("\n")
        if code in watched:
            changes.append((code, line))
            if code == clock and line == clock_high and values.get(clock) == "0" + line[1:]:
                rising = True
    elif kind in "bB":
        words = line[1:].split()
        if len(words) != 2:
            fail(f"cannot read the value change '{line.strip()}'")
        if words[1] in watched:
            changes.append((words[1], line))
    elif kind in "rR$\n" or not line.strip():
        continue
    else:
        fail(f"cannot read the value change '{line.strip()}'")
if time is not None:
    step(time, changes, rising)
if arguments.ends_low and values.get(gate) == gate_high:
    fail(f"the dump ends while {arguments.gate} is still high")
if window is not None:
    window.close(time, False)
dump.close()

if not windows:
    fail(f"no run of {arguments.cycles} cycles of {arguments.clock} with {arguments.gate} high")
for window in windows:
    start = window.start * nanoseconds
    end = window.end * nanoseconds
    print(f"{os.path.basename(window.path)} {start:.3f} {end:.3f} {window.changes}")
