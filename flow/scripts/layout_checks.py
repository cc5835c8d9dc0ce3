# ============================================================================
# layout_checks.py
# Vt mix, utilization and clock tree of a layout
# ============================================================================

# Run from the repository root as:
#   openroad -python -no_splash -exit flow/scripts/layout_checks.py --odb 4_cts.odb --out DIR
#       [--floorplan 2_floorplan.odb] [--spef-slow F --spef-fast F]
# Writes DIR/layout_checks.txt and exits 1 when any item fails or cannot be measured.

import argparse
import collections
import os
import re
import subprocess
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SDC      = "flow/constraints/dumaguete_ec_func.sdc"
CLOCKS   = ("core_clk", "fabric_clk")
CORNERS  = {"slow": "SS", "fast": "FF"}
VTS      = ("LVT", "SLVT")
MACROS   = ("fakeram7_64x256", "fakeram7_256x32")
TIMEOUT  = 3600

# Families and dates of the platform's WC_ and BC_NLDM_LIB_FILES
FAMILIES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
            ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION     = 0.52
UTILIZATION_TOL = 0.015
ASPECT          = 4.0
ASPECT_TOL      = 0.01
PHYSICAL_ONLY   = ("TAPCELL", "FILLER", "DECAP")

items = []


def item(name, value, bar="", good=None):
    verdict = "INFO" if good is None else ("PASS" if good else "FAIL")
    items.append(f"{name:<34} {value:<60} {bar:<12} {verdict}")


def ceiling(value, limit, unit):
    return ("", None) if limit is None else (f"<= {limit:g}{unit}", value <= limit)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", help="default: 2_floorplan.odb beside --odb")
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    parser.add_argument("--max-skew-ps", type=float, default=60.0, help="core_clk, slow corner")
    parser.add_argument("--max-insertion-ps", type=float, default=400.0, help="core_clk, slow corner")
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    return parser.parse_args()


def load(path):
    return odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()


# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

def kind(master):
    if master.isBlock():
        return "macro"
    if master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        return "physical"
    match = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
    return match.group(1) if match else "unknown"


def check_vt(block, maximum):
    counts = collections.Counter(kind(inst.getMaster()) for inst in block.getInsts())
    flavours = set(counts) - {"macro", "physical", "unknown"}
    total = sum(counts[flavour] for flavour in flavours)
    item("standard cells", f"{total}, not counting {counts['physical']} tap, fill and decap cells"
         f" and {counts['macro']} macros")
    if total == 0 or counts["unknown"]:
        item("vt flavour", f"{counts['unknown']} standard cells of no known flavour", "", False)
        return
    for flavour in sorted(flavours | {"L", "SL"}):
        share = 100 * counts[flavour] / total
        item(f"vt {flavour}", f"{counts[flavour]} cells, {share:.2f}%",
             *ceiling(share, maximum if flavour == "SL" else None, "%"))


