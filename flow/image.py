import argparse
import array
import os
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef"]
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
ROUTING = [("M2", 0xcfc6b2), ("M3", 0xbac9dd), ("M4", 0xc9d8b8), ("M5", 0xdcc0cc), ("M6", 0xb9d2cb),
           ("M7", 0xcdc1de)]

# Branch of a trunk cell or net, from its name, and its colour
BRANCHES = [
    ("root", r"^(clock_gclk_(root|stage|driver)|u_gclk_mux\.)", 0xd01c1c),
    ("cg_in", r"cg_in(\b|_)", 0xe07800),
    ("cg_ctx", r"cg_ctx", 0x1f5fd0),
    ("cg_lane", r"cg_lane", 0x16a34a),
    ("cg_tail", r"cg_tail", 0xa21caf),
    ("cg_wr", r"cg_wr", 0x0a8080),
    ("free-running", r"clock_gclk_free", 0x404040),
]
TRUNK_CELL = r"^(clock_gclk_|clock_cg_|u_gclk_mux\.u_mux$|cg_.*\.u_icg$)"

# Main view and inset: wire width and marker half-sizes in um
MAIN = {"wire": 0.9, "root": 2.4, "head": 2.0, "end": 1.3}
INSET = {"wire": 0.1, "root": 0.26, "head": 0.26, "end": 0.2}
INSET_SCALE = 6


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    outputs = set()
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and fields[1] == "OUTPUT" and pin:
                outputs.add((macro, pin))
    return outputs, sizes


def trunk_driver(pins, components, outputs):
    for inst, pin in pins:
        if re.match(TRUNK_CELL, inst) and inst in components and (components[inst][0], pin) in outputs:
            return inst
    return None


def read_def(path, outputs):
    rows = []
    components = {}
    connections = {}
    wires = {}
    section = None
    net = None
    routed = False
    driver = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for line in open(path):
        if line.startswith("ROW "):
            fields = line.split()
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            rows.append((x, y, x + count * step, y + 270))
            continue
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue

        if section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                components[unescape(name)] = (master, int(x), int(y), orient)

        elif section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = unescape(stripped.split()[1])
                connections[net] = []
                routed = False
                driver = None
            if net is None:
                continue
            if not routed and ("+ ROUTED" in stripped or stripped.startswith("NEW")):
                routed = True
                driver = trunk_driver(connections[net], components, outputs)
            if not routed:
                text = stripped.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                connections[net] += [(unescape(inst), pin) for inst, pin in pins]
            elif driver:
                # Only the trunk's nets keep their wires; vias and patches are left out.
                body = re.sub(r"RECT \([^)]*\)", "", stripped.split("ROUTED")[-1]).strip()
                if re.match(r"(NEW\s+)?M\d", body):
                    track = []
                    for x, y in point.findall(body):
                        x = track[-1][0] if x == "*" else int(x)
                        y = track[-1][1] if y == "*" else int(y)
                        track.append((x, y))
                    if len(track) > 1:
                        wires.setdefault(net, []).append(track)
            if stripped.endswith(";"):
                net = None
    return rows, components, connections, wires


def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes.get(master, (0.2, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / 1000, y / 1000, x / 1000 + width, y / 1000 + height)


def branch_of(name):
    for branch, pattern, _ in BRANCHES:
        if re.search(pattern, name):
            return branch
    return None


def role_of(name, master):
    if master.startswith("ICG"):
        return "gate"
    if branch_of(name) == "root":
        return "root"
    if re.search(r"(_end|_rep_\d+|_stage_\d+|_trim_\d+)$", name) or "_end_" in name:
        return "end"
    return "head"


def marker(role, x, y, half):
    if role == "head":
        return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y),
                            db.DPoint(x, y - half)])
    return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))


def trunk_regions(cells, nets, wires, sizes, scale):
    """Wires and markers of the trunk in um, keyed by kind and branch."""
    regions = {}

    def add(key, shape):
        regions.setdefault(key, []).append(shape)

    for net, driver in nets.items():
        branch = branch_of(net) or branch_of(driver)
        for track in wires.get(net, []):
            add(("wire", branch), db.DPath([db.DPoint(x / 1000, y / 1000) for x, y in track], scale["wire"]).polygon())
    for name, component in cells.items():
        role = role_of(name, component[0])
        box = cell_box(component, sizes)
        if role == "gate":
            add(("gate", None), db.DPolygon(box if scale is INSET else box.enlarged(0.9, 0.2)))
            continue
        centre = box.center()
        add(("marker", branch_of(name)), marker(role, centre.x, centre.y, scale[role]))
    return regions


