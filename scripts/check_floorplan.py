import argparse
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_FRACTION = 0.2
PAD_ROW_OFFSET = 140.0                # seal ring offset and bond pad, um
PAD_DEPTH = 180.0
RING_GAP = 30.0                       # core ring between pad row and core
HALO = 40.0
GROUP_LIMIT = 0.40

PAD_COUNTS = {"W": 21, "S": 21, "E": 15, "N": 14}
SUPPLY_COUNTS = {
    "W": (2, 2, 1, 1),
    "S": (2, 2, 1, 1),
    "E": (1, 1, 1, 1),
    "N": (1, 1, 1, 1),
}
SUPPLY_MASTERS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
RESERVED_MASTER = "sg13g2_IOPadAnalog"

PORT_SIDES = [
    (r"adc_clk|adc_d[01]\[\d+\]", "W"),
    (r"clk|adc_d[23]\[\d+\]", "S"),
    (r"rst_n|spi_\w+|sweep_\w+|irq", "E"),
    (r"test_mode|scan_en|scan_out\[\d+\]", "N"),
]
SIGNAL_PORTS = 47

SRAMS = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": 8,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 1,
}
PIN_EDGES = [
    (r"u_error_terms\.u_bank[0145]\.", "S"),
    (r"u_error_terms\.u_bank[23]\.", "N"),
    (r"u_trace\.u_bank[01]\.", "N"),
    (r"u_point_table\.", "N"),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_SIGNAL_LAYER = "Metal5"

# Scan input of each chain, in scan_out order. Chain c belongs to group c // 2.
SCAN_INPUTS = ["adc_d0[0]", "adc_d1[0]", "adc_d2[0]", "adc_d3[0]", "adc_d0[1]", "adc_d2[1]"]
GROUP_MUX = re.compile(r"(^|\.)u_clock_reset\.u_group_mux(\d)\.")
TEST_CLOCK_MUX = re.compile(r"(^|\.)u_clock_reset\.u_(adc|spi)_clock_mux\.")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_first$")

CHAIN_FORMAT = """\
Chain definitions (--chains FILE) hold one block per chain. A block opens with
the line 'chain SCAN_IN SCAN_OUT' naming the two top-level ports (for example
'chain adc_d0[0] scan_out[0]') and then lists the chain's flops, one instance
name of the placed database per line, from scan input to scan output. Blank
lines and text after '#' are ignored, and any other line is an error. Without
--chains the chain checks are reported as not run."""


class CheckError(Exception):
    pass


# REPORTING
outcomes = []


def record(status, name, figure):
    outcomes.append((status, name))
    print(f"{status} {name}: {figure}", flush=True)


def check(name, passed, figure):
    record("PASS" if passed else "FAIL", name, figure)


def run(name, function, *arguments):
    try:
        function(*arguments)
    except CheckError as error:
        record("FAIL", name, f"could not run, {error}")
    except Exception as error:
        record("FAIL", name, f"could not run, {type(error).__name__}: {error}")


# INPUTS
def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"no flow settings at {path}")
    settings = {}
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = pending + raw.rstrip("\n")
            if line.endswith("\\"):
                pending = line[:-1] + " "
                continue
            pending = ""
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value.strip()
    return settings


def setting(settings, name):
    if settings is None:
        raise CheckError("flow settings not read")
    if name not in settings:
        raise CheckError(f"{name} is not set in the flow settings")
    value = settings[name]
    if "$" in value:
        raise CheckError(f"{name} = {value} cannot be evaluated here")
    return value


def number_setting(settings, name):
    value = setting(settings, name)
    try:
        return float(value)
    except ValueError:
        raise CheckError(f"{name} = {value} is not a number") from None


class Design:
    def __init__(self, path):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise CheckError(f"no readable database at {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        self.block = chip.getBlock() if chip else None
        if self.block is None:
            raise CheckError(f"{path} holds no block")
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = corners(self.block.getCoreArea())
        self.die = corners(self.block.getDieArea())
        rows = list(self.block.getRows())
        if not rows:
            raise CheckError(f"{path} has no placement rows")
        site = rows[0].getSite()
        self.site_width = site.getWidth()
        self.row_height = site.getHeight()

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))


class Loader:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.error = None

    def get(self):
        if self.error:
            raise CheckError(self.error)
        if self.design is None:
            try:
                self.design = Design(self.path)
            except CheckError as error:
                self.error = str(error)
                raise
        return self.design


# GEOMETRY
def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2]
            and first[1] < second[3] and second[1] < first[3])


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and inner[2] <= outer[2] and inner[3] <= outer[3])


