# Dumaguete-EC

Dumaguete-EC is the memory-side erasure-coding engine of one group of eight DDR5-4800 channels. It stripes each
cacheline address across six data channels and two parity channels (P and Q), an RS(8,6) code over GF(2^8) with
the polynomial 0x11D and g = 2, so the group survives the loss of any two channels. It computes parity for
full-stripe writes and partial updates, rebuilds lost lines and scrubs stripes, with a 64-slot stripe tracker,
`LANES` byte lanes of two GF multipliers each, and seven SRAM macros. It is one flat ASAP7 block, `dumaguete_ec`,
at 1.2 GHz (833 ps at the slow corner) with full scan. The design is described in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, and what chip integration must provide in `doc/integration.rst`.

![Final layout of dumaguete_ec, cells coloured by unit](runs/layout.png)

The final layout of run R22, one `make signoff` from a clean checkout (detailed routing stopped after two passes):
the six 64x256 macros in one row across the middle, each buffer's low and high halves facing each other across a
pair channel (P in the west, old data at the centre, Q in the east), the fault table at the west edge, the tracker
(dark blue) in the north band east of the centre and in the gap east of the old-data pair, where most of the
routing violations are, and command and return registers in the south band.

RTL freeze is declared at commit 8092f71. Its netlist (84,130 cells) fixes the outline at 52% utilization and 4:1:
a die of 434.106 x 108.270 um (47,001 um2), derived in section 10.1 of the specification. Later RTL changes
need a reason from a report, a review or a failing test. Two have been made: commit 0f87582 keeps the egress
queue's own flops, for the sign-off netlist-to-RTL check that left 58 registers unpaired, and commit 2f90ce6
holds an UPDATE seed's first beat while a completing UPDATE's old-data read is in S1, for the directed run
`rebuild_stall`, which measured ten cycles against the limit of nine.

## Targets and measured results

