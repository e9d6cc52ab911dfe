#!/usr/bin/env python3
"""Keeps ORFS stage results while their inputs' content is unchanged.

ORFS judges a stage by file dates, and a new checkout dates every source after the results it finds in build/.
After each stage, `record` writes a hash of the stage's inputs (its own and those of every earlier stage). Before
a run, `refresh` walks the stages in order: a stage whose recorded hash matches gets its results touched in order,
so that ORFS takes them as current; the first stage that differs, and every later one, loses its results.
"""
import argparse
import glob
import hashlib
import json
import os
import sys
import time

# stage: (inputs, results), in flow order; inputs accumulate from stage to stage
STAGES = [
    ("synth", ["design.json", "constraints/msch_flow.sdc", "constraints/msch_func.sdc", "flow/config.mk",
               "flow/synth_flops.tcl"],
     ["clock_period.txt", "mem.json", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
      "1_synth.odb", "1_synth.sdc"]),
    ("floorplan", ["flow/floorplan.tcl", "flow/scan_swap.tcl", "flow/scan_enable_tree.tcl", "flow/macros.tcl",
                   "flow/pins.tcl", "flow/tapcell.tcl", "flow/clock_cells.tcl", "flow/pdn.tcl"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl",
      "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["flow/global_place_after.tcl", "flow/scan_stitch.tcl"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb",
      "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["flow/cts_setup.tcl", "flow/post_cts.tcl", "flow/cts_repair.tcl"],
     ["4_1_cts_tree.odb", "4_1_cts_tree.sdc", "4_1_cts.odb", "4_cts.odb", "4_cts.sdc",
      "4_2_cts_repair.done"]),
    ("global-route", ["flow/global_route.tcl", "flow/grt_repair.tcl"],
     ["5_1_grt_route.odb", "5_1_grt_route.sdc", "5_1_grt.odb", "5_1_grt.sdc"]),
    ("route", [], ["5_2_route.odb", "5_2_route.sdc", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("eco", ["flow/eco.tcl"], ["6_1_fill.odb", "6_1_fill.sdc"]),
    ("final", ["flow/final_rc.tcl"], ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.spef", "6_final.gds"]),
]


def rtl_files():
    with open("design.json") as handle:
        design = json.load(handle)
    return design["files"] + sorted(glob.glob("rtl/macros/*.sv"))


def stage_hash(index):
    digest = hashlib.sha256()
    names = rtl_files()
    for _, inputs, _ in STAGES[:index + 1]:
        names += inputs
    for name in names:
        with open(name, "rb") as handle:
            digest.update(name.encode() + b"\0" + handle.read() + b"\0")
    return digest.hexdigest()


def stage_index(name):
    for index, (stage, _, _) in enumerate(STAGES):
        if stage == name:
            return index
    sys.exit(f"flow_stamps: no stage {name}")


def record(results, stamps, name):
    index = stage_index(name)
    missing = [result for result in STAGES[index][2]
               if name != "final" and not os.path.exists(os.path.join(results, result))]
    if missing:
        sys.exit(f"flow_stamps: {name} has no {', '.join(missing)}")
    os.makedirs(stamps, exist_ok=True)
    with open(os.path.join(stamps, name), "w") as handle:
        handle.write(stage_hash(index) + "\n")


def refresh(results, stamps):
    stale = False
    for index, (name, _, outputs) in enumerate(STAGES):
        stamp = os.path.join(stamps, name)
        recorded = open(stamp).read().strip() if os.path.exists(stamp) else None
        if not stale and recorded == stage_hash(index):
            for result in outputs:
                path = os.path.join(results, result)
                if os.path.exists(path):
                    os.utime(path)
                    time.sleep(0.01)
            continue
        if not stale and recorded is None and not any(
                os.path.exists(os.path.join(results, result)) for result in outputs):
            stale = True
            continue
        if not stale:
            print(f"flow_stamps: inputs of {name} changed, its results and those after it are removed")
        stale = True
        for result in outputs:
            path = os.path.join(results, result)
            if os.path.exists(path):
                os.remove(path)
        if os.path.exists(stamp):
            os.remove(stamp)


def adopt(results, stamps):
    """Records the current inputs for every stage whose results are all present, for results built before stamps."""
    for name, _, outputs in STAGES:
        if name == "final" or not all(os.path.exists(os.path.join(results, result)) for result in outputs):
            break
        record(results, stamps, name)
        print(f"flow_stamps: {name} adopted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["record", "refresh", "adopt"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--stage")
    args = parser.parse_args()
    if args.command == "record":
        record(args.results, args.stamps, args.stage)
    elif args.command == "adopt":
        adopt(args.results, args.stamps)
    else:
        refresh(args.results, args.stamps)


if __name__ == "__main__":
    main()
