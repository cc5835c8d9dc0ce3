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

The final layout of run R27: the six 64x256 macros in one row across the middle, each buffer's low and high
halves facing each other across a pair channel (P in the west, old data at the centre, Q in the east), the fault
table at the west edge, and the tracker (dark blue) in the north band and in the gap east of the old-data pair.

## Status

The block is not signed off. The last whole run, R27 (`make signoff` from a clean checkout at commit 8e22cd8, in one
pass), ended SIGNOFF FAIL with 23 checks passing; drc and hold failed only on pending rows that nothing fails under
any more, which are now removed; `signoff run` over the same build with the renewed list ended SIGNOFF OPEN with 25
checks passing. Detailed routing
converged to zero violations in five passes; sign-off's routing, lvs and drc checks pass, and hold passes at every
corner. Still open: setup (-9.5 ps on two input paths), one clock pin over the clock-pin slew limit at TT, five
pins over the signal slew limit at SS, and the clock tree's insertion delay and skew. The Murphi models did not
run in R27 (no `rumur` on the machine; they passed when run after installing it). Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and measured results

Each figure names the commit and run that gave it; the records are in `runs/`. Figures that rest on the SRAM
macros' typical-only timing view or on their assumed 4 mW are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup at SS, 833 ps | slack 0 | -9.5 ps, 2 endpoints (inputs to `u_ingress.target_addr`) | 8e22cd8, R27 |
| hold at FF | slack 0 | +1.9 ps | 8e22cd8, R27 |
| detailed routing | no violation | 0 after the route stage's five passes; 222 in the router's report after the ECO stage's reroute | 8e22cd8, R27 |
| routing, lvs, drc (sign-off) | pass | pass | 8e22cd8, R27 |
| clock insertion, skew at SS | 400 ps, 60 ps | 507.2 ps, 125.8 ps (final layout; best 485.9 ps, 102.7 ps in R26) | 8e22cd8, R27 |
| clock-pin slew at TT | 60 ps | 106.8 ps, 1 pin over | 8e22cd8, R27 |
| signal slew | 320 ps | 5 pins over at SS (worst 333.3 ps), none at TT and FF | 8e22cd8, R27 |
| port-register skew | 41.65 ps | 34.8 ps at SS, 33.0 ps at TT, 34.0 ps at FF | 8e22cd8, R27 |
| die area | at most 47,001 um2 | 47,000.7 um2, 4.009:1 | 8e22cd8, R27 |
| SLVT share | at most 32% of cells | 5.29% | 8e22cd8, R27 |
| sustained workload | one line every 64/`LANES` cycles | 501 lines per 1,000 cycles (bar 500 at 32 lanes) | 8e22cd8, R27 |
| rebuild latency | at most 9 cycles | 8 (bench and directed run `rebuild_stall`) | 8e22cd8, R27 |
| line and branch coverage | 90% | 100% of 1,162 lines and 450 branches | 8e22cd8, R27 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 8e22cd8, R27 |
| power at the sustained workload | sign-off | 105.5 mW (estimate) | 8e22cd8, R27 |
| IR drop | 3% per rail | 1.47% VDD, 1.37% VSS (estimate) | 8e22cd8, R27 |
| size, structure, equivalence, netlist against RTL, gate-level simulation, crossings | sign-off checks | pass | 8e22cd8, R27 |
| scan | full scan, 32 chains | shift simulation passes through all 32 chains | 8e22cd8, R27 |
| Murphi models | pass | pass (1,924,659 and 1,137,726 states); in R27 run after `make signoff`, which found no `rumur` | 8e22cd8, R27 |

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

- Setup after the ECO stage: on R27's routed layout its hold repair to a 5 ps margin (831 delay cells) and its
  SLVT swap (732 cells) took setup from -43.6 to +3.6 ps and closed hold, but its detailed router stopped with
  DRT-1231 on an untouched net, as in R26, and the reroute of the whole block from the stored guides stalled at
  222 violations (the route stage reached zero in five passes). Sign-off then read -9.5 ps on two inputs to
  `u_ingress.target_addr`, one of them through a delay cell of that hold repair, where the stage's own extraction
  had +2.4 ps. Next: route the stage's edits by a fresh global and detailed route in a session of their own.
- Clock tree: insertion and skew miss the specification's 400 ps and 60 ps (R27 507.2 ps and 125.8 ps, best R26
  485.9 ps and 102.7 ps). Three changes were judged at the clock-tree stage (runs/r23_clock_tree_leaves.rst,
  runs/r25_clock_gates.rst); the cause is the depth of the stock tree and clock gates on its long wires, and a
  trunk drawn for the long axis has not been built. Wide leaves are now split, which took the gated leaves' clock
  pins under 60 ps at TT; one flip-flop on a branch net of the ungated tree is still over (106.8 ps).
- Signal slew: 5 pins over 320 ps at SS (worst 333.3 ps), inputs of placement buffers, with slew repaired to 75%
  of the limit from placement on; `repair_design` on the routed database stops with RSZ-0074.
- Hold before the ECO stage: with hold repaired to 0 ps from the clock tree on (6,650 hold buffers in R27), the
  routed layout read -21.6 ps on 255 endpoints.
- The Murphi models need `rumur`, which CI does not install and this machine lacked in R27.
- Since commit 2f90ce6 the write-back interlocks on second beats in S0 can no longer fire; they are kept until
  the next RTL change, and their mutants cannot be killed.
- At 64 lanes (not the chosen width) two rebuilds completing on consecutive cycles behind three queued lines take
  ten cycles by analysis (specification section 9).
- One mutant survivor changes `rsp_data` only while `rsp_valid` is low; the bench does not check data without
  valid.
- `flow/scripts/timing_triage.py` reads Tcl results from openroad's Python without checking them for errors; it
  is a triage aid, not a check.
- The integration notes (`doc/integration.rst`) give the figures of run R27; the typical corner's insertion delay
  is not yet measured, and sign-off's power breakdown puts 51.6 mW in the SRAM macros' group against the 28 mW
  that their 4 mW each give, a difference not yet traced.