The design is not signed off. Run R22 (commit e447535) is one `make signoff` from a clean checkout: synthesis,
placement, clock tree, global routing, two detailed-routing passes, the ECO report, the final stage, the GDS and
the hand-off views, then the project's own checks and the whole sign-off run in both modes, in 193 minutes at
twelve threads. Detailed routing stopped with 11,230 violations, so routing, drc and lvs fail, and the timing is
that of a layout still to be routed. The sign-off run ended SIGNOFF FAIL with 21 checks passing; every miss stands
in `signoff/pending` with its figure. A second sign-off run on the same layout with those rows read routing, drc,
lvs, slack, clocks and electrical as open; its record check failed only because that clone's `runs/signoff.csv`
still held R21's figures (this checkout holds R22's). Commits after R22 change the clock tree, the scan port buffers and the ECO
stage; they have been through the clock-tree stage or a test on R22's routed database (runs/r23_clock_tree_leaves.rst,
runs/r22_make_signoff.rst), not yet through a whole run. Each figure below names the commit and the run that gave it.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock at SS, placed, ideal clock | 833 ps, within about 5% at placement | WNS 0.0 ps, TNS 0 with the macro pairs (R14's layout: -143.4 ps) | b7df978, runs/r15_pair_floorplan.rst |
| core clock at SS after the clock tree | 833 ps | WNS 0.0 ps, TNS 0 after the clock-tree repair (placement parasitics); +0.272 ps after the repair with global-route parasitics; -4.65 ps on one endpoint with the clock-tree change of R23 (clock-tree stage only) | e447535, runs/r22_make_signoff.rst; 50a818b, runs/r23_clock_tree_leaves.rst |
| hold at SS and FF after the clock tree | 0 ps with 8 ps uncertainty | closed to the 10 ps margin with 7,526 hold buffers (R21: 7,987 in the database, its log reported 1,111); the repair with global-route parasitics then closed 613 endpoints with 132 buffers (R21: 3,334 endpoints, stopped at -43.1 ps) | e447535, runs/r22_make_signoff.rst |
| clock insertion, skew (specification section 2.3) | 400 ps, 60 ps at SS | final layout: 403.2 to 508.9 ps, skew 105.7 ps (missed, `signoff/pending`); with the clock-tree change after R22, at placement parasitics: 378.9 to 454.5 ps, skew 75.6 ps (R22's tree: 420.7 to 513.7 ps, 93.0 ps) | e447535, R22; 50a818b, R23; `layout_checks.py` |
| clock-pin slew | 60 ps at typical (sign-off clocks check) | 182.3 ps at TT on the final layout, 878 of 19,264 pins over (leaves of gated registers; `signoff/pending`); after the clock-tree change, at placement parasitics and SS, 6 pins over, worst 74.6 ps (R22's tree: 741 over, 142.9 ps) | e447535, R22; 50a818b, R23 |
| global routing | no overflow | none, after 10 of 30 extra iterations, with 0.50 of M2 and 0.40 of M3 held back | e447535, runs/r22_make_signoff.rst |
| cells after synthesis | at most 104,000 (2 x 52,000) | 83,661 (91,248 placed with the R08 layout, 109,445 after its clock tree and repair) | 96b083d, R08; R09 |
| `LANES` | 32 or 64, nearest 52,000 cells | 32 (64: 105,448 cells, 32: 89,231) | 8e74673, runs/r01_first_synthesis.rst |
| sustained workload | one line every 64/`LANES` cycles | 501 lines per 1,000 cycles (bar 500 at 32 lanes; sign-off goal 1,000: open) | 8092f71, `signoff --only bench` |
| rebuild latency | at most 9 cycles | 8 worst over the bench's runs, 9 worst over random seeds 1 to 100 (15 of 98 seeds with rebuilds), 8 in the directed run `rebuild_stall` (10 before the tracker change) | 2f90ce6, `signoff --only bench`, `tests/run_rebuild_stall.sh` |
| utilization | 52% at the start, 4:1 outline | 52.00% at floorplan, die 434.106 x 108.270 um (4.009:1) from 84,130 cells; 57.65% after the clock tree | 8092f71, R14; 9f3c1eb, R12 |
| SLVT share | at most 32% of cells | 0.97% on the final layout; 3.63% with the SLVT clock buffers after R22 (clock-tree stage) | e447535, R22; 50a818b, R23; `layout_checks.py` |
| scan | full scan, chains of one clock | 32 chains, chain 0 on fabric_clk (154 flops), 31 of 616 or 617 on core_clk; the shift simulation passes through all 32 on the final layout of R22 and on the clock-tree database of R23 | e447535, R22; f2d2a2f, R23; `tests/run_scan_shift.sh` |
| line and branch coverage | 90% | 100% of 1,162 lines, 100% of 450 branches | e447535, R22 sign-off run |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20; survivors analysed in `runs/r05_synthesis_view.rst` and `runs/r08_place_32.rst` | e447535, R22 sign-off run |
| Murphi models | pass | both pass (1,924,659 and 1,137,726 states) | e447535, R22 (`make model` in `make signoff`) |
| size, structure, equivalence, gate-level simulation | sign-off checks | pass on the final layout (83,217 cells synthesized, 98,122 standard cells placed) | e447535, R22 sign-off run |
| netlist against RTL | sign-off check | passes on the final layout (7 of 7) | e447535, R22 sign-off run |
| detailed routing | no violation | 11,230 violations after two passes (46,581 after the first; R21: 16,082), about 5,800 of them beside the east edge of the old-data macro `u_odb_hi` and above its north-east corner | e447535, runs/r22_make_signoff.rst |
| port-register skew | 41.65 ps at each corner (sign-off clocks check) | 32.5 ps at SS, 26.3 ps at TT, 25.0 ps at FF (R21: 103.4 ps, failed) | e447535, R22 sign-off run |
| sign-off on the final layout | sign-off | `make signoff` from a clean checkout: lock, size, placement, structure, grid, design, crossings, equivalence, bench, coverage, mutants, macros, power (100.5 mW), parasitics, corners, gate-level simulation, IR drop (0.96%), rtl, sdc, constrained and exceptions pass; routing and drc (the unfinished routing; 34,983 minimum-area markers from patches that the ECO stage's extraction dropped), lvs (320 shorts), slack (setup -52.0 ps, 510 endpoints; hold -2.8 ps, 6 endpoints), clocks (clock-pin slew 182.3 ps at TT) and electrical (154 slews over 320 ps at SS; `scan_in[29]` to `[31]` without a port buffer) fail; goals open on the workload row; verdict SIGNOFF FAIL, every miss in `signoff/pending`, figures in `runs/signoff.csv` | e447535, runs/r22_make_signoff.rst |

## Tools

The project needs the installed `signoff` command (the sign-off of every check: `signoff help`),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, Python 3 with pytest, and rumur for the Murphi models (`apt-get install rumur`, outside CI).

## Use

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state simulation, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each restarts from the previous stage's database and is redone when the content of its inputs changes; `eco` extracts copies of the routed wires, repairs hold (delay cells where the resizer stops), reroutes only the changed nets and reports setup and hold at both corners before and after (`flow/scripts/eco.tcl`); it does not repair setup (open items) |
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

- Detailed routing has not converged. After two passes (R22, 28 and 42 minutes at twelve threads, 43.6 GB of 47 GB)
  11,230 violations remain, about 5,800 of them beside the east edge of the old-data macro `u_odb_hi` (x = 262 um)
  and above its north-east corner, in the tracker, where global routing also had its last overflowed edges. A
  lower placement density (0.55) spread the tracker to the density of the rest of the north band but did not
  remove the hotspot. 1,902 of the 6,021 violations there name a net of the tracker's 64 gated clock trees,
  whose root nets carry the tree builder's double-spacing rule (128 of the 316 clock nets with that rule). More
  passes do not fit into one session at this rate (about 40 minutes each).
- Timing on the unfinished routed layout (R22, sign-off): setup -52.0 ps at SS on 510 endpoints (ingress head match,
  parity queue port data), hold -2.8 ps at FF on 6 endpoints, 154 data pins over the 320 ps slew limit.
- Clock tree: insertion 403.2 to 508.9 ps and skew 105.7 ps at SS on R22's final layout, against 400 ps and 60 ps;
  182.3 ps clock-pin slew at TT (878 pins over 60 ps). The change after R22 (SLVT clock buffers, leaf buffers at the
  centre of their flip-flops) gives 454.5 ps, 75.6 ps and 6 pins over 60 ps at placement parasitics
  (runs/r23_clock_tree_leaves.rst); it has not yet been routed. The hold repair of the clock-tree stage still
  inserts about 7,500 buffers, most of them on scan inputs.
- The ECO stage of R22 wrote the database after extracting it, and extraction drops the router's patches: the
  sign-off routing check counted 34,983 minimum-area markers. After R22 the stage extracts copies of the wires and
  keeps the router's own, repairs hold and reroutes the changed nets (`flow/scripts/eco.tcl`). On R22's routed
  database it closed hold from -2.8 to -0.4 ps with 5 buffers and 10 rerouted nets, left no open net, and took 41.5
  minutes at eight threads (43.2 GB), most of it in the detailed router's first iteration over the whole block
  (violations 11,230 to 10,758). It does not repair setup: the resizer's setup moves fail on a routed net whose
  guides no longer reach every pin (RSZ-0074). Not yet through a whole run.
- `scan_in[29]` to `[31]` reached the first flop without a port buffer in R22; fixed after R22 and checked at the
  clock-tree stage with the scan shift simulation.
- The drc and lvs checks find 22 wires of the database missing from the GDS: router patches of 12 by 18 nm inside
  wires of their own nets.
- `signoff/pending` lists every miss of R22's sign-off run with its figure, the sustained-workload goal (1,000 lines
  per 1,000 cycles holds only at 64 lanes; at the chosen 32 lanes the bar is 500, measured 501) and the clock
  insertion and skew misses of the layout checks.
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
