======================================
R15 Macro pairs at 32 lanes
======================================

Run: ``make place NUM_CORES=8`` in a clone of commit 8092f71 with the
floorplan of commit b7df978, from the synthesis of R14, 26:16 in all;
``check_floorplan.py`` on the global placement (all items passed), timing
triage on ``3_place.odb`` and a single global route of one congestion
iteration, as in R10 and R11.

Change
======

At 32 lanes each lane reads the low half of a buffer in one beat and the high
half in the next. The RTL already shares the write data of the two halves and
selects their read data per beat, but the floorplan placed the low halves in
the west and the high halves in the east, so every lane was wired to six
macros across the die. R11 left an overflow of 54,500, all of it over the
back-to-back Q and old-data macros.

Each buffer's two halves now face each other across a pair channel of 24 um,
where the read select sits, and one read bus and one write bus leave the
channel for all lanes. The P pair is in the west, the old-data pair at the
centre and the Q pair in the east, with the pair centres at the sixths of the
core. Counting the bus wires that pass over each macro gives about 1,400 over
the Q and old-data macros before and about 900 at most after.

Turning the macros by 90 degrees, so that the pins would face the bands, was
considered first and rejected. The pins are M4 rectangles 48 nm apart, which
would then stand across M4's routing direction, and the M4 shape of VIA45 is
46 nm wide, so a via on one pin comes within 13 nm of the next.

Result
======

The figures before and after are listed below. The overflow and wire length
of R14's layout were taken again on its ``3_place.odb`` in the same way for
this comparison.

=================  =================  =================
item               R14 layout         R15
=================  =================  =================
WNS                -143.4 ps          0.0 ps
TNS                -0.69 ns           0.0 ns
overflow M2        16,774             41
overflow M4        28,392             166
overflow M6        11,844             1,418
overflow total     57,055             1,634
wire length        1,500,481 um       1,171,128 um
design area        23,825 um2         23,636 um2
=================  =================  =================

The global router's report for R15::

  M4     993023    394865    39.76%     5 /  0 / 166
  M5    1046679    216415    20.68%     0 /  1 /  2
  M6     839920    239385    28.50%     6 /  0 / 1418
  M7     858656     20803     2.42%     0 /  2 /  2
  Total 5945186   1718231    28.90%    13 /  6 / 1634

The remaining overflow is spread thinly over all macros (under 100 in any
bin of 20 by 10 um), on M6 where the write buses of the high halves and the
old-data read buses cross them. The flow's router, with its congestion
iterations, starts from here.

Open
====

The clock tree, detailed routing and the sign-off of this layout follow in
the next runs.
