=====================================================================
R27 Split clock leaves, slew margin, grid via stacks, ECO reroute
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone of
commit 8e22cd8, with ``build/`` an empty folder outside the checkout, in one
pass from synthesis to sign-off. Against R26 the run carries:

* the power grid's stacked vias from the M5 to the M8 straps at 8 rows of
  cuts (commit 939dc6c);
* the ECO stage's reroute of the whole block from its guides after DRT-1231
  or a route that ends with violations (f1c00de), its second in-place SLVT
  swap after the reroute (407c71d), and its hold margin of 5 ps (8e22cd8);
* leaf nets of the clock tree wider than 40 um (half perimeter of their
  flip-flops) split at the median of their longer axis onto copies of their
  buffer, before the leaf buffers move to the centre of their flip-flops
  (8e22cd8);
* slew repaired to 75% of the Liberty limit from placement on
  (``SLEW_MARGIN = 25``, 8e22cd8).

Stage times
===========

====================  =========  ==========================================
Stage                 minutes    note
====================  =========  ==========================================
synthesis             2
floorplan             3
global placement      10
placement             7          resize: 64 slew violations (R26 14), 84 buffers
clock tree            28         setup and hold repair 1,353 s (R26 855 s)
global route          19         no overflow after 4 extra passes (R26 7)
detailed route        48         five passes, 0 violations (R26 nine)
ECO                   95         two detailed routes (34 and 52 min), peak 41.6 GB
final, views, checks  18
sign-off              50
====================  =========  ==========================================

Clock tree
==========

The split took 534 leaf nets over 40 um apart, with one new buffer each
(widest 116.7 um); one pass left none over the bound. 1,137 leaf buffers
then moved to the centre of their flip-flops (20,334 um in all).

Hold before repair, by endpoint class (``cts_hold_before_repair.rpt``):

=======================  ==================  ==================
endpoints under          R26 0 / 5 / 10 ps   R27 0 / 5 / 10 ps
=======================  ==================  ==================
scan inputs              422 / 674 / 1,017   669 / 960 / 1,397
other                    2,778 / 3,018 /     2,914 / 3,058 /
                         3,371               3,291
=======================  ==================  ==================

The repair inserted 6,650 hold buffers (R26 5,211); the setup repair at
15 ps resized 740 cells (573 of them to another threshold voltage),
removed 37 buffers, inserted 7 and cloned 8. Slew repair at the stage's
start found 41 nets over the 75% bound and buffered 36 of them.

``flow/scripts/layout_checks.py`` on the stage's database (placement
parasitics, slow corner):

=============================  ==================  ==================
Item                           R26                 R27
=============================  ==================  ==================
core_clk insertion             385.9 / 431.6 /     386.8 / 430.4 /
                               488.6 ps            484.5 ps
core_clk skew                  102.7 ps            97.7 ps
clock-pin slew, worst          83.1 ps             100.3 ps
SLVT cells                     3.89%               4.51%
=============================  ==================  ==================

The worst clock-pin slew moved from the gated leaves to the ungated tree:
with placement parasitics at the slow corner, the gated leaves' pins are at
37 ps or less, and of 19,400 clock pins (registers, clock gates and SRAMs)
five are over 60 ps. The one register among them,
``u_tracker.gen_slot[30].remaining[3]`` at 103.7 ps, hangs on a branch net
(``clknet_6_36_0_core_clk_regs``) beside 11 leaf buffers, some of them the
split's copies; the other four are clock-gate inputs on long wires of the
stock tree (up to 197.9 ps), which the clock-pin slew check does not count.

Global routing
==============

No overflow after 4 of the 30 extra passes (R26: 7), 1,331.8 mm of wire
(R26 1,353.8 mm). The slew repair on global-route parasitics buffered 25
nets; the timing repair resized 137 cells (105 to another threshold
voltage) for 479 setup endpoints under the margin and inserted 65 hold
buffers for 469 hold endpoints.

Detailed routing
================

Zero violations after the fifth pass, at twelve threads, in 43 minutes of
routing and 47.5 minutes for the stage; peak memory 40.6 GB.

=========  ===========  ===========
Pass       R26          R27
=========  ===========  ===========
0          36,738       35,055
1          6,299        5,880
2          4,572        4,180
3          208          141
4          14           0
5 to 8     4, 4, 3, 0
=========  ===========  ===========

ECO stage
=========

==============================  ====================  ====================
Item                            before                after
==============================  ====================  ====================
setup, slow corner              -43.6 ps, 83          +2.4 ps, 0
hold, fast corner               -21.6 ps, 255         +1.9 ps, 0
detailed-route violations       0                     222
==============================  ====================  ====================

Figures of the stage's own extraction. The hold repair to the 5 ps margin
added 831 delay cells (HB4xp67), and no endpoint was left for the stage's
own delay-cell rounds; the SLVT swap took setup from -43.6 to +3.6 ps with
732 cells swapped in place. 1,660 nets went to the detailed router.

