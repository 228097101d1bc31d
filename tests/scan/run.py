#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
SIMULATION_SECONDS = 3600
FAULTS = {
    "cut": (3, "SI", ""),               # the middle link of chain 3 is left open
    "scan-enable": (5, "SE", "1'b0"),   # the middle flop of chain 5 never shifts
}


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        self.text = text
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise Failure(f"netlist: expected {wanted!r}, found {token!r} at token {self.position}")

    def bits(self):
        if self.peek() == "{":
            self.next()
            found = []
            while True:
                found += self.bits()
                if self.next() == "}":
                    return found
        name = self.next()
        if self.peek() != "[":
            return [name]
        self.next()
        high = int(self.next())
        low = high
        if self.peek() == ":":
            self.next()
            low = int(self.next())
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse(self):
        self.expect("module")
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                bus = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.expect(":")
                    low = int(self.next())
                    self.expect("]")
                    bus = range(min(high, low), max(high, low) + 1)
                while True:
                    name = self.next()
                    if token != "wire":
                        if bus:
                            self.ports.update({f"{name}[{index}]": token for index in bus})
                        else:
                            self.ports[name] = token
                    if self.next() == ";":
                        break
            elif token == "assign":
                targets = self.bits()
                self.expect("=")
                sources = self.bits()
                self.expect(";")
                for target, source in zip(targets, sources):
                    self.assigns.setdefault(source, []).append(target)
            else:
                name = self.next()
                pins = {}
                self.expect("(")
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = [] if self.peek() == ")" else self.bits()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (token, pins)


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^"}


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            files += sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
    if len(files) < len(LIBRARY_GROUPS) * len(THRESHOLDS):
        raise Failure(f"only {len(files)} SS Liberty files in {folder}")
    return files


def read_cells(wanted):
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        stack, cell, group = [], None, None
        with opener(path, "rt") as handle:
            for line in handle:
                bare = re.sub(r"\"[^\"]*\"", "", line)
                header = GROUP.match(line)
                opens = bare.count("{")
                stack += ["group"] * (opens - 1 if header else opens)
                if header:
                    kind, name = header.group(1), header.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = cells[name] = {"pins": {}, "ff": None, "storage": [], "attributes": {}}
                    elif cell is not None and len(stack) == 3:
                        group = None
                        if kind == "pin":
                            group = cell["pins"].setdefault(name, {})
                        elif kind == "ff":
                            group = cell["ff"] = {"vars": [part.strip() for part in name.split(",")]}
                        elif kind in ("latch", "statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                            cell["storage"].append(kind)
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.groups()
                        if len(stack) == 2:
                            cell["attributes"][key] = value.strip()
                        elif len(stack) == 3 and group is not None:
                            group[key] = value.strip()
                for _ in range(bare.count("}")):
                    if stack.pop() == "cell":
                        cell = None
                    elif len(stack) == 2:
                        group = None
    return cells


def verilog_expression(function):
    parts = []
    after_operand = False
    for token in re.findall(r"[A-Za-z_]\w*|\S", function):
        if after_operand and token not in OPERATORS.keys() - {"!"} and token != ")":
            raise Failure(f"Liberty function {function!r} uses an implicit AND")
        if token in OPERATORS:
            parts.append(OPERATORS[token])
        elif token in "()":
            parts.append(token)
        elif token in ("0", "1"):
            parts.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            parts.append(token)
        else:
            raise Failure(f"Liberty function {function!r} has {token!r}")
        after_operand = token not in OPERATORS and token != "("
    return " ".join(parts)


def evaluate(function, values):
    expression = verilog_expression(function)
    if "^" in expression:
        raise Failure(f"cannot evaluate {function!r}")
    expression = re.sub(r"1'b([01])", r"\1", expression)
    expression = expression.replace("~", " not ").replace("&", " and ").replace("|", " or ")
    return int(bool(eval(expression, {"__builtins__": {}}, values)))


def directions(cell):
    inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "output"]
    return inputs, outputs


