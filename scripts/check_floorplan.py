"""Hold a placed Bergamot-PSW design and the flow settings to the floorplan and scan targets.

Run as: openroad -python scripts/check_floorplan.py DESIGN.odb|DESIGN.def FLOORPLAN.mk CONFIG.mk
A DEF is read over the kit's LEFs. Each check is printed, and any miss gives exit status 1.
"""
import os
import re
import sys

import odb

UTIL_TARGET = 54.0
UTIL_TOLERANCE = 2.0
CHANNEL_MIN_UM = 10.0
WEST_PORTS = ("bin_", "cp_", "scan_", "gclk", "g_rst_n")
SOUTH_PORTS = ("axi_", "fclk", "f_rst_n")
CHAIN_BUFFERS = ("BUF", "HB", "INV")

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


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        odb.read_lef(db, os.path.join(kit, "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef"):
            odb.read_lef(db, os.path.join(kit, name))
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"check_floorplan: no design in {path}")
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    db, block = load(sys.argv[1])
    floorplan = make_settings(sys.argv[2])
    config = make_settings(sys.argv[3])
    micron = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    die = box_of(block.getDieArea())
    notch = tuple(round(float(value) * micron) for value in floorplan["NOTCH_AREA"].split())
    notch_die = (notch[0], notch[1], die[2], die[3])
    rows = list(block.getRows())
    row_h = rows[0].getSite().getHeight()
    site_w = rows[0].getSite().getWidth()
    # A macro may stand up to one M4 pitch above its grid place, so that its pins lie on M4 tracks
    track_rise = round(0.048 * micron)

    # OUTLINE AND UTILISATION
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    check("outline", abs(core_w / core_h - 1.6) < 0.02
          and abs((notch[2] - notch[0]) / core_w - 0.40) < 0.01
          and abs((notch[3] - notch[1]) / core_h - 0.45) < 0.01
          and notch[2] == core[2] and notch[3] == core[3],
          f"core {core_w / micron:.2f} x {core_h / micron:.2f} um, notch {(notch[2] - notch[0]) / micron:.2f}"
          f" x {(notch[3] - notch[1]) / micron:.2f} um in the north-east corner")
    l_area = (core_w * core_h - (notch[2] - notch[0]) * (notch[3] - notch[1])) / micron ** 2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / micron ** 2
    cell_area = float(floorplan["FLOORPLAN_CELL_AREA"])
    util = 100 * (cell_area + macro_area) / l_area
    check("utilisation", abs(util - UTIL_TARGET) <= UTIL_TOLERANCE,
          f"synthesised cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 fill {util:.1f}% of the L"
          f" ({l_area:.0f} um2), target {UTIL_TARGET:.0f} +- {UTIL_TOLERANCE:.0f}")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() == "CORE") / micron ** 2
    print(f"INFO placed utilisation: {100 * (placed + macro_area) / l_area:.1f}% ({placed:.0f} um2 of cells and taps)")

    # NOTCH
    in_notch = [row.getName() for row in rows if overlaps(box_of(row.getBBox()), notch)]
    check("notch rows", not in_notch, f"{len(in_notch)} rows enter the notch")
    cells = [plain(inst.getName()) for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch)]
    check("notch cells", not cells, f"{len(cells)} cells in the notch {cells[:3]}")
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is None:
            continue
        box = box_of(shape)
        if box[0] <= notch[0] and box[1] <= notch[1] + row_h // 2 and box[2] >= notch_die[2] and box[3] >= notch_die[3]:
            covered.add(shape.getTechLayer().getName())
    missing = [name for name in routing if name not in covered]
    check("notch obstruction", not missing, f"obstructed on {len(covered & set(routing))} of {len(routing)} routing layers"
          + (f", open on {' '.join(missing)}" if missing else ""))
    blocked = any(box_of(blockage.getBBox()) == notch_die or
                  (blockage.getBBox().xMin() <= notch[0] and blockage.getBBox().yMin() <= notch[1])
                  for blockage in block.getBlockages())
    check("notch blockage", blocked, "placement blockage over the notch" if blocked else "no placement blockage over the notch")

    # PINS
    misplaced, wrong_layer = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = "west" if name.startswith(WEST_PORTS) else "south" if name.startswith(SOUTH_PORTS) else None
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                box = box_of(shape)
                edge = "west" if box[0] == die[0] else "south" if box[1] == die[1] else "other"
                if edge != side or overlaps(box, notch_die):
                    misplaced.append(f"{name} on {edge}")
                if shape.getTechLayer().getName() != {"west": "M4", "south": "M5"}.get(edge):
                    wrong_layer.append(name)
        if not bterm.getBPins():
            misplaced.append(f"{name} unplaced")
    check("pin sides", not misplaced, f"{len(misplaced)} pins off their edge {misplaced[:4]}")
    check("pin layers", not wrong_layer, f"{len(wrong_layer)} pins off M4 (west) or M5 (south) {wrong_layer[:4]}")
    gclk = block.findBTerm("gclk")
    if gclk and gclk.getBPins():
        y = box_of(gclk.getBPins()[0].getBBox())[1]
        middle = (die[1] + die[3]) / 2
        check("gclk entry", abs(y - middle) <= 2 * micron, f"gclk {abs(y - middle) / micron:.2f} um from the middle of the west edge")

    # MACROS
    macros = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    placed_boxes = {name: box_of(inst.getBBox()) for name, inst in macros.items()}
    problems = []
    for k in range(4):
        name = f"g_bank[{k}].u_context.u_sram.u_ram"
        inst, box = macros.get(name), placed_boxes.get(name)
        if inst is None:
            problems.append(f"{name} missing")
            continue
        if core[3] - box[3] >= row_h or box[2] > notch[0] or inst.getOrient() != "MY":
            problems.append(f"{name} not on the north edge of the west arm with pins east ({inst.getOrient()})")
        name = f"g_bank[{k}].u_tail.u_sram.u_ram"
        inst, box = macros.get(name), placed_boxes.get(name)
        if inst is None:
            problems.append(f"{name} missing")
            continue
        if not 0 <= box[1] - core[1] < track_rise or box[0] < notch[0] or box[3] > notch[1] \
                or inst.getOrient() != ("MY" if k % 2 == 0 else "R0"):
            problems.append(f"{name} not under the notch on the south edge, facing its pair ({inst.getOrient()})")
    for half in ("lo", "hi"):
        name = f"u_async_fifo.u_data_{half}.u_rf"
        inst, box = macros.get(name), placed_boxes.get(name)
        if inst is None:
            problems.append(f"{name} missing")
            continue
        centre = (box[0] + box[2]) / 2
        if not 0 <= box[1] - core[1] < track_rise or abs(centre - (core[0] + core[2]) / 2) > core_w / 4 \
                or inst.getOrient() != "R0":
            problems.append(f"{name} not south-centre with pins west ({inst.getOrient()})")
    for name, box in placed_boxes.items():
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} outside the core")
        if (box[0] - core[0]) % site_w or (box[1] - core[1]) % row_h >= track_rise:
            problems.append(f"{name} off the placement grid")
        for other, second in placed_boxes.items():
            if other > name and overlaps(box, second):
                problems.append(f"{name} overlaps {other}")
    # A macro's pin edge (west in R0, east in MY) needs a channel before the next macro.
    for name, inst in macros.items():
        box = placed_boxes[name]
        pins_east = inst.getOrient() == "MY"
        for other, second in placed_boxes.items():
            if other == name or second[3] <= box[1] or second[1] >= box[3]:
                continue
            gap = second[0] - box[2] if pins_east else box[0] - second[2]
            if 0 <= gap < CHANNEL_MIN_UM * micron:
                problems.append(f"{name} has {gap / micron:.2f} um in front of its pins")
    check("macros", not problems and len(macros) == 10, f"{len(macros)} macros, {len(problems)} misses {problems[:4]}")

    # SCAN CHAINS
    chains, chain_problems = trace_chains(block)
    if chains is None:
        check("scan chains", False, chain_problems[0])
    else:
        domains = [sorted(set(domain for _, domain in chain)) for chain in chains]
        mixed = [index for index, found in enumerate(domains) if len(found) != 1]
        check("scan chains", len(chains) == 8 and not chain_problems,
              f"{len(chains)} chains of {[len(chain) for chain in chains]} flops {chain_problems[:3]}")
        check("chain domains", not mixed and [d[0] for d in domains[:7]] == ["gclk"] * 7 and domains[7] == ["fclk"],
              f"chains 0 to 6 on {[d for d in domains[:7]]}, chain 7 on {domains[7] if len(domains) > 7 else None}")
        ends = [chain[-1][0] for chain in chains if chain and "stage0" in chain[-1][0]]
        check("chain ends", not ends, f"{len(ends)} chains end on a synchroniser's first stage {ends}")
        scanned = sum(len(chain) for chain in chains)
        flops = [inst for inst in block.getInsts() if re.match(r"(SDFH|DFFH)", inst.getMaster().getName())]
        plain_flops = [plain(inst.getName()) for inst in flops if inst.getMaster().getName().startswith("DFFH")]
        check("scan coverage", scanned == len(flops) and not plain_flops,
              f"{scanned} of {len(flops)} flops in chains, {len(plain_flops)} not swapped")

    # LAYERS
    top = config.get("MAX_ROUTING_LAYER")
    check("routing layers", top == "M7", f"MAX_ROUTING_LAYER = {top}")
    supply_pins = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_pins.update(shape.getTechLayer().getName() for shape in pin.getBoxes())
    strap_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer() is not None and wire.getDX() > 0 and wire.getDY() > 0:
                        strap_layers.add(wire.getTechLayer().getName())
    check("supply layers", supply_pins == {"M9"} and {"M8", "M9"} <= strap_layers and "M7" not in strap_layers,
          f"supply pins on {sorted(supply_pins)}, straps on {sorted(strap_layers)}")

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def clock_domain(inst):
    """gclk or fclk: the root clock mux that the flop's clock comes from."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        name = plain(source.getName())
        if name == "u_gclk_mux.u_mux":
            return "gclk"
        if name == "u_fclk_mux.u_mux":
            return "fclk"
        master = source.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not master.startswith(("ICG",) + CHAIN_BUFFERS) or source.findITerm(pin) is None:
            return None
        net = source.findITerm(pin).getNet()
    return None


def scan_loads(net):
    """SI pins and scan_out ports reached from a net, through buffers and inverters."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out"))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif master.startswith(CHAIN_BUFFERS):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None:
                    pending.append(output.getNet())
    return found


def trace_chains(block):
    chains, problems = [], []
    for index in range(8):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            return None, [f"scan_in[{index}] is missing or unconnected, so the chains are not stitched"]
        chain, loads = [], scan_loads(port.getNet())
        while True:
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {load.getName()}")
                break
            chain.append((plain(load.getName()), clock_domain(load)))
            if len(chain) > 100000:
                problems.append(f"chain {index} loops")
                break
            loads = scan_loads(load.findITerm("QN").getNet())
        chains.append(chain)
    return chains, problems


if __name__ == "__main__":
    main()
