==========================================
R19 Sign-off checks on the global route
==========================================

Run: ``signoff run --only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 6``
on the global-route database of R18 (commit 0e3c65b, with scan, the clock
tree, repair and the hold cells), through a copy of the configuration whose
``files.odb`` names ``5_1_grt.odb``. 16 minutes in all.

Result
======

The checks' results are listed below.

===========  ======  ==========================================================
Check        Result  Items
===========  ======  ==========================================================
placement    pass    4 of 4
size         pass    2 of 2, 83,822 cells synthesized
structure    pass    7 of 7, with the three listed unread AHB inputs
macros       pass    11 of 11
equiv        pass    6 of 6, compared with ``scan_en`` at 0
gatesim      pass    24 of 24
rtl          pass    7 of 7; 8 of 61,165 compare points
                     (``u_dat_queue.group_mask[*][6..7]``) rest on 20,000
                     random cycles
crossings    fail    8 of 9: the request toggle's first synchronizer stage
                     feeds a scan output
grid         fail    6 of 7: 34,728 supply pins on no net
power, ir,   error   extraction found no routed net
timing
levels       n/a     no hardened block
===========  ======  ==========================================================

The timing checks (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions), power and IR drop need a routed database and could
not run. The figures that the run reported::

  figures: synth_cells=83822 die_area_um2=46925 core_area_um2=44603 cell_area_um2=15979

Diagnosis and fixes
===================

The netlist-to-RTL check now passes on a netlist with scan, the clock tree
and repair, which confirms the egress fix of R16.

Scan chain 23 ended on ``u_reg_cross.u_request_sync.stage_first``. The
stitching keeps a chain off a flop whose D input comes from another clock,
but the synchronizers' synchronous reset puts a gate in front of D, so the
source was not found. Commit e3663aa also keeps chains off any flop named as
a synchronizer's first stage, and the floorplan check, which had passed this
layout, now fails it::

  FAIL  chain ends             chains [23]

The open supply pins belong to the cells that the clock-tree repair, the
hold pass and the repair after global routing add. The flow connects them
only in its final report, so the database at global routing has them open.
From commit afcd13c the clock-tree and global-route hooks connect them at
once.
