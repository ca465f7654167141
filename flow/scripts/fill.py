import re

import pya

# LAYERS
ACTIV, GATPOLY, CONT, NWELL, TRANS = (1, 0), (5, 0), (6, 0), (31, 0), (26, 0)
EDGE_SEAL = (39, 0)
METAL2 = (10, 0)
NO_METAL_FILL = (160, 0)
FILLER, NO_FILL = 22, 23

# Tile size, tile pitch and clearance to drawn shapes, in um, whether the
# layer is filled over the SRAMs, and whether the gaps left between the tiles
# are filled as well. Metal tiles come in several sizes, the smaller ones
# taking the gaps between wires that the larger ones leave. The SRAMs use
# Metal1 to Metal4 inside, so only Metal5 and the top metals are filled over
# them. Metal2 and Metal3 need the gaps too, to reach 35% over the die and 25%
# in every 800 um window.
METALS = {
    "Metal1": (8, [(4.0, 5.0), (1.0, 1.6)], 0.42, False, False),
    "Metal2": (10, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.6)], 0.5, False, True),
    "Metal3": (30, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.6)], 0.5, False, True),
    "Metal4": (50, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.6)], 0.5, False, False),
    "Metal5": (67, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.6)], 0.5, True, False),
    "TopMetal1": (126, [(6.0, 9.05)], 3.05, True, False),
    "TopMetal2": (134, [(6.0, 9.05)], 3.05, True, False),
}

# Around the keep-out, which holds no metal, the 800 um windows fall below
# 25% Metal2 with the usual tiles. Within this distance of it Metal2 starts
# with tiles 4.4 um wide at the 0.6 um fill spacing and leaves the rest to the
# gap fill. The smaller tiles are skipped there, because the gap fill covers a
# channel between wires at its full width, while the squares on their fixed
# grid cover it only in part and their spacing cuts up the remainder.
DENSE_REACH = 800.0
DENSE_LAYERS = {"Metal2": (4.4, 5.0)}

# Gap fill is cut into pieces of at most 4.4 um, under the 5 um limit, with
# the 0.6 um spacing of the small tiles, and keeps the 1 um minimum width.
GAP_PIECE = 4.4
GAP_SPACING = 0.6
MINIMUM_WIDTH = 1.0

# Filler cells leave Metal1 free between the rails of a row, where a row of
# 2.0 um tiles fits with the rule clearance of 0.42 um. This row follows the
# large tiles.
ROW_TILE = (2.0, 2.6, 3.78)

# Metal exit length from dfpad
PAD_EXIT = 7.0

# GatPoly fill covers each Activ tile with an end cap of 0.2 um and keeps the
# 0.8 um fill spacing, so the two share one grid.
ACTIV_TILE = (3.4, 4.6)
GATPOLY_CAP = 0.2

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Macros and pads are kept clear of fill as a whole, so their contents are
# never read. That leaves the standard cells, the I/O fillers and the routing.
# The widest I/O filler is over 50 um wide as well. It holds no Metal2 and is
# read and filled like the narrower ones, because the pad ring takes a quarter
# of the density windows along the die edge.
block_cells = [
    instance.cell_index
    for instance in top.each_inst()
    if instance.cell.bbox().width() > um(50) and not instance.cell.name.startswith("sg13g2_Filler")
]


def flat(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(block_cells)
    return pya.Region(shapes)


def tiles(area, layer, size, pitch, pitch_y=None, origin=(0, 0)):
    """Square tiles on a grid, each wholly inside the area."""
    pitch_y = pitch_y or pitch
    tile = layout.create_cell("FILL_TILE")
    tile_index = tile.cell_index()
    tile.shapes(layer).insert(pya.Box(0, 0, um(size), um(size)))
    holder = layout.create_cell("FILL_HOLDER")
    holder.fill_region(
        area, tile_index, pya.Box(0, 0, um(size), um(size)),
        pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch_y)), pya.Point(*origin))
    # Flattening removes the tile cell too, unless no tile was placed.
    holder.flatten(True)
    placed = pya.Region(holder.shapes(layer))
    layout.delete_cell(holder.cell_index())
    if layout.is_valid_cell_index(tile_index):
        layout.delete_cell(tile_index)
    return placed


def density(region, boundary):
    return 100.0 * (region & boundary).area() / boundary.area()


def gaps(area, placed):
    """The area left over, cut into pieces and cleared of slivers."""
    half = um(MINIMUM_WIDTH / 2)
    rest = area.sized(-half).sized(half)
    box = rest.bbox()
    cuts = pya.Region()
    for x in range(box.left, box.right, um(GAP_PIECE + GAP_SPACING)):
        cuts.insert(pya.Box(x, box.bottom, x + um(GAP_SPACING), box.top))
    for y in range(box.bottom, box.top, um(GAP_PIECE + GAP_SPACING)):
        cuts.insert(pya.Box(box.left, y, box.right, y + um(GAP_SPACING)))
    pieces = (rest - cuts).sized(-half).sized(half)

    # Two parts of the area that only a sliver joins come out of the opening
    # closer than the spacing, and a step between two boxes can leave a
    # diagonal neck under the width. Pieces that either check flags are
    # dropped whole.
    flagged = pieces.width_check(um(MINIMUM_WIDTH)).polygons(1)
    flagged += (pieces + placed).space_check(um(GAP_SPACING)).polygons(1)
    return pieces.not_interacting(flagged)


