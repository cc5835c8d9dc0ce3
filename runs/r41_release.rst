=====================================================================
R41 Release 1.3
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone
of commit e244e0f under ``/work``, with ``build/`` a link to an empty
folder outside the checkout, in one pass from synthesis through the
clock-tree stage, the route, the ECO stage, the final stage, the hand-off
views, the project's checks and sign-off with the release bars. The RTL,
flow and checks are those of commit b831fd5; e244e0f adds documents, run
records and the test tools' installation in CI. This is the first layout
of the RTL after release 1.2: the second-beat interlocks taken out in
``rtl/`` itself, and the three faults of design review findings F1 to F3
mended. Commit e244e0f is tagged ``release-1.3``.

R40 ran the same command from a clean clone of b831fd5 and was ended by a
stop of its machine during the route stage's detailed route, in the first
optimization pass. Up to there R41 printed R40's figures: 3,215 hold
buffers in the clock-tree stage, 204 setup endpoints repaired and 80 hold
buffers after the global route, 1,305,441 um of global-route wire with no
overflow, and 26,123 violations at half of the detailed router's first
optimization pass.

Stages
======

R41 rebuilt every stage from the committed files, with no other run on
the machine. The stage times are read from the flow's stamps and logs.

====================  =========  ==========================================
Stage                 minutes    note
====================  =========  ==========================================
synthesis             2          84,448 cells
floorplan             3
global placement      11
placement             7          -3.3 ps on the flow's timing, as R39
clock tree            17         3,215 hold buffers
route                 83         global route 17 (1,305,441 um, no
                                 overflow; 204 setup endpoints repaired,
                                 80 hold buffers), detailed route 65
                                 (seven passes: 34,570, 5,966, 4,436,
                                 168, 2, 2 and 0 violations; peak
                                 40.0 GB)
ECO                   69         edits 6, reroute 58 (eight passes:
                                 34,774, 5,769, 4,427, 93, 14, 7, 7 and
                                 0; peak 42.7 GB), in-place fixes 5
final                 9
views and checks      19         hand-off views, Murphi models, proof,
                                 four-state simulation, directed runs,
                                 floorplan and scan check, scan shift
                                 simulation, layout checks, views check
sign-off              57         30 checks pass, four not applicable
total                 278        4 h 38 min; ``make signoff`` exit 0
====================  =========  ==========================================

The ECO stage found 98 setup endpoints below zero (worst -42.4 ps) and
137 hold endpoints below zero (worst -9.4 ps) on the extracted wires of
the route stage. It needed no delay cell: hold was above its 8 ps margin
after the slew and threshold-voltage edits. It sized up or buffered 128
drivers for slew in eight rounds, among them six ``BUFx24`` drivers whose
loads it split among new buffers (three of them with clock-gate copies'
``SE`` pins among their loads), and left one pin
over its 256 ps aim; it swapped 328 cells to SLVT. After the reroute it
swapped 11 more cells to SLVT and none back to LVT:

.. code-block:: text

   ECO: before: worst setup -42.4 ps (98 endpoints below zero), worst hold -9.4 ps (137 endpoints below zero) on the extracted wires
   ECO: 128 drivers sized up or buffered for slew, 1 pins over 256 ps left
   ECO: 328 cells swapped to SLVT in place, worst setup 5.8 ps (0 endpoints below zero)
   ECO: edited: worst setup 5.8 ps (0 endpoints below zero), worst hold 8.0 ps (0 endpoints below zero) on the extracted wires
   ECO: routed: worst setup 3.0 ps (0 endpoints below zero), worst hold 6.1 ps (0 endpoints below zero) on the extracted wires
   ECO: after: worst setup 6.3 ps (0 endpoints below zero), worst hold 6.1 ps (0 endpoints below zero) on the extracted wires
   ECO: after the route: 0 pins over the kit's 320 ps of slew on the extracted wires
   ECO: after the route: 0 cells back to LVT for hold, 11 to SLVT for setup, 0 detailed-route violations left, 244 s