def write_palette_png(pixels, path):
    """The view is drawn without antialiasing, so its few colours fit a palette exactly."""
    width, height = pixels.width(), pixels.height()
    values = array.array("I", pixels.to_bytes()[8:])
    colours = sorted({value & 0xffffff for value in values})
    if len(colours) > 256:
        raise SystemExit(f"image: {len(colours)} colours do not fit a palette")
    index = {colour: number for number, colour in enumerate(colours)}
    rows = b"".join(b"\0" + bytes(index[value & 0xffffff] for value in values[y * width:(y + 1) * width])
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    palette = b"".join(struct.pack(">BBB", colour >> 16, (colour >> 8) & 0xff, colour & 0xff) for colour in colours)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    return len(colours)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lef_paths = [os.path.join(PLATFORM, "lef", name) for name in LEFS]
    outputs, sizes = read_lef(lef_paths)
    rows, components, connections, wires = read_def(args.def_file, outputs)

    # TRUNK CELLS AND NETS
    cells = {name: value for name, value in components.items() if re.match(TRUNK_CELL, name)}
    nets = {}
    for net, pins in connections.items():
        driver = trunk_driver(pins, components, outputs)
        if driver:
            nets[net] = driver

    # ROUTED DESIGN
    # Special nets are not read, so the rails, the straps and the M8 and M9 grid stay out.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_net_names = False
    config.produce_inst_names = False
    config.produce_placement_blockages = False
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    config.warn_level = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    die = top.dbbox()
    to_dbu = db.CplxTrans(layout.dbu).inverted()

    def find(name):
        return next((index for index in layout.layer_indexes() if layout.get_info(index).name == name), None)

    def new_layer(number):
        return layout.layer(db.LayerInfo(1000 + number, 0))

    def insert(layer, shapes, transform=None):
        region = db.Region([shape.to_itype(layout.dbu) for shape in shapes])
        top.shapes(layer).insert(region.merged() if transform is None else region.merged().transformed(transform))

    # CORE, MACROS AND LABELS
    core_layer = new_layer(1)
    core = db.Region([db.Box(*row) for row in rows]).merged()
    top.shapes(core_layer).insert(core)
    macro_layer = new_layer(2)
    label_layer = new_layer(3)
    for name, component in components.items():
        if component[0] not in MACROS:
            continue
        box = cell_box(component, sizes)
        top.shapes(macro_layer).insert(box)
        bank = re.search(r"g_bank\[(\d)\]\.u_(context|tail)", name)
        half = re.search(r"u_data_(lo|hi)", name)
        label = f"{'ctx' if bank.group(2) == 'context' else 'tail'} {bank.group(1)}" if bank else half.group(1)
        text = db.DText(label, box.center().x, box.center().y)
        text.halign = db.HAlign.HAlignCenter
        top.shapes(label_layer).insert(text)
        if half and half.group(1) == "lo":
            text = db.DText("FIFO", box.right, box.top + 3)
            text.halign = db.HAlign.HAlignCenter
            top.shapes(label_layer).insert(text)

    # TRUNK
    wire_layers = {branch: new_layer(10 + index) for index, (branch, _, _) in enumerate(BRANCHES)}
    marker_layers = {branch: new_layer(30 + index) for index, (branch, _, _) in enumerate(BRANCHES)}
    gate_layer = new_layer(50)

    def layer_of(key):
        kind, branch = key
        return {"wire": wire_layers, "marker": marker_layers}[kind][branch] if branch else gate_layer

    for key, shapes in trunk_regions(cells, nets, wires, sizes, MAIN).items():
        insert(layer_of(key), shapes)

    # INSET
    # The gate column and the branch heads sit within a few microns of each other, so
    # they are drawn again, magnified, in the notch, which holds no cells.
    notch = db.DBox(die.right - 0.4 * die.width(), die.top - 0.45 * die.height(), die.right, die.top)
    window = db.DBox()
    for name, component in cells.items():
        if role_of(name, component[0]) in ("gate", "head") or name == "clock_gclk_driver":
            window += cell_box(component, sizes)
    window = window.enlarged(0.4, 0.4)
    scale = min(INSET_SCALE, (notch.width() - 60) / window.width(), (notch.height() - 20) / window.height())
    origin = db.DPoint(notch.right - 4 - scale * window.width(), notch.bottom + 8)
    magnify = db.DCplxTrans(scale, 0, False, origin - window.p1 * scale)
    magnify_dbu = to_dbu * magnify * to_dbu.inverted()
    clip = db.Region(to_dbu * window)
    frame_layer = new_layer(4)
    inset_cell_layer = new_layer(5)
    for name, _ in ROUTING:
        index = find(name)
        if index is not None:
            routing = db.Region(top.begin_shapes_rec_touching(index, window)) & clip
            top.shapes(index).insert(routing.transformed(magnify_dbu))
    for component in components.values():
        box = cell_box(component, sizes)
        if box.overlaps(window):
            top.shapes(inset_cell_layer).insert(magnify * (box & window))
    top.shapes(core_layer).insert((core & clip).transformed(magnify_dbu))
    for key, shapes in trunk_regions(cells, nets, wires, sizes, INSET).items():
        region = db.Region([shape.to_itype(layout.dbu) for shape in shapes]).merged() & clip
        top.shapes(layer_of(key)).insert(region.transformed(magnify_dbu))
    top.shapes(frame_layer).insert(window)
    top.shapes(frame_layer).insert(magnify * window)
    caption = db.DText(f"gate column, x{scale:.0f}", origin.x, origin.y + scale * window.height() + 1.5)
    top.shapes(label_layer).insert(caption)

    # LEGEND
    legend_layer = new_layer(6)
    left = notch.left + 6
    row_y = notch.top - 7
    entries = [("root, driver", "root"), ("clock gate", "gate"), ("branch head", "head"),
               ("repeater, end", "end")] + [(branch, "wire") for branch, _, _ in BRANCHES[1:]]
    for text, kind in entries:
        if kind == "wire":
            line = db.DPath([db.DPoint(left - 2, row_y), db.DPoint(left + 6, row_y)], MAIN["wire"])
            insert(wire_layers[text], [line.polygon()])
        elif kind == "gate":
            insert(gate_layer, [db.DPolygon(db.DBox(left + 0.2, row_y - 0.7, left + 3.8, row_y + 0.7))])
        else:
            layer = marker_layers["root" if kind == "root" else "free-running"]
            insert(layer, [marker(kind, left + 2, row_y, MAIN[kind])])
        top.shapes(legend_layer).insert(db.DText(text, left + 10, row_y - 1.2))
        row_y -= 6.2

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, colour, dither=0, frame=None, width=0):
        info = layout.get_info(layer)
        props = lay.LayerProperties()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour if frame is None else frame
        props.dither_pattern = dither
        props.width = width
        view.insert_layer(view.end_layers(), props)

    show(core_layer, 0xe2e2e2, frame=0x909090, width=1)
    for name, colour in ROUTING:
        index = find(name)
        if index is not None:
            show(index, colour)
    show(inset_cell_layer, 0xffffff, dither=1, frame=0xa0a0a0, width=1)
    show(macro_layer, 0xf6f6f6, frame=0x202020, width=2)
    # The tail branches are the longest bundle, so they go underneath.
    for branch, _, colour in sorted(BRANCHES, key=lambda entry: entry[0] != "cg_tail"):
        show(wire_layers[branch], colour)
    show(gate_layer, 0xffd21f, frame=0x000000, width=1)
    for branch, _, colour in BRANCHES:
        show(marker_layers[branch], colour, frame=0x000000, width=1)
    show(frame_layer, 0x000000, dither=1, frame=0x000000, width=1)
    show(label_layer, 0x000000)
    show(legend_layer, 0x000000)

    height = round(args.width * (die.height() + 4) / (die.width() + 4))
    view.zoom_box(die.enlarged(2, 2))
    colours = write_palette_png(view.get_pixels(args.width, height), args.png_file)
    print(f"image: {len(cells)} trunk cells, {len(nets)} trunk nets, "
          f"{sum(len(wires.get(net, [])) for net in nets)} wire segments, {colours} colours, {args.png_file}")


if __name__ == "__main__":
    main()
