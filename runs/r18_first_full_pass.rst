===================================
R18 First full pass, make signoff
===================================

Run: ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a clean clone of
main. The run began at commit 36a99c8 and was stopped and started again at
stage boundaries as the scripts of later stages were committed: at the
clock tree (commit df7dc7f), at global routing (commit 0e3c65b) and after
routing (commit 7e118a7). Each restart took up the stamps of the finished
stages, whose inputs had not changed.

Stages
======

The figures of each stage are listed below. Timing is at the slow corner for
setup and over both corners for hold, in the flow's own sessions.

=====================  ===============================================  ==========
Stage                  Result                                           Time
=====================  ===============================================  ==========
synthesis              83,829 cells, 19,258 flip-flops                  about 4 min
floorplan              die 433.404 x 108.270 um, 52.00%                 about 1 min
placement              design area 23,595 um2 (53%)                     about 26 min
clock tree and repair  setup +0.036 ps; hold -49.5 ps after repair       about 31 min
                       (RSZ-0064), design area 24,433 um2 before it
hold cells             1,385 and 5 HB4 delay cells, hold then closed    1 min
global routing         overflow 0 after 7 extra iterations              about 8 min
repair after routing   setup -104.1 to +0.034 ps, hold +8.0 ps          about 26 min
                       (margin 10 ps), design area 25,814 um2 (58%)
detailed routing       stopped in iteration 2, see below                2 h 2 min
=====================  ===============================================  ==========

The floorplan script derived the outline again from the netlist of commit
0f87582 (the egress fix after freeze) and gave a die 0.702 um narrower than
the frozen outline of 434.106 x 108.270 um. Commit 117438d keeps the frozen
outline for later netlists (utilization 51.92% with this one), so the next
run of ``make signoff`` starts again from the floorplan.

Detailed routing
================

The detailed router's violations after each iteration are listed below, at
ten threads.

=========  ==========  ==============  =========================================
Iteration  Elapsed     Violations      Largest groups
=========  ==========  ==============  =========================================
0          36 min      56,244          M2 end-of-line keep-out 12,592, M2 short
                                       5,777, M3 spacing 3,446
1          49 min      15,986          M2 end-of-line keep-out 2,775, M3
                                       spacing 2,044, M4 keep-out 1,707
2          stopped     14,215 at 60%   \-
=========  ==========  ==============  =========================================

Iteration 2 had reached 70% after 37 minutes with 14,215 violations left,
so the router was not converging within the session, and the run was
stopped. No routed database, GDS or hand-off view was written, and the whole
sign-off run did not start.

The router's memory peaked at 42 GB of the machine's 47 GB. Most violations
lie on M2 and M3, where the pins of 111,878 cells crowd the lower layers,
and the global router holds back only 0.20 of their capacity. Of these cells
17,310 serve hold: 13,477 BUFx2 from the repair after the tree and 3,833
HB4 delay cells, 1,390 from the hold pass and the rest from the repair after
global routing.

Trial with more of M2 and M3 held back
======================================

To see how much of the detailed router's load the lower layers' capacity
explains, the clock-tree database of this run was given the hold cells again
and routed globally with 0.50 held back on M2, 0.40 on M3 and 0.10 on M4 to
M7, then through the detailed router's first iteration alone, at ten
threads. The global router ended without overflow after about 24 extra
iterations and moved demand from M2 (397,360 to 292,332) and M3 (482,539 to
420,107) to M4 to M7. The repair after global routing was left out, so the
database differs from the run's by a few hundred cells. The first iteration
compares as listed below.

===============================  ==============  ==============
item                             R18             trial
===============================  ==============  ==============
violations after iteration 0     56,244          45,713
M2 short                         5,777           2,531
M2 end-of-line keep-out          12,592          9,603
M3 spacing                       3,446           2,270
M4 short                         2,108           2,094
elapsed time                     36 min          32 min
memory peak                      37.6 GB         35.7 GB
===============================  ==============  ==============

The lower layers' capacity explains a fifth of the violations, not most of
them, so it helps but does not make the router converge within a session on
its own. Fewer cells on the lower layers, above all the 13,477 hold buffers
of the scan paths, is the larger lever.

Findings
========

The sign-off checks that can judge an unrouted database were run on this
run's global-route database (R19). They found a scan chain ending on the
request synchronizer's first stage, which the stitching and the floorplan
check had missed because the synchronous reset gate hides the flop's source
(fixed in commit e3663aa), and 34,728 supply pins of late cells left open
until the final report (connected at once from commit afcd13c).

Open
====

The stages after detailed routing (ECO, final report, GDS, hand-off views)
and the whole sign-off run wait for a detailed route that converges. Fewer
hold buffers from a scan order that follows the clock tree, and the lower
layers held back more in global routing, as in the trial above, are the next
steps for routing time.
