# Dumaguete-EC

Dumaguete-EC is the memory-side erasure-coding engine of one group of eight DDR5-4800 channels. It stripes each
cacheline address across six data channels and two parity channels (P and Q), an RS(8,6) code over GF(2^8) with
the polynomial 0x11D and g = 2, so the group survives the loss of any two channels. It computes parity for
full-stripe writes and partial updates, rebuilds lost lines and scrubs stripes, with a 64-slot stripe tracker,
32 byte lanes of two GF multipliers each, and seven SRAM macros. It is one flat ASAP7 block, `dumaguete_ec`, at
1.2 GHz (833 ps at the slow corner) with full scan, on a die of 434.106 x 108.270 um fixed at RTL freeze
(commit 8092f71). The design is described in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and what chip integration must provide in `doc/integration.rst`.

![Final layout of dumaguete_ec, cells coloured by unit](runs/layout.png)

The final layout of run R30: the six 64x256 macros in one row across the middle, each buffer's low and high
halves facing each other across a pair channel (P in the west, old data at the centre, Q in the east), the fault
table at the west edge, and the tracker (dark blue) in the north band and in the gap east of the old-data pair.

## Status

The block is not signed off. The last run with sign-off, R30 (`make signoff` at commit 658747c, which redid the ECO
stage and everything after it on R27's routed database, whose stages have the same inputs), ended SIGNOFF FAIL with
24 checks passing: slack, clocks and electrical failed only on pending rows that nothing fails under any more (setup,
clock-pin slew and signal slew), now removed. On R30's layout setup and hold pass at every corner (+4.7 ps at SS,
+5.4 ps at FF), every register clock pin is under 60 ps at TT, no pin is over the slew limit, the ECO stage's reroute
ends with zero violations, and sign-off's routing, lvs and drc checks pass. Still open: the clock tree's insertion
delay and skew (own layout checks, in `signoff/pending` with their figures, cause and three attempts). Sign-off has
not been run again with the renewed list, no run of this state has gone from a clean checkout through every stage,
and release 1.0 is not made.

## Targets and measured results

Each figure names the commit and run that gave it; the records are in `runs/`. Figures that rest on the SRAM
macros' typical-only timing view or on their assumed 4 mW are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup at SS, 833 ps | slack 0 | +4.7 ps (TT +116.7 ps, FF +168.4 ps) | 658747c, R30 |
| hold at FF | slack 0 | +5.4 ps (SS +14.2 ps, TT +9.9 ps) | 658747c, R30 |
| detailed routing | no violation | 0 after the route stage's five passes (R27) and after the ECO stage's reroute in five passes | 658747c, R30 |
| routing, lvs, drc (sign-off) | pass | pass | 658747c, R30 |
| clock insertion, skew at SS | 400 ps, 60 ps | 507.6 ps, 126.4 ps (final layout; best 485.9 ps, 102.7 ps in R26) | 658747c, R30 |
| clock-pin slew at TT | 60 ps | 38.2 ps, none over | 658747c, R30 |
| signal slew | 320 ps | none over at any corner (worst 305.8 ps at SS) | 658747c, R30 |
| port-register skew | 41.65 ps | 35.5 ps at SS, 33.6 ps at TT, 33.7 ps at FF | 658747c, R30 |
| die area | at most 47,001 um2 | 47,000.7 um2, 4.009:1 | 658747c, R30 |
| SLVT share | at most 32% of cells | 5.27% | 658747c, R30 |
| sustained workload | one line every 64/`LANES` cycles | 501 lines per 1,000 cycles (bar 500 at 32 lanes) | 658747c, R30 |
| rebuild latency | at most 9 cycles | 8 (bench and directed run `rebuild_stall`) | 658747c, R30 |
| line and branch coverage | 90% | 100% of 1,162 lines and 450 branches | 658747c, R30 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 658747c, R30 |
| power at the sustained workload | sign-off | 105.5 mW (estimate; each SRAM macro counted at its Liberty power plus 4 mW) | 658747c, R30 |
| IR drop | 3% per rail | 1.47% VDD, 1.37% VSS (estimate) | 658747c, R30 |
| size, structure, equivalence, netlist against RTL, gate-level simulation, crossings | sign-off checks | pass | 658747c, R30 |
| scan | full scan, 32 chains | shift simulation passes through all 32 chains | 658747c, R30 |
| Murphi models | pass | pass (1,924,659 and 1,137,726 states) | 658747c, R30 |

