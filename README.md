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

The final layout of release 1.3 from its release run R41: the six 64x256 macros in one row across the middle,
each buffer's low and high halves facing each other across a pair channel (P in the west, old data at the
centre, Q in the east), the fault table at the west edge, and the tracker (dark blue) in the north band and in
the gap east of the old-data pair.

## Status

Release 1.3 is the RTL in `rtl/`, laid out and signed off. It is the commit tagged `release-1.3`, e244e0f, and run
R41 built it: one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` from a clean checkout of that commit with an
empty `build/` (`runs/r41_release.rst`). Its RTL is release 1.2's with the second-beat interlocks taken out in
`rtl/` itself rather than by the ECO patch, and with three faults of release 1.1's RTL mended (design review,
findings F1 to F3): every REBUILD waits while a coefficient set is pending, the engine is configured only by a set
that has arrived since CFG_VALID last rose, and the AHB-Lite slave holds `ahb_hreadyout` high in reset and answers
a crossing access taken at edge 4 after a fabric reset. R41 laid it out with release 1.1's floorplan, clock-tree
structure and flow, and its sign-off ended **SIGNOFF PASS** under the release bars (30 checks passed; frozen,
antenna, rebuilt and levels not applicable, with their reasons). Every project check passed: the Murphi models, the
proof, the four-state simulation, the four directed runs, the floorplan and scan check, the scan shift simulation,
the layout checks (`core_clk` at 370.4 ps latest and 37.4 ps of skew at the slow corner) and the views check. The
layout has none of release 1.2's 26 cells without function.

The commits after release 1.3 change no RTL, constraint or flow file. They add `make tools`, which installs the
Murphi models' packaged tools when they are missing (a `make signoff` on a machine without `rumur` had printed
SIGNOFF PASS and still exited 2, since the models could not run), and the directed run `stripe_match`, which checks
the stripe match of specification section 4.2 on every address bit and fails under a `[[fault]]` that the
sign-off bench cannot see (open items). CI's test command passed on commit d069d72 in an empty environment. Run
R42, a `make signoff` from a clean checkout of d069d72, reproduced every figure of R41 up to the ECO stage's
reroute and was stopped there (`runs/runs.rst`), so no whole `make signoff` of these commits has ended yet.

Release 1.2 is the commit tagged `release-1.2`, 4a04fe2, and run R38 built it: one `make signoff NUM_CORES=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty `build/` (`runs/r38_release.rst`).
It is release 1.1's layout with the two write-back interlocks of second beats in S0 (specification sections 5.4
and 9.3) taken out by a metal-only functional ECO: a k-induction proof (`formal/s0_interlocks.sby`) shows that
they can never fire with release 1.1's RTL, the RTL patch `eco/s0_interlocks.patch` adds an assertion for each
removed condition, and the ECO stage (`flow/scripts/functional_eco.tcl` with the edit script
`eco/s0_interlocks.tcl`) moves four input pins of release 1.1's final layout to other existing nets and routes
only the nets whose pins changed. R38 rebuilt release 1.1's database with R36's placement hash, global-route
wire length and figures, and both sign-offs ended **SIGNOFF PASS** under the release bars: release 1.1's (29
checks) and the ECO's (`signoff/dumaguete_ec_eco.toml`, 31 checks, with a `[frozen]` table against release
1.1's final database that found no change to ports, pins, outline, clock tree, cells or placement and 6 nets
rerouted, and the ECO's netlist proved equal to the resynthesized patched RTL). Every project check passed on
both layouts. The Murphi models did not run in R38, since the machine had no `rumur` then, so `make` exited 2;
they were run on their own afterwards on the same model files and pass with R36's state counts.

Release 1.1 (tag `release-1.1`; design, flow and checks of commit 6079fc3, run R36) differs from release 1.0 in
the clock-tree stage and the ECO stage. The clock-tree stage builds the `core_clk` tree of specification section
2.3 (`flow/scripts/clock_tree.tcl`): a trunk from the west pin to a root at the core's centre, an H-tree in each
band to four taps, two local levels and a copy of each clock gate per placed cluster of its registers, balanced by
sizing after the last leaf step, so that every register is nine cells from the pin. The ECO stage's slew step
splits the loads of a driver at its largest size into groups, each behind a buffer at the group's centre
(`runs/r35_eco_split.rst`). R36's sign-off ended **SIGNOFF PASS** under the release bars with every check of the
project's own passing. Release 1.0 (tag `release-1.0` on commit dafc240, which records run R31; its design and
flow are those of commit 6d3c898) kept the flow's tree builder; it ended SIGNOFF PASS as well, but its layout
checks failed on the `core_clk` insertion delay (507.6 ps) and skew (126.4 ps), so it was not signed off as the
specification defines it.