# SEAL RING
seal = pya.Layout()
seal.read(seal_ring)
seal_shapes = pya.Region()
for index in seal.layer_indexes():
    shapes = pya.Region(seal.top_cell().begin_shapes_rec(index))
    top.shapes(layout.layer(seal.get_info(index))).insert(shapes)
    info = seal.get_info(index)
    if (info.layer, info.datatype) in (ACTIV, GATPOLY):
        seal_shapes += shapes
seal_shapes.merge()

inside = flat(*EDGE_SEAL).holes()

# BOND PAD TABS
# Each bond pad overlaps the 3 um pin strip at its pad's outer edge. The
# Metal2 of some pads runs 1.1 um past one end of the strip and leaves dfpad
# there, so a tab continues it to the 7 um exit length (Pad.fR).
metal2 = layout.layer(*METAL2)
bond_pads = [instance for instance in top.each_inst() if instance.cell.name.startswith("bondpad")]
pad_cells = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
for bond in bond_pads:
    for pad in pad_cells:
        band = bond.bbox() & pad.bbox()
        if band.empty() or band.area() == 0:
            continue
        pad_metal2 = pya.Region(pad.cell.begin_shapes_rec(metal2)).transformed(pad.trans)
        if band.width() > band.height():
            ends = [pya.Box(band.left - um(PAD_EXIT), band.bottom, band.left, band.top),
                    pya.Box(band.right, band.bottom, band.right + um(PAD_EXIT), band.top)]
        else:
            ends = [pya.Box(band.left, band.bottom - um(PAD_EXIT), band.right, band.bottom),
                    pya.Box(band.left, band.top, band.right, band.top + um(PAD_EXIT))]
        for tab in ends:
            if not (pad_metal2 & pya.Region(tab)).is_empty():
                top.shapes(metal2).insert(tab)

# The keep-out is the database's hard placement blockage. The rows start at
# the lowest row origin.
keepout_region = pya.Region()
row_y = None
with open(def_file) as stream:
    units = 1000
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.match(r"\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            x1, y1, x2, y2 = (um(int(value) / units) for value in found.groups())
            keepout_region.insert(pya.Box(x1, y1, x2, y2))
        if line.startswith("ROW "):
            y = um(int(line.split()[4]) / units)
            row_y = y if row_y is None else min(row_y, y)

# Fill stays out of the keep-out, which the analog group takes at chip
# assembly, and out of macros and pads, whose layout brings its own density.
pads = pya.Region()
srams = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell_index in block_cells:
        if instance.cell.name.startswith("RM_IHPSG13"):
            srams.insert(instance.bbox())
        else:
            pads.insert(instance.bbox())
cells.merge()
no_metal = flat(*TRANS).sized(um(1.0)) + flat(*NO_METAL_FILL) + keepout_region + pads.sized(um(1.0))

# METAL FILL
for name, (layer, sizes, clearance, over_srams, fill_gaps) in METALS.items():
    drawn = flat(layer) + flat(layer, 2)
    # Pad metal is never read, so the pad outlines keep the layer's clearance,
    # which is 3 um on the top metals.
    area = inside - drawn.sized(um(clearance)) - pads.sized(um(clearance)) - flat(layer, NO_FILL) - no_metal
    if not over_srams:
        area -= srams.sized(um(clearance))
    area.merge()
    before = density(drawn, inside)
    fill = pya.Region()
    filler = layout.layer(layer, FILLER)
    reach = pya.Region()
    if name in DENSE_LAYERS:
        size, pitch = DENSE_LAYERS[name]
        reach = keepout_region.sized(um(DENSE_REACH))
        placed = tiles(area & reach, filler, size, pitch)
        fill += placed
        area -= placed.sized(um(pitch - size))
    for index, (size, pitch) in enumerate(sizes):
        placed = tiles(area - reach, filler, size, pitch)
        fill += placed
        area -= placed.sized(um(pitch - size))
        if name == "Metal1" and index == 0:
            size, pitch, pitch_y = ROW_TILE
            placed = tiles(area, filler, size, pitch, pitch_y, (0, row_y + um((pitch_y - size) / 2)))
            fill += placed
            area -= placed.sized(um(clearance))
    if fill_gaps:
        fill += gaps(area, fill)
    top.shapes(filler).insert(fill)
    print(f"{name}: {before:.1f}% drawn outside macros and pads, {density(drawn + fill, inside):.1f}% with {fill.count()} fill tiles")

# ACTIV AND GATPOLY FILL
# No device layer may lie over a cell, so this fill keeps clear of every cell
# outline, which also keeps it clear of every drawn device and well. Activ and
# GatPoly fill do cover the keep-out, since without it the 800 um windows
# around the keep-out fall below 25% Activ. The analog group's layout takes
# their place at chip assembly.
# The seal ring's corners hold Activ inside its edge, so the fill keeps the
# 1.1 um GatPoly fill clearance (GFil.d) from the ring's Activ and GatPoly.
area = inside - cells.sized(um(1.5)) - flat(ACTIV[0], NO_FILL) - flat(GATPOLY[0], NO_FILL)
area -= seal_shapes.sized(um(1.2 + GATPOLY_CAP))
area.merge()
activ = tiles(area, layout.layer(ACTIV[0], FILLER), *ACTIV_TILE)
gatpoly = activ.sized(um(GATPOLY_CAP))
top.shapes(layout.layer(ACTIV[0], FILLER)).insert(activ)
top.shapes(layout.layer(GATPOLY[0], FILLER)).insert(gatpoly)
print(f"Activ and GatPoly: {activ.count()} fill tiles, {density(activ, inside):.1f}% and {density(gatpoly, inside):.1f}% of the die")

layout.write(output)
