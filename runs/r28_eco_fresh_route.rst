=====================================================================
R28 ECO stage with a fresh global route
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit b820d52,
in a clone whose ``build/flow`` held R27's stages up to the route stage.
Synthesis to the route stage have the same inputs at b820d52 as at 8e22cd8
(R27), so the stage keys matched and the run began at the ECO stage, from
R27's ``5_route_pre_eco.odb``. It was stopped in the final stage, after the
ECO stage's figures had decided the next change; it has no sign-off.

What the run carried against R27, all in the ECO stage:

* the SDC read again on the extracted wires. On R27's final database the
  stage's own script read +2.40 ps of setup; with the SDC read again on the
  same extraction, -10.32 ps on the same two inputs (``req_addr[19]`` and
  ``[25]`` to ``u_ingress.target_addr``) that sign-off found at -9.5 ps. The
  port delays count from the register whose clock arrival is nearest the
  mean, and ``5_route.sdc`` names the one that the clock-tree stage chose on
  placement parasitics;
* flip-flops on branch nets of the clock tree moved to the nearest leaf net;
* drivers of pins over 288 ps at the slow corner sized up by one step;
* hold repaired to 8 ps keeping 10 ps of setup;
* the edited placement routed by pin access, a fresh global route and the
  detailed route, each in a session of its own, as the route stage routes;
* after the route, SLVT cells on hold paths back to LVT and cells on setup
  paths to SLVT, in place.

ECO stage
=========

=========================  ==========  ==========================================
Step                       time        result
=========================  ==========  ==========================================
edits                      339 s       2 flip-flops moved to leaf nets (24.4 and
                                       49.0 um from their new buffer); hold
                                       repair: 31 buffers; 24 drivers sized up
                                       (60 pins over 288 ps before, 18 after);
                                       671 cells to SLVT
pin access                 203 s
global route               78 s        no overflow after 3 extra passes,
                                       1,335.4 mm
detailed route             48 min      34,770 / 6,033 / 4,420 / 139 / 5 / 1 /
                                       1 / 0 in eight passes; peak 39.2 GB
in-place fixes             194 s       no SLVT cell on the failing hold paths;
                                       211 cells to SLVT
=========================  ==========  ==========================================

Timing of the stage's own extraction, with the SDC read again each time:

==========================  ====================  ====================
Point                       setup, slow corner    hold, fast corner
==========================  ====================  ====================
before the edits            -43.6 ps, 83          -20.1 ps, 223
after the edits             +5.3 ps, 0            +7.3 ps, 0
after the new route         -26.1 ps, 80          -32.6 ps, 12
after the in-place swaps    -16.5 ps, 29          -32.6 ps, 12
==========================  ====================  ====================

The route itself reached zero violations, where the reroute from the stored
guides in the stage's own session had stalled at 222 (R27). But the new
global route moved the timing far more than the 1.2 ps of setup and 3.1 ps
of hold that R27's reroute from the old guides had moved it. The hold misses
are scan inputs of the tracker's slot fields (``u_tracker.gen_slot[23]``,
``[49]``, ``[40]`` and others, worst -32.6 ps), direct wires from the
previous flip-flop of the chain with no cell to swap; their clock nets had
new routes too. The setup misses are the tracker's ``slot_last`` and
``remaining`` registers. The swaps could not close either: the lookup of a
cell by the timer's name failed on every name with a bracket, so no
flip-flop was a candidate.

On the database after the in-place fixes (a separate session, the same
extraction and the SDC read again), the worst register clock pin at the slow
corner was 42.5 ps, so both flip-flops that had hung on branch nets were on
leaves; five pins were over 320 ps of slew at the slow corner (worst
341.8 ps, the input of ``place16102``), on new wires.

Decision
========

The guides of untouched nets stay: the edits get new guides from the
incremental global route, every signal wire is removed, and the detailed
router routes the whole block from the guides in a session of its own
(commit fb4b4c2, run R29). The swaps and delay cells keep the timer's
objects instead of looking up names.