The flow's final report reads a worst slack of +6.25 ps.

Final layout and own checks
===========================

Every check of the project's own passed:

.. code-block:: text

   PASS tracker_messages: 1924659 states, 9009416 rules fired in 54s.
   PASS accumulate_pipeline: 1137726 states, 4307699 rules fired in 38s.
   s0_interlocks: PASS (17 of 17 properties proved by k-induction, RTL rtl)
   xprop: PASS
   rebuild_stall: worst rebuild latency 8 cycles over 21 cases
   coef_pending: PASS
   cfg_valid_load: PASS
   ahb_reset: PASS
   check_floorplan: all passed
   SCAN SHIFT PASS
   layout_checks: all passed
   check_views: all passed

The floorplan and scan check found 32 chains with 19,256 scan flip-flops,
chain 0 of 152 on ``fabric_clk`` and chains of 616 or 617 on ``core_clk``;
the two flip-flops fewer than release 1.1's chain 0 are the startup
register that the mended AHB-Lite slave no longer has. The pin tables of
the integration notes, generated by ``flow/scripts/pin_table.py`` from the
final DEF, are R36's line for line. The layout checks' clock items:

=========================  ==============================  =============================  ==========
Item                       R36 (release 1.1)               R41 (release 1.3)              target
=========================  ==============================  =============================  ==========
core_clk insertion, SS     335.2 / 352.6 / 378.1 ps        333.0 / 348.5 / 370.4 ps       400 ps
core_clk skew, SS          42.9 ps                         37.4 ps                        60 ps
core_clk insertion, FF     236.4 / 249.7 / 265.8 ps        234.0 / 246.0 / 265.0 ps       \-
core_clk skew, FF          29.4 ps                         31.1 ps                        \-
SRAM clock mean, SS / FF   287.8 / 208.1 ps                284.5 / 205.1 ps               \-
worst clock pin slew, SS   65.4 ps                         55.0 ps                        \-
SLVT cells                 3.37%                           3.22%                          32%
utilization, final         55.15%                          55.31%                         \-
=========================  ==============================  =============================  ==========

``flow/scripts/clock_tail.py`` on the final layout:

.. code-block:: text

   arrival percentiles (ps): p0 333.0, p1 335.3, p5 338.1, p50 348.4, p95 360.1, p99 363.7, max 370.4
   gated: 12288 registers, cells from the pin: 9: 12288
   ungated: 6820 registers, cells from the pin: 9: 6820
   clock cells: 1524 clock gates, 423 BUFx12f_ASAP7_75t_SL, 288 BUFx8_ASAP7_75t_SL, 156 BUFx10_ASAP7_75t_SL, 38 BUFx16f_ASAP7_75t_SL, 15 dummy loads, 7 BUFx12f_ASAP7_75t_L

The latest register is behind a copy of the field gate of tracker slot 9,
east of the old-data pair; the earliest are 112 ungated registers and the
egress entries' first data groups in the north-west.

The flow's final report prints a static drop at the slow corner with its
default activity of 4.45% on ``VDD`` (28.0 mV) and 4.68% on ``VSS``
(29.5 mV) at 176 mW (R36: 4.11% and 4.06%); it is not sign-off's figure
(specification section 10.5).

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --release`` ended **SIGNOFF
PASS**:

.. code-block:: text

   SIGNOFF PASS dumaguete_ec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four not applicable have their reasons: the configuration freezes
