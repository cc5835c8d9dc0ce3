====================
Dumaguete-EC runs
====================

Each run that decided something is listed below with its record. Timing is
at the slow corner with 5% OCV and the specification's uncertainty, ideal
clocks before the clock tree and placement parasitics after it. Hold is at the
slow corner. Overflow is the global router's; DRC is the detailed router's
count (for R18 after its second iteration, since the router was stopped in
its third). A dash means the stage was not reached or the figure not taken.

=====  =========  ======  ============  =========  ==========  ======  ========  ======  =========================
Run    Commit     LANES   Stage         WNS (ps)   TNS (ns)    Hold    Overflow  DRC     Area (std cells, um2)
=====  =========  ======  ============  =========  ==========  ======  ========  ======  =========================
R01    8e74673    64, 32  synthesis     \-         \-          \-      \-        \-      14,596 / 12,471
R02    8e74673    64      placement     -158.0     -155.0      \-      \-        \-      14,596 (synthesis)
R03    see R03    32      placement     -82.0      -23.6       \-      \-        \-      11,970 (synthesis)
R04    14b0cde    32      placement     -101.8     -11.8       \-      \-        \-      11,978 (synthesis)
R06    b7aeea4    32      placement     -77.1      -4.7        \-      \-        \-      12,147 (synthesis)
R07    e10c631    32      placement     -61.2      -3.9        \-      \-        \-      12,100 (synthesis)
R08    96b083d    32      placement     -32.6      -2.07       \-      \-        \-      14,088 (placed)
R09    5447c3b    32      clock tree    -42.7      -1.43       -91.5   \-        \-      16,177 (after repair)
R10    88d22fd    32      global route  \-         \-          \-      156,764   \-      16,177 (clock tree)
R11    9f3c1eb    32      placement     -22.2      -0.25       \-      54,500    \-      14,027 (placed)
R12    9f3c1eb    32      global route  -4.5       -0.01       \-      66,867    \-      15,995 (clock tree)
R13    30b7f33    32      logic checks  \-         \-          \-      \-        \-      \-
R14    8092f71    32      placement     -143.4     -0.69       \-      57,055    \-      14,137 (placed)
R15    b7df978    32      placement     0.0        0.0         \-      1,634     \-      13,948 (placed)
R16    0f87582    32      logic checks  \-         \-          \-      \-        \-      \-
R17    d1b9163    32      clock tree    +0.04      0.0         -42.5   3         \-      15,621 (after repair)
R18    0e3c65b    32      detail route  +0.034     0.0         +8.0    0         15,986  15,979 (global route)
R19    0e3c65b    32      logic checks  \-         \-          \-      \-        \-      \-
R20    f3608f8    32      global route  -81.2      -0.24       +10.0   531       \-      \-
R21    96ec35f    32      final         -118.3     -21.9       -47.6   1         16,082  15,894 (routed)
R22    e447535    32      final         -52.0      -5.96       -2.8    0         11,230  15,258 (routed)
R23    e447535    32      clock tree    -4.65      -0.005      +10.0   \-        \-      15,189 (after repair)
R25    898e801    32      clock tree    \-         \-          \-      \-        \-      \-
R26    c28122a    32      final         -2.5       -0.005      -6.1    0         243     15,130 (final)
R27    8e22cd8    32      final         -9.5       -0.015      +1.9    0         222     15,473 (final)
R28    b820d52    32      ECO           -16.5      -0.179      -32.6   0         0       \-
R29    fb4b4c2    32      final         +3.1       0.0         +5.2    0         0       15,495 (final)
R30    658747c    32      final         +4.7       0.0         +5.4    0         0       15,499 (final)
R31    6d3c898    32      final         +4.7       0.0         +5.4    0         0       15,499 (final)
R32    see R32    32      clock tree    -6.4       -0.024      -14.0   \-        \-      \-
R33    7806458    32      final         +7.3       0.0         +5.1    0         0       14,940 (final)
R34    a4008db    32      final         +6.7       0.0         +1.8    0         0       14,942 (final)
R35    3a08bd9    32      final         +5.3       0.0         +2.0    0         0       14,952 (final)
R36    6079fc3    32      final         +5.3       0.0         +2.0    0         0       14,952 (final)
R37    76e6ef2    32      ECO final     +5.3       0.0         +2.0    0         0       14,952 (final)
R38    4a04fe2    32      ECO final     +5.3       0.0         +2.0    0         0       14,952 (final)
R39    83ccfeb    32      placement     -3.3       -0.004      -9.4    \-        \-      14,065 (placed)
R40    b831fd5    32      route         \-         \-          \-      0         \-      \-
R41    e244e0f    32      final         +6.3       0.0         +6.1    0         0       15,023 (final)
R42    d069d72    32      ECO           +5.8       0.0         +8.0    0         0       \-
=====  =========  ======  ============  =========  ==========  ======  ========  ======  =========================

Records: ``r01_first_synthesis.rst``, ``r02_place_64.rst``,
``r03_place_32.rst``, ``r04_place_32.rst``, ``r06_place_32.rst``,
``r07_place_32.rst``, ``r08_place_32.rst``, ``r09_clock_tree.rst``,
``r10_global_route.rst``, ``r11_pin_order.rst``, ``r12_clock_tree_route.rst``, ``r13_logic_checks.rst``, ``r14_place_32.rst``, ``r15_pair_floorplan.rst``, ``r16_rtl_check.rst``, ``r17_clock_tree_pairs.rst``, ``r18_first_full_pass.rst``, ``r19_signoff_global_route.rst``, ``r20_scan_restitch.rst``, ``r21_leaf_bands.rst``, ``r22_make_signoff.rst``, ``r23_clock_tree_leaves.rst``, ``r25_clock_gates.rst``, ``r26_routed_closure.rst``, ``r27_split_leaves_eco.rst``, ``r28_eco_fresh_route.rst``, ``r29_eco_guides.rst``, ``r30_eco_slew.rst``, ``r31_release.rst``, ``r32_rebalance_trial.rst``, ``r33_clock_tree.rst`` (also R34), ``r35_eco_split.rst``, ``r36_release.rst``, ``r37_eco_rehearsal.rst``, ``r38_release.rst``, ``r41_release.rst`` (also R40), and ``r05_synthesis_view.rst``
for the bench run of the synthesized view that found a simulation mismatch.

