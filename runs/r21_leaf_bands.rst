=============================================
R21 Scan chains by leaf bands, routing
=============================================

Run: ``make route NUM_CORES=10`` in the clean clone of R20 at commit
96ec35f, from R20's placement (its inputs unchanged). The clock tree was
built again with the re-stitch by leaf bands, and global routing kept the
whole capacity of M4 and M6.

Clock tree
==========

The re-stitch put 17,102 of the 19,226 scan neighbours on one leaf, at
84.0 mm between neighbours. After it, the wire and slew repair fixed 23 nets
with 43 buffers, setup repair closed setup, and hold repair to the 10 ps
margin inserted, by the log (RSZ-0032), 1,111 buffers. Correction: the
clock-tree database of R21 (``4_cts.odb``) holds 7,987 hold buffers
(``BUFx2``, counted by instance name ``hold*``; the +2.4% of area in the
repair's own table agrees with that count, not with 1,111). The figures of
R18 and R20 below are the logs' counts and were not recounted in their
databases, which no longer exist.

=========================  ===========  ===========  ===========
Item                       R18          R20          R21
=========================  ===========  ===========  ===========
scan order                 bands        tree walk    leaf bands
neighbours on one leaf     5,409        17,130       17,102
hold buffers after CTS     13,459       6,171        7,987
setup after CTS repair     +0.036 ps    -81.2 ps     0.0 ps
=========================  ===========  ===========  ===========

The scan shift simulation (``tests/run_scan_shift.sh``) passed on the
clock-tree database: 32 chains, 154 and 616 or 617 flops, 1,234 bits each,
no mismatch.

Global routing
==============

With 0.50 of M2 and 0.40 of M3 held back, 0.10 of M5 and M7 and none of M4
and M6, the router came down from 88 overflowed edges after 5 extra
iterations to 42, 30, 22, 30 and 1 after 30, and the stage went on with the
last edge (``-allow_congestion``). Its own report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              614571        266751           43.40%             0 /  0 /  0
   M3              980568        426899           43.54%             0 /  0 /  0
   M4             1335661        576904           43.19%             0 /  0 /  0
   M5             1190914        319336           26.81%             1 /  0 /  1
   M6             1246240        298506           23.95%             0 /  0 /  0
   M7             1127244         58808            5.22%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1323861 um

The repair with global-route parasitics fixed 72 slew violations (114
buffers) and 3,566 setup endpoints (WNS +0.162 ps). It then found 3,334
hold endpoints, against none left after the clock tree at placement
parasitics. The hold repair took about 50 minutes.

With placement parasitics the same database has no hold miss (worst +6.2
ps at FF, TNS 0, a session of its own), so the 43 ps that the repair could
not close rest on the global-route estimate of the clock nets. The extracted
figures of the routed database decide.

Detailed routing
================

The route stage was stopped when global routing had written its database,
and the detailed route was run again by the flow's own command with
``NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1`` on the command line, two
passes, so that the final stage could follow within the session. The first
pass, against R18's:

=================  ===========  ===========
Item               R18          R21
=================  ===========  ===========
cells              111,878      97,619
threads            10           12
time               36 min       28 min
peak memory        37.6 GB      38.0 GB
violations         56,244       54,224
M2                 28,408       20,743
M3                 13,157       10,456
M4                  9,661       14,701
=================  ===========  ===========

The router's table after the first pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1607      0   1093      0    117      0     81      0
   EOL                  0   1600      0    531      0    971      0    205      0     74      0     11
   Metal Spacing      146    936      0   2862      0   3162      0    914      0    561      0     32
   Recheck             21   5731      0   4064      0   1292      0    365      0    117      0     38
   Short                0   2986    128   1094     49   3689    100    824     12    340     19     48
   eolKeepOut           0   9489      0   1904      0   5586      0   1144      0    225      0     53

Fewer cells and less of M2 and M3 in the guides moved the violations from
M2 and M3 to M4, which now carries its whole capacity in global routing; the
total hardly changed.

The second pass took 45 minutes and left 16,082 violations (R18: 15,986),
with the memory peak at 43.5 GB of 47 GB:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    572      0    364      0     51      0     39      0
   EOL                  0    481      0    229      0    487      0     95      0     32      0      9
   Metal Spacing       86    282      0   1626      0    976      0    214      0    339      0     13
   Recheck             19    622      0    447      0     58      0      2      0      1      0      1
   Short                0    756     48    576      9   1005     21    159      9    164      7     15
   eolKeepOut           0   2271      0    853      0   2458      0    500      0    145      0     40

The router's report gives the place of each violation. About 10,000 of the
16,082 lie in one area north-east of the old-data pair, x from 240 to 300 um
and y from 60 to 100 um (counts in bins of 20 by 10 um):

.. code-block:: text

      y \ x   200   220   240   260   280   300
       90      37    27   280  1056   279    86
       80      43    22   506  2647   467    60
       70      53    10    24  2353   909    51
       60      57    12     1   332   305    28

Elsewhere the counts are 0 to about 200 a bin. The cells between x = 255
and 300 um and y = 60 and 100 um fill 64% of the area (1,152 um2), against
about 50% in two other regions of the same size. They are mostly the
tracker's (557 um2 under ``u_tracker`` and most of the 443 um2 of flattened
logic), with about 250 clock buffers of the tracker's gated slot clocks. The
global router's last overflowed edges were in the same column, on the same
nets.