# CELL MODELS
def cell_model(name, cell):
    inputs, outputs = directions(cell)
    if cell["storage"]:
        raise Failure(f"{name} holds a {cell['storage'][0]}: it needs a model in models/")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    flop = cell["ff"]
    if flop:
        state, inverse = flop["vars"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  wire clocked_on = {verilog_expression(flop['clocked_on'])};"]
        events = ["posedge clocked_on"]
        actions = []
        if "clear" in flop and "preset" in flop:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1"), "1'bx")
            actions.append(f"if (clear_on && preset_on) {state} <= {both};")
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in flop:
                lines.append(f"  wire {kind}_on = {verilog_expression(flop[kind])};")
                events.append(f"posedge {kind}_on")
                actions.append(f"if ({kind}_on) {state} <= {value};")
        actions.append(f"{state} <= {verilog_expression(flop['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(actions))
    for pin in outputs:
        function = cell["pins"][pin].get("function")
        if function is None:
            raise Failure(f"{name}.{pin} has no function: it needs a model in models/")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


GATE_MODEL = "ICGx2_ASAP7_75t_L"


def write_models(netlist, cells, path):
    own = {}
    for model in sorted((ROOT / "models").glob("*.sv")):
        for module in re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M):
            own[module] = model
    used = {}
    for cell, pins in netlist.instances.values():
        used[cell] = used.get(cell, False) or bool(pins)
    files, generated = set(), []
    for cell in sorted(used):
        if cell in own:
            files.add(own[cell])
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", cell) and GATE_MODEL in own:
            # the flow sizes the clock gates; every size and flavour behaves as the RTL's own gate
            files.add(own[GATE_MODEL])
            generated.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  {GATE_MODEL} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        elif cell in cells:
            generated.append(cell_model(cell, cells[cell]))
        elif not used[cell]:
            generated.append(f"module {cell};\nendmodule\n")    # physical only
        else:
            raise Failure(f"no Liberty function or model for {cell}")
    path.write_text("".join(generated))
    return sorted(files)


# CHAIN TRACE
def roles(cells):
    found = {}
    for name, cell in cells.items():
        inputs, outputs = directions(cell)
        flop = cell["ff"]
        if flop and {"SI", "SE"} <= set(inputs) and len(outputs) == 1 and not cell["storage"]:
            state, inverse = flop["vars"]
            seen = set()
            for data in (0, 1):
                shifted = []
                for serial in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update(SE=1, SI=serial, D=data)
                    value = evaluate(flop["next_state"], values)
                    shifted.append(evaluate(cell["pins"][outputs[0]]["function"], {state: value, inverse: 1 - value}))
                seen.add(tuple(shifted))
            if seen == {(0, 1)}:
                found[name] = ("flop", 0, outputs[0])
            elif seen == {(1, 0)}:
                found[name] = ("flop", 1, outputs[0])
            else:
                raise Failure(f"{name} does not shift SI with SE high")
        elif not flop and not cell["storage"] and len(inputs) == 1 and len(outputs) == 1:
            function = cell["pins"][outputs[0]].get("function")
            if function:
                table = tuple(evaluate(function, {inputs[0]: value}) for value in (0, 1))
                if table in ((0, 1), (1, 0)):
                    found[name] = ("buffer", table[0], outputs[0])
    return found


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.roles = roles(cells)
        self.loads = {}
        for instance, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                continue
            for pin, nets in pins.items():
                if cells[cell]["pins"].get(pin, {}).get("direction") == "input":
                    for net in nets:
                        self.loads.setdefault(net, []).append((instance, pin))

    def output_net(self, instance):
        cell, pins = self.netlist.instances[instance]
        nets = pins.get(self.roles[cell][2], [])
        return nets[0] if nets else None

    def scan_loads(self, net):
        """SI pins and scan_out ports reached from a net through buffers, inverters and assigns."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, parity = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.netlist.ports.get(net) == "output":
                found.append(("port", net, parity))
            pending += [(target, parity) for target in self.netlist.assigns.get(net, [])]
            for instance, pin in self.loads.get(net, []):
                role = self.roles.get(self.netlist.instances[instance][0])
                if role and role[0] == "flop" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif role and role[0] == "buffer":
                    pending.append((self.output_net(instance), parity ^ role[1]))
        return found

    def trace(self, index):
        flops, parity, seen = [], 0, set()
        loads = self.scan_loads(f"scan_in[{index}]")
        while True:
            if len(loads) != 1:
                return flops, parity, f"{'forks' if loads else 'stops'} after {len(flops)} flops"
            kind, name, link = loads[0]
            parity ^= link
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, parity, f"ends on {name} after {len(flops)} flops"
                return flops, parity, None
            if name in seen:
                return flops, parity, f"loops back to {name}"
            seen.add(name)
            flops.append(name)
            parity ^= self.roles[self.netlist.instances[name][0]][1]
            loads = self.scan_loads(self.output_net(name))

    def scan_flops(self):
        return [name for name, (cell, _) in self.netlist.instances.items()
                if self.roles.get(cell, ("",))[0] == "flop"]


# FAULTS
def apply_fault(netlist, tracer, fault, path):
    chain, pin, replacement = FAULTS[fault]
    flops, _, problem = tracer.trace(chain)
    if problem:
        raise Failure(f"chain {chain} {problem} before the fault is made")
    target = flops[len(flops) // 2]
    cell = netlist.instances[target][0]
    statement = re.compile(rf"(\n\s*{re.escape(cell)}\s+{re.escape(target)}\s*\(.*?\);)", re.S)
    match = statement.search(netlist.text)
    edited, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({replacement})", match.group(1)) if match else ("", 0)
    if count != 1:
        raise Failure(f"cannot find {pin} of {target} in the netlist text")
    path.write_text(netlist.text[:match.start()] + edited + netlist.text[match.end():])
    return f"{pin} of {target}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {chain}, set to ({replacement})"


# RUN
def run(arguments, out):
    design = Path(arguments.design).resolve()
    if not design.is_file():
        raise Failure(f"{design} does not exist")
    netlist_path = design
    if design.suffix == ".odb":
        netlist_path = out / "netlist.v"
        environment = dict(os.environ, SCAN_DB=str(design), SCAN_NETLIST=str(netlist_path))
        with open(out / "write_netlist.log", "w") as log:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     str(ROOT / "tests/scan/write_netlist.tcl")],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status or not netlist_path.is_file():
            raise Failure(f"openroad could not write the netlist, see {out}/write_netlist.log")
    print(f"scan: {arguments.design}")

    netlist = Netlist(netlist_path)
    cells = read_cells({cell for cell, _ in netlist.instances.values()})
    tracer = Tracer(netlist, cells)
    if arguments.fault:
        netlist_path = out / f"netlist_{arguments.fault}.v"
        print(f"scan: fault {arguments.fault}: {apply_fault(netlist, tracer, arguments.fault, netlist_path)}")
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, cells)

    # CHAINS IN THE NETLIST
    plusargs, problems, chained = [f"+margin={arguments.margin}"], {}, set()
    with open(out / "chains.txt", "w") as report:
        for index in range(CHAINS):
            flops, parity, problem = tracer.trace(index)
            if problem:
                problems[index] = problem
                print(f"chain {index}: {problem}")
                continue
            chained.update(flops)
            plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={parity}"]
            report.write(f"chain {index} {len(flops)} {parity} {flops[0]} {flops[-1]}\n")
    flops = tracer.scan_flops()
    unchained = [name for name in flops if name not in chained]

    # SIMULATION
    models = write_models(netlist, cells, out / "cells.v")
    build = [
        "iverilog", "-g2012", "-o", str(out / "scan.vvp"), "-s", "scan_shift_tb",
        str(ROOT / "tests/scan/scan_shift_tb.sv"), str(netlist_path), str(out / "cells.v"),
    ] + [str(model) for model in models]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise Failure(f"Icarus build failed, see {out}/build.log")
    with open(out / "run.log", "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", str(out / "scan.vvp")] + plusargs, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation ran past {SIMULATION_SECONDS} s, see {out}/run.log")
    log = (out / "run.log").read_text()
    if status or "shift done:" not in log:
        raise Failure(f"simulation did not finish, see {out}/run.log")

    # RESULTS
    results = []
    for index in range(CHAINS):
        line = re.search(rf"^chain {index} (PASS|FAIL): .*$", log, flags=re.M)
        if line is None:
            results.append(False)
            print(f"chain {index} FAIL: no result from the bench")
            continue
        print(line.group(0) + (f" ({problems[index]})" if index in problems else ""))
        results.append(line.group(1) == "PASS" and index not in problems)
    for line in re.findall(r"^ERROR .*$", log, flags=re.M)[:8]:
        print(line)
    results.append(not unchained and bool(flops))
    print(f"scan flops {'PASS' if results[-1] else 'FAIL'}: {len(flops) - len(unchained)} of {len(flops)} on the chains"
          + (f", first off them {unchained[0]}" if unchained else ""))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .odb, or a Verilog netlist")
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.iterdir():
        if old.is_file():
            old.unlink()

    start = time.monotonic()
    try:
        results = run(arguments, out)
    except Failure as failure:
        print(f"scan FAIL: {failure}")
        results = [False]
    failed = results.count(False)
    print(f"scan took {time.monotonic() - start:.0f} s")
    print(f"scan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