R31 is the release run of release 1.0: one ``make signoff`` from a clean
checkout of commit 6d3c898 with the release bars, which ended SIGNOFF PASS
while the project's layout checks failed on the clock tree's insertion delay
and skew. Its figures are sign-off's (hold at the fast corner), and its DRC
figure is the ECO stage's detailed router's count after the reroute.

R36 is the release run of release 1.1: one ``make signoff`` from a clean
checkout of commit 6079fc3 with the release bars, which ended SIGNOFF PASS
with every check of the project's own passing. R33, R34 and R35 began from
R31's placement (R33) or R33's routed database (R34, R35); R35 ran the
flow of 3a08bd9 in a scratch clone of a4008db (see its record). Their
figures are sign-off's (hold at the fast corner), and their DRC figure is
the ECO stage's detailed router's count after the reroute.

R37 ran the release 1.2 ECO and both sign-offs with ``make signoff`` at
commit 76e6ef2 on R36's databases, whose stages were not redone; its
figures are those of the ECO's sign-off, and its DRC figure is the count of
the ECO's detailed route in its window.

R38 is the release run of release 1.2: one ``make signoff`` from a clean
checkout of commit 4a04fe2 with the release bars. It rebuilt release 1.1's
database with R36's placement hash, global-route wire length and figures,
ran the ECO on it and signed off both configurations (SIGNOFF PASS, 29 and
31 checks). Its figures are the ECO's sign-off's, equal to R37's; the
Murphi models did not run in it (no ``rumur`` on the machine then) and
were run on their own afterwards, on the same model files (see its record).

R39 took the RTL after release 1.2 (the interlocks taken out in ``rtl/`` and
the three faults of design review findings F1 to F3 mended) through the
flow's placement stage at ``NUM_CORES=8``, from the global placement that
CI made on commit 83ccfeb, to judge it ahead of its release run. Its figures
are the detailed placement's own. The same stage of release 1.1 in R38
read -38.1 ps, -1.42 ns and 13,976 um2, with 74 failing setup endpoints
against R39's six.

R40 and R41 are release runs of that RTL: each one ``make signoff``
with the release bars from a clean checkout with an empty ``build/``. R40
ran from commit b831fd5 and was ended by a stop of its machine during the
route stage's detailed route; its figures are the global route's. R41 ran
from commit e244e0f, which has b831fd5's RTL, flow and checks, and made
release 1.3 (see its record). Every stage of R41 up to the point where R40
ended printed R40's figures. R41's figures are sign-off's (hold at the
fast corner), and its DRC figure is the ECO stage's detailed router's
count after the reroute.

R32 is a trial on R31's clock-tree database with
``flow/scripts/cts_rebalance.tcl``, before any repair; no stage ran it, and
the script is no longer in the repository (it stands in commit 811c39d).

R26 ran synthesis to the clock tree at commit c28122a, global and detailed
routing at 5a7363b and the ECO stage, final stage and checks at 936d5d1 (see
its record); its DRC figure is the ECO stage's detailed router's count after
its reroute (the route stage itself ended with none). R24 (commit 8d7e1fc)
was stopped by a machine shutdown in its clock-tree stage and left no
figures.

R27 ran in one ``make signoff`` at commit 8e22cd8. Its DRC figure is again
the ECO stage's detailed router's count after its reroute (the route stage
ended with none, and sign-off's routing check finds no violation); its hold
figure is sign-off's at the fast corner.

R28 began at the ECO stage from R27's routed database (same stage keys up to
the route stage) and was stopped in the final stage; its figures are the
ECO stage's own, on its extraction after the new route and the in-place
swaps, with hold at the fast corner.

R29 and R30 also began at the ECO stage from R27's routed database and ran through
the final stage, the project's checks and sign-off in one ``make signoff``;
their figures are sign-off's (hold at the fast corner), and their DRC figure is
the ECO stage's detailed router's count after the reroute.

R42 ran ``make signoff NUM_CORES=8`` (without the release bars) from a clean
checkout of commit d069d72 with an empty ``build/``, the first commit with
``make tools`` and the directed run ``stripe_match``; its RTL, flow and
constraints are release 1.3's. It was stopped during the ECO stage's
reroute and gave no sign-off verdict and no exit code. Up to there every
figure equals R41's: 84,448 cells after synthesis, 3,215 hold buffers in
the clock-tree stage, 80 hold buffers and 1,305,441 um of wire with no
overflow in the global route, detailed-route passes of 34,570, 5,966, 4,436,
168, 2, 2 and 0 violations, and the ECO stage's edits (before: -42.4 ps setup
and -9.4 ps hold; 128 drivers for slew, 328 cells to SLVT; edited: +5.8 ps
setup and +8.0 ps hold on the route stage's extracted wires, which are its
row's figures). This machine ran the stages slower than R41's: global
placement 17 min, clock tree 34 min, global route 29 min, detailed route
112 min (R41: 11, 17, 17 and 65). ``make tools`` found every tool: rumur had
been installed on the machine by an earlier run of the same ``make tools``,
which found it missing.

