=============================================
R20 Scan chains along the clock tree
=============================================

Run: ``make place`` and ``make route NUM_CORES=10`` in a clean clone, from
commit dd9a42a, with the clock-tree stage run again at f3608f8 and global
routing started at 27e64a7. The run was stopped in global routing.

Cause
=====

In R18 the flow's hold repair after the clock tree inserted 13,459 BUFx2
cells, and 1,385 HB4 delay cells followed before routing. Almost all of
them sat on scan shift paths. The stitch after placement orders each chain
through a band of the core, so neighbours hang on different leaves of the
tree, and the 5% OCV of the unshared part of their clock paths outweighs a
clock-to-output of about 34 ps at FF. A shift path between two flops of one
leaf keeps 22 ps of hold slack (the tool's report on R18's database):

.. code-block:: text

   298.1  clock network delay (propagated)          launch, early
    34.4  _141574_ ... /QN (SDFHx1_ASAP7_75t_L)
   345.7  clock network delay (propagated)          capture, late
   -47.3  clock reconvergence pessimism
     4.2  library hold time
    22.3  slack (MET)

Of R18's 19,226 scan neighbours, 5,409 shared a leaf.

Fix
===

After the clock tree, ``flow/scripts/scan_restitch.tcl`` stitches the chains
again so that the flops of each leaf follow one another, nearest first. This
run used a walk down the tree: subtrees in the order of a Hilbert curve
through their mean positions, the walk cut into the 31 core chains. On R18's
clock-tree database the walk put 17,134 of 19,226 neighbours on one leaf,
the re-stitch removed 7,416 cells that served only the old order, and hold
repair then needed 2,266 buffers.

Results
=======

=========================  =====================  =====================
Item                       R18 (band order)       R20 (tree walk)
=========================  =====================  =====================
neighbours on one leaf     5,409                  17,130
wire between neighbours    about 50 mm            98.5 mm
hold buffers after CTS     13,459                 6,171
setup after CTS repair     +0.036 ps              -81.2 ps, TNS -0.24 ns
=========================  =====================  =====================

The first clock-tree run stopped at once, since the flow sources the hook
inside a procedure and the script's grid variables were not global. The
second stopped by hand: setup was -491 ps after repair, because long scan
wires from the walk's jumps had slews above 1 ns on flops whose output also
drives logic. A wire and slew repair after the re-stitch (86 nets, 198
buffers) brought that to -81.2 ps. The remaining misses were the scan
ports. The walk ends eastern chains far from ``scan_out`` on the west edge,
and the old chain's wire buffers stayed on the new last flop's path:

.. code-block:: text

   Endpoint: scan_out[26] (output port clocked by core_clk)
   -87.8   slack (VIOLATED)

Global routing with 0.50 of M2 and 0.40 of M3 held back (0.10 on M4 to M7)
did not converge: 466 overflowed edges after 5 extra iterations, 380 (531
tracks) after 25. All were horizontal, in a column from x = 250 to 280 um
over the full height, east of the old-data pair, with the pair's read data,
the tracker's enables and its gated clocks among the nets. The run was
stopped in extra iteration 26.

Follow-up
=========

- The re-stitch now lays the placement stitch's bands and loops over whole
  leaves (commit 7f4c1c3), so both ends of every chain stay at the west
  edge. The old chain's wire buffers are removed with it, and only each
  port's own buffer stays. On this run's clock-tree database it gives 17,102
  of 19,226 neighbours on one leaf, 83.9 mm between neighbours, and
  ``scan_out`` slack of +70 ps and more.
- Global routing keeps the whole capacity of the horizontal M4 and M6 and
  hands any last overflowed edges to the detailed router (commit 96ec35f).