## Tools

The project needs the installed `signoff` command (the sign-off of every check: `signoff help`),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, Python 3 with pytest, and rumur for the Murphi models (`apt-get install rumur`, outside CI).

## Use

Make `build/` a link to a folder outside the checkout before running the flow; nothing under it is committed.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state simulation, the flow through global placement, `signoff run --early` and the floorplan and scan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each restarts from the previous stage's database and is redone when the content of its inputs changes |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the Murphi models, the four-state simulation, the directed rebuild-latency run, the floorplan and scan check, the scan shift simulation, the layout checks, the views check and `signoff run`; it fails if any of them fails |
| `make handoff` | GDS, abstract LEF, Liberty for SS, TT and FF, netlists with and without physical cells, SPEF and SDC per mode under `build/handoff/` |
| `make check-views` | each Liberty view against timing of the routed database, and the LEF's pins against the final DEF |
| `make model`, `make bench`, `make xprop` | the Murphi models, the testbench through `signoff`, the four-state simulation |

## Repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench and the four-state simulation |
| `model/`, `tests/` | the Python reference model with its tests and cases, the Murphi models, the scan shift simulation |
| `flow/` | ORFS configuration by stage, constraints by mode, floorplan, power grid, scan, clock-tree, ECO and hand-off scripts, the layout and views checks |
| `signoff/` | the sign-off configuration, the specification's limits and the list of open items (`pending`) |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table (`runs/runs.rst`) and a record of each run that decided something |

## Open items

- Clock tree: insertion and skew miss the specification's 400 ps and 60 ps (R30 507.6 ps and 126.4 ps, best R26
  485.9 ps and 102.7 ps). Three changes were judged at the clock-tree stage (runs/r23_clock_tree_leaves.rst,
  runs/r25_clock_gates.rst); the cause is the depth of the stock tree and clock gates on its long wires, and a
  trunk drawn for the long axis has not been built. Wide leaves are split, and the ECO stage moves flip-flops off
  branch nets, which took every register clock pin under 60 ps at TT (38.2 ps in R30).
- Flip-flops on branch nets are moved by the ECO stage, not at their cause in the clock-tree stage.
- Hold before the ECO stage: with hold repaired to 0 ps from the clock tree on (6,650 hold buffers in R27), the
  routed layout read -20.1 ps on 223 endpoints; the ECO stage closes it.
- The Murphi models need `rumur`, which CI does not install.
- Release 1.0 needs one `make signoff` from a clean checkout of its commit and `signoff run --release`; R29 and R30
  began at the ECO stage.
- Since commit 2f90ce6 the write-back interlocks on second beats in S0 can no longer fire; they are kept until
  the next RTL change, and their mutants cannot be killed.
- At 64 lanes (not the chosen width) two rebuilds completing on consecutive cycles behind three queued lines take
  ten cycles by analysis (specification section 9).
- One mutant survivor changes `rsp_data` only while `rsp_valid` is low; the bench does not check data without
  valid.
- `flow/scripts/timing_triage.py` reads Tcl results from openroad's Python without checking them for errors; it
  is a triage aid, not a check.
- The integration notes (`doc/integration.rst`) give the figures of run R29 (R30 differs only in the ECO stage's
  slew fixes). Sign-off counts each SRAM macro at
  its Liberty power (3.36 to 3.38 mW) plus the 4 mW assumption, so its 105.5 mW holds 23.6 mW more than the 4 mW each
  that the specification assumes.
