=============================================
R22 One make signoff from a clean checkout
=============================================

Run: ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone
of commit e447535, with ``build/`` an empty folder outside the checkout.
Every stage ran from synthesis, on the RTL of commit 2f90ce6 (the tracker
change after freeze), with three changes against R21: a placement density
of 0.55 instead of 0.62, a buffer of its own for every ``scan_out`` port in
the re-stitch after the clock tree, and two detailed-routing passes
(``DETAILED_ROUTE_END_ITERATION = 1``) written into the flow instead of given
on the command line.

Placement
=========

Global placement started at 45.4% utilization, with the target density of
0.55 raised to 0.568 by the timing-driven mode. Cell area by bins of 20 by
20 um (macro bins left out), against R21's placement:

=====================  =============  =============
Item                   R21            R22
=====================  =============  =============
target density         0.62 (0.637)   0.55 (0.568)
bins, median           39%            45%
bins, 90th percentile  61%            54%
densest bin            64%            58%
=====================  =============  =============

The tracker north-east of the old-data pair, at 62 to 64% in R21, is at 50
to 57%, as dense as the rest of the north band.

Clock tree
==========

The re-stitch put 17,109 of the 19,226 scan neighbours on one leaf (91.0 mm
between neighbours). Every ``scan_out`` port already had its own output
buffer from placement, so the re-stitch now keeps it and moves its input to
the new last flop, where R21's version had left 20 ports on the old flop's
net. The repair closed 1,493 setup endpoints and 4,065 hold endpoints with
7,526 hold buffers (``BUFx2``; the same count in the database). The stage
took 15 minutes. Placement parasitics, measured by
``flow/scripts/layout_checks.py`` on the stage's database: ``core_clk``
insertion 420.7 / 456.4 / 513.7 ps (min / mean / max) at the slow corner,
skew 93.0 ps, worst clock-pin slew 142.9 ps; SLVT cells 0.87%.

Global routing
==============

With the layer settings of R21, the router removed its overflow in 10 of
the 30 extra iterations (10 edges were left after 5, all at x = 262 um, the
east edge of the old-data macro ``u_odb_hi``): no overflow, 1,325 mm of
wire. The repair with global-route parasitics closed 1,026 setup endpoints
(WNS +0.272 ps) and 613 hold endpoints with 132 buffers. The stage took 24
minutes (R21: 106, with 3,334 hold endpoints).

Detailed routing
================

Two passes at twelve threads, 70 minutes, 43.6 GB peak of 47 GB:

===============  ===========  ===========
Item             R21          R22
===============  ===========  ===========
first pass       54,224       46,581
second pass      16,082       11,230
time             28 + 45 min  28 + 42 min
===============  ===========  ===========

The router's table after the second pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    388      0    208      0     30      0     25      0
   EOL                  0    406      0    165      0    284      0     59      0     20      0      2
   Metal Spacing       71    261      0   1331      0    721      0    144      0    263      0     12
   Recheck             23    545      0    351      0     37      0      0      0      0      0      0
   Short                0    488     36    356     10    599     16     84      1     71      1      5
   eolKeepOut           0   1842      0    583      0   1428      0    297      0     60      0      6

Violations by bins of 20 by 10 um (x across, y up; the densest columns):

.. code-block:: text

      y \ x   240   260   280   300
       90      39   267   118    70
       80      68   944   292    91
       70      15  1877  1136   100
       60       0   707   468    34
       50       0   101   111    30

About 5,800 of the 11,230 lie between x = 260 and 300 um and y = 50 and 100
um: beside the east edge of ``u_odb_hi`` (x = 262.3 um, y = 30.2 to 77.0
um) and above its north-east corner, where the last overflowed edges of
global routing were. The spread tracker did not remove the hotspot; it sits
where the macro's east side, which has no pins and no channel, meets the
north band's traffic. Elsewhere the counts are 0 to about 130 a bin.

Of the 6,021 violations in that box (x 260 to 300 um, y 50 to 100 um),
1,902 name a net of the tracker's gated clock trees (one clock gate
for each of the 64 slots, with a tree of its own below it), and most of the
rest name unnamed logic nets. The tree builder gives the root nets of its
trees a non-default rule of double spacing: 316 clock nets of the final
layout carry one, 128 of them the tracker's. Trees without that rule, or
fewer gates in the tracker, are the next thing to judge at the first
detailed pass.

ECO report
==========

