# ============================================================================
# clock_tail.py
# Where the clock tree's late and early registers are
# ============================================================================

# Run from the repository root, after make signoff, as:
#   openroad -python -no_splash -exit flow/scripts/clock_tail.py \
#       --odb build/flow/results/asap7/dumaguete_ec/base/6_final.odb \
#       --pins build/checks/layout/clock_pins_slow.tsv [--clock core_clk]
# The pin table is the one that flow/scripts/layout_checks.py writes (clock,
# cell, pin, arrival in ps, slew in ps). For each register clock pin the
# script walks the clock net's drivers back to the clock pin of the block,
# counting the cells on the way and noting the first clock gate, and prints
# the arrival percentiles, the cells between pin and register, and the clock
# gates of the latest and earliest percent of registers. It is a triage aid;
# it judges nothing, and it exits 1 when a pin of the table is not found in
# the database or the table holds no pin of the clock.

import argparse
import collections
import sys

import odb


def read_pins(path, clock):
    pins = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"clock_tail: {path}:{number}: expected five fields, found {len(fields)}")
            if fields[0] == clock:
                pins.append((fields[2], fields[1], float(fields[3])))
    if not pins:
        sys.exit(f"clock_tail: {path} lists no pin of {clock}")
    return pins


def driver_path(net):
    """Cells from the block's pin to this net, and the first clock gate met."""
    cells = 0
    gate = ""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        cells += 1
        if inst.getMaster().getName().startswith("ICG") and not gate:
            gate = inst.getName().replace("\\", "")
        source = inst.findITerm("A") or inst.findITerm("CLK")
        net = source.getNet() if source is not None else None
    return cells, gate


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--tail", type=float, default=0.01, help="fraction of registers in each tail")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

    registers = []
    paths = {}
    for pin, cell, arrival in read_pins(arguments.pins, arguments.clock):
        name, terminal = pin.rsplit("/", 1)
        inst = instances.get(name.replace("\\", ""))
        if inst is None:
            sys.exit(f"clock_tail: {name} is not in {arguments.odb}")
        if inst.getMaster().isBlock():
            continue
        iterm = inst.findITerm(terminal)
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            sys.exit(f"clock_tail: {pin} has no net")
        if net.getName() not in paths:
            paths[net.getName()] = driver_path(net)
        cells, gate = paths[net.getName()]
        found, x, y = iterm.getAvgXY()
        unit = block.getDbUnitsPerMicron()
        registers.append((arrival, name, cells, gate, x / unit, y / unit))

    registers.sort()
    arrivals = [register[0] for register in registers]
    print(f"{arguments.clock}: {len(registers)} register clock pins of {arguments.pins}")
    print("arrival percentiles (ps): " + ", ".join(
        f"p{round(100 * q, 1):g} {percentile(arrivals, q):.1f}"
        for q in (0.0, 0.01, 0.05, 0.5, 0.95, 0.99)) + f", max {arrivals[-1]:.1f}")
    for label, group in (("gated", [r for r in registers if r[3]]), ("ungated", [r for r in registers if not r[3]])):
        depth = collections.Counter(r[2] for r in group)
        print(f"{label}: {len(group)} registers, cells from the pin: "
              + ", ".join(f"{cells}: {count}" for cells, count in sorted(depth.items())))

    # The tree's cells: drivers of clock nets other than registers, and dummy loads
    masters = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("SDF", "DFF", "ICG")):
            continue
        if inst.getName().startswith("clkload"):
            masters["dummy loads"] += 1
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
                masters[master.getName()] += 1
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
    print(f"clock cells: {gates} clock gates, " + ", ".join(
        f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1])))

    count = max(1, int(arguments.tail * len(registers)))
    for label, group in (("latest", registers[-count:]), ("earliest", registers[:count])):
        print(f"{label} {count} registers ({group[0][0]:.1f} to {group[-1][0]:.1f} ps), "
              f"in {len(set(r[3] for r in group))} groups, by clock gate:")
        gates = collections.defaultdict(list)
        for register in group:
            gates[register[3] or "(ungated)"].append(register)
        for gate, members in sorted(gates.items(), key=lambda item: -max(r[0] for r in item[1]))[:12]:
            # The outline of all the gate's registers, not only those in the tail
            spread = members if gate == "(ungated)" else [r for r in registers if r[3] == gate]
            xs = [r[4] for r in spread]
            ys = [r[5] for r in spread]
            print(f"  {gate}: {len(members)} of {len(spread)}, latest {max(r[0] for r in members):.1f} ps, "
                  f"{max(r[2] for r in members)} cells, registers over x {min(xs):.0f} to {max(xs):.0f}, "
                  f"y {min(ys):.0f} to {max(ys):.0f} um")
        if len(gates) > 12:
            print(f"  and {len(gates) - 12} more")


main()
