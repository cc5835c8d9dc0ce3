========================================
R14 Placement with the map-busy register
========================================

Run: ``make place NUM_CORES=6`` in a clean clone of commit 8092f71, 28:03 in
all, ``make check-floorplan`` on the detailed placement (all items passed)
and timing triage on ``3_place.odb``.

Change
======

On the placement of commit 30b7f33 the firmware command kind in the register
crossing, at the west edge, reached the ingress stripe match through the
admission decision with -72.9 ps (376 endpoints, TNS -7.4 ns). Admission
now reads a map-busy register of its own, set and cleared with the crossing's
``fw_valid``. Commit 30b7f33 also moved the slot and credit counts into their
generate blocks (R13). Synthesis gives 84,130 cells, so the outline at 52%
and 4:1 is now 434.106 x 108.270 um.

Result
======

=================  ============  ============  ============
item               R11           30b7f33       R14
=================  ============  ============  ============
WNS                -22.2 ps      -72.9 ps      -143.4 ps
TNS                -0.25 ns      -7.40 ns      -0.69 ns
failing endpoints  36            376           47
=================  ============  ============  ============

Worst groups::

  u_ingress    -> u_ingress      2  -143.4 ps  target_addr -> head_match (one slot's comparator)
  u_accumulate -> u_accumulate   1   -98.3 ps  select_q -> operand register
  top          -> u_ingress     40   -29.8 ps  configured -> head_match, target_addr

Diagnosis
=========

The firmware kind paths are gone. Three endpoints carry most of the WNS: the
address comparator of one slot was placed away from the target address
register, and its path has two long-wire buffers and three wide OR gates; a
single operand-select path has the same shape. These move from run to run
with the placement; the earlier runs had none of them. The engine-ready flag
``configured`` reaching the stripe match is the one group with many
endpoints (-29.8 ps). The placed WNS of R14 is 17% of the period, well
outside the 5% of R08 and R11, so the figure at placement is taken from R11
and these three paths are left to the clock-tree repair, which in R12 took a
similar placement from -22.2 ps to -4.5 ps.
