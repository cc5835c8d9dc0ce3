==============================
R09 Clock tree and its repair
==============================

Runs: the ORFS stage ``do-cts`` on the placed databases of R07 (commit
e10c631) and R08 (commit 96b083d), with the clock-tree scripts and flow SDC
of the commits named below, at eight threads. The stage builds the tree,
reattaches the SRAM clock pins, sources the SDC again with propagated clocks
and runs setup and hold repair (``cts_post.tcl``). Clock arrivals were read
with ``flow/scripts/layout_checks.py``; the tree-only comparisons ran the
same commands without the repair. All timing here rests on placement
parasitics.

Findings in order
=================

1. On the R07 database the first repair read -400 ps on 21,693 ``SE``
   pins. The flow SDC timed ``scan_en`` from the mean register arrival, so
   the tree's insertion delay came out of its one-cycle bound. The flow now
   times it from the clock's source (commit 08a60c8).
2. With that fixed, the R07 database repaired to -2.0 ps of setup. Hold
   repair started from 12,302 endpoints (worst -96 ps), inserted 650
   buffers and stopped short of its margin (RSZ-0064). The SRAMs were
   clocked at 324 ps against 619 ps for the latest register, because the
   reattach script took the nets ahead of the clock gates for register
   leaves. Commit fb95589 moved the SRAM clock pins
   to leaves that drive flip-flops.
3. On the R08 database, with the SRAMs on register leaves, hold repair
   stopped at the buffer limit::

     [INFO RSZ-0032] Inserted 18966 hold buffers.
     [ERROR RSZ-0060] Max buffer count reached.

   The early macro clock had been giving the macro inputs their hold time.
   Commit 1e008d3 puts the SRAM clock pins on the nets that feed the clock
   gates again, now by intent, about 250 ps ahead of the registers. The
   stage still stopped at the limit, with 12,764 endpoints short of hold by
   up to 157 ps, nearly all of them ``SI`` pins of scan flops.
4. The shift paths miss hold because scan neighbours sit on branches of the
   tree that are far apart in time. The tree was built again without repair
   in four ways, and the flip-flop arrivals measured at the slow corner
   (placement parasitics, clock wires on M5).

   ==========================================  ========  =========  ==========  ===========
   Tree                                        Gated     Ungated    Hold WNS    Hold TNS
                                               5-95%     5-95%      (slow)      (slow)
   ==========================================  ========  =========  ==========  ===========
   stock: BUFx24, clusters of 20 within 50 um  520-619   540-655    -169.9 ps   -238 ns
   clusters of 20 within 20 um                 520-619   536-631    -157.9 ps   -199 ns
   clusters of 10 within 20 um                 517-615   532-644    -148.7 ps   -209 ns
   clusters of 10 within 20 um on BUFx12f      484-548   494-595    -128.0 ps   -155 ns
   ==========================================  ========  =========  ==========  ===========

   ``-balance_levels`` changed nothing. The last row was taken (commit
   5447c3b), with hold repair allowed 40% more buffers.

Result of the last stage
========================

=================================  ======================================
item                               value (slow corner unless named)
=================================  ======================================
setup after repair                 WNS -13.9 ps, TNS -13.9 ps in the flow's
                                   session with both corners; -42.7 ps,
                                   TNS -1.43 ns with the slow corner alone
hold after repair                  WNS -91.5 ps, TNS -8.6 ns (slow);
                                   WNS -91.2 ps, TNS -33.2 ns (fast)
setup at the fast corner           +57.6 ps
hold buffers                       18,765, hold not fully repaired (RSZ-0064)
standard cells                     109,445 (0.97% SLVT)
utilization                        58.05% of the core
core_clk insertion, flip-flops     416.0 / 492.1 / 574.8 ps (min / mean / max)
core_clk insertion, SRAMs          343.5 to 418.2 ps
core_clk insertion at FF           276.2 to 398.9 ps
core_clk skew                      158.8 ps (fast 122.7 ps)
fabric_clk skew                    4.7 ps
worst clock-pin slew               209.9 ps at the fault-table SRAM, 134 ps
                                   at a parity-queue chunk; 320 pins over
                                   60 ps
=================================  ======================================

The scan shift simulation (``tests/run_scan_shift.sh``) passes on this
database: 32 chains, 19,250 scan flops, 1,232 bits through each chain with
no mismatch, the chains of 616 flops on ``core_clk`` and of 154 on
``fabric_clk``. Its first build stopped on the tree's dummy loads, whose
outputs are unconnected (Verilator PINMISSING), which the build now allows.

The targets of the specification (section 2.3) are missed: insertion 575 ps
against 400 ps and skew 159 ps against 60 ps. The sign-off clocks check
limits the clock-pin slew to 60 ps at the typical corner, which this tree
will miss at the two places named above.

Open
====

The skew, and with it the 18,765 hold buffers on the shift paths, is the
next work on the tree. Candidates are a scan re-stitch after the tree that
orders each chain's neighbours by leaf net, a balanced trunk for the gated
branches, and a buffer of its own for the fault-table SRAM clock. None was
tried yet.
