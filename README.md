# Dumaguete-EC

Dumaguete-EC is the memory-side erasure-coding engine of one group of eight DDR5-4800 channels. It stripes each
cacheline address across six data channels and two parity channels (P and Q), an RS(8,6) code over GF(2^8) with
the polynomial 0x11D and g = 2, so the group survives the loss of any two channels. It computes parity for
full-stripe writes and partial updates, rebuilds lost lines and scrubs stripes, with a 64-slot stripe tracker,
`LANES` byte lanes of two GF multipliers each, and seven SRAM macros. It is one flat ASAP7 block, `dumaguete_ec`,
at 1.2 GHz (833 ps at the slow corner) with full scan. The design is described in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, and what chip integration must provide in `doc/integration.rst`.

![Final layout of dumaguete_ec, cells coloured by unit](runs/layout.png)

The final layout of run R21 (detailed routing stopped after two passes): the six 64x256 macros in one row across
the middle, each buffer's low and high halves facing each other across a pair channel (P in the west, old data at
the centre, Q in the east), the fault table at the west edge, the tracker (dark blue) in the north band east of
the centre, where most of the routing violations are, and command and return registers in the south band.

RTL freeze is declared at commit 8092f71. Its netlist (84,130 cells) fixes the outline at 52% utilization and 4:1:
a die of 434.106 x 108.270 um (47,001 um2), derived in section 10.1 of the specification. Later RTL changes
need a reason from a report, a review or a failing test. Two have been made: commit 0f87582 keeps the egress
queue's own flops, for the sign-off netlist-to-RTL check that left 58 registers unpaired, and commit 2f90ce6
holds an UPDATE seed's first beat while a completing UPDATE's old-data read is in S1, for the directed run
`rebuild_stall`, which measured ten cycles against the limit of nine.

## Targets and measured results

