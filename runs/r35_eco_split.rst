=====================================================================
R35 ECO stage: the loads of a largest driver split into groups
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in R34's scratch
clone (commit a4008db) with ``flow/scripts/eco.tcl`` of commit 3a08bd9 in
its working tree, so that the flow was that of 3a08bd9 (the two commits
differ in that file and in documents and records alone). R33's databases
up to the route were in place and their stamps held, so the run redid the
ECO stage, the final stage, the hand-off views, the project's checks and
sign-off. The clone lay outside ``/work``, so sign-off's lock check had
nothing to compare.

Cause
=====

R34's sign-off failed on six ``SE`` pins of clock-gate copies in the
tracker, at up to 323.5 ps at the slow corner (four at the fast corner).
The net of the worst, read from R34's final database, was one of the
``scan_en`` tree's: a ``BUFx6f`` (``eco_slew_buffer_10``) drove 67 loads,
the ``SE`` pins of 31 gate copies, 28 clock gates and seven flip-flops and
the input of one buffer, spread over x = 210 to 262 um and y = 64 to
100 um, and it stood right behind the ``BUFx24`` (``wire21430``) that had
driven them before. A gate copy of the clock-tree stage shares its gate's
``SE`` net, so these nets gained loads across the tracker after placement.
The ECO stage's slew
step sizes a driver up one step per round; a driver with no stronger cell
got one ``BUFx6f`` behind it, a rule made for an ``OA21x2`` in R29. Behind a
``BUFx24`` it put a weaker cell in front of the same wire, and the step's
own estimate, taken before the reroute, did not see the loss.

Change
======

Commit 3a08bd9 keeps the rule for a driver weaker than the ``BUFx6f`` and,
for a driver at least as strong, splits its loads: across the longer side
of their bounding box, in halves, until each group holds at most 12 loads
within 30 um of half-perimeter; each group except the one nearest to the
driver gets a new ``BUFx6f`` at its centre, which the legalizer then places
(``ECO_SLEW_SPLIT_LOADS``, ``ECO_SLEW_SPLIT_SPAN``). A weak driver keeps the
old rule because a buffer far from it would leave it a long wire; one
scratch pass with the split for every driver put two buffers 95 um apart on
the two loads of an ``OA211x2``.

ECO stage
=========

.. code-block:: text

   ECO: before: worst setup -27.6 ps (116 endpoints below zero), worst hold -7.8 ps (7 endpoints below zero) on the extracted wires
   ECO: slew, round 1: 469 pins over 256 ps, 112 drivers
   ECO: slew, round 5: 82 pins over 256 ps, 7 drivers
   ECO: slew, round 8: 0 pins over 256 ps, 0 drivers
   ECO: 168 drivers sized up or buffered for slew, 0 pins over 256 ps left
   ECO: threshold-voltage swap, round 1: worst setup -27.6 ps, 40 endpoints below zero, 304 cells to SLVT
   ECO: edited: worst setup 6.2 ps (0 endpoints below zero), worst hold 8.0 ps (0 endpoints below zero) on the extracted wires
   ECO: routed: worst setup -1.1 ps (1 endpoints below zero), worst hold 2.2 ps (0 endpoints below zero) on the extracted wires
   ECO: after: worst setup 5.3 ps (0 endpoints below zero), worst hold 2.2 ps (0 endpoints below zero) on the extracted wires
   ECO: after the route: 0 pins over the kit's 320 ps of slew on the extracted wires

Thirteen ``BUFx24`` drivers had their loads split, into 82 new buffers in
all; eight weaker drivers (``OA21x2`` and ``OA211x2``) got one ``BUFx6f``
behind them as before. ``wire21430``, behind which R34's two worst pins lay,
was split into nine groups. The SLVT swap then found 40 endpoints below
zero (worst -27.6 ps) and swapped 304 cells; R33's, after three rounds of
sizing, had found 215 (worst -50.4 ps) and swapped 782. The reroute from the
stored guides counted 35,168, 5,878, 4,076, 149, 2 and 0 violations (44
minutes, peak 39.1 GB), and 12 in-place SLVT swaps took setup from -1.1 to
+5.3 ps on the flow's timing. The flow's final report reads a worst slack
of +5.25 ps: the ``SE`` paths from ``scan_en`` (``set_max_delay`` of one
core cycle), which R34's reroute left at -85.7 ps, are met.

Final layout, own checks and sign-off
=====================================

The layout checks passed: ``core_clk`` 335.2 / 352.6 / 378.1 ps at SS with
42.9 ps of skew, 236.4 / 249.7 / 265.8 ps at FF with 29.4 ps (R34 336.7 /
353.6 / 378.7 ps, 42.1 ps). The views check and the other project checks
passed. Sign-off ended **SIGNOFF PASS** (27 checks passed; lock, frozen,
antenna, rebuilt, levels, faults and record not applicable, the record
because the run wrote its figures) and wrote ``runs/signoff.csv``.

=======================  ==============================  ==============================
Check                    R34                             R35
=======================  ==============================  ==============================
setup, func              +6.7 ps SS                      +5.3 ps SS, +132.8 TT,
                                                         +191.7 FF
hold, func               +1.8 ps FF                      +2.0 ps FF, +8.6 SS, +6.7 TT
signal slew              6 pins over at SS (323.5 ps),   none over; worst 282.6 ps SS,
                         4 at FF                         259.0 TT, 267.4 FF
port-register skew       \-                              16.4 ps SS, 12.7 TT, 12.2 FF
clock-pin slew, TT       \-                              46.2 ps
cell area                14,942.3 um2                    14,952.2 um2
power (TT, workload)     99.68 mW (estimate)             99.67 mW (estimate)
IR drop                  \-                              1.47% VDD, 1.36% VSS
=======================  ==============================  ==============================

R35's flow is that of the release candidate 3a08bd9, and its databases up
to the route are those that a clean run of 3a08bd9 rebuilds, so R35 stands
for the release run's ECO stage and sign-off. The release run itself is
R36 (``runs/r36_release.rst``), from commit 6079fc3, which keeps
3a08bd9's flow.
