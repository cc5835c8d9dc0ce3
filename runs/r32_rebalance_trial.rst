=====================================================================
R32 Clock tree: the builder's delay buffers taken out again
=====================================================================

Run: ``flow/scripts/cts_rebalance.tcl``, as committed with this record
(commit 811c39d; later taken out of the repository), on
the clock-tree database of R31
(``4_1_cts.odb``, bit for bit R27's), at the slow corner with placement
parasitics, as R23 and R25 judged their trees. The script writes nothing;
no stage runs it, and the flow of the release is unchanged.

Cause
=====

R31's final layout (runs/r31_release.rst) puts 98.6 ps of the 126.4 ps
between its latest and its earliest register into delay buffers that the
tree builder placed above the late branch, and 39.3 ps into the gated
subtree of the tracker's slot field groups. The clock-tree stage's own
steps after the builder (leaf nets over 40 um split onto copies of their
buffer, leaf buffers moved to the centre of their flip-flops) lengthen the
wires below those gates after the builder has sized its delays, so the
delays are too long for them.

Change tried
============

D. After the tree, each delay buffer of the builder (``delaybuf_*``, 55 in
   the tree) is taken out if every flip-flop below it stays at or above the
   earliest flip-flop of the tree (386.8 ps), the buffer with the latest
   earliest flip-flop below it first, with the arrivals timed again after
   each one.

Results
=======

=============================  ===================  ===================
Item, slow corner,             R31 clock-tree       D
placement parasitics           stage
=============================  ===================  ===================
delay buffers                  55                   24
core_clk earliest / mean /     386.8 / 430.4 /      386.9 / 416.2 /
latest                         484.5 ps             467.0 ps
first and 99th percentile      394.4, 470.5 ps      393.4, 446.2 ps
core_clk skew                  97.7 ps              80.1 ps
worst setup slack              +6.2 ps              -6.4 ps (TNS -24.0 ps)
worst hold slack               +0.9 ps              -14.0 ps (TNS -38.5 ps)
=============================  ===================  ===================

31 buffers went, among them ``delaybuf_50`` above all 6,820 ungated
flip-flops and the chains above the tracker's slot field gates. The other
24 each have a flip-flop below them within the buffer's own delay of the
earliest one. The SRAM clock pins are not held to that floor. The slack figures are before any repair; in the stage the
change would come before the timing repair that follows the tree.

In the stage
============

The same procedure ran once more inside the clock-tree stage, in a scratch
clone of commit 811c39d whose ``flow/scripts/cts_post.tcl`` sourced it
after the constraints had been read against the built tree (and read them
again after it), with R31's placement (``make cts NUM_CORES=6``, 25
minutes). It took out the same 31 buffers; the stage's repair followed.
``flow/scripts/layout_checks.py`` on the two stage databases (placement
parasitics):

=============================  ===================  ===================
Item                           R31 clock-tree       D in the stage
                               stage
=============================  ===================  ===================
core_clk SS earliest / mean /  386.8 / 430.4 /      386.9 / 416.3 /
latest                         484.5 ps             467.0 ps
core_clk skew, SS              97.7 ps              80.1 ps
core_clk FF earliest / mean /  264.3 / 296.4 /      262.0 / 287.1 /
latest                         336.8 ps             331.7 ps
core_clk skew, FF              72.5 ps              69.7 ps
SRAM clock mean, SS            382.5 ps             360.1 ps
hold endpoints under 0 ps      669 scan, 2,914      649 scan, 2,692
before repair                  other                other
hold buffers of the repair     6,650                5,290
setup after the repair         0.0 ps (WNS)         -1.01 ps (TNS -2.89)
SLVT cells                     4.51%                4.50%
=============================  ===================  ===================

The hold repair needed 1,360 fewer buffers, and the setup repair stopped
1.01 ps short of zero, against its 15 ps margin. The SRAMs are clocked
56.2 ps ahead of the registers' mean instead of 47.9 ps; the procedure
does not hold their pins to its floor. Nothing after the clock-tree
stage was run.

D takes 17.5 ps from the latest arrival and 17.6 ps from the skew at the
clock-tree stage, which is not enough for the specification's 400 ps and
60 ps (Dumaguete-EC Specification, section 2.3). On R31 the final layout's
latest arrival was 23.1 ps later than the clock-tree stage's (507.6 against
484.5 ps), most of it in the slot field groups' long leaf wires, so the gain
on a final layout is not known. D has not been put into the stage: it
changes the clock-tree stage's database and would need a whole run. What it
leaves is the spread of the earliest branches (the datapath gates at 386.8
to 394.4 ps) against the late slot field groups; a tree that builds the
gated subtrees from the final leaf positions, instead of repairing them
afterwards, is the remaining direction.
