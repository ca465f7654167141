#!/usr/bin/env python3
"""Power of signoff's workload run, by kind of cell, by unit and by part of the clock network."""
import collections
import csv
import json
import re
import sys


def fail(message):
    print(f"POWER TABLES FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: power_tables.py REPORT_JSON INSTANCES_TSV NETLIST ACTIVITY_TCL")
report_path, instances_path, netlist_path, activity_path = sys.argv[1:]

# SIGNOFF FIGURES
try:
    report = json.load(open(report_path))
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the figures of {report_path}: {error}")
kinds = ["clock", "sequential", "combinational", "macro", "pad"]
missing = [kind for kind in kinds + ["power"] if f"{kind}_power_mw" not in figures and kind != "power"]
if "power_mw" not in figures or missing:
    fail(f"{report_path} lacks power_mw or {missing}")

# INSTANCES
try:
    rows = list(csv.DictReader(open(instances_path), delimiter="\t"))
except OSError as error:
    fail(f"cannot read {instances_path}: {error}")
if not rows:
    fail(f"{instances_path} holds no instance")
columns = rows[0].keys()
name_column = next((c for c in columns if c.lower() in ("instance", "name", "inst")), None)
cell_column = next((c for c in columns if c.lower() in ("cell", "master", "lib_cell", "ref")), None)
total_column = next((c for c in columns if c.lower().startswith("total")), None)
if not (name_column and cell_column and total_column):
    fail(f"{instances_path}: no instance, cell or total column in {list(columns)}")
scale = 1000.0 if "(w)" in total_column.lower() or total_column.lower() == "total_w" else 1.0
power = {}
cells = {}
for row in rows:
    try:
        power[row[name_column]] = float(row[total_column]) * scale
    except ValueError:
        fail(f"{instances_path}: unreadable power {row[total_column]!r} for {row[name_column]}")
    cells[row[name_column]] = row[cell_column]
total = sum(power.values())
if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    fail(f"instances add up to {total:.3f} mW, signoff gives {figures['power_mw']:.3f} mW")

# NETLIST
try:
    text = open(netlist_path).read()
