==========================================
R17 Clock tree and hold on the macro pairs
==========================================

Run: the ORFS stage ``do-cts`` on the placed database of R15, three times:
with the scripts of commit b7df978 (eight threads), with the SRAM clock
buffers and the delay cells of commit d1b9163 (three threads), and, on R14's
layout, with ``-balance_levels`` added to the tree builder's arguments (four
threads). The clock was measured with ``flow/scripts/layout_checks.py``, the
hold pass before routing with ``flow/scripts/grt_pre.tcl`` on the second
database, and global routing with the full congestion iterations on the
first.

Clock tree
==========

On the first database the fault table's hold missed by 69.4 ps at the fast
corner, and repair could not close it::

  final |  0 | 14215 | 0 | +4.2% | -69.444 | -12328.463 | u_fault_table.u_sram.u_ram/wd_in[8]

Its clock pin, with both P-buffer macros, hung on one gate-feeding net whose
long wires gave a slew of 318 ps and a delay of 142 ps, so the macro was
clocked 95 ps after the register that writes it. Each SRAM clock pin now has
a buffer of its own beside the pin. The figures are listed below.

=================================  ==============  ==============  ==============
item                               R12             SRAM on net     SRAM buffers
=================================  ==============  ==============  ==============
setup after repair                 -4.5 ps         +0.18 ps        +0.04 ps
hold endpoints before repair       11,723          11,147          10,944
hold buffers inserted              4,110           14,215          13,459
worst hold after repair (FF)       not taken       -69.4 ps        -42.5 ps
core_clk insertion (slow)          514 to 627 ps   383 to 481 ps   383 to 481 ps
core_clk skew (slow)               113.2 ps        98.3 ps         98.3 ps
SRAM clock arrival (slow)          448 to 543 ps   307 to 489 ps   327 to 402 ps
worst clock-pin slew (slow)        142.1 ps        339.0 ps        136.6 ps
=================================  ==============  ==============  ==============

The tree builder's ``-balance_levels`` on R14's layout gave a skew of
132.9 ps at the slow corner and 3,866 hold buffers, and its setup repair
took most of an hour, so it was not taken up.

Hold before routing
===================

After the flow's repair, 1,116 endpoints still missed hold at the fast corner
(worst -37.5 ps, TNS -8.88 ns with the clock estimated on M5), nearly all of
them scan inputs whose flip-flop is clocked after the one ahead of it in the
chain. The flow's repair puts in BUFx2 only. One ``HB4xp67`` delay cell in
front of each such pin, kept to pins with 100 ps of setup slack, closed them
in one round::

  Hold cells: round 1, 1116 endpoints get a delay cell
  Hold cells: round 2, 0 endpoints get a delay cell
  worst slack min -0.02
  worst slack max 0.06

The pass runs before global routing, so the cells are routed with the rest,
and again in the ECO.

Global routing
==============

Global routing of the first database (14,215 hold buffers) with the flow's
30 congestion iterations and its extra iterations gave the overflow below.

=========================================  ========  ========  ========  ========
Layer adjustments                          5 extra   10 extra  20 extra  30 extra
=========================================  ========  ========  ========  ========
0.25 on M2 to M7 (platform)                2,690     1,818     1,668     stopped
0.25 on M2, M3 and 0.15 on M4 to M7        136       73        10        3
0.20 on M2, M3 and 0.10 on M4 to M7        34        10        0         0
=========================================  ========  ========  ========  ========

With the platform's value the router stalled over the tracker north of the
centre macros, where its slot enables and gated clocks meet the old-data
read buses. M5 to M7 carry under a third of their capacity, so the flow now
holds back 0.10 on M4 to M7 and 0.20 on M2 and M3 (``grt_layers.tcl``). The
router then ends without overflow, and the flow's own global route of the
next layout (commit 0e3c65b, with the hold cells) did so after seven extra
iterations::

  Total          6816895       1843443           27.04%             0 /  0 /  0

Open
====

Skew (98.3 ps) and insertion (481 ps) still miss the specification's 60 ps
and 400 ps, and 361 of 19,264 clock pins have a slew above 60 ps at the slow
corner, the worst on the leaves of gated registers.