As in R26, the router's first run rerouted the whole block (6,160
violations, then 337) and stopped in its third pass with DRT-1231, on
``u_tracker.gen_slot[12].remaining[2]``'s scan-enable pin, a net the ECO
had not touched. The stage then removed the wires of all 96,867 signal
nets and routed the block again from its guides: 35,423, 5,910, 4,449,
399, 223 and then 222 in every pass up to the 64th. The route stage, from
the same kind of guides and on the same grid, reached zero in five passes;
the difference is the ECO session (incremental global route for the changed
nets, the 831 new cells placed among locked ones, eight threads against
twelve). Of the 222 violations, 53 lie within 0.5 um of a new delay cell,
about five times what the cells' share of the area gives; 71 involve a
supply net (spacing to the grid's M2 and M3 rails and straps), the rest are
end-of-line keep-out, shorts and spacing between signal nets on M2 to M4.
The second SLVT swap found nothing to do (setup +2.4 ps after the reroute).

Final layout and own checks
===========================

The final stage, the hand-off views and the project's checks ran in the
same ``make signoff``. The four-state simulation, the directed run
``rebuild_stall`` (worst rebuild latency 8 cycles), the floorplan and scan
check, the scan shift simulation through all 32 chains and the views check
pass. The Murphi models did not run: this machine had no ``rumur``
(``run_models.sh: rumur not found``), so ``make signoff`` fails on them.
After ``apt-get install rumur``, ``make model`` in the same clone passed
(1,924,659 and 1,137,726 states). The layout checks fail on the clock tree
only:

=========================  ===========  ===========  ==========
Item                       R26          R27          target
=========================  ===========  ===========  ==========
core_clk insertion, max    485.9 ps     507.2 ps     400 ps
core_clk insertion, min    383.2 ps     381.4 ps
core_clk skew              102.7 ps     125.8 ps     60 ps
clock-pin slew, worst      96.2 ps      107.7 ps
SLVT cells                 5.12%        5.29%        32%
utilization                55.55%       56.32%
=========================  ===========  ===========  ==========

Figures at the slow corner on the extracted final layout. At the fast
corner ``core_clk`` arrives at 255.4 / 290.1 / 359.3 ps (skew 103.9 ps).
The latest flip-flops are the tracker's slot fields (``gen_slot[23]``, 507.2
ps): their gated trees hang from clock gates whose inputs lie on long wires
of the stock tree, as the clock tree section shows for ``gen_slot[31]``.
Only two register clock pins are over 50 ps at the slow corner:
``u_tracker.gen_slot[30].remaining[3]`` (107.7 ps, on the branch net named
above) and ``u_accumulate.gen_loop[0].group_nonzero_p`` (54.7 ps).

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --record`` (50 minutes) ended
SIGNOFF FAIL: 23 checks pass; drc and slack fail, clocks and electrical are
open on their pending rows. drc fails only because nothing fails under its
pending row any more, and slack because of its hold row as well; both rows
go. With them gone, what remains is one setup row, one clock-pin slew row
and one signal slew row: ``signoff run`` again over R27's build with the
renewed ``signoff/pending`` (``-j 6``, its own output folder) ended SIGNOFF
OPEN with 25 checks passing, and slack, clocks and electrical open. Against
R26:

=======================  ==============================  ==============================
Check                    R26                             R27
=======================  ==============================  ==============================
routing                  pass                            pass: 0 opens, 0 shorts,
                                                         0 rule violations
lvs                      pass                            pass
drc                      M6.W.2 (350) and V7.M7.EN.1     pass: no marker in the judged
                         (37) in the grid's via stacks   rules
setup, func, SS          -2.5 ps, 3 endpoints            -9.5 ps, 2 endpoints
hold, FF                 -6.1 ps, 4 endpoints            pass, +1.9 ps
clock-pin slew, TT       89.7 ps, 40 pins over 60 ps     106.8 ps, 1 pin over
port-register skew, SS   33.8 ps (limit 41.65)           34.8 ps
signal slew over 320 ps  134 pins at SS                  5 pins at SS (worst 333.3 ps),
                                                         none at TT and FF
power (TT, workload)     104.6 mW                        105.5 mW (estimate)
IR drop                  0.92% VDD, 1.24% VSS            1.47% VDD, 1.37% VSS (estimate)
wire                     1,162.7 mm                      1,144.1 mm
=======================  ==============================  ==============================

The grid's via stacks at 8 rows of cuts cleared both drc rules; the worst
static drop rose from 0.92% to 1.47% on VDD, at the fault table's SRAM
(limit 3%).

The two setup misses are the inputs ``req_addr[19]`` and ``req_addr[25]``
to ``u_ingress.target_addr``. The path from ``req_addr[19]`` runs through
a delay cell of 89 ps (``hold28539``, HB4xp67) that the ECO stage's hold
repair inserted for its 5 ps margin; the stage's own extraction after the
reroute gave the path positive slack (+2.4 ps worst over the block).

The one clock pin over 60 ps at TT is the flip-flop named in the clock-tree
section, on a branch net beside 11 leaf buffers. The signal slews over
320 ps are five placement-buffer inputs at SS, from 134 pins in R26.

Next run
========

* ECO reroute: in both runs the ECO stage's incremental route stopped with
  DRT-1231 on a pin of an untouched net, and the whole-block reroute from
  the stored guides stalled (R26 243, R27 222 violations) where the route
  stage, from a fresh global route in a fresh session, reached zero. The
  stage's edits are to be routed by a fresh global and detailed route in a
  session of their own, as the route stage is.
* Hold repair in the ECO stage only where setup keeps the stage's margin
  against the sign-off extraction (``req_addr[19]``'s delay cell).
* The flip-flop on the ungated tree's branch net: moved onto a leaf net, or
  the branch split as the leaves are.
* Clock insertion and skew: the clock gates on long wires of the stock tree
  (``gen_slot[23]`` and ``[31]``), and the trunk for the long axis.
