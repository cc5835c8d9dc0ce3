# ============================================================================
# check_floorplan.py
# Holds the placed design to the floorplan and scan targets
# ============================================================================

# Run as: openroad -python -exit flow/scripts/check_floorplan.py --config flow/config.mk
#             --floorplan 2_floorplan.odb --placed 3_place.odb
# Prints one line per check and exits 1 when any fails.

import argparse
import fnmatch
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = 0.52
UTILIZATION_TOL = 0.015
ASPECT          = 4.0
ASPECT_TOL      = 0.01
MIN_BAND_UM     = 14.0
MIN_HALO_UM     = 2.0
COLUMNS         = 64
CHAINS          = 32
SIGNAL_LAYERS   = ("M1", "M7")
SUPPLY_LAYERS   = ("M8", "M9")
ASYNCHRONOUS    = ("core_rst_n", "fabric_rst_n")

# West to east: instance pattern, orientation, side the pins face
MACRO_ROW = [
    ("*u_sb_p_lo*", "MY", "east"),
    ("*u_sb_q_lo*", "R0", "west"),
    ("*u_odb_lo*",  "MY", "east"),
    ("*u_odb_hi*",  "R0", "west"),
    ("*u_sb_q_hi*", "MY", "east"),
    ("*u_sb_p_hi*", "R0", "west"),
]
# At 32 lanes the two halves of each buffer face each other across a channel
MACRO_ROW_PAIRED = [
    ("*u_sb_p_lo*", "MY", "east"),
    ("*u_sb_p_hi*", "R0", "west"),
    ("*u_odb_lo*",  "MY", "east"),
    ("*u_odb_hi*",  "R0", "west"),
    ("*u_sb_q_lo*", "MY", "east"),
    ("*u_sb_q_hi*", "R0", "west"),
]
FAULT_TABLE = ("*u_fault_table*", "MY", "east")

PIN_SIDES = [
    ("req_*", "north"), ("rsp_*", "north"), ("ch_*", "south"),
    ("ahb_*", "west"), ("core_clk", "west"), ("fabric_clk", "west"),
    ("core_rst_n", "west"), ("fabric_rst_n", "west"),
    ("scan_en", "west"), ("scan_in*", "west"), ("scan_out*", "west"),
]
LANE_BUSES = ["req_data", "rsp_data", "ch_dat_data", "ch_par_data", "ch_ret_data"]

failures = []


def report(name, good, text):
    print(f"{'PASS' if good else 'FAIL'}  {name:<22} {text}")
    if not good:
        failures.append(name)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lanes", type=int, required=True, choices=(32, 64))
    return parser.parse_args()


def read_settings(path):
    # The stage files that config.mk includes lie beside it, in FLOW_DIR
    settings = {}
    with open(path) as source:
        for line in source:
            included = re.match(r"^\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL  {'database':<22} {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def check_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        used += master.getWidth() * master.getHeight() / dbu ** 2
    utilization = used / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
           f"{100 * utilization:.2f}% of the core at the floorplan, target {100 * UTILIZATION:.0f}%")
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    report("outline", abs(aspect - ASPECT) / ASPECT <= ASPECT_TOL,
           f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.3f}:1")


def find_macro(block, pattern):
    found = [i for i in block.getInsts() if i.getMaster().isBlock() and fnmatch.fnmatchcase(i.getName(), pattern)]
    return found[0] if len(found) == 1 else None


def pin_face(inst):
    # Side of the placed macro where its signal pins lie
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
    centre = sum(xs) / len(xs)
    return "west" if centre - box.xMin() < box.xMax() - centre else "east"