def transformed(inst, shape):
    transform = inst.getTransform()
    low = odb.Point(shape[0], shape[1])
    high = odb.Point(shape[2], shape[3])
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()),
            max(low.x(), high.x()), max(low.y(), high.y()))


def uncovered(region, rects):
    """Area of region left open by rects, and the bounding box of the open part."""
    x0, y0, x1, y1 = region
    clipped = []
    for rect in rects:
        clipped_rect = (max(rect[0], x0), max(rect[1], y0), min(rect[2], x1), min(rect[3], y1))
        if clipped_rect[0] < clipped_rect[2] and clipped_rect[1] < clipped_rect[3]:
            clipped.append(clipped_rect)
    edges = sorted({x0, x1} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    clipped.sort()
    active = []
    next_rect = 0
    area = 0
    bounds = None
    for left, right in zip(edges, edges[1:]):
        while next_rect < len(clipped) and clipped[next_rect][0] <= left:
            active.append(clipped[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((rect[1], rect[3]) for rect in active if rect[0] <= left and rect[2] >= right)
        gaps = []
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                gaps.append((reach, bottom))
            reach = max(reach, top)
        if reach < y1:
            gaps.append((reach, y1))
        for bottom, top in gaps:
            area += (right - left) * (top - bottom)
            gap = (left, bottom, right, top)
            bounds = gap if bounds is None else (min(bounds[0], left), min(bounds[1], bottom),
                                                 max(bounds[2], right), max(bounds[3], top))
    return area, bounds


def pad_side(design, shape):
    core = design.core
    if shape[2] <= core[0]:
        return "W"
    if shape[0] >= core[2]:
        return "E"
    if shape[3] <= core[1]:
        return "S"
    if shape[1] >= core[3]:
        return "N"
    return None


def find_keepout(design):
    """The hard placement blockage whose upper-right corner is the core's."""
    core = design.core
    found = []
    for blockage in design.block.getBlockages():
        if blockage.isSoft():
            continue
        shape = corners(blockage.getBBox())
        if (abs(shape[2] - core[2]) <= design.site_width
                and abs(shape[3] - core[3]) <= design.row_height):
            found.append(shape)
    if not found:
        raise CheckError("no hard placement blockage at the north-east core corner")
    return max(found, key=lambda shape: (shape[2] - shape[0]) * (shape[3] - shape[1]))


def is_flop(master):
    return master.isCore() and master.isSequential() and master.findMTerm("GCLK") is None


def is_clock_gate(master):
    return master.findMTerm("GCLK") is not None and master.findMTerm("CLK") is not None


# 1 UTILIZATION
def check_utilization(floorplan, settings):
    design = floorplan.get()
    target = number_setting(settings, "TARGET_UTILIZATION")

    cells = 0
    macros = 0
    flops = {}
    ties = 0
    tie_area = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
            continue
        if not master.isCore() or master.isFiller() or master.getType() != "CORE":
            continue
        if re.match(r"sg13g2_(buf|fill|decap|antenna)", name):
            continue
        # Ties come from the tie repair at floorplan, one per tied pin, and are
        # left out with the other repair cells. Their area is printed below.
        if name.startswith("sg13g2_tie"):
            ties += 1
            tie_area += area
            continue
        if is_flop(master):
            flops[name] = flops.get(name, 0) + 1
        cells += area

    keepout = find_keepout(design)
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    square = design.dbu * design.dbu
    utilization = (cells + macros) / (core_area - keepout_area)
    with_ties = (cells + macros + tie_area) / (core_area - keepout_area)
    passed = (abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9
              and abs(target - UTILIZATION) < 1e-9 and len(flops) > 0)
    flop_list = ", ".join(f"{count} {name}" for name, count in sorted(flops.items()))
    check("utilization", passed,
          f"{100 * utilization:.2f}% against {100 * UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f}"
          f" (cells {cells / square:,.0f} um2 with flops {flop_list or 'none'},"
          f" macros {macros / square:,.0f} um2, core {core_area / square:,.0f} um2"
          f" less keep-out {keepout_area / square:,.0f} um2; {ties} ties of {tie_area / square:,.0f} um2"
          f" left out, {100 * with_ties:.2f}% with them; TARGET_UTILIZATION {target:g})")


# 2 KEEP-OUT
def check_keepout(placed, settings):
    design = placed.get()
    fraction = number_setting(settings, "KEEPOUT_FRACTION")
    keepout = find_keepout(design)
    core = design.core
    side = KEEPOUT_FRACTION * (core[2] - core[0])
    width = keepout[2] - keepout[0]
    height = keepout[3] - keepout[1]
    # The keep-out's lower-left corner sits on the site and row grid, so
    # each side may miss a fifth of the core width by one site in its own
    # direction, or by 1 um where that is more.
    width_tolerance = max(design.site_width, design.dbu)
    height_tolerance = max(design.row_height, design.dbu)
    passed = (abs(width - side) <= width_tolerance and abs(height - side) <= height_tolerance
              and keepout[2] == core[2] and keepout[3] == core[3]
              and abs(fraction - KEEPOUT_FRACTION) < 1e-9)
    check("keep-out size", passed,
          f"{design.um(width):.2f} x {design.um(height):.2f} um at"
          f" ({design.um(keepout[0]):.2f}, {design.um(keepout[1]):.2f}) to the core corner"
          f" ({design.um(core[2]):.2f}, {design.um(core[3]):.2f}), a fifth of the core width is"
          f" {design.um(side):.2f} um, tolerance {design.um(width_tolerance):.2f} /"
          f" {design.um(height_tolerance):.2f} um; KEEPOUT_FRACTION {fraction:g}")

    open_layers = []
    for layer_name in SIGNAL_LAYERS:
        layer = design.tech.findLayer(layer_name)
        if layer is None:
            raise CheckError(f"layer {layer_name} is not in the technology")
        rects = [corners(obstruction.getBBox()) for obstruction in design.block.getObstructions()
                 if obstruction.getBBox().getTechLayer() == layer]
        area, _ = uncovered(keepout, rects)
        if area > 0:
            open_layers.append(f"{layer_name} {area / design.dbu ** 2:,.0f} um2 open")
    check("keep-out routing blockages", not open_layers,
          "Metal1 to Metal5 obstructed over the whole keep-out" if not open_layers
          else ", ".join(open_layers))

    inside = []
    unplaced = 0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        if not (master.isCore() or master.isBlock()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        if overlaps(corners(inst.getBBox()), keepout):
            inside.append(inst.getName())
    figure = f"{len(inside)} cells or macros overlap it"
    if inside:
        figure += " (" + ", ".join(inside[:5]) + (", ..." if len(inside) > 5 else "") + ")"
    if unplaced:
        figure += f", {unplaced} cells not placed"
    check("keep-out cells", not inside and not unplaced, figure)

    wires = 0
    for net in design.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    bottom = via.getBottomLayer() if via else None
                    if bottom is None or bottom.getRoutingLevel() > len(SIGNAL_LAYERS):
                        continue
                elif wire.getTechLayer().getName() not in SIGNAL_LAYERS:
                    continue
                if overlaps(corners(wire), keepout):
                    wires += 1
    check("keep-out supply wires", wires == 0, f"{wires} supply shapes on Metal1 to Metal5 inside")


# 3 DIE, CORE AND PAD RING
def io_pads(design):
    return [inst for inst in design.block.getInsts()
            if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]


def check_outline(placed, settings):
    design = placed.get()
    die = design.die
    core = design.core
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    check("die square", die_width == die_height,
          f"{design.um(die_width):.2f} x {design.um(die_height):.2f} um")

    # The floorplan snaps the core origin up to the row grid and then keeps
    # whole rows, so the height can lose up to two rows against the width.
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    check("core square", abs(core_width - core_height) < 2 * design.row_height,
          f"{design.um(core_width):.2f} x {design.um(core_height):.2f} um, difference"
          f" {design.um(abs(core_width - core_height)):.2f} um, limit"
          f" {design.um(2 * design.row_height):.2f} um (two rows)")

    offset = number_setting(settings, "IO_SEALRING_OFFSET") + number_setting(settings, "IO_BONDPAD_SIZE")
    depth = number_setting(settings, "IO_LENGTH")
    misplaced = []
    outer = []
    inner = []
    gaps = []
    counts = {side: 0 for side in PAD_COUNTS}
    for inst in io_pads(design):
        shape = corners(inst.getBBox())
        side = pad_side(design, shape)
        if side is None or not contains(die, shape):
            misplaced.append(inst.getName())
            continue
        counts[side] += 1
        if side == "W":
            outer.append(shape[0] - die[0]); inner.append(shape[2] - die[0]); gaps.append(core[0] - shape[2])
        elif side == "E":
            outer.append(die[2] - shape[2]); inner.append(die[2] - shape[0]); gaps.append(shape[0] - core[2])
        elif side == "S":
            outer.append(shape[1] - die[1]); inner.append(shape[3] - die[1]); gaps.append(core[1] - shape[3])
        else:
            outer.append(die[3] - shape[3]); inner.append(die[3] - shape[1]); gaps.append(shape[1] - core[3])
    if not outer:
        raise CheckError("no pads in the database")
    tolerance = design.dbu
    passed = (not misplaced
              and all(abs(value - design.dbu_of(PAD_ROW_OFFSET)) <= tolerance for value in outer)
              and all(abs(value - design.dbu_of(PAD_ROW_OFFSET + PAD_DEPTH)) <= tolerance for value in inner)
              and min(gaps) >= design.dbu_of(RING_GAP)
              and abs(offset - PAD_ROW_OFFSET) < 1e-9 and abs(depth - PAD_DEPTH) < 1e-9)
    figure = (f"{len(outer)} pads from {design.um(min(outer)):.2f}-{design.um(max(outer)):.2f} um"
              f" to {design.um(min(inner)):.2f}-{design.um(max(inner)):.2f} um inside the die edge"
              f" (want {PAD_ROW_OFFSET:g} to {PAD_ROW_OFFSET + PAD_DEPTH:g}), core"
              f" {design.um(min(gaps)):.2f} um or more inside the pad row (want {RING_GAP:g});"
              f" IO_SEALRING_OFFSET + IO_BONDPAD_SIZE {offset:g}, IO_LENGTH {depth:g}")
    if misplaced:
        figure += "; not between die edge and core: " + ", ".join(misplaced)
    check("pad row", passed, figure)

    check("pad sides", counts == PAD_COUNTS,
          " ".join(f"{side} {counts[side]}" for side in PAD_COUNTS)
          + " (want " + " ".join(f"{side} {count}" for side, count in PAD_COUNTS.items()) + ")")


# 4 PINS AND SUPPLY PADS
def check_pins(placed):
    design = placed.get()
    wrong = []
    ports = 0
    sides = {}
    for port in design.block.getBTerms():
        net = port.getNet()
        if net is not None and net.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = port.getName()
        expected = next((side for pattern, side in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no side in the pinout")
            continue
        pads = [] if net is None else [
            iterm.getInst() for iterm in net.getITerms()
            if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().isPad()]
        if len(pads) != 1:
            wrong.append(f"{name} reaches {len(pads)} pads")
            continue
        side = pad_side(design, corners(pads[0].getBBox()))
        sides[name] = (side, pads[0])
        if side != expected:
            wrong.append(f"{name} on {side} (want {expected})")
    figure = f"{ports} signal ports, {ports - len(wrong)} on their side"
    if wrong:
        figure += ": " + ", ".join(wrong)
    check("pin sides", not wrong and ports == SIGNAL_PORTS, figure + f" (want {SIGNAL_PORTS})")

    pads = io_pads(design)
    west = sorted((pad for pad in pads if pad_side(design, corners(pad.getBBox())) == "W"),
                  key=lambda pad: pad.getBBox().yMin())
    clock_pad = sides.get("adc_clk", (None, None))[1]
    first = west[0].getName() if west else "none"
    check("adc_clk pad", bool(west) and west[0] == clock_pad,
          f"southernmost west pad is {first}")

    # Reserved pads are the two nearest the north-east corner on N and on E.
    north = sorted((pad for pad in pads if pad_side(design, corners(pad.getBBox())) == "N"),
                   key=lambda pad: -pad.getBBox().xMax())
    east = sorted((pad for pad in pads if pad_side(design, corners(pad.getBBox())) == "E"),
                  key=lambda pad: -pad.getBBox().yMax())
    reserved = [pad for pad in pads if pad.getMaster().getName() == RESERVED_MASTER]
    corner_pads = north[:2] + east[:2]
    connected = []
    for pad in reserved:
        iterm = pad.findITerm("padres")
        net = iterm.getNet() if iterm else None
        if net is not None and len(list(net.getITerms())) > 1:
            connected.append(pad.getName())
    passed = (len(reserved) == 4 and len(corner_pads) == 4
              and all(pad.getMaster().getName() == RESERVED_MASTER for pad in corner_pads)
              and not connected)
    figure = ("pads nearest the north-east corner: "
              + ", ".join(f"{pad.getName()} ({pad.getMaster().getName()})" for pad in corner_pads)
              + f"; {len(reserved)} {RESERVED_MASTER} in all")
    if connected:
        figure += "; core side connected on " + ", ".join(connected)
    check("reserved pads", passed, figure)

    counts = {side: [0, 0, 0, 0] for side in SUPPLY_COUNTS}
    for pad in pads:
        master = pad.getMaster().getName()
        side = pad_side(design, corners(pad.getBBox()))
        if master in SUPPLY_MASTERS and side in counts:
            counts[side][SUPPLY_MASTERS.index(master)] += 1
    passed = all(tuple(counts[side]) == SUPPLY_COUNTS[side] for side in SUPPLY_COUNTS)
    check("supply pads", passed,
          "VDD/VSS/IOVdd/IOVss " + ", ".join(f"{side} {'/'.join(map(str, counts[side]))}" for side in counts)
          + " (want " + ", ".join(f"{side} {'/'.join(map(str, SUPPLY_COUNTS[side]))}"
                                  for side in SUPPLY_COUNTS) + ")")

    # On N and E the core supply pads stay in the half away from the keep-out.
    middle_x = (design.die[0] + design.die[2]) / 2
    middle_y = (design.die[1] + design.die[3]) / 2
    near = []
    for pad in pads:
        if pad.getMaster().getName() not in SUPPLY_MASTERS[:2]:
            continue
        shape = corners(pad.getBBox())
        side = pad_side(design, shape)
        if (side == "N" and (shape[0] + shape[2]) / 2 > middle_x) or \
                (side == "E" and (shape[1] + shape[3]) / 2 > middle_y):
            near.append(f"{pad.getName()} ({side})")
    check("core supply pads away from keep-out", not near,
          "none in the keep-out half of N or E" if not near else "in the keep-out half: " + ", ".join(near))


# 5 MACROS
def pin_edge(design, inst):
    """Edge of the placed macro that carries its signal pins, or None."""
    master = inst.getMaster()
    shapes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                shapes.append(transformed(inst, corners(shape)))
    if not shapes:
        return None
    outline = corners(inst.getBBox())
    reach = design.dbu_of(2.0)
    for edge, touches in (("S", lambda shape: shape[1] - outline[1] <= reach),
                          ("N", lambda shape: outline[3] - shape[3] <= reach),
                          ("W", lambda shape: shape[0] - outline[0] <= reach),
                          ("E", lambda shape: outline[2] - shape[2] <= reach)):
        if all(touches(shape) for shape in shapes):
            return edge
    return None


def channel_width(design, inst, edge, obstacles):
    """Free distance in front of the pin edge, over the macro's span."""
    outline = corners(inst.getBBox())
    core = design.core
    if edge == "S":
        width = outline[1] - core[1]
    elif edge == "N":
        width = core[3] - outline[3]
    elif edge == "W":
        width = outline[0] - core[0]
    else:
        width = core[2] - outline[2]
    for shape in obstacles:
        if edge in "NS" and shape[0] < outline[2] and outline[0] < shape[2]:
            if edge == "S" and shape[3] <= outline[1]:
                width = min(width, outline[1] - shape[3])
            if edge == "N" and shape[1] >= outline[3]:
                width = min(width, shape[1] - outline[3])
        if edge in "EW" and shape[1] < outline[3] and outline[1] < shape[3]:
            if edge == "W" and shape[2] <= outline[0]:
                width = min(width, outline[0] - shape[2])
            if edge == "E" and shape[0] >= outline[2]:
                width = min(width, shape[0] - outline[2])
    return width


def check_macros(placed, settings):
    design = placed.get()
    macros = [inst for inst in design.block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check("macro count", counts == SRAMS,
          ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
          + " (want " + ", ".join(f"{count} {name}" for name, count in SRAMS.items()) + ")")

    rotated = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX")]
    check("macro orientation", not rotated,
          f"{len(macros) - len(rotated)} of {len(macros)} in R0 or MX"
          + ("; rotated: " + ", ".join(rotated) if rotated else ""))

    keepout = find_keepout(design)
    faults = []
    for index, inst in enumerate(macros):
        shape = corners(inst.getBBox())
        if not inst.isPlaced():
            faults.append(f"{inst.getName()} not placed")
            continue
        if not contains(design.core, shape):
            spill = max(design.core[0] - shape[0], design.core[1] - shape[1],
                        shape[2] - design.core[2], shape[3] - design.core[3])
            faults.append(f"{inst.getName()} {design.um(spill):.2f} um outside the core")
        if overlaps(shape, keepout):
            depth = min(shape[2], keepout[2]) - max(shape[0], keepout[0])
            depth = min(depth, min(shape[3], keepout[3]) - max(shape[1], keepout[1]))
            faults.append(f"{inst.getName()} {design.um(depth):.2f} um into the keep-out")
        for other in macros[index + 1:]:
            if overlaps(shape, corners(other.getBBox())):
                faults.append(f"{inst.getName()} overlaps {other.getName()}")
    check("macro placement", not faults,
          "inside the core, clear of the keep-out and of each other" if not faults else "; ".join(faults))

    # Spacing. Side by side and across a pin edge two halos must fit, so
    # that a channel keeps placeable rows. Back-to-back macros may stand
    # closer. Against a core edge a macro either abuts it or keeps a halo.
    halo_setting = setting(settings, "MACRO_PLACE_HALO").split()
    halo = design.dbu_of(HALO)
    edges = {inst.getName(): pin_edge(design, inst) for inst in macros}
    faults = []
    closest = None
    for index, inst in enumerate(macros):
        shape = corners(inst.getBBox())
        for other in macros[index + 1:]:
            neighbour = corners(other.getBBox())
            if shape[1] < neighbour[3] and neighbour[1] < shape[3]:
                gap = max(neighbour[0] - shape[2], shape[0] - neighbour[2])
                facing = True
            elif shape[0] < neighbour[2] and neighbour[0] < shape[2]:
                gap = max(neighbour[1] - shape[3], shape[1] - neighbour[3])
                below = inst if shape[1] < neighbour[1] else other
                above = other if below is inst else inst
                facing = edges[below.getName()] == "N" or edges[above.getName()] == "S"
            else:
                continue
            if facing:
                closest = gap if closest is None else min(closest, gap)
                if gap < 2 * halo:
                    faults.append(f"{inst.getName()} and {other.getName()} {design.um(gap):.2f} um apart")
        core = design.core
        for name, gap in (("west", shape[0] - core[0]), ("south", shape[1] - core[1]),
                          ("east", core[2] - shape[2]), ("north", core[3] - shape[3])):
            abutting = gap < design.row_height if name in ("south", "north") else gap < design.site_width
            if 0 <= gap and not abutting and gap < halo:
                faults.append(f"{inst.getName()} {design.um(gap):.2f} um from the {name} core edge")
    passed = not faults and halo_setting == [f"{HALO:g}", f"{HALO:g}"]
    figure = (f"closest facing macros {design.um(closest):.2f} um apart" if closest is not None
              else "no facing macros")
    figure += f", want {2 * HALO:g} um; MACRO_PLACE_HALO {' '.join(halo_setting)}"
    if faults:
        figure += "; " + "; ".join(faults)
    check("macro spacing", passed, figure)

    obstacles = [corners(inst.getBBox()) for inst in macros] + [keepout]
    faults = []
    narrowest = None
    for inst in macros:
        edge = edges[inst.getName()]
        expected = next((side for pattern, side in PIN_EDGES if re.search(pattern, inst.getName())), None)
        if edge is None:
            faults.append(f"{inst.getName()} has its pins on more than one edge")
            continue
        if expected is None:
            faults.append(f"{inst.getName()} is not in the macro plan")
        elif edge != expected:
            faults.append(f"{inst.getName()} pins face {edge} (want {expected})")
        own = corners(inst.getBBox())
        width = channel_width(design, inst, edge, [shape for shape in obstacles if shape != own])
        narrowest = width if narrowest is None else min(narrowest, width)
        if width < 2 * halo:
            faults.append(f"{inst.getName()} pins face {design.um(width):.2f} um of channel")
    figure = (f"narrowest channel in front of a pin edge {design.um(narrowest):.2f} um, want {2 * HALO:g}"
              if narrowest is not None else "no pin edges found")
    if faults:
        figure += "; " + "; ".join(faults)
    check("macro pin edges", not faults and narrowest is not None, figure)


# 6 ROUTING LAYERS
def check_routing(placed, settings):
    bottom = setting(settings, "MIN_ROUTING_LAYER")
    top = setting(settings, "MAX_ROUTING_LAYER")
    check("routing layers", bottom in ("Metal1", "Metal2") and top == TOP_SIGNAL_LAYER,
          f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top} (want Metal1 or Metal2 to {TOP_SIGNAL_LAYER})")

    # Signals may cross an SRAM on Metal5 only. The macro LEF obstructs
    # Metal1 and Metal3 whole, Metal2 apart from a strip under the pins, and
    # Metal4 apart from slits beside its supply stripes. So a wire is taken to
    # fit only where its centre line keeps the layer's spacing plus half its
    # width from every obstruction and pin, and the outermost micron of the
    # macro, where the pins are reached, is not looked at.
    design = placed.get()
    macros = [inst for inst in design.block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise CheckError("no macros in the placed database")
    margin = design.dbu_of(1.0)
    faults = []
    for inst in macros:
        outline = corners(inst.getBBox())
        region = (outline[0] + margin, outline[1] + margin, outline[2] - margin, outline[3] - margin)
        master = inst.getMaster()
        for layer_name in SIGNAL_LAYERS[:-1]:
            layer = design.tech.findLayer(layer_name)
            shapes = [corners(shape) for shape in master.getObstructions() if shape.getTechLayer() == layer]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes += [corners(shape) for shape in mpin.getGeometry() if shape.getTechLayer() == layer]
            rects = [transformed(inst, shape) for shape in shapes]
            rects += [corners(obstruction.getBBox()) for obstruction in design.block.getObstructions()
                      if obstruction.getBBox().getTechLayer() == layer]
            grow = layer.getSpacing() + layer.getWidth() // 2
            rects = [(rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow) for rect in rects]
            area, bounds = uncovered(region, rects)
            if area > 0:
                faults.append(f"{inst.getName()} {layer_name} open over"
                              f" ({design.um(bounds[0]):.2f}, {design.um(bounds[1]):.2f})-"
                              f"({design.um(bounds[2]):.2f}, {design.um(bounds[3]):.2f})")
    check("routing over SRAMs", not faults,
          f"Metal1 to Metal4 closed to signal wires over all {len(macros)} macros" if not faults
          else "; ".join(faults))


# 7 SCAN CHAINS
def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain definition at {path}")
    chains = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                chains.append({"scan_in": words[1], "scan_out": words[2], "flops": []})
            elif len(words) == 1 and words[0] != "chain" and chains:
                chains[-1]["flops"].append(words[0])
            else:
                raise CheckError(f"{path} line {number} cannot be read: {raw.strip()}")
    if not chains:
        raise CheckError(f"{path} defines no chains")
    return chains


class ClockTracer:
    """Follows a clock pin back to its group mux, counting inversions."""

    def __init__(self):
        self.memo = {}

    def trace(self, iterm):
        net = iterm.getNet() if iterm else None
        if net is None:
            raise CheckError("a flop clock pin is missing or unconnected")
        return self.trace_net(net, 0)

    def trace_net(self, net, depth):
        key = net.getId()
        if key in self.memo:
            return self.memo[key]
        if depth > 200:
            raise CheckError(f"clock net {net.getName()} does not reach a group mux within 200 cells")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise CheckError(f"clock net {net.getName()} has {len(drivers)} drivers")
        driver = drivers[0].getInst()
        name = driver.getName()
        master = driver.getMaster()
        match = GROUP_MUX.search(name)
        if match:
            result = (int(match.group(2)), 0)
        else:
            inverting = False
            if is_clock_gate(master):
                follow = "CLK"
            elif TEST_CLOCK_MUX.search(name):
                # Test mode selects A1, the group clock.
                follow = "A1"
            else:
                inputs = [mterm.getName() for mterm in master.getMTerms()
                          if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
                base = master.getName()
                if len(inputs) != 1 or not re.search(r"_(buf|inv|dlygate)", base):
                    raise CheckError(f"clock net {net.getName()} is driven by {name} ({base}),"
                                     " which is not a buffer, inverter, clock gate or clock mux")
                follow = inputs[0]
                inverting = "_inv" in base
            source = driver.findITerm(follow)
            if source is None or source.getNet() is None:
                raise CheckError(f"{name}/{follow} is unconnected")
            group, inversions = self.trace_net(source.getNet(), depth + 1)
            result = (group, inversions + (1 if inverting else 0))
        self.memo[key] = result
        return result


def check_chains(placed, chain_path):
    design = placed.get()
    chains = read_chains(chain_path)

    expected = {f"scan_out[{index}]": (scan_in, index // 2) for index, scan_in in enumerate(SCAN_INPUTS)}
    seen = {}
    faults = []
    for chain in chains:
        port = chain["scan_out"]
        if port not in expected:
            faults.append(f"unknown scan output {port}")
        elif port in seen:
            faults.append(f"{port} used twice")
        elif chain["scan_in"] != expected[port][0]:
            faults.append(f"{port} starts at {chain['scan_in']} (want {expected[port][0]})")
        seen[port] = chain
        for port_name in (chain["scan_in"], port):
            if design.block.findBTerm(port_name) is None:
                faults.append(f"port {port_name} not in the design")
    check("chain ports", not faults and len(chains) == len(SCAN_INPUTS) and len(seen) == len(expected),
          f"{len(chains)} chains (want {len(SCAN_INPUTS)})" + ("; " + "; ".join(faults) if faults else ""))

    lengths = [len(chain["flops"]) for chain in chains]
    check("chain lengths", max(lengths) - min(lengths) <= 1,
          " ".join(f"{chain['scan_out']} {len(chain['flops'])}" for chain in chains)
          + f", spread {max(lengths) - min(lengths)} (want at most 1)")

    flops = [inst for inst in design.block.getInsts() if is_flop(inst.getMaster())]
    members = {}
    faults = []
    for chain in chains:
        resolved = []
        for name in chain["flops"]:
            inst = design.block.findInst(name)
            if inst is None:
                inst = design.block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                faults.append(f"{name} not in the design")
            elif not is_flop(inst.getMaster()):
                faults.append(f"{name} is a {inst.getMaster().getName()}, not a flop")
            elif inst.getName() in members:
                faults.append(f"{name} in {members[inst.getName()]} and {chain['scan_out']}")
            else:
                members[inst.getName()] = chain["scan_out"]
                resolved.append(inst)
        chain["instances"] = resolved
    missing = [inst.getName() for inst in flops if inst.getName() not in members]
    figure = f"{len(members)} of {len(flops)} flops in chains"
    if missing:
        figure += f"; {len(missing)} in none (" + ", ".join(missing[:3]) + (", ..." if len(missing) > 3 else "") + ")"
    if faults:
        figure += "; " + "; ".join(faults[:5]) + (f"; {len(faults) - 5} more" if len(faults) > 5 else "")
    check("chain flops", not faults and not missing, figure)

    tracer = ClockTracer()
    clocks = {}
    untraced = []
    for inst in flops:
        iterm = inst.findITerm("CLK")
        try:
            clocks[inst.getName()] = tracer.trace(iterm)
        except CheckError as error:
            untraced.append(str(error))
    group_sizes = [0, 0, 0]
    for group, _ in clocks.values():
        group_sizes[group] += 1
    total = len(flops)
    passed = (not untraced and total > 0 and max(group_sizes) - min(group_sizes) <= 1
              and max(group_sizes) <= GROUP_LIMIT * total)
    figure = ", ".join(f"group {group} {size} ({100 * size / max(total, 1):.1f}%)"
                       for group, size in enumerate(group_sizes))
    figure += f" of {total} flops, want a third each within 1 and none above {100 * GROUP_LIMIT:.0f}%"
    if untraced:
        figure += f"; {len(untraced)} clocks not traced ({untraced[0]})"
    check("shift groups", passed, figure)

    faults = []
    for chain in chains:
        groups = {clocks[inst.getName()][0] for inst in chain["instances"] if inst.getName() in clocks}
        want = expected.get(chain["scan_out"], (None, None))[1]
        if len(groups) != 1:
            faults.append(f"{chain['scan_out']} spans groups {sorted(groups)}")
        elif want is not None and groups != {want}:
            faults.append(f"{chain['scan_out']} in group {groups.pop()} (want {want})")
    check("chain groups", not faults and not untraced,
          "every chain within its own group, two per group" if not faults else "; ".join(faults))

    faults = []
    for chain in chains:
        if chain["instances"] and SYNC_FIRST_STAGE.search(chain["instances"][-1].getName()):
            faults.append(f"{chain['scan_out']} ends on {chain['instances'][-1].getName()}")
    check("chain ends", not faults,
          "no chain ends on a synchronizer's first stage" if not faults else "; ".join(faults))

    faults = []
    heads = []
    for chain in chains:
        edges = [clocks.get(inst.getName(), (0, 0))[1] % 2 for inst in chain["instances"]]
        negative = sum(edges)
        heads.append(f"{chain['scan_out']} {negative}")
        if edges[:negative] != [1] * negative:
            faults.append(f"{chain['scan_out']} has a falling-edge flop after a rising-edge one")
    check("negative-edge heads", not faults and not untraced,
          "falling-edge flops per chain, all at the head: " + " ".join(heads)
          + ("; " + "; ".join(faults) if faults else ""))


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description=CHAIN_FORMAT,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("floorplan", help="floorplan database (2_floorplan.odb), for utilization")
    parser.add_argument("placed", help="placed database (3_place.odb or a later stage)")
    parser.add_argument("config", help="flow settings (flow/config.mk)")
    parser.add_argument("--chains", metavar="FILE", help="chain definition file, format above")
    arguments = parser.parse_args(sys.argv[1:])

    try:
        settings = read_settings(arguments.config)
    except CheckError as error:
        print(f"FAIL flow settings: {error}")
        outcomes.append(("FAIL", "flow settings"))
        settings = None
    floorplan = Loader(arguments.floorplan)
    placed = Loader(arguments.placed)

    run("utilization", check_utilization, floorplan, settings)
    run("keep-out", check_keepout, placed, settings)
    run("outline", check_outline, placed, settings)
    run("pins", check_pins, placed)
    run("macros", check_macros, placed, settings)
    run("routing", check_routing, placed, settings)
    if arguments.chains:
        run("chains", check_chains, placed, arguments.chains)
    else:
        record("SKIP", "chains", "not stitched yet")

    failed = [name for status, name in outcomes if status == "FAIL"]
    skipped = [name for status, name in outcomes if status == "SKIP"]
    passed = [name for status, name in outcomes if status == "PASS"]
    print(f"{len(passed)} passed, {len(failed)} failed, {len(skipped)} not run"
          + (f" ({', '.join(skipped)})" if skipped else ""))
    print("CHECK FAIL" if failed else "CHECK PASS", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