nothing, the kit has no antenna rules, no rebuilt view is listed, and no
macro is a hardened block. Against release 1.1's sign-off (R36) the faults
check now applies: each of the five ``[[fault]]`` entries made its command
fail as it must (the proof under ``first_beat_stall``, ``coef_pending``
under ``refused_rebuild_skips_wait``, ``cfg_valid_load`` under
``stale_set_configures`` and ``load_holds_after_start``, ``ahb_reset``
under ``core_pin_sync_in_fabric_reset``). The lock check compared the
project's copy of the locked files. The record check found every figure
within its tolerance of ``runs/signoff.csv``, which holds release 1.1's
figures as R38 measured them (for example power 99.941 against 99.666 mW, cell area 15,023
against 14,952 um2, synthesized cells 84,441 against 83,217, hold slack
6.094 against 1.985 ps within 16.7 ps); the file was not renewed from R41.

=======================  ==============================  ==============================
Check                    R36 (release 1.1)               R41 (release 1.3)
=======================  ==============================  ==============================
routing, lvs, drc        pass; 0 router violations       pass; 0 router violations
setup, func              +5.3 ps SS, +132.8 TT,          +6.3 ps SS, +122.2 TT,
                         +191.7 FF                       +185.4 FF
hold, func               +2.0 ps FF, +8.6 SS, +6.7 TT    +6.1 ps FF, +14.5 SS, +13.1 TT
clock-pin slew, TT       46.2 ps (limit 60 ps)           38.7 ps
port-register skew       16.4 ps SS, 12.7 TT, 12.2 FF    14.6 ps SS, 12.6 TT, 11.3 FF
                         (limit 41.65 ps)
signal slew              none over 320 ps; worst         none over 320 ps; worst
                         282.6 ps at SS                  276.6 ps SS, 277.7 TT,
                                                         292.9 FF
power (TT, workload)     99.7 mW (estimate)              99.9 mW (estimate; 99.941)
IR drop                  1.47% VDD, 1.36% VSS            1.47% VDD, 1.36% VSS
wire                     1,118.1 mm                      1,119.5 mm
cells, buffers and ties  76,216                          77,293
aside
mutants                  26 of 30, 19 of 20 in control   26 of 30, 18 of 20 in control
coverage                 100% of 1,162 lines and 450     100% of 1,163 lines and 449
                         branches                        branches
=======================  ==============================  ==============================

The surviving mutants are 12, 13, 22, 25 and control 97, as in release 1.1,
and control 99, which removes the automatic coefficient load's hold of
accesses from the CTRL write until the load starts; the sign-off bench
does not pipeline a write behind the CTRL write, and the directed run
``cfg_valid_load`` catches it (the ``[[fault]]``
``load_holds_after_start``).

Sign-off's power splits into 16.80 mW of clock network, 16.92 mW of
registers, 14.64 mW of logic and 51.58 mW in the macro group (R36: 16.64,
16.96, 14.49 and 51.58 mW). The final layout holds 94,216 standard cells
(R36 93,403), 2,451 clock-tree cells (2,431), 4,074 hold buffers named
``hold`` (4,366) and 15,023.1 um2 of cells (14,952.2).

Release
=======

Release 1.3 is commit e244e0f, tagged ``release-1.3``: its RTL, flow,
checks and configuration are the ones that R41 built, and ``make
handoff`` at that commit writes its views from the same databases. The
commit that lands after R41 carries this record, the README's table, the
integration notes and the specification's section 13 with R41's figures,
and the layout picture drawn from R41's final database. The release 1.2
ECO's scripts, patch and configuration stay in the tree and run only at
commit 4a04fe2 (tag ``release-1.2``); release 1.3 does not use them.

Open
====

- Hold at FF is +6.1 ps and setup at SS +6.3 ps: thin margins, as in
  release 1.1.
- The SRAMs are clocked 64.0 ps ahead of the registers' mean at SS and
  40.9 ps at FF; setup and hold on the macro paths pass at every corner,
  but the tree does not bound the lead.
- The split of the latest and the earliest register's clock path by part
  of the tree was not taken on R41; the specification's section 13.2 keeps
  R36's.
- ``runs/signoff.csv`` still holds release 1.1's figures, which R41's lie
  within; a sign-off with ``--record`` renews it.
