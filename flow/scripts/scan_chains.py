# ============================================================================
# scan_chains.py
# Traces the scan chains and writes the gate netlist
# ============================================================================

# Run as: openroad -python -no_splash -exit flow/scripts/scan_chains.py --odb 6_final.odb
#             --netlist dumaguete_ec.v --chains chains.json
# Exits 1 when a chain is broken, forks, shares a cell with another chain or
# mixes clocks, or when a scan flop is on no chain.

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

PASS_THROUGH = {"BUF": 0, "HB": 0, "INV": 1, "CKINV": 1}

errors = []


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    return parser.parse_args()


def error(text):
    print(f"ERROR  {text}")
    errors.append(text)


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def signal_mterms(master):
    return [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]


def scan_output(master):
    # The data output of a scan cell, or None for any other master
    names = {m.getName() for m in signal_mterms(master)}
    if not {"SI", "SE"} <= names:
        return None
    for name in ("QN", "Q"):
        if name in names:
            return name
    return None


def pass_through(master):
    # Inversion of a buffer or inverter, or None for any other master
    name = master.getName()
    for prefix, inversion in PASS_THROUGH.items():
        if name.startswith(prefix):
            return inversion
    return None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# The port behind a clock pin, through clock gates, buffers and inverters
def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif pass_through(master) is not None:
            inputs = [i for i in inst.getITerms() if i.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return None
    return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def scan_loads(net, inversions):
    # SI pins and scan_out ports fed by net, through buffers and inverters,
    # each with the inversions and pass-through cells on the way
    found = []
    pending = [(net, inversions, 0)]
    visited = set()
    while pending:
        current, parity, hops = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), parity, hops))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getName() == "SI" and scan_output(master):
                found.append(("cell", inst, parity, hops))
                continue
            inversion = pass_through(master)
            output = output_iterm(inst) if inversion is not None else None
            if output is not None and output.getNet() is not None:
                pending.append((output.getNet(), parity + inversion, hops + 1))
    return found


def describe(load):
    kind, target = load[0], load[1]
    return target if kind == "port" else f"{target.getName()}/SI"


def trace_chain(block, chain, owner):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        error(f"chain {chain}: {scan_in} is missing or unconnected")
        return None

    cells = []
    inversions = 0
    pass_cells = 0
    net = bterm.getNet()
    previous = scan_in
    while True:
        loads = scan_loads(net, 0)
        if not loads:
            error(f"chain {chain}: broken after {previous}, no scan input or {scan_out} follows")
            return None
        if len(loads) > 1:
            names = ", ".join(describe(load) for load in loads[:4])
            error(f"chain {chain}: forks after {previous} into {len(loads)} loads ({names})")
            return None
        kind, target, parity, hops = loads[0]
        inversions += parity
        pass_cells += hops
        if kind == "port":
            if target != scan_out:
                error(f"chain {chain}: ends at {target}, not at {scan_out}")
                return None
            break

        name = target.getName()
        if name in owner:
            error(f"chain {chain}: {name} is already on chain {owner[name]}")
            return None
        owner[name] = chain
        output = scan_output(target.getMaster())
        inversions += 1 if output == "QN" else 0
        cells.append(target)
        net = target.findITerm(output).getNet()
        previous = f"{name}/{output}"
        if net is None:
            error(f"chain {chain}: broken at {previous}, which has no net")
            return None

    if not cells:
        error(f"chain {chain}: {scan_in} reaches {scan_out} through no scan cell")
        return None

    clocks = {}
    for cell in cells:
        clock = clock_port(cell.findITerm("CLK"))
        clocks.setdefault(clock, []).append(cell.getName())
    if None in clocks:
        error(f"chain {chain}: no clock port found for {clocks[None][0]}")
        return None
    if len(clocks) > 1:
        mix = ", ".join(f"{len(names)} on {clock}" for clock, names in sorted(clocks.items()))
        error(f"chain {chain}: mixes clocks, {mix}")
        return None

    return {
        "chain":      chain,
        "clock":      next(iter(clocks)),
        "scan_in":    scan_in,
        "scan_out":   scan_out,
        "length":     len(cells),
        "inversions": inversions,
        "path_cells": pass_cells,
        "cells":      [cell.getName() for cell in cells],
    }


def chain_indices(block, prefix):
    indices = set()
    for bterm in block.getBTerms():
        match = re.match(rf"^{prefix}\[(\d+)\]$", bterm.getName())
        if match:
            indices.add(int(match.group(1)))
    return indices


# Port buses with their directions, for the testbench
def port_buses(block):
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", bterm.getName())
        buses[base] = bterm.getIoType().lower()
    return dict(sorted(buses.items()))


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.odb):
        print(f"ERROR  database {arguments.odb} is missing")
        sys.exit(1)

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()

    # Chain tracing
    inputs = chain_indices(block, "scan_in")
    outputs = chain_indices(block, "scan_out")
    if not inputs or inputs != outputs:
        error(f"scan_in and scan_out ports do not pair up ({len(inputs)} and {len(outputs)})")
    owner = {}
    chains = []
    for chain in sorted(inputs & outputs):
        traced = trace_chain(block, chain, owner)
        if traced is not None:
            chains.append(traced)
            print(f"Scan chain {chain:2d}: {traced['length']:5d} cells on {traced['clock']}, "
                  f"{traced['inversions']} inversions, {traced['path_cells']} buffers and inverters")

    # Every scan cell on exactly one chain
    scan_cells = [inst.getName() for inst in block.getInsts() if scan_output(inst.getMaster())]
    unchained = [name for name in scan_cells if name not in owner]
    if unchained:
        error(f"{len(unchained)} of {len(scan_cells)} scan cells are on no chain, "
              f"such as {', '.join(unchained[:3])}")

    if errors:
        count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
        print(f"scan_chains: FAIL, {count} in {arguments.odb}")
        sys.exit(1)

    # Netlist without the cells that have no signal pins (tap, fill, decap)
    physical = sorted({inst.getMaster().getName() for inst in block.getInsts()
                       if not signal_mterms(inst.getMaster())})
    os.makedirs(os.path.dirname(os.path.abspath(arguments.netlist)), exist_ok=True)
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {arguments.netlist}")
    if not os.path.isfile(arguments.netlist):
        print(f"scan_chains: FAIL, {arguments.netlist} was not written")
        sys.exit(1)

    description = {
        "design":   block.getName(),
        "database": os.path.abspath(arguments.odb),
        "netlist":  os.path.abspath(arguments.netlist),
        "ports":    port_buses(block),
        "chains":   chains,
    }
    with open(arguments.chains, "w") as target:
        json.dump(description, target, indent=1)
        target.write("\n")
    print(f"scan_chains: {len(chains)} chains, {len(scan_cells)} scan cells, "
          f"netlist {arguments.netlist}, chains {arguments.chains}")


main()
