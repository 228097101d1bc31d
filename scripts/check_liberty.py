"""Time boundary paths through the Liberty views in a wrapper and flat on the routed database.

Run as: python3 scripts/check_liberty.py LIBERTY MIN_LIBERTY SDC DATABASE SPEF --corner CORNER [--out DIR]
[--fault FAULT]
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 5.0
SESSION_SECONDS = 1800
PORTS = {
    "binner": ["bin_valid[0]", "bin_valid[1]", "bin_rec0[95]", "bin_rec0[0]", "bin_rec1[93]", "bin_rec1[0]", "bin_ready"],
    "command processor": ["cp_flush_req", "cp_status[0]", "cp_status[7]"],
    "AXI inputs": ["axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[1]"],
    "AXI outputs": ["axi_awvalid", "axi_awaddr[39]", "axi_awlen[0]", "axi_wvalid", "axi_wdata[0]", "axi_wdata[127]",
                    "axi_wstrb[15]", "axi_wlast", "axi_bready"],
}
FAULTS = {
    "remove": "the setup arc of bin_valid[0] is removed",
    "scale": "the clock-to-output delays of bin_ready are scaled by 1.25",
    "late-hold": "the early clock-to-output delays of bin_ready are replaced by the late ones",
}
KIT_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}

# Both sides take the port budgets of the hand-off constraints, where they are plain
# numbers, and no derates, because write_timing_model leaves the derates out of the arcs.
# The wrapper reads the max library for setup and the min library for hold.
# The clocks are kept apart as in sign-off, where every crossing goes through the FIFO.
SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
                "set_input_delay", "set_output_delay", "set_load")
CLOCK_GROUPS = "set_clock_groups -asynchronous -group gclk -group fclk"

REPORT = """
proc report_slacks {label ports} {
  foreach port $ports {
    foreach side {max min} {
      set slack [get_property [get_ports $port] slack_$side]
      puts "SLACK $label $port $side [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : "none"}]"
    }
  }
}
"""

DERATES = """
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
"""


class Failure(Exception):
    pass


def kit_libraries(corner):
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    # The releases that the platform reads. The kit also holds a newer SIMPLE_RVT_FF file.
    releases = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
                "SIMPLE": "211120.lib.gz"}
    files = [folder / f"asap7sc7p5t_{group}_{threshold}_{KIT_CORNERS[corner]}_nldm_{release}"
             for group, release in releases.items() for threshold in ("LVT", "RVT", "SLVT")]
    files += [folder / "fakeram_256x128.lib", folder / "fakeregfile_128x64.lib"]
    if not all(path.is_file() for path in files):
        raise Failure(f"the kit's {KIT_CORNERS[corner]} Liberty files are not all in {folder}")
    return files


# LIBERTY TEXT
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Failure(f"unbalanced group at character {start}")


def pin_group(text, name):
    found = re.search(r'\bpin\("' + re.escape(name) + r'"\)\s*\{', text)
    if found is None:
        raise Failure(f"no pin {name} in the Liberty view")
    return found.start(), group_end(text, found.start())


def make_fault(text, early, fault):
    if fault == "late-hold":
        start, end = pin_group(text, "bin_ready")
        early_start, early_end = pin_group(early, "bin_ready")
        if early[early_start:early_end] == text[start:end]:
            raise Failure("bin_ready has the same clock-to-output delays in both libraries")
        return text, early[:early_start] + text[start:end] + early[early_end:]
    if fault == "remove":
        start, end = pin_group(text, "bin_valid[0]")
        for timing in re.finditer(r"timing\(\)\s*\{", text[start:end]):
            first = start + timing.start()
            last = group_end(text, first)
            if "timing_type : setup_rising;" in text[first:last]:
                return text[:first] + text[last:], early
        raise Failure("bin_valid[0] has no setup arc to remove")
    start, end = pin_group(text, "bin_ready")
    scaled = lambda values: 'values("' + ",".join(f"{float(value) * 1.25:.5f}" for value in values.group(1).split(",")) + '")'
    body = re.sub(r"cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*\}",
                  lambda table: re.sub(r'values\("([^"]*)"\)', scaled, table.group()), text[start:end])
    if body == text[start:end]:
        raise Failure("bin_ready has no clock-to-output table to scale")
    return text[:start] + body + text[end:], early


def wrapper(text):
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("?(\w+)"?\)\s*\{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports, depth = [], 0
    for line in text.splitlines():
        stripped = line.strip()
        header = re.match(r'(pin|bus)\("?([^")]+)"?\)\s*\{', stripped)
        if header and depth == 2:
            ports.append({"name": header.group(2), "type": None, "direction": None})
        elif depth == 3 and ports:
            attribute = re.match(r"(direction|bus_type) : (\w+);", stripped)
            if attribute:
                ports[-1]["type" if attribute.group(1) == "bus_type" else "direction"] = attribute.group(2)
        depth += line.count("{") - line.count("}")
    if not ports:
        raise Failure("no ports in the Liberty view")
    lines = [f"module bergamot_psw_wrapper ({', '.join(port['name'] for port in ports)});"]
    for port in ports:
        bus = f"[{widths[port['type']][0]}:{widths[port['type']][1]}] " if port["type"] else ""
        lines.append(f"  {port['direction'] or 'input'} {bus}{port['name']};")
    lines.append("  bergamot_psw u_block (" + ", ".join(f".{port['name']}({port['name']})" for port in ports) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# SESSIONS
def constraints(path, free):
    lines = [line for line in Path(path).read_text().splitlines() if line.startswith(SDC_COMMANDS)
             and not any(line.startswith("set_case_analysis") and line.endswith(f"{{{port}}}]") for port in free)]
    if any("reference_pin" in line for line in lines) or not any(line.startswith("set_input_delay") for line in lines):
        raise Failure(f"{path} has no plain port budgets")
    return "\n".join(lines + [CLOCK_GROUPS])


def run_session(name, tool, script, out):
    path = out / f"{name}.tcl"
    path.write_text(script)
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run([tool, "-no_init", "-no_splash", "-exit", str(path)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the {name} session ran past {SESSION_SECONDS} s, see {log}")
    text = log.read_text()
    if status or "CHECK DONE" not in text:
        raise Failure(f"the {name} session failed with status {status}, see {log}")
    slacks = {}
    for label, port, side, value in re.findall(r"^SLACK (\S+) (\S+) (max|min) (\S+)$", text, flags=re.M):
        slacks[(label, port, side)] = None if value == "none" else float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("min_liberty", help="the early library beside it")
    parser.add_argument("sdc", help="the hand-off constraints of the same mode and corner")
    parser.add_argument("database")
    parser.add_argument("spef")
    parser.add_argument("--corner", choices=sorted(KIT_CORNERS), required=True)
    parser.add_argument("--out", default="build/views_check/liberty")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--free", action="append", default=[], metavar="PORT",
                        help="a port whose case analysis both sides leave out, as the view was written")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    ports = [port for group in PORTS.values() for port in group]
    names = "{" + " ".join(ports) + "}"

    results = []
    try:
        text = Path(arguments.liberty).read_text()
        early = Path(arguments.min_liberty).read_text()
        if arguments.fault:
            text, early = make_fault(text, early, arguments.fault)
            print(f"check_liberty: fault {arguments.fault}: {FAULTS[arguments.fault]}")
        model = out / "model.lib"
        model.write_text(text)
        early_model = out / "model_min.lib"
        early_model.write_text(early)
        (out / "wrapper.v").write_text(wrapper(text))

        budgets = constraints(arguments.sdc, arguments.free)
        flat = run_session("flat", "openroad", "\n".join(
            ["set_thread_count 4"] + [f"read_liberty {path}" for path in kit_libraries(arguments.corner)]
            + [f"read_db {Path(arguments.database).resolve()}", f"read_spef {Path(arguments.spef).resolve()}",
               budgets, REPORT, f"report_slacks flat {names}", DERATES, f"report_slacks derated {names}",
               "puts {CHECK DONE}"]), out)
        model_slacks = run_session("model", "sta", "\n".join(
            [f"read_liberty -max {model}", f"read_liberty -min {early_model}", f"read_verilog {out / 'wrapper.v'}",
             "link_design bergamot_psw_wrapper",
             budgets, REPORT, f"report_slacks model {names}", "puts {CHECK DONE}"]), out)
        slacks = {**flat, **model_slacks}

        print(f"check_liberty: {arguments.liberty} (setup) and {arguments.min_liberty} (hold) against"
              f" {arguments.database} with {arguments.spef} at {KIT_CORNERS[arguments.corner]},"
              f" budgets of {arguments.sdc}")
        print(f"{'':5} {'port':<15} {'check':<6} {'flat':>8} {'Liberty':>8} {'diff':>7} {'flat with derates':>18}")
        for group, members in PORTS.items():
            print(f"# {group}")
            for port in members:
                for side, check in (("max", "setup"), ("min", "hold")):
                    values = [slacks.get((label, port, side)) for label in ("flat", "model", "derated")]
                    passed = None not in values[:2] and abs(values[1] - values[0]) <= TOLERANCE_PS
                    results.append(passed)
                    shown = ["none" if value is None else f"{value:.1f}" for value in values]
                    difference = f"{values[1] - values[0]:+.1f}" if None not in values[:2] else "-"
                    print(f"{'PASS' if passed else 'FAIL'}  {port:<15} {check:<6} {shown[0]:>8} {shown[1]:>8}"
                          f" {difference:>7} {shown[2]:>18}")
    except (OSError, Failure) as failure:
        print(f"check_liberty FAIL: {failure}")
        results.append(False)
    failed = results.count(False)
    print(f"check_liberty: {len(results) - failed} passed, {failed} failed, tolerance {TOLERANCE_PS:g} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
