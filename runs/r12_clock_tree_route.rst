=================================================
R12 Clock tree and global routing on R11's layout
=================================================

Run: the ORFS stages ``do-cts`` and ``do-5_1_grt`` on the placed database of
R11, with the scripts and settings of commit 9f3c1eb, at eight threads. The
clock was measured with ``flow/scripts/layout_checks.py`` and the overflow
with a single global route of one congestion iteration, as in R10.

Clock tree
==========

The tree was built with the settings that R09 chose (BUFx12f, clusters of
ten within 20 um, SRAM clocks on the nets that feed the clock gates).

=================================  ================  ================
item                               R09 (R08 layout)  R12 (R11 layout)
=================================  ================  ================
setup after repair (flow session)  -13.9 ps          -4.5 ps
hold endpoints before repair       12,138            11,723
hold buffers inserted              18,765            4,110
core_clk insertion (slow)          416 to 575 ps     514 to 627 ps
core_clk skew (slow)               158.8 ps          113.2 ps
SRAM clock arrival (slow)          344 to 418 ps     448 to 543 ps
worst clock-pin slew (slow)        209.9 ps          142.1 ps
utilization of the core            58.05%            57.65%
SLVT share                         0.97%             0.65%
=================================  ================  ================

Hold repair again stopped short of its margin (RSZ-0064). The insertion and
skew targets of the specification (400 ps and 60 ps) are still missed, and
the two figures stand in ``signoff/pending`` from this run.

Global routing
==============

============================  ==========  ==========  ==========  ==========
Database                      M2          M4          M6          total
============================  ==========  ==========  ==========  ==========
R09 clock tree (R08 layout)   81,966      51,388      23,184      156,764
R12 clock tree (R11 layout)   30,580      24,315      11,818      66,867
============================  ==========  ==========  ==========  ==========

The flow's router ran its 30 overflow iterations, dropped the non-default
rule of 13 clock nets and started another round::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 1/30

It had not reached zero overflow after 35 iterations and 26 minutes, and it
was stopped. Detailed routing was not
started, since it would begin from some 67,000 overflowed edges.

Open
====

The remaining overflow lies over the back-to-back Q and old-data buffers
(R11). The next floorplan step is the one named in R11: macros turned so
that their pin edges face the bands. Detailed routing, the GDS and the whole
sign-off run follow a global route without overflow.
