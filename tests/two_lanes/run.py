#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MUTANTS = ROOT / "tests/cases/two_lanes.mutants"
INSTANCE = "  bergamot_psw dut ("
RUN_SECONDS = 120


class Failure(Exception):
    pass


def read_mutants():
    mutants = {}
    for number, line in enumerate(MUTANTS.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise Failure(f"{MUTANTS.name}:{number}: expected 5 tab-separated fields, found {len(fields)}")
        name, path, row, old, new = fields
        mutants[name] = (path, int(row), old, new)
    return mutants


# SOURCES
# The bench instantiates the design at its default LANES; this copy sets LANES = 2 on dut.
def bench_copy(source_dir):
    text = (ROOT / "tb/bergamot_psw_tb.sv").read_text()
    if text.count(INSTANCE) != 1:
        raise Failure(f"bench: expected one line '{INSTANCE.strip()}', found {text.count(INSTANCE)}")
    path = source_dir / "bergamot_psw_tb.sv"
    path.write_text(text.replace(INSTANCE, "  bergamot_psw #(.LANES(2)) dut ("))
    return path


def rtl_copy(source_dir, files, mutant):
    if mutant is None:
        return [ROOT / name for name in files]
    target, row, old, new = mutant
    if target not in files:
        raise Failure(f"mutant: {target} is not a design file")
    lines = (ROOT / target).read_text().split("\n")
    if row < 1 or row > len(lines) or lines[row - 1].strip() != old.strip():
        raise Failure(f"mutant: {target} line {row} does not read '{old.strip()}'")
    indent = lines[row - 1][: len(lines[row - 1]) - len(lines[row - 1].lstrip())]
    lines[row - 1] = indent + new.strip()
    path = source_dir / Path(target).name
    path.write_text("\n".join(lines))
    return [path if name == target else ROOT / name for name in files]


# BUILD AND RUNS
def build(out, design, mutant, jobs):
    source_dir = out / "src"
    source_dir.mkdir(parents=True)
    rtl = rtl_copy(source_dir, design["files"], mutant)
    bench = bench_copy(source_dir)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--timescale", "1ns/1ps", "-DLANES=2",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "-Mdir", str(out / "obj"), "-o", "bench"]
    command += [str(path) for path in rtl] + sorted(str(path) for path in (ROOT / "models").glob("*.sv"))
    command.append(str(bench))
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"build failed with status {status}, see {out / 'build.log'}")
    return out / "obj/bench"


def run(binary, out, plusargs, period):
    name = plusargs.split("=", 1)[1]
    log = out / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={period}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return name, False, f"no verdict in {RUN_SECONDS} s"
    # Verilator's closing report lines start with '- '.
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    figure = next((line for line in lines if line.startswith("FIGURE records_per_lane_cycle")), "")
    if status == 0 and lines and lines[-1].startswith("BENCH PASS") and not any(
            "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line for line in lines):
        return name, True, figure
    first = next((line for line in lines if line.startswith(("ERROR", "%Error")) or "BENCH FAIL" in line),
                 lines[-1] if lines else "no output")
    return name, False, f"status {status}: {first.strip()}"


def main():
    parser = argparse.ArgumentParser(description="The testbench's runs with the design at LANES = 2")
    parser.add_argument("--out", default=str(ROOT / "build/two_lanes"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mutant", help="a change from tests/cases/two_lanes.mutants, made in a copy of the RTL")
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    label = f"two-lanes{' ' + args.mutant if args.mutant else ''}"

    try:
        mutant = read_mutants()[args.mutant] if args.mutant else None
        binary = build(out, design, mutant, args.jobs)
    except (Failure, KeyError, OSError) as error:
        # Status 2, so that a broken build or mutant line never counts as a caught mutant.
        print(f"{label}: {error}")
        print(f"{label}: not run")
        return 2

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(binary, out, plusargs, period), design["bench"]["plusargs"]))
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} test={name} {detail}".rstrip())
    failed = sum(not passed for _, passed, _ in results)
    print(f"{label}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
