=============================================
R23 Clock tree: SLVT buffers, leaf buffers
=============================================

Run: the clock-tree stage alone (``make cts NUM_CORES=3``) in scratch
clones of commit e447535 that start from the placement of R22 (its
``3_place.odb``, copied with the stage stamps), with the changes below in
the clone's ``flow/clock_tree.mk`` and ``flow/scripts/cts_post.tcl``. The
figures are those of the stage's database (``4_cts.odb``) at placement
parasitics, measured by ``flow/scripts/layout_checks.py`` and by a session
that lists every register clock pin over 60 ps at the slow corner with its
driver. Nothing was routed.

Changes
=======

A. The tree's buffers are SLVT ``BUFx12f`` instead of LVT.

B. A, and each clock buffer that drives only flip-flops (with the tree's
   dummy loads, ``clkload*``) moves to the centre of its flip-flops before
   the re-stitch and the repair; detailed placement after the repair
   legalizes it. A first version that left out the buffers with a dummy load
   moved 322 buffers and took the worst clock-pin slew to 121.8 ps; the
   version below moved 1,037, 20.0 mm in all.

Setting ``-balance_levels`` as well had no effect: the tree builder
reports it obsolete (CTS-0132), and the database was the same as A's.

Results
=======

===================================  ============  ============  ============
Item, slow corner unless named       R22           A             B
===================================  ============  ============  ============
core_clk insertion min / mean / max  420.7 /       378.3 /       378.9 /
                                     456.4 /       413.2 /       414.1 /
                                     513.7 ps      459.9 ps      454.5 ps
core_clk skew                        93.0 ps       81.6 ps       75.6 ps
core_clk skew at FF                  67.7 ps       65.1 ps       57.7 ps
worst register clock-pin slew        142.9 ps      140.8 ps      74.6 ps
register clock pins over 60 ps       not counted   741           6
SLVT cells                           0.87%         3.60%         3.63%
hold buffers of the stage            7,526         7,603         7,533
setup after the stage's repair       0.0 ps        0.0 ps        -4.65 ps
                                                                 (one
                                                                 endpoint)
===================================  ============  ============  ============

The long leaf wires were in the trees below the clock gates: a gate's
register of 128 bits spreads over up to 180 by 70 um, and the tree builder
put its leaf buffers on a grid of branch points, some 70 to 90 um from the
flip-flops that they drive (for example the low half of the result
register, group 1: leaf buffer at x = 301 um, its nine flip-flops at x =
381 to 394 um). Of the six pins still over 60 ps, three hang on one tracker
slot's gate tree (74.6 ps); one leaf of the ungated tree feeds a clock gate
125 um away and an SRAM's clock buffer (105 ps at the gate's clock pin,
which is not a register).

The hold buffers of the clock-tree stage hardly change: about 4,000 hold
endpoints, most of them scan inputs, need 7,500 ``BUFx2`` in every
variant. The setup miss of B is left to the repair after global routing,
which closed 1,026 endpoints in R22.

C. B, with the re-stitch that keeps every ``scan_in`` port's own input
   buffer (the R22 version dropped them; sign-off found three ports on a
   first flop's scan input). Same figures as B at this stage: 1,037 leaf
   buffers moved, 7,502 hold buffers, setup -4.65 ps on one endpoint; every
   scan port drives or is driven by a buffer, and the scan shift simulation
   (``tests/run_scan_shift.sh``) passes through all 32 chains on the
   stage's database.

Both clock-tree changes entered the flow with the commit that adds this
record, and the port buffers with the one after it. They
have not yet been through routing: the insertion, skew and
slew of the sign-off run are those of R22, which ran without them.
