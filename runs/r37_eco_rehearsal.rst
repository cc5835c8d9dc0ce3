=====================================================================
R37 Release 1.2 ECO on release 1.1's database
=====================================================================

Run: ``make signoff NUM_CORES=8 ECO_SIGNOFF_ARGS=--record`` in a clean
clone of commit 76e6ef2 under ``/work``, whose ``build/flow`` held R36's
databases and stamps. The stage keys of release 1.1 matched, so none of its
stages was redone. The run wrote release 1.1's views, the patched RTL, its
synthesis, the ECO's layout and views, ran the project's checks on both
layouts and signed off both configurations. It rehearses release 1.2's run
but is not that run, since release 1.1's database was taken from R36 and
not rebuilt. The ECO configuration's goal on ``nets_rerouted`` was added
after the run, from its figure, and since commit 2bc1565 ``make eco-rtl``
writes the ECO's design file from ``design.json`` instead of reading a
committed copy; its content is the one that R37 used.

Cause
=====

Release 1.1 carries two write-back interlocks on second beats in S0, the
``locked`` terms of ``request_go`` and ``return_go``, and the same term in
the head advance. Since commit 2f90ce6 they cannot fire (specification
9.3), so their cells serve no function and their mutants cannot be killed.
An SBY proof by k-induction over the tracker and the return queue
(``formal/s0_interlocks.sby``) now shows it for release 1.1's RTL, with
every other input free and the core reset free after the first cycle:

.. code-block:: text

   s0_interlocks: PASS (15 of 15 properties proved by k-induction, RTL rtl)

With the first-beat stall of a return removed
(``tests/faults/first_beat_stall.patch``) the same job fails with an
8-cycle counterexample in which the second beat of a return meets the
write-back of its beat.

Change
======

The patch ``eco/s0_interlocks.patch`` makes ``request_go`` and
``return_go`` true for a second beat and the head advance of a second beat
``lock_request``, and asserts in every simulation that neither removed
condition arises. It equals release 1.1's RTL with every use of
``s4_writes_back`` in the S0 decision replaced by
``s4_writes_back & first_beat``. In release 1.1's gate netlist three groups
of cells read ``s4_writes_back`` for a second beat. The edit script finds
them from the registers ``s4_writes_back``, ``s4_beat``, the beat register
and the held seed and request, and moves one input pin in each so that the
cell computes the patched function from nets that exist. No cell is added
or removed.

ECO stage
=========

The edit session, on release 1.1's final database (``6_final.odb`` of
R36), with the incremental global route around it:

.. code-block:: text

   ECO: _076647_/C moved from _028649_ to _028599_: the request interlock of a second beat goes, the continuation stall of a first beat stays
   ECO: _090839_/B1 moved from _037351_ to _034631_: a second beat advances the head whenever it holds a request
   ECO: _134664_/B moved from _049560_ to net19697: a second beat of a return never waits for a write-back
   ECO: _104783_/C moved from _049560_ to net19697: a second beat of a return never waits for a write-back
   ECO: 14 cells were without function before the edits
   ECO: 26 cells are left without function: _090814_ ... _090838_ _104782_
   ECO: 4 pins moved, 6 nets touched, 4 to route (_028649_ _028599_ _034631_ net19697), 24 s

``_076647_`` (``OR3``) computed !(``s4_writes_back`` & (``s0_beat`` ==
``s4_beat``) & !(``s0_beat`` & ``lock_seed``)) for both the continuation
stall of a first beat and the request interlock of a second; with ``s0_beat``
on its third pin it computes !(``s4_writes_back`` & !``s0_beat`` &
!``s4_beat``). The ``AOI22`` of the head advance and the ``OR3`` and
``NOR2`` of the return path read the removed terms beside ``s0_beat``, and
each now reads another of its own inputs in their place. The 14 cells
without function before the edits are the dummy loads of ``fabric_clk``'s
tree. The 26 left by the edits are the ``OR5`` and the ``AND3`` of the
removed terms and the three 6-bit slot comparators of ``locked_read``.

