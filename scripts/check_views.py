"""Read back the hand-off LEF and GDS of Bergamot-PSW against the floorplan.

Run as: $PYTHON_EXE scripts/check_views.py VIEWS_DIR FLOORPLAN.mk [--out DIR] [--fault FAULT]
Each check is printed, and any miss gives exit status 1. A fault writes a broken copy of
the LEF into --out and checks that copy instead.
"""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

DESIGN = "bergamot_psw"
WEST_PORTS = ("bin_", "cp_", "scan_", "gclk", "g_rst_n")
SOUTH_PORTS = ("axi_", "fclk", "f_rst_n")
PIN_LAYERS = {"west": "M4", "south": "M5"}
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 9)]
# The floorplan's notch obstructions, and so the free notch of the abstract, begin half a
# row (0.135 um) above the notch's south edge.
HALF_ROW_UM = 0.135
MACROS = {"fakeram_256x128": 8, "fakeregfile_128x64": 2}
DRAWN = {f"M{level}": (layer, 0) for level, layer in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), 1)}
DRAWN.update({f"V{level}": (layer, 0) for level, layer in enumerate((18, 21, 25, 35, 45, 55, 65, 75, 85))})
PINS = {"M4": (40, 251), "M5": (50, 251), "M9": (90, 251)}
LABELS = {"M4": (40, 2), "M5": (50, 2), "M9": (90, 2)}
DIE_LAYER = (235, 0)
FAULTS = ("north-pin", "notch-obstruction")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None, "foreign": None}
    pin, layer, section = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "FOREIGN":
            macro["foreign"] = words[1:]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = macro["pins"].setdefault(words[1], {"use": None, "shapes": []})
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if len(box) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{path}:{number}: {keyword} is not read by this check")
    return macro


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def region_of(boxes, unit):
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*(round(value / unit) for value in box)))
    return region.merged()


def check_lef(macro, ports, die, notch):
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"] or (0, 0)
    check("lef macro", macro.get("name") == DESIGN and macro["class"] == "BLOCK"
          and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
          f"MACRO {macro.get('name')} CLASS {macro['class']} SIZE {size[0]} BY {size[1]} against the die"
          f" {width:.3f} x {height:.3f} um")

    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing, extra = sorted(ports - signals), sorted(signals - ports)
    check("lef pins", not missing and not extra and bool(ports),
          f"{len(signals)} signal pins against {len(ports)} ports of the netlist"
          + (f", missing {missing[:4]}" if missing else "") + (f", not in the netlist {extra[:4]}" if extra else ""))

    misplaced, wrong_layer, sides = [], [], {"west": 0, "south": 0}
    for name in sorted(signals):
        side = "west" if name.startswith(WEST_PORTS) else "south" if name.startswith(SOUTH_PORTS) else None
        for layer, box in macro["pins"][name]["shapes"]:
            edge = "west" if box[0] == die[0] else "south" if box[1] == die[1] else \
                "east" if box[2] == die[2] else "north" if box[3] == die[3] else "inside"
            if edge != side or overlaps(box, notch):
                misplaced.append(f"{name} on the {edge} edge")
            elif layer != PIN_LAYERS[edge]:
                wrong_layer.append(f"{name} on {layer}")
            else:
                sides[edge] += 1
        if not macro["pins"][name]["shapes"]:
            misplaced.append(f"{name} has no shape")
    check("lef pin sides", not misplaced, f"{sides['west']} shapes on the west edge, {sides['south']} on the south edge,"
          f" {len(misplaced)} elsewhere {misplaced[:4]}")
    check("lef pin layers", not wrong_layer,
          f"west pins on M4 and south pins on M5, {len(wrong_layer)} on other layers {wrong_layer[:4]}")
    supply_layers = sorted({layer for pin in supplies.values() for layer, _ in pin["shapes"]})
    check("lef supply pins", sorted(supplies) == ["VDD", "VSS"] and supply_layers == ["M9"],
          f"{sorted(supplies)} on {supply_layers}")

    in_notch = [f"{layer} obstruction {box}" for layer, boxes in macro["obstructions"].items()
                for box in boxes if overlaps(box, notch)]
    in_notch += [f"{name} on {layer}" for name, pin in macro["pins"].items()
                 for layer, box in pin["shapes"] if overlaps(box, notch)]
    check("lef notch free", not in_notch, f"{len(in_notch)} shapes above ({notch[0]:.3f}, {notch[1]:.3f}) {in_notch[:3]}")

    unit = 0.001
    outline = region_of([die], unit) - region_of([notch], unit)
    open_layers = []
    for layer in SIGNAL_LAYERS:
        uncovered = outline - region_of(macro["obstructions"].get(layer, []), unit)
        if not uncovered.is_empty():
            open_layers.append(f"{layer} {uncovered.area() * unit * unit:.1f} um2")
    check("lef L obstructed", not open_layers, f"M1 to M8 obstructed over the L ({outline.area() * unit * unit:.1f} um2)"
          + (f", open on {open_layers}" if open_layers else ""))