def check_area(floorplan, final):
    dbu = floorplan.getDbUnitsPerMicron()
    die = floorplan.getDieArea()
    aspect = die.dx() / die.dy()
    item("outline", f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.4f}:1",
         f"4:1 +-{100 * ASPECT_TOL:g}%", abs(aspect - ASPECT) / ASPECT <= ASPECT_TOL)

    # Cells and macros over the core, as the floorplan script sizes the outline.
    # Rows stop at the macro halos, so cells over rows gives the density seen by placement.
    for stage, block in (("floorplan", floorplan), ("final", final)):
        sizes = [(kind(inst.getMaster()), inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2)
                 for inst in block.getInsts()]
        cells = sum(area for flavour, area in sizes if flavour not in ("macro", "physical"))
        macros = sum(area for flavour, area in sizes if flavour == "macro")
        core = block.getCoreArea().dx() * block.getCoreArea().dy() / dbu ** 2
        rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu ** 2
        utilization = (cells + macros) / core
        text = f"{100 * utilization:.2f}% ({cells:.1f} + {macros:.1f} um2 of macros over {core:.1f})"
        bar = f"{100 * UTILIZATION:g} +-{100 * UTILIZATION_TOL:g}%"
        good = abs(utilization - UTILIZATION) <= UTILIZATION_TOL
        item(f"utilization {stage}", text, *((bar, good) if stage == "floorplan" else ("", None)))
        item(f"row utilization {stage}", f"{100 * cells / rows:.2f}% (cells over {rows:.1f} um2 of rows)")


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def time_corner(arguments):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)

    # evalTclString hands back a Tcl error as its result, so each command is caught here
    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} message") != "0":
            sys.exit(f"layout_checks: {command.strip().splitlines()[0]} failed: {design.evalTclString('set message')}")

    tcl(f"source {PLATFORM}/liberty_suppressions.tcl")
    tag = CORNERS[arguments.corner]
    libraries = [f"asap7sc7p5t_{family}_{vt}_{tag}_nldm_{suffix}" for vt in VTS for family, suffix in FAMILIES]
    for library in libraries + [f"{macro}.lib" for macro in MACROS]:
        tcl(f"read_liberty {PLATFORM}/lib/NLDM/{library}")
    design.readDb(arguments.odb)

    # The SDC propagates the clocks once it is told the tree is built
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {SDC}")
    tcl(f"source {PLATFORM}/setRC.tcl")
    tcl("set_wire_rc -clock -layer M5")
    spef = getattr(arguments, f"spef_{arguments.corner}")
    tcl(f"read_spef {spef}" if spef else "estimate_parasitics -placement")

    # report_clock_skew goes in as comment lines ahead of the pins
    path = os.path.join(arguments.out, f"clock_pins_{arguments.corner}.tsv")
    tcl(f"""
        with_output_to_variable text {{ report_clock_skew -setup -digits 1 }}
        set out [open {path} w]
        puts $out "# parasitics: {spef or 'estimate_parasitics -placement'}"
        foreach line [split $text "\\n"] {{ puts $out "# $line" }}
        foreach clock {{{" ".join(CLOCKS)}}} {{
            if {{[llength [get_clocks -quiet $clock]] == 0}} continue
            foreach pin [all_registers -clock_pins -clock $clock] {{
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                set slew [expr {{max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]
                set arrival [get_property $pin arrival_max_rise]
                puts $out "$clock\\t$cell\\t[get_full_name $pin]\\t$arrival\\t$slew"
            }}
        }}
        close $out
    """)


def run_corners(arguments):
    # The pin properties take no corner, so each corner is timed in a session of
    # its own. Both run at once, one thread each.
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__)]
    for key in ("odb", "out", "spef_slow", "spef_fast"):
        if getattr(arguments, key):
            command += [f"--{key.replace('_', '-')}", getattr(arguments, key)]
    jobs = {}
    for corner in CORNERS:
        if os.path.exists(os.path.join(arguments.out, f"clock_pins_{corner}.tsv")):
            os.remove(os.path.join(arguments.out, f"clock_pins_{corner}.tsv"))
        with open(os.path.join(arguments.out, f"timing_{corner}.log"), "w") as log:
            jobs[corner] = subprocess.Popen(command + ["--corner", corner], stdout=log, stderr=subprocess.STDOUT)
    errors = {}
    for corner, job in jobs.items():
        try:
            code = job.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            job.kill()
            code = "a time-out"
        if code != 0:
            errors[corner] = f"session ended with {code}, see timing_{corner}.log"
    return errors


