===========================================
R10 Global routing: horizontal congestion
===========================================

Runs: the ORFS stage ``do-5_1_grt`` on the clock-tree database of R09
(commit 88d22fd, eight threads), stopped after three rounds of 30 overflow
iterations, and single global routes with one congestion iteration and
``-allow_congestion`` (four threads, about 30 s each) on the same database,
on the R08 placement, and on the R08 floorplan placed again at a density of
0.56 instead of 0.62.

Result
======

The flow's router did not remove the overflow. After each round it dropped
the non-default rule of about twenty gated clock nets of the tracker and
started again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tracker.gen_slot\[56\]...
  [INFO GRT-0102] Start extra iteration 1/30

The single routes give the overflow by layer. M2, M4 and M6 run east to
west, M3, M5 and M7 north to south.

============================  ==========  ==========  ==========  ==========
Database                      M2          M4          M6          total
============================  ==========  ==========  ==========  ==========
R08 placement                 53,163      37,374      21,212      112,378
R08, placement density 0.56   49,279      38,845      20,369      108,910
R09 clock tree and repair     81,966      51,388      23,184      156,764
============================  ==========  ==========  ==========  ==========

Usage of the vertical layers stays low (M3 41%, M5 24%, M7 3% after the
tree). The overflow of the placed design, in units of 100 per bin of
20 um by 10 um (x to the east, y to the north; the macro row spans y of 30
to 77 um)::

       x:  0   40   80  120  160  200  240  280  320  360  400
   100  . . . . . . 0 1 3 0 . . . . . . . . . . . .
    70  . . . . . 1 6 8 7 2 0 0 4 7 6 5 . . . . . .
    50  . . . . . 0 5 5 9 2 0 0 6 7 5 5 0 . . . . .
    30  . . . . . 2 2 2 3 5 0 0 9 3 2 2 . . . . . .
    10  . . . . . 0 2 6 9 3 0 0 4 5 2 0 0 . . . . .

Diagnosis
=========

The overflow lies in two columns, x of 100 to 200 um and 240 to 320 um, from
the south band through the macro row. These are the two back-to-back pairs of
a Q stripe buffer and an old-data buffer, 73 um of solid macro in each half,
over which only M6 runs east to west. In the western hot region the nets
named most are the buffered long nets that repair put in and the read data
of ``u_sb_q_lo`` and ``u_sb_p_lo``. At 32 lanes each lane takes byte j in the
low beat and byte j + 32 in the high beat, so each lane reads both the low
macros in the west half and the high macros in the east half, and its
operand logic settles near the centre. The read data of the outer P and Q
buffers therefore crosses the Q and old-data pair to reach it. The macro row
of the floorplan was laid out for 64 lanes, where each half of the die only
serves its own half of the line.

A lower placement density changed the overflow by 3%, and the clock tree
with its 18,765 hold buffers added 40%. Neither is the cause.

Open
====

The floorplan must be laid out again for 32 lanes: the low and high macro of
each buffer placed so that one lane's logic sits between them, and the port
bytes j and j + 32 pinned side by side. It is listed in the design review.
Detailed routing, fill, the GDS and the whole sign-off run wait for it.
