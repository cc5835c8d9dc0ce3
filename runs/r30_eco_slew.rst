=====================================================================
R30 ECO stage with the lower slew bound
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 658747c,
in a clone whose ``build/flow`` held R27's stages up to the route stage (the
stage keys matched, as for R28 and R29), so the run began at the ECO stage
from R27's ``5_route_pre_eco.odb`` and went on through the final stage, the
hand-off views, the project's checks and sign-off. A first start of this run
was killed by the kernel's out-of-memory handler in its detailed route,
which had been paused beside R29's sign-off (sign-off's routing check took
10 GB beside the router's 28 GB); the run was started again alone.

Against R29 the ECO stage sizes up the drivers of pins over 256 ps of slew on
the extracted wires at the slow corner (R29: 288 ps), puts a BUFx6f behind a
driver that has no stronger cell, and counts the pins over 320 ps after the
route.

ECO stage
=========

=========================  ==========  ==========================================
Session                    time        result
=========================  ==========  ==========================================
edits                      322 s       2 flip-flops moved to leaf nets; hold
                                       repair: 31 buffers; slew: 308 pins over
                                       256 ps before, 87 after; 119 drivers
                                       sized up and 15 buffers behind drivers
                                       with no stronger cell (OA21x2, OA211x2,
                                       HB4xp67 delay cells, one SDFHx4); 671
                                       cells to SLVT
detailed route             39 min      35,061 / 6,321 / 4,384 / 151 / 0 in
                                       five passes; peak 39.4 GB
in-place fixes             142 s       no hold path below 2 ps; 56 cells to
                                       SLVT; no pin over 320 ps
=========================  ==========  ==========================================

Timing of the stage's own extraction, with the SDC read again each time:

==========================  ====================  ====================
Point                       setup, slow corner    hold, fast corner
==========================  ====================  ====================
before the edits            -43.6 ps, 83          -20.1 ps, 223
after the edits             +5.3 ps, 0            +7.3 ps, 0
after the route             -37.6 ps, 4           +5.6 ps, 0
after the in-place swaps    +4.7 ps, 0            +5.6 ps, 0
==========================  ====================  ====================

The four setup misses after the route were ``u_ingress.head_match[40]``
(-37.6 ps) and three bits of ``u_par_queue.port_data`` (-10.5 to -3.3 ps);
the new buffers' nets had only the global router's estimate in the edit
session. The swap after the route closed them with 56 cells.

Final layout and own checks
===========================

The four-state simulation, the directed run ``rebuild_stall`` (worst rebuild
latency 8 cycles), the Murphi models (1,924,659 and 1,137,726 states), the
floorplan and scan check, the scan shift simulation and the views check
pass.
The layout checks fail on the clock tree only: ``core_clk`` insertion 381.2 /
419.6 / 507.6 ps at the slow corner (skew 126.4 ps), 255.3 / 290.0 /
359.8 ps at the fast corner (skew 104.5 ps); worst register clock pin
44.4 ps at the slow corner; SLVT cells 5.27%; utilization 56.38%.

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --record`` (50 minutes) ended
SIGNOFF FAIL with 24 checks passing. slack, clocks and electrical failed only
because nothing fails under their pending rows any more: R30 was cloned at
658747c, whose list still held the setup and clock-pin slew rows that R29
had shown to be unneeded, and its signal slew row now has nothing under it
either. All three rows are gone; what stays in the list are the clock tree's
insertion delay and skew, the project's own layout checks. Sign-off has not
been run again with that list.

=======================  ==============================  ==============================
Check                    R29                             R30
=======================  ==============================  ==============================
routing, lvs, drc        pass, 0 router violations       pass, 0 router violations
setup, func              +3.1 ps SS                      +4.7 ps SS, +116.7 TT, +168.4 FF
hold, func               +5.2 ps FF                      +5.4 ps FF, +14.2 SS, +9.9 TT
clock-pin slew, TT       38.3 ps                         38.2 ps
port-register skew       34.2 ps SS                      35.5 ps SS, 33.6 TT, 33.7 FF
signal slew over 320 ps  1 pin at SS (324.1 ps)          none; worst 305.8 ps at SS
power (TT, workload)     105.5 mW                        105.5 mW (estimate)
IR drop                  1.47% VDD                       1.47% VDD (estimate)
wire                     1,144.3 mm                      1,144.3 mm
=======================  ==============================  ==============================