def check_macros(block, lanes):
    macro_row = MACRO_ROW_PAIRED if lanes == 32 else MACRO_ROW
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    row = []
    for pattern, orient, face in macro_row + [FAULT_TABLE]:
        inst = find_macro(block, pattern)
        if inst is None:
            report(f"macro {pattern}", False, "not exactly one macro")
            continue
        x, y = inst.getOrigin()
        good = (inst.getOrient() == orient and pin_face(inst) == face
                and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
                and x % grid == 0 and y % grid == 0)
        report(f"macro {pattern.strip('*')}", good,
               f"{inst.getOrient()} with pins facing {pin_face(inst)}, at {x / dbu:.3f} {y / dbu:.3f}")
        if (pattern, orient, face) != FAULT_TABLE:
            row.append(inst)

    if len(row) == len(macro_row):
        boxes = [i.getBBox() for i in row]
        same_row = len({b.yMin() for b in boxes}) == 1
        in_order = all(a.xMax() <= b.xMin() for a, b in zip(boxes, boxes[1:]))
        centre = (core.xMin() + core.xMax())
        mirrored = all(abs((a.xMin() + b.xMax()) - centre) <= 2 * 54
                       for a, b in zip(boxes, reversed(boxes)))
        report("macro row", same_row and in_order and mirrored,
               "one row, west to east in plan order, mirrored about the centre")
        south = (boxes[0].yMin() - core.yMin()) / dbu
        north = (core.yMax() - boxes[0].yMax()) / dbu
        report("bands", min(south, north) - MIN_HALO_UM >= MIN_BAND_UM,
               f"rows of {south - MIN_HALO_UM:.2f} um below and {north - MIN_HALO_UM:.2f} um above the macros")


def check_keepouts(block):
    dbu = block.getDbUnitsPerMicron()
    halo = int(MIN_HALO_UM * dbu)
    rows = [r.getBBox() for r in block.getRows()]
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    bad = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        keep = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        has_halo = inst.getHalo() is not None
        crossed = any(r.xMin() < keep[2] and keep[0] < r.xMax() and r.yMin() < keep[3] and keep[1] < r.yMax()
                      for r in rows)
        face = pin_face(inst)
        edge = box.xMax() if face == "east" else box.xMin()
        escape = any(b.yMin() <= box.yMin() and b.yMax() >= box.yMax()
                     and (b.xMin() >= edge if face == "east" else b.xMax() <= edge)
                     and min(abs(b.xMin() - edge), abs(b.xMax() - edge)) <= 2 * halo
                     for b in soft)
        if not has_halo or crossed or not escape:
            bad.append(inst.getName())
    report("keep-outs", not bad,
           "every macro has a halo, no row within it and a soft blockage at its pin edge"
           if not bad else f"missing at {bad}")


def side_of(bterm, die):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMax() == die.yMax():
                return "north", box
            if box.yMin() == die.yMin():
                return "south", box
            if box.xMin() == die.xMin():
                return "west", box
            if box.xMax() == die.xMax():
                return "east", box
    return "inside", None


def check_pins(block, lanes):
    die = block.getDieArea()
    width = die.dx()
    wrong = []
    far = []
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, box = side_of(bterm, die)
        wanted = next((s for p, s in PIN_SIDES if fnmatch.fnmatchcase(name, p)), None)
        if side != wanted:
            wrong.append(f"{name}:{side}")
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                layers.add(pin_box.getTechLayer().getName())
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in LANE_BUSES:
            byte = int(match.group(2)) // 8
            column = (COLUMNS // lanes) * (byte % lanes) + byte // lanes
            x = (box.xMin() + box.xMax()) / 2
            if abs(x - (column + 0.5) * width / COLUMNS) > width / COLUMNS:
                far.append(name)
    report("pin sides", not wrong, "every port on its edge" if not wrong else f"{len(wrong)} off: {wrong[:5]}")
    report("lane pins", not far, "each data byte within one column of its lane's column"
           if not far else f"{len(far)} off: {far[:5]}")
    return layers


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def source_flop(net):
    # The flop, or asynchronous port, behind a D pin through buffers
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName() if bterm.getName() in ASYNCHRONOUS else None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("SDFH", "DFF")):
            return inst
        if not master.startswith(("BUF", "HB")):
            return None
        net = inst.findITerm("A").getNet()
    return None


def scan_successor(net, end_name):
    # SI pins and the scan_out port reached from net through buffers
    scan_inputs = []
    reaches_end = False
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        if any(b.getName() == end_name for b in current.getBTerms()):
            reaches_end = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return scan_inputs, reaches_end


def follow_chain(block, chain):
    # scan_in[k] -> SI ... QN -> scan_out[k], through buffers
    start = block.findBTerm(f"scan_in[{chain}]")
    end_name = f"scan_out[{chain}]"
    if start is None or start.getNet() is None:
        return None
    flops = []
    seen = set()
    net = start.getNet()
    while True:
        scan_inputs, reaches_end = scan_successor(net, end_name)
        if reaches_end and not scan_inputs and flops:
            return flops
        if len(scan_inputs) != 1 or reaches_end:
            return None
        flop = scan_inputs[0]
        if flop.getName() in seen:
            return None
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


