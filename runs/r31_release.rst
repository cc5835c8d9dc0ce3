=====================================================================
R31 Release run
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit 6d3c898, with ``build/`` a link to an empty
folder outside the checkout, in one pass from synthesis through the ECO
stage, the final stage, the hand-off views, the project's checks and
sign-off with the release bars. This is the release run of release 1.0: the
commits after 6d3c898 change only the documents and the run records.

Against R30 the run carries nothing new: R30 had begun at the ECO stage from
R27's routed database, and R31 rebuilt every stage from the committed files.
Each stage's database up to the clock tree has the same hash as R27's
(``4_1_cts`` 8a3fc78c). The global route's database has another hash but
the same wire length (1,331,797 um) and no overflow; the route stage's
detailed router counted the same violations in every pass (35,055, 5,880,
4,180, 141, 0), and its database has R27's hash again (``5_2_route``
addb637b). The ECO stage made the same edits as R30's.

Stage times
===========

====================  =========  ==========================================
Stage                 minutes    note
====================  =========  ==========================================
synthesis             2
floorplan             4
global placement      13
placement             6
clock tree            29         database identical to R27's
global route          21         no overflow; 1,331,797 um
detailed route        41         five passes, 0 violations; peak 39.8 GB
ECO                   48         edits 6, reroute 38 (five passes, 0
                                 violations, peak 39.5 GB), in-place
                                 fixes 3
final                 8
views and checks      14
sign-off              47
====================  =========  ==========================================

ECO stage
=========

The stage printed the same lines as R30's, times aside: 2 flip-flops moved
to leaf nets, 134 drivers sized up or buffered for slew (87 pins over
256 ps left before the route), 671 cells to SLVT, setup +5.3 ps and hold
+7.3 ps on the extracted wires after the edits; the reroute from the stored
guides counted 35,061, 6,321, 4,384, 151 and 0 violations; after it setup
read -37.6 ps on 4 endpoints, which 56 in-place SLVT swaps took to +4.7 ps,
with hold at +5.6 ps and no pin over 320 ps.

Final layout and own checks
===========================

