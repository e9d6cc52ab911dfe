#!/usr/bin/env python3
# Floorplan, pin, macro, grid and scan targets held against a placed database and the flow's settings.

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CASES = ROOT / "tests" / "cases"
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
CHANNEL_MIN_UM = 3.5
STRAP_GAP_MAX_UM = 35.0
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.05
CLOCK_MUX = re.compile(r"u_(mclk|fclk|rclk)_mux\.u_mux")
# msch_sync's first stage, as synthesis names it (stage1 or stage1[N], then the cell suffix)
FIRST_STAGE = re.compile(r"_sync\.stage1(\\?\[\d+\\?\])?\$")

# edge of each interface, by port name
SIDES = [
    (r"(dec|dsp|gpu|cpu)_.*|fclk|fclk_rst_n", "north"),
    (r"be_.*|mclk|tclk|mclk_rst_n", "south"),
    (r"reg_.*|rclk|rclk_rst_n|scan_.*|test_mode", "west"),
]


class Design:
    """The database in microns, with the layers' routing levels."""

    def __init__(self, db):
        self.db = db
        self.block = db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.tech = db.getTech()

    def um(self, value):
        return value / self.unit

    def box(self, rect):
        return tuple(self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def level(self, layer_name):
        layer = self.tech.findLayer(layer_name)
        if layer is None:
            raise SystemExit(f"check_floorplan: no layer {layer_name} in the technology")
        return layer.getRoutingLevel()

    def insts(self):
        return list(self.block.getInsts())


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.dbChip.create(db, db.getTech())
        odb.read_def(db.getTech(), str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return Design(db)


def kit_lefs():
    lefs = [KIT / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((KIT / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [KIT / "lef" / "fakeregfile_64x64.lef", KIT / "lef" / "fakeregfile_128x64.lef"]
    missing = [str(lef) for lef in lefs if not lef.exists()]
    if missing:
        raise SystemExit(f"check_floorplan: missing kit views {missing}")
    return lefs


def make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def area_of(master):
    return master.getWidth() * master.getHeight()


def is_tap_or_fill(master):
    return bool(re.match(r"TAPCELL|FILLER|DECAP", master.getName()))


def utilization(design):
    core = design.block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(area_of(inst.getMaster()) for inst in design.insts() if not is_tap_or_fill(inst.getMaster()))
    return used / core_area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, settings):
    core = design.box(design.block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["MSCH_ASPECT"])
    ok = width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE
    return ok, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {aspect} with long edges north and south"


def check_utilization(floorplan, settings):
    target = float(settings["MSCH_UTILIZATION"])
    value = utilization(floorplan)
    ok = abs(value - target) <= UTILIZATION_TOLERANCE
    return ok, f"{100 * value:.1f}% of the core at floorplan (cells and macros), target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}"


def macros(design):
    return [inst for inst in design.insts() if inst.getMaster().isBlock()]


def check_macro_orientation(design, settings):
    found = macros(design)
    bad = [f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}" for inst in found
           if inst.getOrient() not in ("R0", "MY") or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")
           and not inst.isFixed()]
    if not found:
        return False, "no macro in the design"
    return not bad, f"{len(found)} macros upright and fixed" if not bad else f"turned or loose: {bad[:5]}"


def check_macro_legal(design, settings):
    core = design.box(design.block.getCoreArea())
    boxes = {inst.getName(): design.box(inst.getBBox()) for inst in macros(design)}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    ok = bool(boxes) and not outside and not clashes
    return ok, f"outside the core: {outside[:3]}, overlapping: {clashes[:3]}"


def check_keepout_rows(design, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    rows = [design.box(row.getBBox()) for row in design.block.getRows()]
    bad = []
    for inst in macros(design):
        box = design.box(inst.getBBox())
        keepout = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        if any(overlaps(keepout, row) for row in rows):
            bad.append(inst.getName())
    ok = bool(rows) and not bad
    return ok, f"{len(rows)} rows; rows inside a macro's {halo_x} x {halo_y} um keep-out at {bad[:3]}"


def check_pin_channels(design, settings):
    hard = [design.box(blockage.getBBox()) for blockage in design.block.getBlockages()
            if not blockage.isSoft()]
    cells = [design.box(inst.getBBox()) for inst in design.insts()
             if not inst.getMaster().isBlock() and not is_tap_or_fill(inst.getMaster())
             and inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
    bad = []
    for inst in macros(design):
        box = design.box(inst.getBBox())
        pins_west = inst.getOrient() == "R0"
        edge = box[0] if pins_west else box[2]
        covering = [b for b in hard if b[1] <= box[1] + 1e-3 and b[3] >= box[3] - 1e-3 and b[2] - b[0] >= CHANNEL_MIN_UM
                    and abs((b[2] if pins_west else b[0]) - edge) < 0.1]
        if not covering:
            bad.append(f"{inst.getName()}: no hard blockage on its pin edge")
            continue
        channel = covering[0]
        if any(overlaps(channel, cell) for cell in cells):
            bad.append(f"{inst.getName()}: cells in its pin channel")
    return not bad and bool(macros(design)), f"{len(hard)} hard blockages; {bad[:4]}"


def pin_places(design):
    places = {}
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [design.box(pin.getBBox()) for pin in bterm.getBPins()]
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        places[bterm.getName()] = (boxes, layers)
    return places


def side_of(box, die):
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(distances, key=distances.get)


def check_pin_sides(design, settings):
    die = design.box(design.block.getDieArea())
    bad, unplaced, stray = [], [], []
    north = {"dec": [], "dsp": [], "gpu": [], "cpu": []}
    for name, (boxes, _) in pin_places(design).items():
        expected = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            stray.append(name)
            continue
        if not boxes:
            unplaced.append(name)
            continue
        side = side_of(boxes[0], die)
        if side != expected:
            bad.append(f"{name} {side}")
        if name[:3] in north and side == "north":
            north[name[:3]].append((boxes[0][0] + boxes[0][2]) / 2)
    spans = [(min(xs), max(xs)) for xs in north.values() if xs]
    ordered = len(spans) == 4 and all(spans[i][1] < spans[i + 1][0] for i in range(3))
    ok = not bad and not unplaced and not stray and ordered
    return ok, (f"wrong side {bad[:4]}, unplaced {unplaced[:4]}, no side defined {stray[:4]}, "
                f"north order dec-dsp-gpu-cpu {'kept' if ordered else 'broken'}")


def check_routing_layers(design, settings, limits):
    routing = limits.get("routing", {})
    top, top_supply = routing.get("top_layer"), routing.get("top_supply_layer")
    lowest, highest = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    problems = []
    if highest != top:
        problems.append(f"MAX_ROUTING_LAYER {highest} is not the specification's {top}")
    if lowest not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER {lowest}")
    top_level = design.level(top)
    high_pins = [name for name, (_, layers) in pin_places(design).items()
                 if any(design.level(layer) > top_level for layer in layers)]
    if high_pins:
        problems.append(f"pins above {top}: {high_pins[:3]}")
    high_wires = []
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                high_wires.append(net.getName())
                break
    if high_wires:
        problems.append(f"signal wires above {top}: {high_wires[:3]}")
    supply_layers = supply_shapes(design)
    for name in ("VDD", "VSS"):
        layers = {layer for layer, _, _ in supply_layers.get(name, [])}
        for wanted in ("M8", top_supply):
            if wanted not in layers:
                problems.append(f"{name} has no straps on {wanted}")
        if any(design.level(layer) > design.level(top_supply) for layer in layers):
            problems.append(f"{name} above {top_supply}")
    return not problems, "; ".join(problems) or f"signals M1 to {top}, supply straps on M8 and {top_supply}"


def supply_shapes(design):
    """{net: [(layer, box, is_via)]} of the special wiring."""
    found = {}
    for net in design.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                found.setdefault(net.getName(), []).append(
                    (shape.getTechLayer().getName(), design.box(shape), False))
    return found


def check_straps(design, settings):
    core = design.box(design.block.getCoreArea())
    problems = []
    shapes = supply_shapes(design)
    for name in ("VDD", "VSS"):
        for layer, axis in (("M8", 1), ("M9", 0)):
            long = [box for found_layer, box, _ in shapes.get(name, []) if found_layer == layer
                    and (box[2] - box[0] if axis == 1 else box[3] - box[1]) >= 0.5 * (core[2 + (1 - axis)] - core[1 - axis])]
            centres = sorted({round((box[axis] + box[axis + 2]) / 2, 3) for box in long})
            if not centres:
                problems.append(f"{name} {layer}: no straps")
                continue
            edges = [core[axis]] + centres + [core[axis + 2]]
            gaps = [b - a for a, b in zip(edges, edges[1:])]
            inner = [b - a for a, b in zip(centres, centres[1:])]
            if max(inner, default=0) > STRAP_GAP_MAX_UM or max(gaps[0], gaps[-1]) > STRAP_GAP_MAX_UM:
                problems.append(f"{name} {layer}: straps {max(gaps):.1f} um apart")
    return not problems, "; ".join(problems) or f"M8 and M9 straps of each net at most {STRAP_GAP_MAX_UM:.0f} um apart"


def check_macro_grid(design, settings):
    shapes = supply_shapes(design)
    bad = []
    for inst in macros(design):
        box = design.box(inst.getBBox())
        for name in ("VDD", "VSS"):
            over = [b for layer, b, _ in shapes.get(name, []) if layer == "M5" and overlaps(b, box)]
            if len(over) < 2:
                bad.append(f"{inst.getName()} {name}")
    return not bad and bool(macros(design)), f"macros with fewer than two M5 straps of a net: {bad[:4]}"


def driven_by_port(iterm, port):
    """Whether the pin's net comes from the port, directly or through buffers."""
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(design, settings):
    plain, scan, loose = [], 0, []
    for inst in design.insts():
        master = inst.getMaster().getName()
        synchronizer = master.startswith("DFFASRHQN") and "reset_sync." in inst.getName()
        if master.startswith("DFF") and not synchronizer:
            plain.append(f"{inst.getName()} ({master})")
        elif master.startswith("SDF"):
            scan += 1
            if not driven_by_port(inst.findITerm("SE"), "scan_en"):
                loose.append(inst.getName())
    ok = scan > 0 and not plain and not loose
    return ok, f"{scan} scan flops; plain flops outside the reset synchronizers {plain[:3]}; SE not from scan_en {loose[:3]}"


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def input_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm is not None else None


class Chains:
    """The scan chains traced back from each scan_out to its scan_in, and the clock tree of each scan cell."""

    def __init__(self, design):
        self.design = design
        self.trees = {}
        self.chains = []
        self.problems = []
        self.scan_cells = [inst for inst in design.insts() if inst.getMaster().getName().startswith("SDF")]
        for index in range(CHAIN_COUNT):
            self.trace(index)

    def trace(self, index):
        port = self.design.block.findBTerm(f"scan_out[{index}]")
        if port is None:
            self.problems.append(f"no port scan_out[{index}]")
            return
        elements, net, complete = [], port.getNet(), False
        while len(elements) <= len(self.scan_cells) + CHAIN_COUNT:
            if net is None:
                self.problems.append(f"scan_out[{index}] ends at an open pin")
                break
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                complete = ports == [f"scan_in[{index}]"]
                if not complete:
                    self.problems.append(f"scan_out[{index}] comes from {ports}")
                break
            driver = driver_of(net)
            if driver is None:
                self.problems.append(f"scan_out[{index}] ends at undriven net {net.getName()}")
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF"):
                elements.append(inst)
                net = input_net(inst, "SI")
            elif master.startswith(("DLL", "DHL")):
                elements.append(inst)
                net = input_net(inst, "D")
            elif master.startswith(("BUF", "HB")):
                net = input_net(inst, "A")
            elif master.startswith("AND2") and not elements and self.gated_by_scan_enable(inst):
                net = input_net(inst, "A")
            else:
                self.problems.append(f"scan_out[{index}] passes {inst.getName()} ({master})")
                break
        else:
            self.problems.append(f"scan_out[{index}] runs in a loop")
        self.chains.append((index, list(reversed(elements)), complete))

    def gated_by_scan_enable(self, inst):
        """The port's gate: its B input comes from scan_en, directly or through buffers."""
        net = input_net(inst, "B")
        for _ in range(8):
            if net is None:
                return False
            if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
                return True
            driver = driver_of(net)
            if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
                return False
            net = input_net(driver.getInst(), "A")
        return False

    def complete(self):
        return [(index, elements) for index, elements, complete in self.chains if complete]

    def tree(self, inst):
        """(tree, inversions) of the cell's clock pin, or (None, reason)."""
        net = input_net(inst, "CLK")
        if net is None:
            return None, f"{inst.getName()} has no clock"
        start = net.getName()
        if start in self.trees:
            return self.trees[start]
        inversions, found = 0, (None, f"clock of {inst.getName()} is too deep")
        for _ in range(64):
            driver = driver_of(net) if net is not None else None
            if driver is None:
                found = (None, f"clock of {inst.getName()} does not come from a clock mux")
                break
            source, master = driver.getInst(), driver.getInst().getMaster().getName()
            match = CLOCK_MUX.fullmatch(source.getName())
            if match:
                found = (match[1], inversions)
                break
            if master.startswith("ICG"):
                net = input_net(source, "CLK")
            elif master.startswith(("BUF", "HB")):
                net = input_net(source, "A")
            elif master.startswith(("INV", "CKINV")):
                net = input_net(source, "A")
                inversions += 1
            else:
                found = (None, f"clock of {inst.getName()} passes {source.getName()} ({master})")
                break
        self.trees[start] = found
        return found


def check_chains(chains, settings):
    problems = list(chains.problems)
    lengths = [sum(inst.getMaster().getName().startswith("SDF") for inst in elements)
               for _, elements in chains.complete()]
    if len(lengths) != CHAIN_COUNT:
        problems.insert(0, f"{len(lengths)} of {CHAIN_COUNT} chains complete")
    elif max(lengths) > (1 + CHAIN_BALANCE) * sum(lengths) / len(lengths):
        problems.append(f"lengths {min(lengths)} to {max(lengths)}, more than {100 * CHAIN_BALANCE:.0f}% over the mean")
    detail = f"lengths {min(lengths)} to {max(lengths)}" if lengths else "no chain"
    return not problems, "; ".join([detail] + problems[:4])


def check_chain_cells(chains, settings):
    seen = {}
    for _, elements, _ in chains.chains:
        for inst in elements:
            seen[inst.getName()] = seen.get(inst.getName(), 0) + 1
    cells = [inst.getName() for inst in chains.scan_cells]
    missing = [name for name in cells if name not in seen]
    repeated = [name for name in cells if seen.get(name, 0) > 1]
    ok = bool(cells) and not missing and not repeated and not chains.problems
    return ok, (f"{len(cells)} scan cells, {len(cells) - len(missing)} on chains; on no chain {len(missing)} "
                f"{missing[:3]}; on several {repeated[:3]}" + ("; not every chain traced" if chains.problems else ""))


def check_lockups(chains, settings):
    """A lockup latch, open while its clock is low and clocked by the launching cell's tree, between every two
    neighbouring scan cells on different trees, and nowhere else."""
    problems, latches, changes = [], 0, 0
    for index, elements, _ in chains.chains:
        previous, between = None, []
        for inst in elements:
            master = inst.getMaster().getName()
            tree, inversions = chains.tree(inst)
            if tree is None:
                problems.append(inversions)
                continue
            if not master.startswith("SDF"):
                between.append((inst, tree, inversions))
                latches += 1
                continue
            if master.startswith("SDFL") or inversions % 2:
                problems.append(f"{inst.getName()} takes data on the falling edge")
            if previous is not None:
                launch, launch_tree = previous
                if launch_tree != tree:
                    changes += 1
                    if len(between) != 1:
                        problems.append(f"chain {index}: {len(between)} lockup latches between "
                                        f"{launch.getName()} ({launch_tree}) and {inst.getName()} ({tree})")
                    elif (not between[0][0].getMaster().getName().startswith("DLL") or between[0][1] != launch_tree
                          or between[0][2] % 2):
                        problems.append(f"chain {index}: lockup {between[0][0].getName()} is not open low on {launch_tree}")
                elif between:
                    problems.append(f"chain {index}: lockup {between[0][0].getName()} inside {tree}")
            elif between:
                problems.append(f"chain {index}: lockup {between[0][0].getName()} ahead of the first scan cell")
            previous, between = (inst, tree), []
        if between:
            problems.append(f"chain {index}: lockup {between[0][0].getName()} after the last scan cell")
    ok = bool(chains.chains) and not problems
    return ok, f"{changes} tree changes, {latches} lockup latches; {problems[:4]}" if chains.chains else "no chain"


def check_chain_ends(chains, settings):
    ends, problems = 0, []
    for index, elements, _ in chains.chains:
        cells = [inst for inst in elements if inst.getMaster().getName().startswith("SDF")]
        if not cells:
            problems.append(f"chain {index} has no scan cell")
            continue
        ends += 1
        if FIRST_STAGE.search(cells[-1].getName()):
            problems.append(f"scan_out[{index}] comes from {cells[-1].getName()}")
    ok = ends > 0 and not problems
    return ok, f"{ends} chain ends; on a synchronizer's first stage or empty: {problems[:4]}"


def check_taps(design, settings):
    taps = sum(1 for inst in design.insts() if inst.getMaster().getName().startswith("TAPCELL"))
    return taps > 0, f"{taps} tap cells"


SCAN_CHECKS = ("scan_flops", "scan_chains", "scan_chain_cells", "scan_lockups", "scan_chain_ends")


def run(placed, floorplan, settings, limits, only=None):
    chains = []

    def traced():
        if not chains:
            chains.append(Chains(placed))
        return chains[0]

    checks = [
        ("outline", lambda: check_outline(floorplan, settings)),
        ("utilization", lambda: check_utilization(floorplan, settings)),
        ("macro_orientation", lambda: check_macro_orientation(placed, settings)),
        ("macro_legal", lambda: check_macro_legal(placed, settings)),
        ("keepout_rows", lambda: check_keepout_rows(placed, settings)),
        ("pin_channels", lambda: check_pin_channels(placed, settings)),
        ("pin_sides", lambda: check_pin_sides(placed, settings)),
        ("routing_layers", lambda: check_routing_layers(placed, settings, limits)),
        ("supply_straps", lambda: check_straps(placed, settings)),
        ("macro_grid", lambda: check_macro_grid(placed, settings)),
        ("scan_flops", lambda: check_scan(placed, settings)),
        ("scan_chains", lambda: check_chains(traced(), settings)),
        ("scan_chain_cells", lambda: check_chain_cells(traced(), settings)),
        ("scan_lockups", lambda: check_lockups(traced(), settings)),
        ("scan_chain_ends", lambda: check_chain_ends(traced(), settings)),
        ("taps", lambda: check_taps(placed, settings)),
    ]
    failed = {}
    for name, check in checks:
        if only is not None and name not in only:
            continue
        ok, detail = check()
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failed[name] = detail
    return failed


def self_test(limits):
    """Each bad case must fail exactly the checks in its .expect, with the words given after a check's name."""
    problems = []
    for case, only in (("check_floorplan_bad", None), ("check_floorplan_chains_bad", SCAN_CHECKS)):
        expected = {}
        for line in (CASES / f"{case}.expect").read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, words = line.partition(":")
                expected.setdefault(name.strip(), []).append(words.strip())
        settings_file = CASES / f"{case}.mk"
        settings = make_settings(settings_file) if settings_file.exists() else {}
        design = load(CASES / f"{case}.def", kit_lefs())
        print(f"bad case {case}:")
        failed = run(design, design, settings, limits, only)
        if set(failed) != set(expected):
            problems.append(f"{case} failed {sorted(failed)}, expected {sorted(expected)}")
        for name, words in expected.items():
            problems += [f"{case}: {name} does not say '{word}'" for word in words if word and word not in failed.get(name, "")]
    for problem in problems:
        print(f"check_floorplan self-test FAILED: {problem}")
    if not problems:
        print("check_floorplan self-test passed: the bad cases failed as expected")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", help="database or DEF after floorplan, before taps")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "msch.limits.toml"))
    parser.add_argument("--self-test", action="store_true", help="the bad cases in tests/cases must fail every check they break")
    args = parser.parse_args()

    if args.self_test:
        return self_test(tomllib.loads(Path(args.limits).read_text()))

    if not args.placed or not args.floorplan:
        parser.error("--placed and --floorplan are needed")
    lefs = kit_lefs() if not args.placed.endswith(".odb") or not args.floorplan.endswith(".odb") else []
    for path in (args.placed, args.floorplan, args.config, args.limits):
        if not Path(path).exists():
            raise SystemExit(f"check_floorplan: {path} does not exist")
    placed = load(Path(args.placed), lefs)
    floorplan = load(Path(args.floorplan), lefs)
    failed = run(placed, floorplan, make_settings(args.config), tomllib.loads(Path(args.limits).read_text()))
    print(f"check_floorplan: {len(failed)} failed" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    if odb is None:
        # Not inside OpenROAD: start it with this script.
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]]
        try:
            os.execvp(command[0], command)
        except FileNotFoundError:
            raise SystemExit("check_floorplan: openroad is not installed")
    sys.exit(main())
