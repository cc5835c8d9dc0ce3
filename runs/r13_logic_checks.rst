===================================================
R13 Logic sign-off checks on the clock-tree netlist
===================================================

Run: ``signoff run --only size,structure,crossings,equiv,rtl,gatesim -j 4``
on the synthesized netlist and the clock-tree database of R12 (commit
9f3c1eb), through a copy of the configuration whose ``files.odb`` names
``4_cts.odb`` in place of the routed database, which does not exist yet.
10:13 in all.

Result
======

===========  ======  ==========================================================
Check        Result  Items
===========  ======  ==========================================================
size         pass    2 of 2
structure    fail    8 unread inputs not listed: ``ahb_hburst``, ``ahb_hprot``,
                     ``ahb_htrans[0]``
equiv        pass    6 of 6, compared with ``scan_en`` at 0
crossings    pass    9 of 9
gatesim      pass    24 of 24, both netlists, three random starts and all ones
rtl          fail    4 of 1,669 outputs, 5,438 of 18,996 register next states
                     and 14 of 1,633 macro inputs not shown equal; 308
                     registers of the RTL and 302 of the netlist without a
                     partner
===========  ======  ==========================================================

Diagnosis and fixes
===================

The AHB-Lite slave takes every transfer alike, so HBURST and HPROT are never
read, and bit 0 of HTRANS does not tell a transfer from an idle or busy
cycle. The three inputs are now listed under ``[[allow]]`` with that reason,
and ``structure`` passes on the same netlist (7 of 7).

The registers without a partner are elements of unpacked arrays written from
generate blocks, among them the 64 slot contribution counts (256 bits) and
the eight channel credit counts (32 bits). The flow's synthesis names such an element as one
vector of its array (``credit_count[0][10]``), and the sign-off's reading of
the RTL by its element (``credit_count[1][2]``). The unpaired registers leave
the next states of every register that reads them unproved. Commit 30b7f33
declares these registers, and the response queue's tag and status fields,
which are written the same way, inside their generate blocks. The bench runs
are cycle-identical.

Check after the fixes
=====================

The same checks on the placed database of commit 30b7f33 (``3_place.odb``,
scan flops in, no clock tree), 10:54 in all:

===========  ======  ==========================================================
Check        Result  Items
===========  ======  ==========================================================
size         pass    2 of 2
structure    pass    7 of 7, the 8 listed unread inputs
equiv        pass    6 of 6
rtl          fail    4 of 1,669 outputs (``rsp_valid``, ``rsp_status``,
                     ``ch_par_chan[2]``), 5,176 of 19,245 register next
                     states and 14 of 1,633 macro inputs not shown equal; 58
                     registers of the RTL and 52 of the netlist without a
                     partner
===========  ======  ==========================================================

The arrays' registers now pair. The registers left without a partner carry
the same names on both sides, and they are nearly all the response queue's
state in the egress (valid bits, credits, heads and their copies in the
eight data groups), with the parity queue's group head and five bits of the
head's credit need. Why the check does not pair registers of equal names is
not known yet, so the check stands as a miss. Gate-level simulation of the
bench and the netlist-to-netlist equivalence both pass, which leaves a
functional difference unlikely but does not prove its absence.
