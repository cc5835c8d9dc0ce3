=====================================================================
R38 Release 1.2
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone
of commit 4a04fe2 under ``/work``, with ``build/`` a link to an empty
folder. The run rebuilt release 1.1's database from the committed files,
wrote its views, ran the project's checks on it and signed it off, and
beside those built the patched RTL, its synthesis, the ECO's layout and
views, ran the same checks on them and signed off the ECO's
configuration. Both sign-offs applied the release bars. Commit 4a04fe2 is
tagged ``release-1.2``.

Against R36 and R37
===================

Every stage of release 1.1 repeated R36. The placement database has R36's
hash (``3_place`` 8d85a300), the clock-tree stage inserted 3,506 hold
buffers, the global route has 1,302,031 um of wire and no overflow, and
the route stage's detailed router counted 34,541, 6,127, 4,080, 136, 14
and 0 violations. The ECO stage printed R36's lines, times aside:

.. code-block:: text

   ECO: 304 cells swapped to SLVT in place, worst setup 6.2 ps (0 endpoints below zero)
   ECO: edited: worst setup 6.2 ps (0 endpoints below zero), worst hold 8.0 ps (0 endpoints below zero) on the extracted wires
   ECO: 12 cells swapped to SLVT in place, worst setup 5.3 ps (0 endpoints below zero)
   ECO: after: worst setup 5.3 ps (0 endpoints below zero), worst hold 2.2 ps (0 endpoints below zero) on the extracted wires
   ECO: after the route: 0 cells back to LVT for hold, 12 to SLVT for setup, 0 detailed-route violations left, 237 s

The release 1.2 ECO on that database printed R37's lines: the same four
pins moved, 26 cells left without function, the window's detailed route
with 19, 7, 7 and 0 violations, and 62.595 um of new wire on four nets:

.. code-block:: text

   ECO: 4 pins moved, 6 nets touched, 4 to route (_028649_ _028599_ _034631_ net19697), 19 s
   ECO: the cut-down copy keeps the wires of 3734 nets
   ECO: 0 markers outside the window, where the copy lacks wires
   ECO: 3 kept wires read differently away from the window, not carried over: clknet_band_630 clknet_band_631 clknet_band_633
   ECO: 4 nets take new wires, 62.595 um in all

Stage times
===========

The stages of release 1.1 took 3 h 36 min against R36's 3 h 1 min,
because other runs shared the machine with them: CI on commit 83ccfeb, the
placement run R39 and the clock-tree stage of the current RTL, which also
overlapped the first 12 minutes of the route stage's detailed route. Their
results are R36's all the same, since each stage repeats exactly at a fixed
thread count.

====================  =========  ==========================================
Stage                 minutes    note
====================  =========  ==========================================
synthesis             2
floorplan             4
global placement      16
placement             9          database identical to R36's
clock tree            26         3,506 hold buffers, as R36's
route                 82         global route 28 (1,302,031 um, no
                                 overflow), detailed route 54 (six
                                 passes, 0 violations, peak 40.0 GB)
ECO                   69         as R36's; reroute peak 40.0 GB
final                 9
views of release 1.1     6
ECO                      31         patched RTL's synthesis 2, the ECO
                                    stage 24, the ECO's views 6
checks and sign-offs     68         release 1.1's sign-off ended after
                                    60 min, the ECO's (with its checks)
                                    after 68 min
total                    322        5 h 22 min (R36 4 h 12 min, and R37
                                    1 h 41 min on R36's databases)
====================  =========  ==========================================

Sign-off
========

Both sign-offs applied the release bars and ended **SIGNOFF PASS**:

.. code-block:: text

   SIGNOFF PASS dumaguete_ec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dumaguete_ec_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1's rebuilt database gave every figure of R36, and the ECO's
layout every figure of R37:

- setup +5.3 ps at SS (TT +132.8 ps, FF +191.7 ps), hold +2.0 ps at FF
  (SS +8.6 ps, TT +6.7 ps);
- ``core_clk`` at 335.2 / 352.6 / 378.1 ps at SS with 42.9 ps of skew,
  port-register skew 16.4 ps, clock-pin slew 46.2 ps at TT;
- power 99.666 mW for release 1.1 and 99.667 mW for the ECO (estimates,
  with each SRAM macro at its Liberty power plus 4 mW), IR drop 1.47%;
- 93,403 standard cells, 14,952.2 um2 of cells, 3.37% SLVT;
- the ECO's frozen check: no change to ports, pins, pin order, outline,
  clock tree or base layers; 0 cells added, removed, resized or moved, and
  6 nets rerouted;
- the equivalence check proved the ECO's netlist equal to the
  resynthesized patched RTL;
- the ECO configuration's fault (the first-beat stall removed) made the
  proof fail, as it must;
- coverage 100% of 1,162 lines and 446 branches; mutants 26 of 30 and 19
  of 20 in control, with the survivors 12, 13, 22, 25 and control 97.

The project's own checks passed on both layouts: the proof (15 of 15
properties), the four-state simulation, ``rebuild_stall`` (worst rebuild
latency 8 cycles), the floorplan and scan check on release 1.1's placement
and on the ECO's layout, the scan shift simulation through all 32 chains,
the layout checks and the views check.

One check did not run in R38. ``make model`` stopped at once because the
machine had no ``rumur`` then (``run_models.sh: rumur not found``), and so
``make`` exited 2. After ``apt-get install rumur`` the models were run on
their own with ``make model``; ``model/`` is the same at 4a04fe2 and at the
commit that records R38, so this is the check that R38 would have run. Both
pass, with R36's state counts:

.. code-block:: text

   PASS tracker_messages: 1924659 states, 9009416 rules fired in 56s.
   PASS accumulate_pipeline: 1137726 states, 4307699 rules fired in 39s.
   models: 2 passed, 0 failed

Release
=======

Release 1.2 is commit 4a04fe2, tagged ``release-1.2``: its RTL, flow,
checks and configurations are the ones that R38 built, and ``make
handoff`` at that commit writes the ECO's views from the same databases.
The commit that lands after R38 carries this record, the README's table,
the integration notes and the specification's section 13.5 with R38's
figures, and the layout picture drawn from R38's ECO database. By then
``rtl/`` had moved on (design review, findings F1 to F3), so the ECO's
scripts, patch and configuration run only at the tagged commit.

Open
====

- The faults of design review findings F1 to F3 are in release 1.2, as in
  release 1.1. The current RTL mends them and waits for its own release
  run.
- Release 1.2 keeps release 1.1's thin hold margin at FF (+2.0 ps) and the
  SRAMs' unbounded lead of 64.8 ps at SS.
- The 26 cells without function stay in release 1.2's layout.