# GDS
def check_gds(path, macro, die, notch, outline_notch, kit_layers):
    layout = kdb.Layout()
    layout.read(str(path))
    unit = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    check("gds top cell", tops == [DESIGN], f"top cells {tops}, {unit * 1000:g} nm a unit")
    if tops != [DESIGN]:
        return
    top = layout.top_cell()

    box = top.dbbox()
    die_index = layout.find_layer(*DIE_LAYER)
    die_shapes = [shape.dbbox() for shape in top.shapes(die_index).each()] if die_index is not None else []
    expected = kdb.DBox(*die)
    check("gds outline", box == expected and die_shapes == [expected],
          f"top cell {box}, die area on {DIE_LAYER[0]}/{DIE_LAYER[1]} {[str(shape) for shape in die_shapes]},"
          f" die {expected}")

    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            present[(info.layer, info.datatype)] = count
    print("INFO gds layers: " + ", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in sorted(present.items())))
    foreign = sorted(layer for layer in present if layer not in kit_layers)
    absent = sorted(name for name, layer in {**DRAWN, **{f"{n} pin": l for n, l in PINS.items()},
                                              **{f"{n} label": l for n, l in LABELS.items()}}.items()
                    if layer not in present)
    check("gds layers", not foreign and not absent,
          f"{len(present)} layers, {len(foreign)} outside the kit {foreign[:4]}, missing {absent[:4]}")

    labels = {}
    for name, layer in LABELS.items():
        index = layout.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, set()).add(name)
    unlabelled = [name for name, pin in macro["pins"].items()
                  if not {layer for layer, _ in pin["shapes"]} & labels.get(name, set())]
    check("gds labels", not unlabelled, f"{len(macro['pins']) - len(unlabelled)} of {len(macro['pins'])} LEF pins"
          f" have a text on their layer {unlabelled[:4]}")

    counts, contents = {}, {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in MACROS:
            counts[name] = counts.get(name, 0) + instance.size()
            cell = layout.cell(instance.cell_index)
            contents[name] = sum(cell.shapes(index).size() for index in layout.layer_indexes()) + cell.child_cells()
    check("gds macros", counts == MACROS, f"instances {counts} against {MACROS}")
    for name, shapes in sorted(contents.items()):
        print(f"INFO gds macro {name}: {'an empty cell (abstract view only)' if shapes == 0 else f'{shapes} shapes'}")

    # The top row's rails and gate shapes cross the notch's south edge by a few
    # nanometres, inside the half row that the abstract keeps, so the free notch is the
    # abstract's.
    inside, edge = [], kdb.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            continue
        for area, found in ((notch, inside), (outline_notch, None)):
            shapes = top.begin_shapes_rec_overlapping(index, kdb.Box(*(round(value / unit) for value in area)))
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if found is None:
                    edge += box
                else:
                    found.append(f"{info.layer}/{info.datatype} at {box.to_dtype(unit)}")
                    break
                shapes.next()
    check("gds notch empty", not inside, f"{len(inside)} layers with shapes above ({notch[0]:.3f}, {notch[1]:.3f})"
          f" {inside[:3]}")
    if not edge.empty():
        print(f"INFO gds notch edge: shapes across the notch's south edge ({outline_notch[1]:.3f}) reach"
              f" y = {edge.top * unit:.3f}")


# FAULTS
def make_fault(lef, fault, out):
    text = Path(lef).read_text()
    if fault == "north-pin":
        pin = re.search(r"(  PIN gclk\n.*?RECT)\s+(\S+) (\S+) (\S+) (\S+) ;", text, flags=re.S)
        size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
        x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
        height = float(size.group(2))
        rect = f"{pin.group(1)}  {x0 + 20:g} {height - (x1 - x0):g} {x0 + 20 + (y1 - y0):g} {height:g} ;"
        text = text[:pin.start()] + rect.replace("LAYER M4", "LAYER M5") + text[pin.end():]
        detail = "gclk moved to the north edge on M5"
    else:
        obs = text.index("  OBS\n") + len("  OBS\n")
        text = text[:obs] + "    LAYER M3 ;\n     RECT  200 120 210 130 ;\n" + text[obs:]
        detail = "an M3 obstruction of 10 x 10 um inside the notch"
    broken = Path(out) / f"{DESIGN}_{fault}.lef"
    broken.write_text(text)
    print(f"check_views: fault {fault}: {detail}, in {broken}")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("floorplan", help="floorplan.mk written by flow/size_floorplan.py")
    parser.add_argument("--out", default="build/views_check")
    parser.add_argument("--fault", choices=FAULTS)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    lef, gds, netlist = (views / f"{DESIGN}{suffix}" for suffix in (".lef", ".gds", ".v"))
    properties = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    try:
        floorplan = make_settings(arguments.floorplan)
        die = tuple(float(value) for value in floorplan["DIE_AREA"].split())
        notch_core = tuple(float(value) for value in floorplan["NOTCH_AREA"].split())
        notch = (notch_core[0], notch_core[1] + HALF_ROW_UM, die[2], die[3])
        kit_layers = {tuple(map(int, found)) for found in re.findall(r"<source>(\d+)/(\d+)@", properties.read_text())}
        if arguments.fault:
            lef = make_fault(lef, arguments.fault, arguments.out)
        ports = set()
        for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                           netlist.read_text(), flags=re.M):
            for name in (part.strip() for part in names.split(",")):
                ports.update([f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name])
        print(f"check_views: {lef}, {gds}, die {die}, notch free above ({notch[0]}, {notch[1]})")
        macro = read_lef(lef)
        check_lef(macro, ports, die, notch)
        check_gds(gds, macro, die, notch, (notch_core[0], notch_core[1], die[2], die[3]), kit_layers)
    except (OSError, KeyError, ValueError, AttributeError, RuntimeError) as error:
        check("read", False, f"{type(error).__name__}: {error}")
    failed = results.count(False)
    print(f"check_views: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