Final stage and checks
======================

After the two passes, the fill cells, the ECO report (``flow/scripts/eco.tcl``),
the final report and the GDS were made by the flow's own commands, and the
checks of ``make signoff`` were run on ``6_final.odb`` by the commands of that
target. The extracted layout, with its 16,082 routing violations:

==================================  ======================================
Item                                R21 final layout
==================================  ======================================
setup, func, SS                     -118.3 ps, 938 of 40,283 endpoints,
                                    TNS -21.9 ns (tracker head match into
                                    the ingress, parity queue port data)
hold, func, FF                      -47.6 ps, 107 endpoints (product
                                    register into the accumulator's
                                    group flag)
core_clk insertion, skew at SS      368.5 to 575.3 ps, 206.7 ps
                                    (``layout_checks.py``)
utilization                         56.93%; rows 48.05%
scan shift simulation               passes, 32 chains
hand-off views                      Liberty for both corners and
                                    abstract LEF written
==================================  ======================================

The sign-off run (``signoff run --record``) passed lock, size, placement,
structure, grid, design, crossings, equivalence, bench, coverage, mutants,
macros, power, parasitics, corners, gate-level simulation, IR drop and rtl.
It failed:

- lvs: 451 shorts, the routing violations that the two passes left.
- drc and routing: 18 of 21 and 37 of 41 items, from the same violations,
  for example 372 M4 bends and 446 M4 spacings around (267, 79) um in the
  tracker.
- electrical: slews above 320 ps on 468 pins at SS, and 20 ``scan_out``
  ports driven by a flop with no buffer between, since the re-stitch
  connects the last flop to the port when the old chain had no port buffer
  of its own.
- slack: setup and hold as in the table.

- clocks: port-register skew 103.4 ps at SS against 41.65 ps (1,214 of
  4,672 port registers over), and clock-pin slews up to 161.2 ps at TT
  against 60 ps (495 of 19,264 pins).

Exceptions, constrained and sdc passed, goals stayed open on the workload
row of ``signoff/pending``, and the verdict was:

.. code-block:: text

   SIGNOFF FAIL dumaguete_ec (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 42 minutes and wrote ``runs/signoff.csv``. Its failures are not
yet rows of ``signoff/pending``, since the route is unfinished and the next
one changes them.

Result and follow-up
====================

Two passes do not route the design. Most of what is left sits in the
tracker, which placement packs at its target density of 0.62 while the
rest of the core stays near 50%. The next placement lowers the tracker's
density: padding for its cells, or a lower target for the whole core, whose
standard cells (15,894 um2 after routing) fill about 45% of the area outside
the macros. That is judged at
global routing and in the first detailed pass before a full route.