except OSError as error:
    fail(f"cannot read {netlist_path}: {error}")
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "p2c", "pad", "LO", "HI"}
drivers = {}
loads = collections.defaultdict(list)
pins_of = {}
for match in instance_re.finditer(text):
    master, name = match.group(1), match.group(2).strip().lstrip("\\")
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip().lstrip("\\") for pin, net in pin_re.findall(match.group(3))}
    pins_of[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs or pin.startswith("A_DOUT"):
            drivers.setdefault(net, []).append(name)
        else:
            loads[net].append((name, pin))
# Fill and tap cells are in the power report with no power, and not in the netlist.
unknown = [name for name, value in power.items()
           if value > 0 and name not in pins_of and cells[name] != "sg13g2_antennanp"]
if unknown:
    fail(f"{len(unknown)} instances with power are not in {netlist_path}, such as {unknown[:3]}")


def is_register(master):
    return re.match(r"sg13g2_\w*df", master) is not None


def unit_of_name(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if parts[0] == "u_core":
        return "u_core, between units"
    if parts[0].startswith("u_"):
        return parts[0]
    return None


# Registers take the unit of their output net, other cells that of the first
# registers their outputs reach.
unit_cache = {}


def unit_of(name, depth=0):
    if name in unit_cache:
        return unit_cache[name]
    master, pins = pins_of.get(name, ("", {}))
    unit = unit_of_name(name)
    if unit is None and is_register(master):
        unit = unit_of_name(pins.get("Q", ""))
    if unit is None and depth < 12:
        found = collections.Counter()
        for pin, net in pins.items():
            if pin not in outputs:
                continue
            named = unit_of_name(net)
            if named:
                found[named] += 1
                continue
            for load, _ in loads.get(net, [])[:8]:
                load_unit = unit_of(load, depth + 1)
                if load_unit != "other":
                    found[load_unit] += 1
        if found:
            unit = found.most_common(1)[0][0]
    unit = unit or "other"
    if depth == 0:
        unit_cache[name] = unit
    return unit


# The clock network is every cell that the clock pads reach through
# buffers, inverters, clock gates, the clock muxes and the delay lines.
clock_cells = set()
frontier = [pins["p2c"] for name, (master, pins) in pins_of.items()
            if re.match(r"u_pad_(clk|adc_clk|spi_sclk)\.u_cell$", name) and "p2c" in pins]
if len(frontier) != 3:
    fail(f"found {len(frontier)} of the three clock pads in {netlist_path}")
seen = set(frontier)
while frontier:
    net = frontier.pop()
    for load, pin in loads.get(net, []):
        master = pins_of[load][0]
        passes = (re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A") \
            or (master == "sg13g2_slgcp_1" and pin == "CLK") \
            or (load.startswith("u_clock_reset.") and re.match(r"sg13g2_(mux2|and2)", master))
        if not passes or load in clock_cells:
            continue
        clock_cells.add(load)
        for output_pin, output in pins_of[load][1].items():
            if output_pin in outputs and output not in seen:
                seen.add(output)
                frontier.append(output)


def clock_part(name, master):
    if name not in clock_cells:
        return None
    if re.match(r"u_clock_reset\.u_delay", name):
        return "delay lines"
    if master == "sg13g2_slgcp_1":
        return "clock gates"
    if name.startswith("u_clock_reset.") or name.startswith(("clock_feed", "clock_testfeed")):
        return "group and test muxes, feeds"
    if name.startswith("clock_balance"):
        return "balance buffers"
    output = pins_of[name][1].get("X", pins_of[name][1].get("Y", ""))
    if any(is_register(pins_of.get(load, ("", {}))[0]) for load, _ in loads.get(output, [])):
        return "leaf buffers"
    if re.search(r"_in_clk$|^clkbuf_regs_", name):
        return "trunk"
    return "tree buffers"


# TABLES
print(f"Power on the workload run: {figures['power_mw']:.3f} mW "
      f"({figures.get('workload_ns', 0) / 1000:.1f} us, {figures.get('workload_energy_nj', 0):.0f} nJ)")
print()
print("Kind            mW       share")
for kind in kinds:
    value = figures[f"{kind}_power_mw"]
    print(f"{kind:<15} {value:8.3f} {100 * value / figures['power_mw']:6.1f}%")

units = collections.defaultdict(float)
parts = collections.defaultdict(lambda: [0, 0.0])
macros = []
for name, value in power.items():
    master = cells[name]
    part = clock_part(name, master)
    if part:
        parts[part][0] += 1
        parts[part][1] += value
        units["clock network"] += value
    elif master.startswith("RM_IHPSG13"):
        macros.append((name, master, value))
        units[unit_of(name)] += value
    elif master.startswith(("sg13g2_IOPad", "bondpad")):
        units["pads"] += value
    elif master == "sg13g2_antennanp":
        units["antenna diodes"] += value
    else:
        units[unit_of(name)] += value
print()
print("Unit                          mW       share")
for unit, value in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:<28} {value:8.3f} {100 * value / total:6.1f}%")
print()
print("Clock network part            cells    mW")
for part, (count, value) in sorted(parts.items(), key=lambda item: -item[1][1]):
    print(f"{part:<28} {count:6d} {value:8.3f}")
print()
print("SRAM                                           mW")
for name, master, value in sorted(macros):
    print(f"{name:<46} {value:7.3f}")

# REGISTERS AND CLOCK GATES
# The activity that signoff annotates gives each pin's transitions per second
# and its share of time high. A register is clocked on every cycle unless a
# clock gate is behind it, and then on the share of time its gate input is
# high. Its output changes on at most its transitions per cycle.
activity = {}
activity_re = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
try:
    for line in open(activity_path):
        match = activity_re.match(line.strip())
        if match:
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
except OSError as error:
    fail(f"cannot read {activity_path}: {error}")
clock_rate = activity.get("clk", (0, 0))[0] / 2
if clock_rate <= 0:
    fail(f"{activity_path} gives no activity for clk")


def pin_activity(instance, pin):
    for key in (f"{instance}.{pin}", f"{instance}.{pin}".replace("[", "\\[").replace("]", "\\]")):
        if key in activity:
            return activity[key]
    fail(f"no activity for {instance}/{pin}")


# A gate is open on the share of cycles that its gated clock pulses, read at
# its output or, where signoff gives none there, at a cell that it drives.
def gate_open(gate):
    output = pins_of[gate][1].get("GCLK", "")
    for instance, pin in [(gate, "GCLK")] + loads.get(output, []):
        for key in (f"{instance}.{pin}", f"{instance}.{pin}".replace("[", "\\[").replace("]", "\\]")):
            if key in activity:
                return min(activity[key][0] / (2 * clock_rate), 1.0)
    fail(f"no activity at the output of clock gate {gate}")


def gate_of(register):
    net = pins_of[register][1].get("CLK", "")
    while net in drivers:
        driver = drivers[net][0]
        master, pins = pins_of.get(driver, ("", {}))
        if master == "sg13g2_slgcp_1":
            return driver
        if not re.match(r"sg13g2_(buf|inv)", master):
            return None
        net = pins.get("A", "")
    return None


groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
registers = 0
behind_closed = 0.0
gates = collections.defaultdict(int)
for name, (master, pins) in pins_of.items():
    if not is_register(master):
        continue
    registers += 1
    gate = gate_of(name)
    clocked = 1.0
    if gate:
        gates[gate] += 1
        clocked = gate_open(gate)
        behind_closed += 1 - clocked
    changes = min(pin_activity(name, "Q")[0] / clock_rate, clocked)
    group = re.sub(r"\[\d+\]", "", pins.get("Q", name))
    entry = groups[group]
    entry[0] += 1
    entry[1] += clocked
    entry[2] += changes
    entry[3] += 1 if gate else 0
print()
print(f"Registers: {registers}, {sum(gates.values())} behind {len(gates)} clock gates; "
      f"a gate is closed on {100 * behind_closed / registers:.1f}% of register-cycles")
print()
print("Registers clocked while they hold (largest first)        flops gated clocked changed")
ranked = sorted(groups.items(), key=lambda item: -(item[1][1] - item[1][2]))
for group, (count, clocked, changes, gated) in ranked[:25]:
    print(f"{group[:56]:<56} {count:5d} {gated:5d} {100 * clocked / count:6.1f}% {100 * changes / count:6.1f}%")