The detailed router has no way to route four nets of a routed block. On the
whole edited block its first pass kept every other wire, as the router does
for nets that are already routed, but grew past 40 GB of memory at 30% of
the block and was stopped. The stage therefore routes in a copy that keeps
every cell and the wires of the 3,734 nets that reach within 5 um of a
25.39 x 16.84 um window around the four nets' guides and pins, with those
wires fixed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 markers outside the window, where the copy lacks wires
   ECO: 3 kept wires read differently away from the window, not carried over: clknet_band_630 clknet_band_631 clknet_band_633
   ECO: 4 nets routed with no detailed-route violation, 781 s
   ECO: 4 nets take new wires, 62.595 um in all

The router's peak was 16.8 GB. As it reads the fixed wires it moves the via
stacks of three band nets of the clock tree at buffer pins far from the
window by a track; the stage checks that no kept wire differs within a
micron of the window and copies only the four new wires to the block. The
final report and GDS follow as in release 1.1's final stage. The stage took
20.5 minutes.

Sign-off
========

Both configurations ended SIGNOFF PASS, every project check passed on both
layouts, and ``make`` exited 0 after 1 h 41 min:

.. code-block:: text

   SIGNOFF PASS dumaguete_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dumaguete_ec_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       6 of 6 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  faults       1 of 1 items passed, 12 s

The frozen check found no change to the ports, pins, pin order, outline,
clock tree or base layers, with 0 cells added, removed, resized or moved
and 6 nets rerouted (the four new wires and the two nets that keep only
their driver). The equivalence check proved the next state of all 19,264
registers and all 1,669 outputs of the ECO's netlist equal to the
resynthesized patched RTL. The fault of the ECO configuration (the
first-beat stall removed) made the proof fail. Release 1.1's sign-off gave
every figure of R36 again. The ECO's record check had no rows to compare
with, since this run recorded them (``runs/signoff.csv``).

The figures of the ECO's layout against R36 are listed below. The project's
layout checks gave the same figures on both layouts.

================================  ===================  ===================
Figure                            R36 (release 1.1)    R37 (ECO)
================================  ===================  ===================
setup at SS / TT / FF             +5.3 / +132.8 /      the same
                                  +191.7 ps
hold at FF / SS / TT              +2.0 / +8.6 / +6.7   the same
                                  ps
``core_clk`` at SS                335.2 / 352.6 /      the same
                                  378.1 ps, skew
                                  42.9 ps
port-register skew at SS          16.4 ps              the same
signal slew, worst at SS          282.6 ps             the same
clock-pin slew at TT              46.2 ps              the same
SLVT share                        3.37%                the same
standard cells, cell area         93,403, 14,952.2     the same
                                  um2
wire length, vias                 1,118,103 um,        1,118,090 um,
                                  1,160,006            1,159,998
power at the workload             99.666 mW            99.667 mW
IR drop, VDD / VSS                1.47% / 1.36%        the same
workload, rebuild latency         501 lines per 1,000  the same
                                  cycles, 8 cycles
coverage, lines / branches        1,162 / 450, 100%    1,162 / 446, 100%
mutants, all / control            26 of 30 / 19 of 20  the same, with the
                                                       same five survivors
================================  ===================  ===================

The patch takes four branches out (the two conditional operators), and the
mutant draw, which follows each expression's text, drew none of the
interlock terms in either run. The four-state simulation, the directed
rebuild-latency run (at most eight cycles), the floorplan and scan check,
the scan shift simulation through all 32 chains, the layout checks and the
views check passed on the patched RTL and the ECO's layout as on release
1.1's.

Unchecked or open
=================

- Release 1.1's database came from R36 and was not rebuilt, so the run does
  not show that ``make`` rebuilds it; the release run of release 1.2 must.
- The 26 cells without function stay in the layout, with their inputs
  connected.
- Earlier forms of the route session were stopped or failed: the whole block
  (past 40 GB, above), a copy without the cells away from the window, and
  copies whose kept wires were not fixed. In each, ``clknet_band_630``
  came out with its via stacks moved at buffer pins far from the window,
  and the stage's first check, which allowed no difference in any kept
  wire, ended the run. In the copy without far cells the router also
  flagged markers where a kept wire met a pin whose own wire the copy
  lacked. The stage now fixes the kept wires and allows a difference only
  away from the window, since those wires are not carried over.
