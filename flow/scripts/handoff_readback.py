import os

import pya

# Seal ring and fill are shapes of the top cell, on the kit's EdgeSeal layer
# and on the filler datatype of each filled layer.
EDGE_SEAL = (39, 0)
FILLER = 22
FILLED = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
          "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def verdict(result, detail):
    print(f"READBACK {os.path.basename(gds)} {result} {detail}")


def top_shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else cell.shapes(index).size()


def check():
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    if names != [top]:
        return "FAIL", f"top cells {', '.join(names) or 'none'}, want {top}"
    cell = tops[0]
    box = cell.dbbox()
    want = pya.DBox(*[float(value) for value in die.split()])
    if box != want:
        return "FAIL", f"top cell {top} spans {box}, the die {want}"
    faults = []
    if top_shapes(layout, cell, *EDGE_SEAL) == 0:
        faults.append("no seal ring (EdgeSeal)")
    empty = [name for name, layer in FILLED.items() if top_shapes(layout, cell, layer, FILLER) == 0]
    if empty:
        faults.append("no fill on " + ", ".join(empty))
    if faults:
        return "FAIL", "; ".join(faults)
    fill = sum(top_shapes(layout, cell, layer, FILLER) for layer in FILLED.values())
    return "PASS", (f"top cell {top}, {box.width():g} x {box.height():g} um as the die, "
                    f"{layout.cells()} cells, seal ring and {fill} fill shapes")


try:
    verdict(*check())
except Exception as error:
    verdict("FAIL", f"KLayout stopped: {error}")