## Targets and measured results

The figures of release 1.0 are from run R31 at commit 6d3c898, those of release 1.1 from run R36 at commit
6079fc3, those of release 1.2 from run R38 at commit 4a04fe2 (its sign-off of release 1.1's rebuilt database gave
every figure of the release 1.1 column again), and those of release 1.3 from run R41 at commit e244e0f. Figures
that rest on the SRAM macros' typical-only timing view or on their assumed 4 mW are estimates.

| target | specification | release 1.0 (R31) | release 1.1 (R36) | release 1.2 (R38) | release 1.3 (R41) |
|---|---|---|---|---|---|
| setup at SS, 833 ps | slack 0 | +4.7 ps (TT +116.7 ps, FF +168.4 ps) | +5.3 ps (TT +132.8 ps, FF +191.7 ps) | the same | +6.3 ps (TT +122.2 ps, FF +185.4 ps) |
| hold at FF | slack 0 | +5.4 ps (SS +14.2 ps, TT +9.9 ps) | +2.0 ps (SS +8.6 ps, TT +6.7 ps) | the same | +6.1 ps (SS +14.5 ps, TT +13.1 ps) |
| detailed routing | no violation | 0 after the route stage (five passes) and after the ECO stage's reroute (five passes) | 0 after the route stage and after the ECO stage's reroute (six passes each) | 0 in the functional ECO's window (four passes), on release 1.1's layout | 0 after the route stage (seven passes) and after the ECO stage's reroute (eight passes) |
| routing, lvs, drc (sign-off) | pass | pass | pass | pass | pass |
| clock insertion at SS | 400 ps | **507.6 ps, missed** (381.2 / 419.6 / 507.6 ps earliest / mean / latest) | 378.1 ps (335.2 / 352.6 / 378.1 ps) | the same | 370.4 ps (333.0 / 348.5 / 370.4 ps) |
| clock skew at SS | 60 ps | **126.4 ps, missed** (FF 104.5 ps) | 42.9 ps (FF 29.4 ps) | the same | 37.4 ps (FF 31.1 ps) |
| clock-pin slew at TT | 60 ps | 38.2 ps | 46.2 ps | the same | 38.7 ps |
| signal slew | 320 ps | none over at any corner (worst 305.8 ps at SS) | none over at any corner (worst 282.6 ps at SS) | the same | none over at any corner (worst 276.6 ps at SS, 292.9 ps at FF) |
| port-register skew | 41.65 ps | 35.5 ps at SS, 33.6 ps at TT, 33.7 ps at FF | 16.4 ps at SS, 12.7 ps at TT, 12.2 ps at FF | the same | 14.6 ps at SS, 12.6 ps at TT, 11.3 ps at FF |
| die area | at most 47,001 um2 | 47,000.7 um2 (434.106 x 108.270 um, 4.009:1) | the same | the same | the same |
| utilization at the floorplan | 52% | 51.78% (56.38% in the final layout) | 51.78% (55.15% in the final layout) | the same | 52.00% (55.31% in the final layout) |
| SLVT share | at most 32% of cells | 5.27% | 3.37% | the same | 3.22% |
| sustained workload | one line every 64/`LANES` cycles | 501 lines per 1,000 cycles (bar 500 at 32 lanes) | the same | the same | the same |
| rebuild latency | at most 9 cycles | 8 (bench and directed run `rebuild_stall`) | the same | the same | 8 (bench and directed run `rebuild_stall`) |
| line and branch coverage | 90% | 100% of 1,162 lines and 450 branches | the same | 100% of 1,162 lines and 446 branches | 100% of 1,163 lines and 449 branches |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | the same | the same, with the same five survivors | 26 of 30, 18 of 20 (six survivors, see open items) |
| power at the sustained workload | sign-off | 105.5 mW (estimate; each SRAM macro counted at its Liberty power plus 4 mW) | 99.7 mW (estimate; clock network 16.6 mW against 22.0 mW) | 99.7 mW (estimate; 99.667 against 99.666 mW) | 99.9 mW (estimate; 99.94 mW, clock network 16.8 mW) |
| IR drop | 3% per rail | 1.47% VDD, 1.37% VSS (estimate) | 1.47% VDD, 1.36% VSS (estimate) | the same | 1.47% VDD, 1.36% VSS (estimate) |
| size, structure, equivalence, netlist against RTL, gate-level simulation, crossings | sign-off checks | pass | pass | pass (equivalence against the resynthesized patched RTL) | pass |
| scan | full scan, 32 chains | shift simulation passes through all 32 chains | the same | the same | shift simulation passes through all 32 chains |
| hand-off views | Liberty per corner against STA, LEF pins against DEF | pass (views check) | pass | pass | pass (views check) |
| Murphi models | pass | pass (1,924,659 and 1,137,726 states) | the same | not run in R38 (no `rumur` then); the same model files pass on their own afterwards with the same counts | pass (1,924,659 and 1,137,726 states) |
| frozen layout (ECO) | no change but the ECO's | - | - | pass: 0 cells added, removed, resized or moved, 6 nets rerouted | - |
| second-beat proof | - | - | - | 15 of 15 properties proved by k-induction (release 1.1's RTL) | 17 of 17 properties proved by k-induction |
| directed runs | - | `rebuild_stall` | the same | the same | `rebuild_stall`, `coef_pending`, `cfg_valid_load` and `ahb_reset` pass, and each of the last three fails under its `[[fault]]` (sign-off's faults check) |

Against release 1.0, release 1.1 has 2,431 clock-tree cells instead of 4,797 (no dummy loads in `core_clk`'s
tree, 1,368 clock-gate copies), 4,366 hold buffers instead of 8,177, 14,952 um2 of cells instead of 15,499 and
93,403 standard cells instead of 99,118 (`runs/r36_release.rst`); release 1.2 keeps them. Release 1.3 has 2,451
clock-tree cells, 4,074 hold buffers, 15,023.1 um2 of cells and 94,216 standard cells (`runs/r41_release.rst`).

## Tools

The project needs the installed `signoff` command (the sign-off of every check: `signoff help`),
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, SBY with Yices for the
proof, Verilator 5, Icarus Verilog 13, Python 3 with pytest, and rumur with gcc for the Murphi models (CI does not run
the models). `make tools`, which `make model` and `make signoff` run first, installs the distribution's packages
`rumur`, `gcc` and `coreutils` with `apt-get` when their commands are missing and the user is root, checks that
the machine's own tools are there, and fails at once, before any flow stage, when one is still missing.

## Use

Make `build/` a link to a folder outside the checkout before running the flow; nothing under it is committed.
A whole `make signoff` took 4 h 38 min at `NUM_CORES=8` for release 1.3 in R41 (3 h 22 min of flow stages, 19 min of
views and checks, 57 min of sign-off), 4 h 12 min for release 1.1 in R36, and 5 h 22 min for release 1.2 in R38,
with the ECO and its sign-off and with other runs sharing the machine. The detailed router's peak is about 40 to
43 GB in the route and ECO stages, so nothing else should run beside it.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the four-state simulation, the interlock proof, the directed runs beside the flow through global placement, `signoff run --early` and the floorplan and scan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `eco`, `final` | the flow stages; each restarts from the previous stage's database and is redone when the content of its inputs changes |
| `make tools` | installs the packaged tools that are missing (root only) and fails if any tool is missing |
| `make signoff` | `make tools`, then everything from a clean checkout: the block's database and views, the Murphi models, the proof, the four-state simulation, the directed runs, the floorplan and scan check, the scan shift simulation, the layout checks, the views check and `signoff run`; it fails if any of them fails |
| `make handoff` | GDS, abstract LEF, Liberty for SS, TT and FF, netlists with and without physical cells, SPEF and SDC per mode under `build/handoff/` |
| `make check-views` | each Liberty view against timing of the routed database, and the LEF's pins against the final DEF |
| `make model`, `make bench`, `make xprop`, `make directed` | the Murphi models, the testbench through `signoff`, the four-state simulation, the directed runs |

The directed runs stand beside the sign-off bench, which holds at most twelve runs: `rebuild_stall` (the
rebuild latency behind a stalled UPDATE seed, on the bench), and `coef_pending`, `cfg_valid_load`, `ahb_reset` and
`stripe_match` on small benches of their own under `tests/` (a REBUILD behind a pending coefficient set, the
configuration that a CFG_VALID rise sends, the AHB-Lite slave in and after a fabric reset, and the stripe match
of specification section 4.2, rule 2, on each of the 32 address bits). `stripe_match` holds the returns of one
stripe so that its slot stays live, and sends SCRUBs of the same stripe or of one that differs from it in one
address bit: zero to four cycles after its reads or after its request, behind a head that waits, and two behind
a head that waits with the ingress full. A SCRUB must wait exactly when its own stripe is live (1,536 cases and
11,784 checks at 32 lanes). Each of the last four has a `[[fault]]` in `signoff/dumaguete_ec.toml` under
which it must fail.

## Repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/macros/` the behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking testbench and the four-state simulation |
| `eco/` | the release 1.2 ECO: the RTL patch and the edit script of the layout. With `flow/scripts/functional_eco*.tcl` and `signoff/dumaguete_ec_eco.toml` they run at commit 4a04fe2 (tag `release-1.2`), whose `make signoff` builds and signs off the ECO; today's build and CI do not use them, since `rtl/` holds the patch's change |
| `formal/` | the proof that no second beat needs a stripe-buffer read while S4 writes back its beat |
| `model/`, `tests/` | the Python reference model with its tests and cases, the Murphi models, the scan shift simulation, the directed runs with their benches, and the deliberate faults (`tests/faults/`) of the `[[fault]]` entries |
| `flow/` | ORFS configuration by stage, constraints by mode, floorplan, power grid, scan, clock-tree, ECO and hand-off scripts, the layout and views checks |
| `signoff/` | the block's sign-off configuration, the release 1.2 ECO's (used at commit 4a04fe2), the specification's limits and the list of open items (`pending`) |
| `doc/` | specification (with the layout as built in its section 13), interface, integration notes and the design review |
| `runs/` | the run table (`runs/runs.rst`), a record of each run that decided something, `signoff.csv` and the layout picture |

## Open items

- The SRAMs are clocked 64.0 ps ahead of the registers' mean at the slow corner in R41 (R36: 64.8 ps, R31:
  44.3 ps), and the tree does not bound that lead; setup and hold on the macros' paths pass at every corner (design review, finding C6).
- Hold at the fast corner is +6.1 ps in R41's sign-off (release 1.1: +2.0 ps). The ECO stage repairs hold to 8 ps
  before its reroute, and after it swaps SLVT cells back to LVT only below 2 ps (on the flow's own timing), so the
  margin is thin.
- Release 1.2 is a metal-only ECO, so it leaves 26 cells without function in place: the OR5 and the AND3 that
  formed the interlock terms and the three 6-bit slot comparators of the removed `locked_read` (15 XOR2, 6 OR4,
  2 NAND2 and an inverter). They still load `held_slot` and the S1 to S3 slots (design review, finding E1).
  Release 1.3, laid out from the RTL, has none of them.
- The block has no spare cells: its only tie cells are the three `TIEHIx1` of the reset synchronizers. The
  release 1.2 ECO needed no new logic; a later metal-only change that does is not possible on this base, which is
  why the mended RTL went through a new layout (release 1.3).
- At 64 lanes (not the chosen width) two rebuilds completing on consecutive cycles behind three queued lines take
  ten cycles by analysis (specification section 9).
- Six mutants of the RTL survive the sign-off bench (26 of 30 and 18 of 20 caught, above the bars; R41's sign-off). Five are those analysed before as not observable at the ports (`runs/r05_synthesis_view.rst`,
  `runs/r08_place_32.rst`); one changes `rsp_data` only while `rsp_valid` is low, and the bench does not check
  data without valid. The sixth takes the automatic coefficient load's hold of accesses from the CTRL write until
  the load starts; the sign-off bench, which stays as it is, does not pipeline a write behind the CTRL write. The
  directed run `cfg_valid_load` catches it (the `[[fault]]` `tests/faults/load_holds_after_start.patch`).
- The sign-off bench, which is locked and stays as it is, uses stripe addresses whose high bits are clear, so it
  cannot see a stripe match that ignores them: with the stripe match of a held ingress entry cut to 31 bits
  (`tests/faults/held_match_drops_addr_bit31.patch`) its 16 runs all pass. The directed run `stripe_match` catches
  that fault, and bit 31 cut in the same way from the match of an entry that follows a leaving head, from the 64
  slot comparators, or from the compare of the head with the entry behind it; it is not part of sign-off's
  mutants or coverage, which run on the bench alone.
- `runs/signoff.csv`, against which sign-off's record check compares the main figures, still holds release 1.1's
  figures as R38 measured them; R41's lie within the check's tolerances (for example power 99.94 against 99.67 mW,
  hold slack 6.1 against 2.0 ps). A sign-off with `--record` renews it.
- `flow/scripts/timing_triage.py` reads Tcl results from openroad's Python without checking them for errors; it
  is a triage aid, not a check.
- The platform's extraction rules hold one corner, so one SPEF serves every timing corner; the SRAM macros have
  typical-only views, and sign-off adds the assumed 4 mW to each macro's own Liberty power (99.9 mW in all in R41;
  76.4 mW with the macros at 4 mW alone).
