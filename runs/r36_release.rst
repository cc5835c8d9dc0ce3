=====================================================================
R36 Release run of release 1.1
=====================================================================

Run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit 6079fc3 under ``/work``, with ``build/`` a link to an empty folder
outside the checkout, in one pass from synthesis through the clock-tree
stage, the route, the ECO stage, the final stage, the hand-off views, the
project's checks and sign-off with the release bars. The design, flow and
checks are those of commit 3a08bd9; 6079fc3 adds R35's record, renews
``runs/signoff.csv`` from R35 and empties ``signoff/pending``. This is the
release run of release 1.1: the commits after 6079fc3 change only the
documents and the run records.

Two earlier runs of the same command from clean clones of 3a08bd9 were
stopped and left no figures. In the first, the detailed router of the route
stage was killed by the kernel for memory (signal 9 at 36 GB, 20 minutes into the stage),
while R35's sign-off ran beside it. The second was stopped in its
clock-tree stage, when a sign-off run of the electrical check alone on
R35's layout, with 3a08bd9's ``signoff/pending`` in place, failed the
check on its row: sign-off fails a pending row under which nothing fails
(``nothing fails under the pending row dumaguete_ec:electrical:slew/*:
remove the row``), and a release run fails any open item. Commit 6079fc3
empties the file.

Against R33 and R35
===================

R36 rebuilt every stage from the committed files. Its placement database
has the hash of R31's and R33's (``3_place`` 8d85a300); its clock-tree
stage inserted the same 3,506 hold buffers as R33's, and its global route
has R33's wire length (1,302,031 um) and no overflow. The route stage's
detailed router counted R33's violations in every pass (34,541, 6,127,
4,080, 136, 14, 0). The ECO stage printed R35's lines, times aside, and
every figure of the final layout, the project's checks and sign-off below
equals R35's.

Stage times
===========

====================  =========  ==========================================
Stage                 minutes    note
====================  =========  ==========================================
synthesis             2
floorplan             3
global placement      14
placement             6          database identical to R31's and R33's
clock tree            21         3,506 hold buffers, as R33's
global route          23         no overflow; 1,302,031 um
detailed route        46         six passes, 0 violations; peak 39.3 GB
ECO                   57         edits 5, reroute 48 (six passes, 0
                                 violations, peak 39.3 GB), in-place
                                 fixes 4
final                 9
views and checks      18         hand-off views, Murphi models, four-state
                                 simulation, rebuild-latency run, floorplan
                                 and scan check, scan shift simulation,
                                 layout checks, views check
sign-off              55         29 checks pass, five not applicable;
                                 ``make signoff`` 4 h 12 min in all,
                                 exit 0
====================  =========  ==========================================

ECO stage
=========

As R35's (``runs/r35_eco_split.rst``): 168 drivers sized up or buffered
for slew, 13 ``BUFx24`` drivers among them with their loads split among
82 new ``BUFx6f``, no pin over 256 ps before the reroute, 304 cells to SLVT,
setup +6.2 ps and hold +8.0 ps on the extracted wires after the edits. The
reroute from the stored guides counted 35,168, 5,878, 4,076, 149, 2 and 0 violations (peak 39.3 GB),
and 12 in-place SLVT swaps took setup from -1.1 ps to +5.3 ps on the flow's
timing, with hold at +2.2 ps and no pin over 320 ps. The flow's final
report reads a worst slack of +5.25 ps.

Final layout and own checks
===========================

The four-state simulation, the directed run ``rebuild_stall`` (worst
rebuild latency 8 cycles), the Murphi models, the floorplan and scan check,
the scan shift simulation through all 32 chains, the views check and the
layout checks passed. The layout checks' clock items:

=========================  ==============================  =============================  ==========
Item                       R31                             R36                            target
=========================  ==============================  =============================  ==========
core_clk insertion, SS     381.2 / 419.6 / 507.6 ps        335.2 / 352.6 / 378.1 ps       400 ps
core_clk skew, SS          126.4 ps                        42.9 ps                        60 ps
core_clk insertion, FF     255.3 / 290.0 / 359.8 ps        236.4 / 249.7 / 265.8 ps       \-
core_clk skew, FF          104.5 ps                        29.4 ps                        \-
SRAM clock mean, SS / FF   375.3 / 263.5 ps                287.8 / 208.1 ps               \-
worst clock pin slew, SS   44.4 ps                         65.4 ps                        \-
SLVT cells                 5.27%                           3.37%                          32%
utilization, final         56.38%                          55.15%                         \-
=========================  ==============================  =============================  ==========

``flow/scripts/clock_tail.py`` on the final layout:

.. code-block:: text

   arrival percentiles (ps): p0 335.2, p1 338.2, p5 342.4, p50 352.3, p95 364.3, p99 370.6, max 378.1
   gated: 12288 registers, cells from the pin: 9: 12288
   ungated: 6820 registers, cells from the pin: 9: 6820
   clock cells: 1504 clock gates, 436 BUFx12f_ASAP7_75t_SL, 309 BUFx8_ASAP7_75t_SL, 156 BUFx10_ASAP7_75t_SL, 14 dummy loads, 7 BUFx12f_ASAP7_75t_L, 5 BUFx16f_ASAP7_75t_SL

The clock paths of the latest and the earliest register on the final
layout (slow libraries, final SPEF, launch arrivals with the late derate)
split as listed below, in ps.

==================================  ====================  ====================
Part of the path                    parity queue entry    egress data group 6,
                                    1, chunk 1, bit 0     bit 62
==================================  ====================  ====================
pin, trunk and root                 127.0                 127.0
two band levels and the tap         120.6                 108.2
two local levels                    85.6                  70.7
leaf driver and leaf wire           45.1 (gate)           29.3 (leaf buffer)
arrival                             378.1                 335.2
==================================  ====================  ====================

Sign-off
========

``signoff run signoff/dumaguete_ec.toml -j 8 --release`` ended **SIGNOFF
PASS**: 29 checks passed, and five were not applicable with their reasons
(nothing is frozen, the kit has no antenna rules, no rebuilt view is listed,
no macro is a hardened block, no ``[[fault]]`` is listed). The lock check
compared the project's copy of the locked files and passed. The record
check found every figure equal to ``runs/signoff.csv``, which R35 had
written, so that file holds R36's figures too. ``make signoff`` exited 0.

=======================  ==============================  ==============================
Check                    R31                             R36
=======================  ==============================  ==============================
routing, lvs, drc        pass                            pass; 0 router violations
setup, func              +4.7 ps SS, +116.7 TT,          +5.3 ps SS, +132.8 TT,
                         +168.4 FF                       +191.7 FF
hold, func               +5.4 ps FF, +14.2 SS, +9.9 TT   +2.0 ps FF, +8.6 SS, +6.7 TT
clock-pin slew, TT       38.2 ps (limit 60 ps)           46.2 ps
port-register skew       35.5 ps SS, 33.6 TT, 33.7 FF    16.4 ps SS, 12.7 TT, 12.2 FF
                         (limit 41.65 ps)
signal slew              none over 320 ps; worst         none over 320 ps; worst
                         305.8 ps at SS                  282.6 ps at SS
power (TT, workload)     105.5 mW (estimate)             99.7 mW (estimate)
IR drop                  1.47% VDD, 1.37% VSS            1.47% VDD, 1.36% VSS
wire                     1,144.3 mm                      1,118.1 mm
mutants                  26 of 30, 19 of 20 in control   the same
coverage                 100% of 1,162 lines and 450     the same
                         branches
=======================  ==============================  ==============================

Against R31
===========

The counts below are read from the final databases and sign-off's table of
instance power at the workload's activity (typical corner). Clock power is
that of the cells whose outputs drive clock nets, and of the dummy loads.

==============================  ==================  ==================
Item                            R31 (release 1.0)   R36 (release 1.1)
==============================  ==================  ==================
clock-tree cells                4,797 (3,345        2,431 (1,504 gates,
                                buffers, 1,307      913 buffers, 14
                                dummy loads, 136    dummy loads of
                                gates)              ``fabric_clk``)
hold buffers (named ``hold``)   8,177               4,366
hold buffers at the clock-tree  6,650               3,506
stage
standard cells                  99,118              93,403
cell area                       15,498.7 um2        14,952.2 um2
clock power                     21.99 mW            16.64 mW
block power                     105.5 mW            99.7 mW
==============================  ==================  ==================

Release
=======

R36 is the release run of release 1.1. The commit that lands after it
carries these records, the README, the integration notes and the
specification's section 13 with R36's figures and the layout picture drawn
from R36's final database; the stages, checks and constraints are those of
6079fc3 (and of 3a08bd9). ``make handoff`` builds the hand-off views from
the same databases, as ``make signoff`` did in R36.

Open
====

- The SRAMs are clocked 64.8 ps ahead of the registers' mean at SS and
  41.6 ps at FF; setup and hold on the macro paths pass at every corner,
  but the tree does not bound the lead.
- Hold at FF is +2.0 ps in sign-off, a thin margin left by the ECO stage's
  reroute.
