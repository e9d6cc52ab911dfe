#!/usr/bin/env python3
# Scan flush of an msch netlist in Icarus Verilog, every chain at once

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.05
COMPARED_MIN = 128
VTS = ("R", "L", "SL")
SCAN_CELL = re.compile(r"^\s*SDF[HL]x\w+_ASAP7_75t_\w+\s", re.M)
LOCKUP = re.compile(r"^\s*D[HL]Lx\w+_ASAP7_75t_\w+\s", re.M)


def fail(message):
    print(f"scan flush: {message}")
    print("scan flush: FAIL")
    sys.exit(1)


def cell_models(work):
    """Run-time copies of the kit's RVT models under each Vt's cell names. The sequential cells get 10 ps from
    clock to output, because in a zero-delay simulation a cell behind a deeper clock tree would otherwise take
    the bit that its neighbour has just launched. Their gates that only feed timing-check conditions are left
    out, which halves the simulation time; Icarus ignores the timing checks anyway."""
    folder = KIT / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name)[1] for path in sources}
    if not {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} <= groups or not (folder / "empty.v").exists():
        fail(f"the kit's cell models in {folder} are incomplete: {sorted(groups)}")
    (work / "models").mkdir(parents=True, exist_ok=True)
    models = []
    for vt in VTS:
        for source in sources + [folder / "empty.v"]:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text())
            if "_SEQ_" in source.name:
                text, delayed = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
                if delayed < 20:
                    fail(f"{source.name}: only {delayed} sequential outputs found")
                text = re.sub(r"(// Additional timing gates\n).*?(\n\s*specify\n)", r"\1\2", text, flags=re.S)
            model = work / "models" / f"{vt}_{source.name}"
            model.write_text(text)
            models.append(model)
    return models


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


def match(inputs, outputs, length, inverted):
    """Mismatches of scan_out against scan_in delayed by length cycles; unknown bits count as mismatches."""
    expected = inputs.translate(str.maketrans("01", "10")) if inverted else inputs
    shifted = expected[: len(inputs) - length + 1]
    observed = outputs[length - 1:]
    return sum(a != b for a, b in zip(shifted, observed))


def judge(chain, inputs, outputs):
    """(passed, line) for one chain. The chain's length is the delay at which scan_out repeats scan_in, with one
    inversion for every scan cell (QN only); a delay that needs the other polarity fails."""
    longest = len(inputs) - COMPARED_MIN + 1
    for length in range(1, longest + 1):
        for inverted in (length % 2 == 1, length % 2 == 0):
            if match(inputs, outputs, length, inverted) == 0:
                compared = len(inputs) - length + 1
                polarity = "inverted" if inverted else "upright"
                if inverted != (length % 2 == 1):
                    return False, length, f"chain {chain:2d}: {length} cycles but scan_out {polarity}, against one inversion a cell, FAIL"
                return True, length, f"chain {chain:2d}: {length} cells, scan_out {polarity}, {compared} bits compared, PASS"
    best = min(range(1, longest + 1), key=lambda length: match(inputs, outputs, length, length % 2 == 1))
    wrong = match(inputs, outputs, best, best % 2 == 1)
    unknown = outputs[best - 1:].count("x") + outputs[best - 1:].count("z")
    return False, 0, (f"chain {chain:2d}: scan_out follows scan_in at no delay up to {longest} cycles; nearest {best} cycles "
                      f"with {wrong} of {len(inputs) - best + 1} bits wrong ({unknown} unknown), FAIL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/results/asap7/msch/base/6_final.v")
    parser.add_argument("--work", default="build/scan/flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", help="sed script applied to a copy of the netlist first")
    parser.add_argument("--expect-cut", action="store_true", help="pass only if exactly one chain fails")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist = Path(args.netlist)
    if not netlist.exists():
        fail(f"no netlist {netlist}")
    if args.patch:
        patched = work / netlist.name
        with open(patched, "w") as output:
            if subprocess.run(["sed", "-f", args.patch, str(netlist)], stdout=output).returncode:
                fail(f"sed -f {args.patch} failed")
        if patched.read_bytes() == netlist.read_bytes():
            fail(f"{args.patch} changes nothing in {netlist}")
        netlist = patched
    text = netlist.read_text()
    scan_cells = len(SCAN_CELL.findall(text))
    lockups = len(LOCKUP.findall(text))
    if scan_cells < CHAIN_COUNT:
        fail(f"{netlist} has {scan_cells} scan cells")

    # The pattern covers the longest chain that the chain check allows, and then COMPARED_MIN more bits.
    cycles = math.ceil(scan_cells / CHAIN_COUNT * (1 + CHAIN_BALANCE)) + COMPARED_MIN
    print(f"scan flush: {netlist}, {scan_cells} scan cells, {lockups} lockup latches, {cycles} tclk cycles")

    sources = [ROOT / "tests" / "scan" / "msch_scan_tb.sv", netlist,
               ROOT / "rtl" / "macros" / "fakeregfile_64x64.sv", ROOT / "rtl" / "macros" / "fakeregfile_128x64.sv"]
    image = work / "flush.vvp"
    compile_log = work / "compile.log"
    if run(["iverilog", "-g2012", "-s", "msch_scan_tb", "-o", str(image), *map(str, sources + cell_models(work))],
           compile_log):
        print(compile_log.read_text()[-3000:])
        fail(f"iverilog failed, log {compile_log}")
    compiled = time.monotonic()

    simulation_log = work / "simulation.log"
    status = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={args.seed}"], simulation_log)
    simulated = time.monotonic()
    lines = simulation_log.read_text().splitlines()
    rows = [line.split()[1:] for line in lines if re.fullmatch(r"SHIFT [01xz]{16} [01xz]{16}", line)]
    if status or "SHIFT done" not in lines or len(rows) != cycles:
        fail(f"the simulation gave {len(rows)} of {cycles} cycles (exit {status}), log {simulation_log}")

    passed, cells = 0, 0
    results = []
    for chain in range(CHAIN_COUNT):
        inputs = "".join(row[0][CHAIN_COUNT - 1 - chain] for row in rows)
        outputs = "".join(row[1][CHAIN_COUNT - 1 - chain] for row in rows)
        ok, length, line = judge(chain, inputs, outputs)
        print(line)
        results.append(ok)
        passed += ok
        cells += length
    print(f"scan flush: compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")

    ok = passed == CHAIN_COUNT and cells == scan_cells
    print(f"scan flush: {passed} of {CHAIN_COUNT} chains pass, holding {cells} of {scan_cells} scan cells")
    print(f"scan flush: {'PASS' if ok else 'FAIL'}")
    if args.expect_cut:
        cut = results.count(False) == 1
        print(f"scan flush self-test {'passed' if cut else 'FAILED'}: {results.count(False)} of {CHAIN_COUNT} chains failed on the cut netlist, expected exactly one")
        return 0 if cut else 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
