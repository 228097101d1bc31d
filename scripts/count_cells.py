import argparse
import collections
import json
import re

# UNITS
# Module name, then the unit it is counted under
UNITS = [
    ("psw_parser", "input parser"),
    ("psw_context_bank", "context banks (4)"),
    ("psw_encoder_lane", "encoder lane"),
    ("psw_packer", "packer: fill offset, funnel, tail merge"),
    ("psw_tail_bank", "tail banks (4)"),
    ("psw_allocator", "allocator and flush"),
    ("psw_seal_queue", "seal queue (26 entries)"),
    ("psw_burst_builder", "burst builder"),
    ("psw_async_fifo", "two-clock FIFO: header FIFO, pointers, synchronisers"),
    ("psw_sync", "two-clock FIFO: header FIFO, pointers, synchronisers"),
    ("psw_axi_writer", "AXI writer"),
    ("psw_clock_gate", "clock gates, clock muxes, reset synchronisers, top"),
    ("psw_clock_mux", "clock gates, clock muxes, reset synchronisers, top"),
    ("psw_reset_sync", "clock gates, clock muxes, reset synchronisers, top"),
    ("bergamot_psw", "clock gates, clock muxes, reset synchronisers, top"),
    ("psw_sram_256x128", "SRAM and register-file wrappers"),
    ("psw_regfile_128x64", "SRAM and register-file wrappers"),
]
UNIT_OF = dict(UNITS)

# REGISTER GROUPS
# Unit and register name pattern, first match wins
GROUPS = [
    ("seal queue, 26 entries and pointers", "psw_seal_queue", r""),
    ("header FIFO, 32 entries", "psw_async_fifo", r"\.hdr_mem\b"),
    ("context eviction buffers (3 entries) and position queues (2 entries)", "psw_context_bank",
     r"\.(entry_|queue_|alloc_|fill_pointer|free_pointer|position_pick)"),
    ("tail eviction buffers (2 entries)", "psw_tail_bank", r"\.(entry_|alloc_pointer|free_pointer)"),
    ("open-bin registers and captured rows of the eight banks", "psw_context_bank", r"\.(open_|source_|scan_position)"),
    ("open-bin registers and captured rows of the eight banks", "psw_tail_bank", r"\.(open_|source_|row[89]\b)"),
    ("bank stage flags and capture control", "psw_context_bank", r""),
    ("bank stage flags and capture control", "psw_tail_bank", r""),
    ("encoder lane: slot pipeline, raw fields, delta and code", "psw_encoder_lane", r""),
    ("packer: C8 tests, funnel window, tail merge", "psw_packer", r""),
    ("skid buffer, C0 record and parser state", "psw_parser", r""),
    ("AXI prefetch and output registers", "psw_axi_writer", r""),
    ("allocator and flush state", "psw_allocator", r""),
    ("burst builder", "psw_burst_builder", r""),
    ("FIFO pointers, synchronisers and reset handshake", "psw_async_fifo", r""),
    ("FIFO pointers, synchronisers and reset handshake", "psw_sync", r""),
    ("FIFO pointers, synchronisers and reset handshake", "psw_reset_sync", r""),
]


def read_stat(path):
    """Local cell and flop counts of every module section in a yosys stat report."""
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = None if " " in header.group(1) else header.group(1)
            if name:
                modules[name] = collections.Counter()
            continue
        if name is None:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "cells":
            modules[name]["cells"] = int(fields[0])
        elif len(fields) == 3 and "DFF" in fields[2]:
            modules[name]["flops"] += int(fields[0])
    return modules


def module_base(name):
    return name.split("$")[0]


def read_flops(path, instances):
    """Unit and register name of every flop in the flat generic netlist."""
    top = json.load(open(path))["modules"]["bergamot_psw"]
    names = {}
    for net, entry in top["netnames"].items():
        rank = (not entry.get("hide_name", 0), net.count("."), -len(net))
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or rank > names[bit][0]):
                names[bit] = (rank, net)

    # Flops from a mapped memory have no source line, so their unit comes from the
    # instance path in their name.
    paths = sorted(instances, key=len, reverse=True)
    flops = []
    for cell in top["cells"].values():
        if "DFF" not in cell["type"]:
            continue
        pins = cell["connections"]
        register = names[(pins.get("Q") or pins.get("QN"))[0]][1]
        files = re.findall(r"(\w+)\.sv", cell.get("attributes", {}).get("src", ""))
        if files:
            module = files[0]
        else:
            plain = register.lstrip("$\\")
            module = next((instances[path] for path in paths if plain.startswith(path + ".")), "bergamot_psw")
        flops.append((module, register))
    return flops


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="synth_stat.txt of the synthesis with every module kept")
    parser.add_argument("flops", help="flat generic netlist in JSON, flops only")
    args = parser.parse_args()

    modules = read_stat(args.stat)
    cells = collections.Counter()
    flops_kept = collections.Counter()
    for name, counts in modules.items():
        unit = UNIT_OF[module_base(name)]
        cells[unit] += counts["cells"]
        flops_kept[unit] += counts["flops"]
    instances = {name.split("$", 1)[1].split(".", 1)[1]: module_base(name)
                 for name in modules if "$" in name}

    flat = read_flops(args.flops, instances)
    flops_flat = collections.Counter(UNIT_OF[module] for module, _ in flat)
    groups = collections.Counter()
    for module, register in flat:
        group = next(label for label, unit, pattern in GROUPS
                     if unit == module and re.search(pattern, register))
        groups[group] += 1

    units = list(dict.fromkeys(unit for _, unit in UNITS))
    rows = [[unit, f"{cells[unit]:,}", f"{flops_kept[unit]:,}", f"{flops_flat[unit]:,}"] for unit in units]
    rows.append(["total", f"{sum(cells.values()):,}", f"{sum(flops_kept.values()):,}",
                 f"{sum(flops_flat.values()):,}"])
    print(list_table("cells by unit", ["unit", "cells, modules kept", "flops, modules kept", "flops, flat"], rows))
    print()
    labels = list(dict.fromkeys(label for label, _, _ in GROUPS))
    rows = [[label, f"{groups[label]:,}"] for label in sorted(labels, key=lambda label: -groups[label])]
    rows.append(["total", f"{sum(groups.values()):,}"])
    print(list_table("flops by register group, flat", ["register group", "flops"], rows))


if __name__ == "__main__":
    main()
