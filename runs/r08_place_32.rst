=============================================
R08 Placement after the head-advance rework
=============================================

Run: ``make place NUM_CORES=6`` in a clean clone of commit 96b083d at the
default ``LANES`` = 32, 24:51 in all, followed by ``make check-floorplan`` on
the detailed placement (all items passed). Timing was triaged with
``flow/scripts/timing_triage.py`` on ``3_place.odb``.

Changes since R07
=================

Two fan-outs from single flip-flops set the R07 result. Both were changed in
the RTL, and the bench runs are cycle-identical to R07's RTL (all twelve runs
and two further random seeds compared line by line).

* The head advance that the ingress uses for its 64 stripe-match bits, its
  decoded head and its target address is now formed apart for each beat, and
  the beat flop only selects between the two results. In the first beat at
  32 lanes only a refused line can leave the head, which reduces the open
  case to ``write_error & (!line_last | other_available)``.
* The 512-bit response register is split into eight groups of 64 bits. Each
  group decides its own load from private copies of the queue state, the port
  valid and the tracker's completion flags, each copy loaded from the same
  next-state value as the original.

Result
======

==========================  ===========================================
item                        value
==========================  ===========================================
cells after synthesis       83,661
cells after placement       91,248 including the 7 macros
die                         432.92 x 108.27 um (3.999:1)
utilization                 52.01% at floorplan
scan chains                 31 of 616 flip-flops (core_clk), 154 (fabric_clk)
WNS                         -32.6 ps (3.9% of 833 ps)
TNS                         -2.07 ns
failing endpoints           144
==========================  ===========================================

Worst groups::

  u_tracker   -> u_dat_queue   51  -32.6 ps  data_a_valid -> entry data of the data queue
  u_reg_cross -> u_ingress     66  -30.7 ps  fw_kind -> head_match
  u_reg_cross -> u_tracker     24  -15.1 ps  fw_kind -> slot_remaining, slot_seeded, slot_last
  u_tracker   -> u_par_queue    3  -11.6 ps  parity_a_valid -> port_data

Comparison
==========

=================  ============  ============  ============
item               R06           R07           R08
=================  ============  ============  ============
WNS                -77.1 ps      -61.2 ps      -32.6 ps
TNS                -4.7 ns       -3.9 ns       -2.07 ns
failing endpoints  317           147           144
=================  ============  ============  ============

Diagnosis
=========

Both R07 groups are gone. The worst path now starts at the tracker's
retirement push flag and fans out through three buffer levels (32, 63 and 41
loads) to the data-queue entry registers, which is a load select of the same
kind. The firmware command kind from the register crossing reaches the
admission decision through the fault-map busy flag. WNS is 3.9% of the
period, within the target of about 5% for the placed trial netlist, so the
design goes on to the clock tree with these paths left to the post-tree
repair.

Mutants
=======

The mutation check of the sign-off on this RTL catches 26 of 30 mutants over
all modules and 19 of 20 in control logic. Survivors 12, 13, 22 and 99 are
those analysed in ``r05_synthesis_view.rst`` under their earlier numbers.
Survivor 26 is new: the copy of the rebuild-coming flag in the second 64-bit
group of the response register held at 0. That group can then load an other
response's data one cycle before the rebuild result, which overwrites it in
the next cycle while ``rsp_valid`` is still low, so ``rsp_data`` differs only
while it is not valid. The bench checks response data only with
``rsp_valid``, as the interface defines it.