def read_corner(path):
    # Pins {clock: [(cell, arrival, slew)]} in ps, or None if a line does not parse
    pins = {clock: [] for clock in CLOCKS}
    notes = {"skews": {}}
    clock = None
    number = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
    with open(path) as source:
        for line in source:
            line = line.rstrip()
            skew = re.match(r"^# +(-?\d+\.\d+) setup skew$", line)
            if line.startswith("# parasitics: "):
                notes["parasitics"] = line.split(": ", 1)[1]
            elif line.startswith("# Clock "):
                clock = line.split()[2]
            elif skew:
                notes["skews"][clock] = float(skew.group(1))
            elif not line.startswith("#"):
                fields = line.split("\t")
                if len(fields) != 5 or fields[0] not in pins or not all(number.fullmatch(v) for v in fields[3:]):
                    return None, notes
                pins[fields[0]].append((fields[1], float(fields[3]), float(fields[4])))
    return pins, notes


def spread(values):
    return f"{min(values):.1f} / {sum(values) / len(values):.1f} / {max(values):.1f} ps over {len(values)} pins"


def check_clocks(arguments, macro_count):
    errors = run_corners(arguments)
    item("clock arrival", "late rising-edge arrival with OCV derates, min / mean / max")
    for corner in CORNERS:
        path = os.path.join(arguments.out, f"clock_pins_{corner}.tsv")
        pins, notes = read_corner(path) if corner not in errors and os.path.isfile(path) else (None, {})
        if pins is None or "parasitics" not in notes:
            item(f"timing {corner}", errors.get(corner, f"no readable clock report in {path}"), "", False)
            continue
        item(f"parasitics {corner}", notes["parasitics"])
        for clock in CLOCKS:
            name = f"{clock} {corner}"
            registers = [arrival for cell, arrival, _ in pins[clock] if cell not in MACROS]
            srams = [arrival for cell, arrival, _ in pins[clock] if cell in MACROS]
            if not registers:
                item(f"{name} registers", "no register clock pin on this clock", "", False)
                continue
            bound = clock == "core_clk" and corner == "slow"
            skew = max(registers) - min(registers)
            item(f"{name} insertion", spread(registers),
                 *ceiling(max(registers), arguments.max_insertion_ps if bound else None, " ps"))
            if srams:
                item(f"{name} insertion SRAM", spread(srams))
            item(f"{name} skew", f"{skew:.1f} ps, latest less earliest register",
                 *ceiling(skew, arguments.max_skew_ps if bound else None, " ps"))
            if clock in notes["skews"]:
                item(f"{name} report_clock_skew", f"{notes['skews'][clock]:.1f} ps, setup, with uncertainty and CRPR")
            else:
                item(f"{name} report_clock_skew", f"no figure in {path}", "", False)
        clocked = sum(cell in MACROS for clock in CLOCKS for cell, _, _ in pins[clock])
        item(f"SRAM clocks {corner}", f"{clocked} of {macro_count} macro clock pins reached", f"{macro_count}",
             clocked == macro_count)
        slews = [slew for clock in CLOCKS for _, _, slew in pins[clock]]
        item(f"clock slew {corner}", f"{max(slews):.1f} ps, worst register or SRAM clock pin")


def main():
    arguments = parse_arguments()
    if arguments.corner:
        time_corner(arguments)
        return

    os.makedirs(arguments.out, exist_ok=True)
    floorplan = arguments.floorplan or os.path.join(os.path.dirname(arguments.odb), "2_floorplan.odb")
    inputs = [arguments.odb, floorplan, SDC] + [p for p in (arguments.spef_slow, arguments.spef_fast) if p]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        item("inputs", f"missing {', '.join(missing)}", "", False)
    else:
        final = load(arguments.odb)
        check_vt(final, arguments.max_slvt_pct)
        check_area(load(floorplan), final)
        check_clocks(arguments, sum(1 for inst in final.getInsts() if inst.getMaster().isBlock()))

    with open(os.path.join(arguments.out, "layout_checks.txt"), "w") as out:
        out.write("\n".join(items) + "\n")
    print("\n".join(items))
    failed = sum(1 for line in items if line.endswith("FAIL"))
    print(f"layout_checks: {failed} failed" if failed else "layout_checks: all passed")
    sys.exit(1 if failed else 0)


main()
