#!/usr/bin/env python3
"""Keeps ORFS stage results while their inputs' content is unchanged.

ORFS judges a stage by file dates, and a new checkout dates every source after the results it finds in build/.
After each stage, `record` writes a hash of the stage's inputs (its own and those of every earlier stage). Before
a run, `refresh` walks the stages in order: a stage whose recorded hash matches gets its results touched in order,
so that ORFS takes them as current; the first stage that differs, and every later one, loses its results: they are
moved into a folder beside the results (stale-TIME), never deleted, so that a result taken away by mistake can be
put back and adopted.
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
                   "flow/pins.tcl", "flow/pin_order.csv", "flow/tapcell.tcl", "flow/clock_cells.tcl", "flow/pdn.tcl"],
     ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl",
      "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"]),
    ("place", ["flow/global_place_after.tcl", "flow/scan_stitch.tcl"],
     ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb",
      "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"]),
    ("cts", ["flow/cts_setup.tcl", "flow/clock_roots.tcl", "flow/clock_clusters.tcl", "flow/post_cts.tcl",
             "flow/clock_reparent.tcl", "flow/active_edge.tcl", "flow/clock_balance.tcl", "flow/clock_ndr.tcl",
             "flow/cts_repair.tcl"],
     ["4_1_cts_tree.odb", "4_1_cts_tree.sdc", "4_1_cts.odb", "4_cts.odb", "4_cts.sdc",
      "4_2_cts_repair.done"]),
    ("global-route", ["flow/layer_rc.tcl", "flow/global_route.tcl", "flow/grt_repair.tcl", "flow/hold_chains.tcl"],
     ["5_1_grt_route.odb", "5_1_grt_route.sdc", "5_1_grt.odb", "5_1_grt.sdc"]),
    # ORFS writes no 5_2_route.sdc: the fill step copies the global route's constraints to 5_route.sdc
    ("route", [], ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"]),
    ("eco", ["flow/eco.tcl", "flow/eco_clock.tcl", "flow/useful_skew.tcl"], ["6_1_fill.odb", "6_1_fill.sdc"]),
    ("final", ["flow/final_rc.tcl"], ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.spef", "6_final.gds"]),
]


# The register files' behavioural models (rtl/macros) are the bench's and sign-off's, not the flow's: synthesis takes
# the macros from their Liberty and LEF views.
def rtl_files():
    with open("design.json") as handle:
        design = json.load(handle)
    return design["files"]


def stage_hash(index):
    digest = hashlib.sha256()
    names = rtl_files()
    for _, inputs, _ in STAGES[:index + 1]:
        names += inputs
    for name in names:
        with open(name, "rb") as handle:
            digest.update(name.encode() + b"\0" + handle.read() + b"\0")
    # the ECO stage runs flow/eco.tcl, or only ORFS's fill step with MSCH_ECO=0: the choice is one of its inputs
    if index >= stage_index("eco"):
        digest.update(b"MSCH_ECO=" + os.environ.get("MSCH_ECO", "1").encode() + b"\0")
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
    aside = os.path.join(os.path.dirname(os.path.abspath(results)), "stale-" + time.strftime("%Y%m%d-%H%M%S"))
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
        present = [result for result in outputs if os.path.exists(os.path.join(results, result))]
        if not stale and recorded is None and not present:
            stale = True
            continue
        if not stale:
            reason = "has results but no record of its inputs" if recorded is None else "has changed inputs"
            print(f"flow_stamps: {name} {reason}; its results and those after it are moved to {aside}")
        stale = True
        for result in present:
            os.makedirs(aside, exist_ok=True)
            os.replace(os.path.join(results, result), os.path.join(aside, result))
        if os.path.exists(stamp):
            os.remove(stamp)


def adopt(results, stamps):
    """Records the current inputs for every stage whose results are all present, for results built before stamps."""
    for name, _, outputs in STAGES:
        if name == "final" or not all(os.path.exists(os.path.join(results, result)) for result in outputs):
            break
        record(results, stamps, name)
        print(f"flow_stamps: {name} adopted")


def self_test():
    """Records every stage on empty results in a scratch folder, then gives refresh a lost record and a changed
    input (the bad cases): their results must be moved aside and kept, the earlier stages' left in place."""
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        results = os.path.join(scratch, "results")
        stamps = os.path.join(scratch, "stamps")
        os.makedirs(results)
        for name, _, outputs in STAGES:
            for result in outputs:
                open(os.path.join(results, result), "w").close()
            record(results, stamps, name)
        failures = []
        # a lost record: route's results are moved aside with everything after them
        os.remove(os.path.join(stamps, "route"))
        refresh(results, stamps)
        asides = glob.glob(os.path.join(scratch, "stale-*"))
        kept = sorted(os.listdir(asides[0])) if asides else []
        later = sorted(result for _, _, outputs in STAGES[stage_index("route"):] for result in outputs)
        if kept != later:
            failures.append(f"a lost record of route moved {kept}, not {later}")
        if not os.path.exists(os.path.join(results, "5_1_grt.odb")):
            failures.append("a lost record of route took the global route's results too")
        # a changed input: a wrong record for place sends place and every later stage aside
        for path in asides:
            for result in os.listdir(path):
                os.replace(os.path.join(path, result), os.path.join(results, result))
            os.rmdir(path)
        for name, _, outputs in STAGES[stage_index("route"):]:
            for result in outputs:
                open(os.path.join(results, result), "a").close()
            record(results, stamps, name)
        with open(os.path.join(stamps, "place"), "w") as handle:
            handle.write("0" * 64 + "\n")
        refresh(results, stamps)
        if os.path.exists(os.path.join(results, "3_place.odb")) or not os.path.exists(
                os.path.join(results, "2_floorplan.odb")):
            failures.append("a changed input of place did not send exactly place and later stages aside")
        if not glob.glob(os.path.join(scratch, "stale-*", "3_place.odb")):
            failures.append("place's results were not kept aside")
        # the ECO turned off: the routed results stay, the ECO's and the final ones go aside
        for name, _, outputs in STAGES:
            for result in outputs:
                open(os.path.join(results, result), "a").close()
            record(results, stamps, name)
        saved = os.environ.get("MSCH_ECO")
        os.environ["MSCH_ECO"] = "0"
        try:
            refresh(results, stamps)
        finally:
            if saved is None:
                del os.environ["MSCH_ECO"]
            else:
                os.environ["MSCH_ECO"] = saved
        if os.path.exists(os.path.join(results, "6_1_fill.odb")) or not os.path.exists(
                os.path.join(results, "5_route.odb")):
            failures.append("turning the ECO off did not send exactly the ECO's and later results aside")
    for failure in failures:
        print(f"flow_stamps self-test: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("flow_stamps self-test: a lost record, a changed input and a changed ECO choice each send the right results"
          " aside, and keep them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["record", "refresh", "adopt", "self-test"])
    parser.add_argument("--results")
    parser.add_argument("--stamps")
    parser.add_argument("--stage")
    args = parser.parse_args()
    if args.command == "self-test":
        self_test()
        return
    if not args.results or not args.stamps:
        parser.error("--results and --stamps are required")
    if args.command == "record":
        record(args.results, args.stamps, args.stage)
    elif args.command == "adopt":
        adopt(args.results, args.stamps)
    else:
        refresh(args.results, args.stamps)


if __name__ == "__main__":
    main()