The design is not signed off. Run R21 (commit 96ec35f, before the tracker change of 2f90ce6) took the design
through the clock tree, global routing, two detailed-routing passes, the final report, the GDS and the hand-off
views, and the sign-off run judged that layout. Detailed routing stopped with 16,082 violations, most of them in
the tracker, so LVS finds shorts and the timing is that of a layout still to be routed. Its route and final
stages were run by the flow's commands with two passes at twelve threads, not by one `make signoff`; the run
that fulfils that from a clean checkout is still to come. Each figure below names the commit and the run that gave it.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, placed, ideal clock | 833 ps, within about 5% at placement | WNS 0.0 ps, TNS 0 with the macro pairs (R14's layout: -143.4 ps) | b7df978, runs/r15_pair_floorplan.rst |
| core clock at SS after the clock tree | 833 ps | WNS 0.0 ps, TNS 0 after the scan re-stitch by leaf bands (flow session, placement parasitics); +0.162 ps after the repair with global-route parasitics | 96ec35f, runs/r21_leaf_bands.rst |
| hold at SS and FF after the clock tree | 0 ps with 8 ps uncertainty | closed to the 10 ps margin with 7,987 hold buffers counted in the database (the log's RSZ-0032 says 1,111; R18's log: 13,459 and 1,385 delay cells), the scan chains re-stitched by leaf bands; the repair with global-route parasitics then stopped at -43.1 ps (RSZ-0064) where placement parasitics give +6.2 ps | 96ec35f, runs/r21_leaf_bands.rst |
| clock insertion, skew (specification section 2.3) | 400 ps, 60 ps at SS | 383 to 481 ps, skew 98.3 ps (missed, `signoff/pending`) | d1b9163, R17, `layout_checks.py` |
| clock-pin slew | 60 ps at typical (sign-off clocks check) | 136.6 ps worst at the slow corner, 361 of 19,264 pins above 60 ps (not yet judged at typical) | d1b9163, R17 |
| global routing | no overflow | one overflowed edge on M5 after 30 extra iterations with 0.50 of M2 and 0.40 of M3 held back (R18: none with 0.20); left to the detailed router | 96ec35f, runs/r21_leaf_bands.rst |
| cells after synthesis | at most 104,000 (2 x 52,000) | 83,661 (91,248 placed with the R08 layout, 109,445 after its clock tree and repair) | 96b083d, R08; R09 |
| `LANES` | 32 or 64, nearest 52,000 cells | 32 (64: 105,448 cells, 32: 89,231) | 8e74673, runs/r01_first_synthesis.rst |
| sustained workload | one line every 64/`LANES` cycles | 501 lines per 1,000 cycles (bar 500 at 32 lanes; sign-off goal 1,000: open) | 8092f71, `signoff --only bench` |
| rebuild latency | at most 9 cycles | 8 worst over the bench's runs, 9 worst over random seeds 1 to 100 (15 of 98 seeds with rebuilds), 8 in the directed run `rebuild_stall` (10 before the tracker change) | 2f90ce6, `signoff --only bench`, `tests/run_rebuild_stall.sh` |
| utilization | 52% at the start, 4:1 outline | 52.00% at floorplan, die 434.106 x 108.270 um (4.009:1) from 84,130 cells; 57.65% after the clock tree | 8092f71, R14; 9f3c1eb, R12 |
| SLVT share | at most 32% of cells | 0.65% after the clock-tree repair | 9f3c1eb, R12, `layout_checks.py` |
| scan | full scan, chains of one clock | 32 chains, chain 0 on fabric_clk (154 flops), 31 of 616 on core_clk; the shift simulation passes through all 32 on the clock-tree databases of R09, R12 and R21 and on the final layout of R21 | 5447c3b, R09; 9f3c1eb, R12; 96ec35f, R21; `tests/run_scan_shift.sh` |
| line and branch coverage | 90% | 100% of 1,154 lines, 100% of 446 branches | 8092f71, `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; survivors analysed in `runs/r05_synthesis_view.rst` and `runs/r08_place_32.rst` | 8092f71, `signoff --only mutants` |
| Murphi models | pass | both pass (1,924,659 and 1,137,726 states) | a45574e, `make model` |
| size, structure, equivalence, gate-level simulation | sign-off checks | pass on the global-route netlist (83,822 cells synthesized) | 0e3c65b, R19 |
| netlist against RTL | sign-off check | passes on the global-route netlist (7 of 7) once the egress originals keep their own flops; it failed before with 58 registers unpaired | 0e3c65b, R19; 0f87582, runs/r16_rtl_check.rst |
| detailed routing | no violation | 16,082 violations after two passes (54,224 after the first), about 10,000 of them in the tracker north-east of the old-data pair, where cells fill 64% of the area against about 50% elsewhere | 96ec35f, runs/r21_leaf_bands.rst |
| sign-off checks on the global-route database | sign-off | placement, size, structure, macros, equivalence, gate-level simulation and netlist against RTL pass; crossings (a chain ending on a synchronizer's first stage) and grid (34,728 open supply pins of late cells) fail, both fixed in the scripts since | 0e3c65b, runs/r19_signoff_global_route.rst; e3663aa, afcd13c |
| sign-off on the final layout | sign-off | lock, size, placement, structure, grid, design, crossings, equivalence, bench, coverage, mutants, macros, power, parasitics, corners, gate-level simulation, IR drop and rtl pass; drc and routing (the violations left in the tracker), lvs (451 shorts), electrical (468 slews over 320 ps, 20 unbuffered `scan_out` ports) slack (setup -118.3 ps, hold -47.6 ps at FF) and clocks (port-register skew 103.4 ps against 41.65 ps, clock-pin slew 161.2 ps at TT) fail; exceptions, constrained and sdc pass; verdict SIGNOFF FAIL, figures in `runs/signoff.csv` | 96ec35f, runs/r21_leaf_bands.rst |

## Tools

The project needs the installed `signoff` command (the sign-off of every check: `signoff help`),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, Python 3 with pytest, and rumur for the Murphi models (`apt-get install rumur`, outside CI).

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state simulation, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each restarts from the previous stage's database and is redone when the content of its inputs changes; `eco` extracts the routed database and reports setup and hold at both corners (`flow/scripts/eco.tcl`); it does not repair (open items) |
| `make model` | both Murphi models (about two minutes) |
| `make bench`, `make xprop` | the testbench through `signoff`, the four-state simulation in Icarus |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the Murphi models, the four-state simulation, the directed rebuild-latency run (`tests/run_rebuild_stall.sh`), the floorplan and scan check, the scan shift simulation (`tests/run_scan_shift.sh`), the layout checks (`flow/scripts/layout_checks.py`) and `signoff run`; it fails if any of them fails |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract LEF and a Liberty view for each corner under `build/handoff/` |

Make `build/` a link to a folder outside the checkout before running the flow; nothing under it is committed.

## Repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the behavioural models of the SRAM macros and the clock-gate cell (simulation only) |
| `tb/` | the self-checking testbench (twelve runs) and the four-state simulation |
| `model/`, `tests/` | the Python reference model with its tests and generated cases, the Murphi models; the scan shift simulation (`tests/scan_shift/`) |
| `flow/` | ORFS configuration, constraints by mode, floorplan, power grid, scan and clock-tree scripts, hand-off views, the layout checks |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |

## Open items

- Clock tree (runs R09, R12 and R17): insertion and skew above the targets of 400 ps and 60 ps (481.1 ps and
  98.3 ps in R17), and clock-pin slews up to 142 ps at the slow corner.
- Scan chains are stitched again after the clock tree by whole clock-tree leaves (run R20,
  `flow/scripts/scan_restitch.tcl`). The clock-tree stage's hold repair then left 7,987 hold buffers in the database (R21; its log
  reported 1,111) against 13,459 in R18's log, with setup closed. Repair after global routing still finds about 3,300 hold endpoints, from the
  difference between placement and global-route parasitics on the clock tree.
- Detailed routing has not yet converged. After two passes (R21, 28 and 45 minutes at twelve threads, up to
  43.5 GB) about 10,000 of the 16,082 violations lie in the tracker north-east of the old-data pair, which
  placement packs to 64% against about 50% elsewhere. Next: a lower placement density for the tracker, judged at
  global routing and the first detailed pass.
- The re-stitch connects the last flop of 20 chains to `scan_out` without a port buffer (sign-off electrical
  check, R21); the port's own buffer is kept only where the old chain had one.
- One hold path, from the product register into the accumulator's group flag, stays at -47.6 ps at FF on the
  final layout; the repair after global routing could not close it either, and took 77 minutes over 3,334 hold
  endpoints that placement parasitics had left closed.
- The ECO stage (`flow/scripts/eco.tcl`) extracts the routed database and reports setup and hold; it does not
  repair. A repair with rerouting, tried on a small test design routed by the same flow, left open nets in the
  second detailed route (DRT-0206) with incremental or full global routing, and the resizer's setup moves failed
  on nets outside their guides (RSZ-0074). Timing is therefore closed before routing.
- `signoff/pending`: the sustained-workload goal of 1,000 lines per 1,000 cycles holds only at 64 lanes; the first
  synthesis chose 32 lanes, whose bar is 500 (measured 501). The clock insertion (481.1 ps) and skew (98.3 ps)
  misses of run R17.
- Clock pins: 361 of 19,264 have a slew above 60 ps at the slow corner (worst 136.6 ps, on leaves of gated
  registers), against the sign-off clocks check's 60 ps at typical (R17).
- At 64 lanes (not the chosen width) two rebuilds completing on consecutive cycles behind three queued lines take
  ten cycles by analysis (specification section 9).
- The directed run `rebuild_stall` (`tests/run_rebuild_stall.sh`, part of `make signoff`) is kept outside the
  sign-off bench, which holds at most twelve runs and needs every run to pass for its mutants. Since commit 2f90ce6
  a second beat at 32 lanes never stalls, so the write-back interlocks on second beats in S0 can no longer fire;
  they are kept as interlocks, and mutants of them cannot be killed.
- One mutant survivor (a copy of the rebuild-coming flag in one 64-bit group of the response register) changes
  `rsp_data` only while `rsp_valid` is low; the bench does not check data without valid.
- `flow/scripts/timing_triage.py` reads Tcl results from openroad's Python without checking them for errors; it
  is a triage aid, not a check.