The ECO stage (report only) on the extracted routed database: setup -52.0
ps at the slow corner, 510 endpoints, TNS -5.96 ns (the ingress head match
and the parity queue's port data, as in R21); hold -8.6 ps at the fast
corner, 42 endpoints (R21: -118.3 ps, 938 endpoints, -21.9 ns; -47.6 ps).

Final layout, hand-off and own checks
=====================================

The fill cells, the final report, the GDS and the hand-off views (abstract
LEF, Liberty for the slow and the fast corner, netlist, SPEF, constraints)
were written, and the whole ``make signoff`` took 193 minutes (synthesis to
routing 133, final stage and views 12, checks 48). Of the project's own
checks, the Murphi models, the four-state simulation, the directed run
``rebuild_stall`` (worst 8 cycles), the floorplan and scan check and the
scan shift simulation through all 32 chains of the final layout pass; the
layout checks fail on the clock tree (extracted final layout, slow corner):

=========================  ===========  ===========  ==========
Item                       R21          R22          target
=========================  ===========  ===========  ==========
core_clk insertion, max    575.3 ps     508.9 ps     400 ps
core_clk insertion, min    368.5 ps     403.2 ps
core_clk skew              206.7 ps     105.7 ps     60 ps
clock-pin slew, worst      not listed   188.8 ps
SLVT cells                 not listed   0.97%        32%
utilization                56.93%       55.84%
=========================  ===========  ===========  ==========

Sign-off
========

The sign-off run (42 minutes) ended SIGNOFF FAIL: 21 checks pass, six fail
(routing, drc, lvs, slack, clocks, electrical), and the goals stay open on
the workload row. Its figures are in ``runs/signoff.csv``. Against R21:

=======================  ==============================  ==============================
Check                    R21                             R22
=======================  ==============================  ==============================
setup, func, SS          -118.3 ps, 938 endpoints,       -52.0 ps, 510 endpoints,
                         -21.9 ns                        -5.96 ns
hold, FF                 -47.6 ps, 107 endpoints         -2.8 ps, 6 endpoints
port-register skew, SS   103.4 ps (limit 41.65), fail    32.5 ps, pass
clock-pin slew, TT       161.2 ps, 495 pins over 60 ps   182.3 ps, 878 pins over
signal slew over 320 ps  468 pins at SS                  154 pins at SS
port buffers             20 ``scan_out`` ports           ``scan_in[29]`` to ``[31]``
lvs shorts               451                             320
routing shorts           not listed                      1,373
=======================  ==============================  ==============================

Three findings of this run changed the flow afterwards:

* The routing check notes that no wire has a patch, and it counts 34,983
  minimum-area markers on M2 to M6. The ECO stage extracted the routed
  database and then wrote it, and extraction drops the router's patches and
  rewrites the wires. The stage now extracts copies of the wires and puts
  the router's own back before it writes the database.
* The re-stitch dropped every ``scan_in`` port's own input buffer: it
  looked for the buffer as the single load of a net without ports, which
  the port's own net never is. Ports behind which hold repair had put a
  buffer passed the electrical check; ``scan_in[29]`` to ``[31]`` did not.
  Fixed, and checked at the clock-tree stage (runs/r23_clock_tree_leaves.rst).
* The clock-pin slews are leaf wires of the trees below the clock gates;
  the clock-tree change of runs/r23_clock_tree_leaves.rst addresses them.

The 22 wires that the drc and lvs checks find missing from the GDS are
router patches of 12 by 18 nm on M2 at the ends of wires, each inside a
wire of its own net (the five named ones were looked up in the database).
The unfinished routing accounts for the rest of drc, lvs and routing; the
hotspot beside ``u_odb_hi`` holds most of the drc markers (x 265 to 300 um,
y 60 to 90 um).

Every miss stands in ``signoff/pending`` with its figure. A second sign-off
run on the same layout with those rows (``-j 6``, 45 minutes) read routing,
drc, lvs, slack, clocks and electrical as open and the goals as open; its
record check failed on cell area, setup and hold because the clone it ran
in still held R21's ``runs/signoff.csv``, against which it compared R22's
figures. The committed ``runs/signoff.csv`` holds R22's.

ECO on the routed database
==========================

After the run, the reworked ECO stage (``flow/scripts/eco.tcl``: extraction
on copies of the wires, hold repair, delay cells where the resizer stops,
legalization with the unchanged cells locked, the changed nets' wires
destroyed, incremental global routing and the detailed router's first
iteration) was run through the flow's own command on a copy of R22's
``5_route_pre_eco.odb``, at eight threads:

==============================  ==============  ==============
Item                            before          after
==============================  ==============  ==============
setup, slow corner              -52.0 ps, 510   -52.1 ps, 511
hold, fast corner               -2.8 ps, 5      -0.4 ps, 2
detailed-route violations       11,230          10,758
==============================  ==============  ==============

The hold repair inserted 5 buffers; 10 nets were rerouted, and no net was
left without a wire. The stage took 41.5 minutes with a peak of 43.2 GB,
most of it in the detailed router's first iteration, which works over the
whole block and its violations, not only the changed nets. With each corner
reading the SPEF by name, hold before the repair reads -2.8 ps on 5
endpoints, as sign-off found (6 endpoints), where the report-only stage, which
read the SPEF once, gave -8.6 ps on 42. On a missing SDC the stage stops
with an error (STA-0340) and make stops with it.
