=====================================================================
R29 ECO stage routed from the stored guides in a session of its own
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit fb4b4c2,
in the clone of R28, whose ``build/flow`` held R27's stages up to the route
stage. Synthesis to the route stage have the same inputs at fb4b4c2 as at
8e22cd8 (R27), so the stage keys matched and the run began at the ECO stage,
from R27's ``5_route_pre_eco.odb``; the final stage, the hand-off views, the
project's checks and sign-off followed in the same ``make signoff``.

Against R28 the ECO stage keeps the guides of the nets that its edits did not
touch: the edits get new guides from the incremental global route, every
signal wire is removed, and the detailed router routes the whole block from
the guides in a session of its own. The swaps and the delay cells keep the
timer's objects, so flip-flops, whose names hold brackets, can now be
swapped. The SDC is read again on the extracted wires (R28), flip-flops on
branch nets move to leaf nets, drivers of pins over 288 ps are sized up,
and hold is repaired to 8 ps keeping 10 ps of setup.

ECO stage
=========

=========================  ==========  ==========================================
Session                    time        result
=========================  ==========  ==========================================
edits                      338 s       2 flip-flops moved to leaf nets; hold
                                       repair: 1,061 endpoints under the 8 ps
                                       margin, 31 buffers; 26 drivers sized up
                                       (60 pins over 288 ps before, 14 after,
                                       four of them behind OA21x2 drivers with
                                       no stronger cell); 681 cells to SLVT
detailed route             45 min      35,010 / 6,079 / 4,317 / 163 / 6 / 0
                                       in six passes; peak 39.4 GB
in-place fixes             189 s       no hold path below 2 ps; 5 cells to SLVT
=========================  ==========  ==========================================

Timing of the stage's own extraction, with the SDC read again each time:

==========================  ====================  ====================
Point                       setup, slow corner    hold, fast corner
==========================  ====================  ====================
before the edits            -43.6 ps, 83          -20.1 ps, 223
after the edits             +5.3 ps, 0            +7.3 ps, 0
after the route             +2.9 ps, 0            +5.2 ps, 0
after the in-place swaps    +3.1 ps, 0            +5.2 ps, 0
==========================  ====================  ====================

The detailed route from the stored guides, in a session of its own, reached
zero violations in six passes, against the stall at 222 of R27's reroute
from the same kind of guides inside the stage's session, and moved setup by
2.4 ps and hold by 2.1 ps, against 31 and 40 ps for R28's fresh global
route. Sign-off agrees with the stage's figures to the picosecond now that
both read the port delays from the same register.

Final layout and own checks
===========================

The four-state simulation, the directed run ``rebuild_stall`` (worst
rebuild latency 8 cycles), the Murphi models (1,924,659 and 1,137,726
states), the floorplan and scan check, the scan shift simulation through all
32 chains and the views check pass. The layout checks fail on the clock tree
only:

=========================  ===========  ===========  ==========
Item                       R27          R29          target
=========================  ===========  ===========  ==========
core_clk insertion, max    507.2 ps     508.1 ps     400 ps
core_clk insertion, min    381.4 ps     381.2 ps
core_clk skew              125.8 ps     126.8 ps     60 ps
clock slew, worst          107.7 ps     44.3 ps
SLVT cells                 5.29%        5.23%        32%
utilization                56.32%       56.37%
=========================  ===========  ===========  ==========

Figures at the slow corner on the extracted final layout. At the fast corner
``core_clk`` arrives at 255.3 / 290.0 / 360.7 ps (skew 105.4 ps), and
``fabric_clk`` at 44.7 / 46.4 / 48.8 ps. The worst register clock pin is at
44.3 ps at the slow corner (R27 107.7 ps on the branch net).

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --record`` (56 minutes) ended
SIGNOFF FAIL: 24 checks pass; slack and clocks fail only because nothing
fails under their pending rows any more (setup and clock-pin slew), and
electrical is open on its pending row. Both rows go; what remains is the
signal slew row.

=======================  ==============================  ==============================
Check                    R27                             R29
=======================  ==============================  ==============================
routing                  pass                            pass: 0 router violations
lvs, drc                 pass                            pass
setup, func, SS          -9.5 ps, 2 endpoints            pass, +3.1 ps (TT +117.3, FF
                                                         +170.4)
hold                     pass, +1.9 ps at FF             pass, +5.2 ps at FF (SS +11.7,
                                                         TT +9.0)
clock-pin slew, TT       106.8 ps, 1 pin over 60 ps      pass, worst 38.3 ps
port-register skew       34.8 ps (limit 41.65)           34.2 ps
signal slew over 320 ps  5 pins at SS (worst 333.3 ps)   1 pin at SS: place17413/A,
                                                         324.1 ps, in both modes
power (TT, workload)     105.5 mW                        105.5 mW (estimate)
IR drop                  1.47% VDD                       1.47% VDD (estimate)
wire                     1,144.1 mm                      1,144.3 mm
=======================  ==============================  ==============================

The pin over the slew limit is the input of the placement buffer
``place17413`` (BUFx6f) on ``head_addr[31]``, driven by the INVx3
``_077049_`` with nine loads. On the wires before the reroute the stage read
it under its 288 ps bound, so the driver was not sized.

Next run
========

* Slew: drivers sized from a lower bound (256 ps), and a buffer behind the
  drivers that have no stronger cell (commit 658747c, run R30).
* Clock insertion and skew stay as in R27 (pending, three attempts).