The layout checks' report, the views check's report and the PINS section
of the final DEF are identical to R30's. The four-state simulation, the
directed run ``rebuild_stall`` (worst rebuild latency 8 cycles), the Murphi
models (1,924,659 and 1,137,726 states), the floorplan and scan check, the scan shift simulation
through all 32 chains and the views check (130 arcs of 44 ports per corner,
largest difference 5.80 ps at SS, 6.90 ps at TT and 7.85 ps at FF, and the
LEF's pins against the DEF) pass. The layout checks fail on the clock tree only:

=========================  ==============================  ==========
Item                       R31                             target
=========================  ==============================  ==========
core_clk insertion, SS     381.2 / 419.6 / 507.6 ps        400 ps
core_clk skew, SS          126.4 ps                        60 ps
core_clk insertion, FF     255.3 / 290.0 / 359.8 ps        \-
core_clk skew, FF          104.5 ps                        \-
worst clock pin slew, SS   44.4 ps                         \-
SLVT cells                 5.27%                           32%
utilization, final         56.38%                          \-
=========================  ==============================  ==========

``flow/scripts/clock_tail.py`` on the final layout and the layout checks'
table of clock pins at the slow corner:

.. code-block:: text

   core_clk: 19108 register clock pins of build/checks/layout/clock_pins_slow.tsv
   arrival percentiles (ps): p0 381.2, p1 388.4, p5 393.9, p50 416.3, p95 456.4, p99 468.5, max 507.6
   gated: 12288 registers, cells from the pin: 12: 256, 13: 2002, 14: 1536, 15: 3712, 16: 1970, 17: 100, 18: 2534, 19: 178
   ungated: 6820 registers, cells from the pin: 17: 6820
   clock cells: 136 clock gates, 3345 BUFx12f_ASAP7_75t_SL, 1307 dummy loads, 7 BUFx12f_ASAP7_75t_L, 1 BUFx10_ASAP7_75t_SL, 1 BUFx16f_ASAP7_75t_SL
   latest 191 registers (468.5 to 507.6 ps), in 18 groups, by clock gate:
     u_tracker.gen_slot[23].u_fields.gen_group[0].u_clock_gate.u_icg: 45 of 50, latest 507.6 ps, 18 cells, registers over x 221 to 310, y 37 to 104 um
     u_tracker.gen_slot[4].u_fields.gen_group[0].u_clock_gate.u_icg: 37 of 50, latest 501.2 ps, 18 cells, registers over x 216 to 308, y 33 to 103 um
     u_tracker.gen_slot[24].u_fields.gen_group[0].u_clock_gate.u_icg: 20 of 50, latest 488.7 ps, 18 cells, registers over x 221 to 315, y 35 to 102 um
     u_tracker.gen_slot[37].u_fields.gen_group[0].u_clock_gate.u_icg: 4 of 50, latest 482.6 ps, 18 cells, registers over x 220 to 316, y 33 to 103 um
     u_tracker.gen_slot[21].u_fields.gen_group[0].u_clock_gate.u_icg: 9 of 50, latest 475.5 ps, 18 cells, registers over x 221 to 312, y 37 to 103 um
   ...

The latest percent of the registers all belong to the first field groups
of 18 of the tracker's 64 slots, whose 50 flip-flops each spread over about
95 x 70 um; the earliest percent are gated datapath registers.

The clock paths of the latest and the earliest register, from
``report_checks -path_delay max -from PIN/CLK -format full_clock_expanded``
in a session with the slow libraries, the final database, the functional
SDC with ``clock_tree_built`` set and the final SPEF (launch arrivals with
the late derate), split as listed below, in ps.

==================================  ================  ==================
Part of the path                    slot 23 field     parity queue entry
                                    ``q[1]``          1, ``stored[70]``
==================================  ================  ==================
pin and three wire repeaters        92.2              92.2
tree root                           33.6              33.6
delay buffers of the builder        149.7 (eight)     51.1 (three)
tree levels 1, 2 and leaf           72.1              82.2
clock gate                          27.9              29.3
gated subtree, to the clock pin     132.1 (two)       92.8 (four)
arrival                             507.6             381.2
==================================  ================  ==================

Of the 126.4 ps between them, 98.6 ps are the builder's delay buffers and
39.3 ps the gated subtree (the tree levels and the gate take 11.5 ps back). The slot field group's subtree is the gate's
buffer ``clkbuf_0`` driving 14 leaf buffers, which the clock-tree stage's
own steps made after the builder had run: the split of leaf
nets wider than 40 um (R27) added copies of the leaf buffer beside it on
``clkbuf_0``'s net, and the move of each leaf buffer to the centre of its
flip-flops (R23) drew them apart. ``clkbuf_0`` then drives 84.3 fF over
the slot's 95 x 70 um, and its leaf arrives 105.5 ps after it. The builder's
eight delay buffers on this branch predate those steps, so they cannot
count the later wire. Both steps were made for clock-pin slew, which they and the ECO stage's
moves brought from 182.3 ps (R22) to 38.2 ps at the typical corner; and they left the slot
field groups late. Balancing again after them (taking out
delay buffers above the slot field gates, or rebuilding the gated subtrees
with the final leaf positions) has not been tried.

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --release`` (47 minutes) ended
SIGNOFF PASS: 29 checks passed, and five were not applicable with their
reasons (nothing is frozen, the kit has no antenna rules, no rebuilt view is
listed, no macro is a hardened block, no ``[[fault]]`` is listed). The lock
check compared the project's copy of the locked limits and passed. The record check found every figure equal to
``runs/signoff.csv``, which R30 had written, so that file holds R31's
figures too.

=======================  ==============================================
Check                    R31
=======================  ==============================================
routing, lvs, drc        pass; 0 router violations
setup, func              +4.7 ps SS, +116.7 TT, +168.4 FF
hold, func               +5.4 ps FF, +14.2 SS, +9.9 TT
clock-pin slew, TT       38.2 ps (limit 60 ps)
port-register skew       35.5 ps SS, 33.6 TT, 33.7 FF (limit 41.65 ps)
signal slew              none over 320 ps; worst 305.8 ps at SS
power (TT, workload)     105.5 mW (estimate)
IR drop                  1.47% VDD, 1.37% VSS (estimate)
wire                     1,144.3 mm
mutants                  26 of 30, 19 of 20 in control
coverage                 100% of 1,162 lines and 450 branches
=======================  ==============================================

Every item's text in the report equals R30's, apart from the lock and
record checks, which R30 did not run, and the report paths.

``make signoff`` ended with a failure (exit 2) because the layout checks
failed on the clock tree's insertion delay and skew. These two are the
remaining rows of ``signoff/pending``, now with R31's figures and the
cause above. Nothing else failed.

Release
=======

R31 is the release run of release 1.0. The commit that lands after it
carries these records, the README, the integration notes and the
specification's section 13 with R31's figures, the layout picture drawn
from R31's final database, and ``flow/scripts/clock_tail.py``, a triage
script that no stage or check runs; the stages, checks and constraints are
those of 6d3c898.

