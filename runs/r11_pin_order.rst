=====================================
R11 Byte pin order for 32 lanes
=====================================

Run: ``make place NUM_CORES=6`` in a clean clone of commit c1b6520 with the
change of commit 9f3c1eb applied, 20:17 in all, ``make check-floorplan`` on
the detailed placement (all items passed), timing triage on ``3_place.odb``,
and a single global route with one congestion iteration (four threads,
about 30 s), as in R10.

Change
======

Run R10 found that at 32 lanes each lane, which takes byte j in the low beat
and byte j + 32 in the high beat, was placed between its two pin columns
216 um apart, so the lanes gathered near the centre with all the macro read
data. Bytes j and j + 32 of every 512-bit port are now pinned side by side in
columns 2j and 2j + 1, and each lane's logic lies under its own pins. The
floorplan and its check read the lane count from the RTL (``--lanes``).

Result
======

========================  ============  ============
item                      R08           R11
========================  ============  ============
WNS                       -32.6 ps      -22.2 ps
TNS                       -2.07 ns      -0.25 ns
failing endpoints         144           36
overflow M2               53,163        19,072
overflow M4               37,374        24,048
overflow M6               21,212        11,327
overflow total            112,378       54,500
========================  ============  ============

The overflow, in units of 100 per bin of 20 um by 10 um as in R10::

       x:  0   40   80  120  160  200  240  280  320  360  400
    70  . . . . . 2 9 9 9 2 0 0 8 9 9 9 . 0 0 . . .
    50  . . 0 0 . 1 5 5 6 1 0 0 5 6 3 3 . 0 0 0 . .
    30  . . 0 0 . 2 5 5 5 3 0 0 3 3 1 2 . 0 0 0 . .
    10  . . . . . 0 0 0 0 0 0 0 2 2 0 0 . . . . . .

The bands above and below the macros are now nearly clear. What is left lies
over the two back-to-back pairs of a Q stripe buffer and an old-data buffer,
where only M6 runs east to west, and the nets named there are the read data
of the outer P and Q buffers and the buffers that repair put on them. The
worst path is now the firmware command kind from the register crossing into
the tracker's slot fields.

The check of the lane pins was seen to fail on this layout when told that
the design has 64 lanes::

  FAIL  lane pins              2440 off: ['ch_dat_data[100]', ...]

Open
====

A single congestion iteration overstates what the router's full run leaves.
The clock tree and global routing of the flow on this placement decide
whether the macro row must also change (design review R21). The candidate
change keeps the row but turns each 64x256 macro by 90 degrees, so that its
pin edge faces a band. The row then takes 33.25 um of the height instead of
46.8 um, the bands grow by about 7 um each, and the read data leaves the
macros north or south on the vertical layers, which carry a quarter of the
demand, instead of crossing the neighbouring macro on M6.