def check_scan(block):
    chains = {}
    for chain in range(CHAINS):
        chains[chain] = follow_chain(block, chain)
    broken = [c for c, f in chains.items() if f is None]
    report("chains", not broken, f"{CHAINS} chains traced from scan_in to scan_out"
           if not broken else f"chains {broken} do not trace")
    if broken:
        return

    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    stitched = [f.getName() for flops in chains.values() for f in flops]
    report("chain cover", len(stitched) == len(set(stitched)) and set(stitched) == scan_flops,
           f"{len(stitched)} stitched of {len(scan_flops)} scan flops, none twice")

    impure = []
    for chain, flops in chains.items():
        wanted = "fabric_clk" if chain == 0 else "core_clk"
        clocks = {clock_port(f.findITerm("CLK")) for f in flops}
        if clocks != {wanted}:
            impure.append(f"{chain}:{sorted(c or '?' for c in clocks)}")
    report("chain clocks", not impure, "chain 0 on fabric_clk, 1 to 31 on core_clk"
           if not impure else f"mixed: {impure}")

    # SE of every scan flop is scan_en, through buffers and pairs of inverters
    reached = {}
    enable = block.findBTerm("scan_en")
    pending = [(enable.getNet(), 0)] if enable is not None and enable.getNet() is not None else []
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SE":
                reached[inst.getName()] = inverted
            elif master.startswith(("BUF", "HB")):
                pending.append((inst.findITerm("Y").getNet(), inverted))
            elif master.startswith("INV"):
                pending.append((inst.findITerm("Y").getNet(), 1 - inverted))
    wrong = [name for name in scan_flops if reached.get(name) != 0]
    report("scan enable", not wrong, f"SE of every scan flop follows scan_en"
           if not wrong else f"{len(wrong)} scan flops, such as {wrong[:3]}, do not")

    lengths = [len(chains[c]) for c in range(1, CHAINS)]
    report("chain balance", max(lengths) - min(lengths) <= 1,
           f"core chains of {min(lengths)} to {max(lengths)} flops, chain 0 of {len(chains[0])}")

    # A synchronizer's reset gate hides its source, so its first stage is
    # also known by name
    bad_ends = []
    for chain, flops in chains.items():
        last = flops[-1]
        source = source_flop(last.findITerm("D").getNet())
        if ".stage_first" in last.getName():
            bad_ends.append(chain)
        elif source in ASYNCHRONOUS:
            bad_ends.append(chain)
        elif source is not None and not isinstance(source, str):
            if clock_port(source.findITerm("CLK")) != clock_port(last.findITerm("CLK")):
                bad_ends.append(chain)
    report("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage"
           if not bad_ends else f"chains {bad_ends}")


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def layer_index(block, name):
    return block.getDataBase().getTech().findLayer(name).getRoutingLevel()


def check_layers(block, settings, pin_layers):
    low = layer_index(block, SIGNAL_LAYERS[0])
    high = layer_index(block, SIGNAL_LAYERS[1])
    minimum = settings.get("MIN_ROUTING_LAYER", "")
    maximum = settings.get("MAX_ROUTING_LAYER", "")
    good = (minimum in ("M1", "M2") and maximum == SIGNAL_LAYERS[1]
            and all(low <= layer_index(block, layer) <= high for layer in pin_layers))
    report("signal layers", good, f"routing {minimum} to {maximum}, pins on {sorted(pin_layers)}")

    supply = {}
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        found = set()
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        found.add(box.getTechLayer().getName())
        supply[net_name] = found
    good = all(set(SUPPLY_LAYERS) <= layers for layers in supply.values())
    report("supply layers", good, ", ".join(f"{n} on {sorted(l)}" for n, l in supply.items()))


def main():
    arguments = parse_arguments()
    settings = read_settings(arguments.config)
    floorplan = load(arguments.floorplan)
    check_utilization(floorplan)
    placed = load(arguments.placed)
    check_macros(placed, arguments.lanes)
    check_keepouts(placed)
    pin_layers = check_pins(placed, arguments.lanes)
    check_scan(placed)
    check_layers(placed, settings, pin_layers)
    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
