==========================
Dumaguete-EC Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
normal operation, limits and errors, resets and mode changes, and the
budgets. Rows R1 to R14 come from the first review and rows R15 to R20 from a
second review of the fixed plan. Row R21 was found by the global routing of
run R10. Its fix changes the floorplan. The changed floorplan was checked by
counting the read and write wires that cross each macro (about 1,400 over
the Q and old-data buffers before, about 900 at most after) and by
the global routing of run R15. Rows C1 to C13 come from a review of the
``core_clk`` tree planned for release 1.1 (Dumaguete-EC Specification,
sections 2.3 and 13.2), held before the tree entered the flow, with the
requirements, those two sections and the records of runs R31 and R32 as
its only inputs. Trials T1 to T9 and run R33 are recorded in the record of
run R33. Rows E1 and E2 come from a review of the release 1.2 ECO, with the
specification, the interface, the proof that the second-beat interlocks
never fire, the RTL patch and the ECO's edit script as its only inputs. It
worked a second beat behind a write-back of the other beat and of its own,
a rebuild return's second beat, a core reset with ``s0_beat`` high and the
64-lane build through them. It reran the proof on two solvers with cover
properties for each case, checked the edited netlist of release 1.1 by SAT
against that netlist with ``s4_writes_back & first_beat`` in the S0
decision, and proved the patched tracker equal to release 1.1's at 64
lanes. No fault was found in the patch, the proof or the edits. Rows F1 to
F3 are faults of release 1.1's RTL found after release 1.2 was prepared; each
is covered by a directed run that fails on release 1.1's RTL and passes on
the mended RTL. Row V1 is a gap of the verification plan found after release
1.3: a fault of the RTL that no test could show. The RTL has no fault there,
and the directed run that covers the gap fails under the fault.
Each row below gives the failing case, its
severity, the fix in the design as built, and the test or run that covers it.
Bench runs are named by their ``test`` plusarg.

====  ========  ==================================  ==============================  ============================
ID    Severity  Failing case                        Fix                             Covered by
====  ========  ==================================  ==============================  ============================
R1    serious   A lone line (an UPDATE seed with a  S4 writes back unless the item  ``test=update``,
                bubble behind it, or returns A B    in S3 accumulates into the      ``accumulate_pipeline``
                A) was never written back, so a     same slot. A bubble counts as
                later return read a stale word and  another slot.
                P' and Q' were wrong with status
                OK.
R2    serious   Returns A, B and the last A on      The inverse is folded into      ``test=rebuild``
                consecutive cycles took 11 cycles,  each return's coefficient, so   (``rebuild_latency_cycles``
                and up to 15 with queued returns,   no solve pass exists. Rebuild   at most 9)
                against the 9-cycle rebuild limit.  returns and responses go
                                                    first.
R3    serious   Two UPDATEs retiring on             An item enters S0 only with     ``test=backpressure``,
                consecutive cycles made four        its queue space, credits and    ``tracker_messages``
                parity commands for one port, and   response entry reserved. Write
                a rebuilt line met ``rsp_ready``    credits are reserved with the
                low. Lines were lost or the return  reads.
                queue stopped with the controllers
                out of credit.
R4    serious   With one failed data channel the    Mode ``SINGLE_P`` uses a = 1,   ``test=degraded``
                pair check refused every rebuild.   b = 0 and reads P.
R5    serious   An UPDATE of a failed channel c     Reconstruct-write from the      ``test=degraded`` (update,
                read P and Q as well, giving P' =   five other data lines. A        then scrub and rebuild)
                N ^ old D_c with status OK.         second failed data channel
                                                    gives ERROR.
R6    serious   A core reset alone cleared the      Either reset clears both        ``test=core_reset``,
                acknowledge and the fabric saw a    halves of the crossing through  ``test=fabric_reset``
                write that never happened. A        synchronizers. An access
                fabric reset after a toggle tore    waiting at a core reset ends
                the held word.                      with ERROR.
R7    serious   A core reset alone left the         The core reset resets the       ``test=core_reset`` (full
                controllers with old commands and   memory-side path. Credits       queues, degraded first
                credits and reused slot numbers     restart from zero and the map   request)
                that old reads still carried.       and coefficients are restored
                                                    before ``req_ready`` rises.
R8    serious   Back-to-back UPDATEs to one stripe  The workload is full-stripe     ``test=workload``
                and interleaved returns fall far    writes, one line every          (``workload_lines_per_kcycle``
                short of one line per cycle.        64/``LANES`` cycles. The        at least 500 at 32 lanes)
                                                    limits of UPDATEs and
                                                    interleaved lines per 1,000
                                                    cycles are specified for each
                                                    lane count.
R9    minor     A synchronously reset               ``req_ready`` is gated by the   ``test=core_reset``
                ``req_ready`` took a request on     asynchronous reset.             (``req_valid`` high)
                the edge that starts a reset.
R10   minor     A solve pass and a return could     The solve pass is removed       ``test=rebuild``
                want the multiply array in one      (R2).
                cycle.
R11   minor     New coefficients during rebuild     A new set stays pending while   ``test=rebuild`` (reload in
                traffic mixed rows within a         a rebuild context is live.      mid-traffic)
                stripe.
R12   minor     An engine increment of a            One core-side port. Increments  ``test=registers``
                fault-table word could overwrite a  are never split and take turns
                firmware write, since the macro     with firmware.
                has no write mask.
R13   minor     Gated 512-bit port registers        Port registers are never        sign-off clocks check
                beside ungated valid flops would    gated.
                miss the port-register skew
                window.
R14   minor     About five hold buffers per macro   None. At 32 lanes the total,    cell count after synthesis
                input (about 8,000 cells) come on   about 91,200 cells, stays       and after hold repair
                top of the synthesized count.       within the 104,000-cell
                                                    ceiling.
R15   serious   With channels 2 and P failed, a     Mode ``SINGLE_Q`` reads Q with  ``test=degraded``
                rebuild of line 2 skipped P and     g^(j-r) and g^-r.
                returned D2 ^ P with status OK,     Reconstruct-write applies
                and an UPDATE of line 2 read the    whenever c is the only failed
                dead channel.                       data channel.
R16   serious   Interleaved returns of several      Two rebuild contexts keep the   ``test=rebuild``,
                rebuilds were not forwarded, ran    partial sums in registers, so   ``accumulate_pipeline``
                at one line per two cycles and      rebuild lines never use the
                exceeded the 9-cycle limit.         stripe buffers.
R17   serious   A fault-map change during a         The stripe's fault bits are     ``test=degraded`` (FAULT
                rebuild made later returns use      stored in the slot at           write between returns)
                other coefficients, giving neither  admission and used for all
                solution with status OK.            later decisions.
R18   serious   A fabric reset followed by a core   The map is rebuilt from the     ``test=fabric_reset`` (then
                reset reloaded reset values, so a   macro, and ``req_ready`` waits  a core reset)
                failed channel looked healthy and   for CTRL.CFG_VALID and a
                an UPDATE corrupted its parity.     coefficient set.
R19   serious   The engine and a controller         Each side counts credits from   ``test=credit_skew``
                released a cycle apart lost the     the 4th edge after its release
                first credit pulse, and with        and sends the first at the
                two-entry queues an UPDATE was      8th.
                never admitted.
R20   serious   An asynchronously asserted          Synchronous resets assert and   ``test=core_reset``,
                synchronous reset could clear some  release through two flops. The  four-state simulation,
                address flops of a fault-table      reset length includes the       sign-off crossings check
                write but not its enable,           added edges.
                corrupting another word of the
                unreset macro.
R21   serious   At 32 lanes every lane reads the    Bytes j and j + 32 are pinned   global route of runs R10,
                low macros of the west half and     side by side, so each lane      R11 and R15
                the high macros of the east half.   lies under its pins (overflow
                Their read data crosses the         54,500). The two halves of
                back-to-back Q and old-data pairs,  each buffer face each other
                over which only M6 runs east to     across a channel of their own,
                west, and global routing overflows  so one read bus and one write
                by 112,378 on M2, M4 and M6.        bus serve both (overflow
                                                    1,551 at global placement).
                                                    Macros turned by 90 degrees
                                                    were rejected: their M4 pins
                                                    would stand 48 nm apart across
                                                    M4's direction, and the 46 nm
                                                    M4 enclosure of VIA45 leaves
                                                    no legal access.
C1    serious   The budget did not close: trial T6  The trunk's repeater step was   T6 to T10; run R33 (final
                reached 390.6 ps at the stage       settled by trial (T7's 85 um    layout 379.2 ps latest,
                against 376.9 ps, its trunk 141.5   steps were 4.6 ps later than    43.4 ps skew)
                ps against 126 ps, and its spread   T6's 125 um), and every part
                36.5 ps against 31.3 ps.            is read off the expanded clock
                                                    path of one register.
C2    serious   The loss carried from R31 belongs   The tree's own loss from the    run R33: latest -11.2 ps,
                to another tree, whose late wires   stage to the extracted final    spread +14.5 ps from the
                were below its gates; this tree's   layout is measured by a whole   stage to the final layout
                long wires are its trunk and band   run.
                branches.
C3    serious   The balance could raise the         A round keeps its stronger      T6 against T8 (latest 393.9
                latest arrival: a stronger cell     cells only if its level's       to 390.2 ps, spread 36.5 to
                loads its parent and delays its     latest does not rise by more    28.9 ps at the stage)
                siblings, and each change was       than 0.5 ps. Cells at the end
                judged on its own registers.        of their size list stay as
                                                    they are.
C4    serious   The clock-gate copies put the       The enable nets are buffered    run R33 (stage repair from
                gate's enable on every copy         by the stage's repair, and      -174.5 ps to 0; sign-off
                (1,368 copies for 136 gates), and   each copy's enable check is     setup +7.3 ps at SS)
                its check now comes one leaf stage  timed by sign-off.
                before the registers, where setup
                had 4.7 ps in R31.
C5    moderate  Registers between the bands or on   Every register belongs to the   T8 (eight taps, 1,641 to
                a column edge might belong to no    column and half of the core     3,172 flip-flops, 19,108 in
                tap.                                that holds it; the halves are   all)
                                                    split at the core's middle
                                                    height.
C6    moderate  The SRAMs' lead has no bound: a     None in the structure; hold     run R33 (lead 65.3 ps at
                register below a tap passes three   and setup on the macro paths    SS, 42.2 ps at FF; setup
                cells more than its macro.          are judged at sign-off.         and hold pass; open)
C7    moderate  The tree's 60 ps skew target does   The port registers are          run R33 (16.5 ps SS, 13.0
                not bound the 41.65 ps port-        ungated and pass the same nine  TT, 12.6 FF)
                register window, and the north and  cells; sign-off measures the
                south port registers share their    window.
                path only down to the root.
C8    moderate  A balance at SS may come apart at   The balance is judged at both   run R33 (FF skew 30.8 ps,
                FF, where wire delay keeps its      corners after it.               hold +5.1 ps at FF)
                share and hold has 5.4 ps.
C9    moderate  Long branches have no slew target   Branches over 120 um get        run R33 (clock pins 46.2 ps
                on the tree's own pins.             repeaters; sign-off checks      at TT; no tree pin among the
                                                    signal slew on every pin and    26 over 320 ps)
                                                    clock-pin slew at TT.
C10   moderate  The trunk and root stand in the     The trunk and band nets get     run R33 (no overflow,
                old-data pair channel, which        double spacing on every         1,302,031 um)
                carries the buses across the macro  routing layer.
                row.
C11   minor     Scan neighbours in different        The chains are stitched again   run R33 (44 scan inputs
                columns pay OCV on the unshared     by leaf, each leaf's flip-      under 0 ps before repair;
                part of their clock paths.          flops in a row.                 scan shift check passes)
C12   minor     Clock power may rise: the copies'   None; measured.                 run R33 (clock cells 16.64
                wires are clocked whenever their                                    mW against R31's 21.99 mW)
                gates are open, and the subtrees
                below gates are gone.
C13   minor     The tree builder's scope and order  The builder runs with           T8 log (one clock root,
                were not stated.                    ``-clk_nets fabric_clk`` and    156 sinks)
                                                    before the balance.
E1    minor     The ECO plan named two cells left   None in release 1.2's layout:   ECO stage log (26 cells
                without a load, but 24 more feed    a metal-only change removes no  listed); open item of the
                only one of them: the three 6-bit   cell. The stage lists every     README; run R41
                slot comparators of the removed     cell left without function.
                ``locked_read``. They still load    Release 1.3, built from the
                ``held_slot`` and the S1 to S3      RTL without the interlocks,
                slots and toggle.                   has none of them.
E2    minor     Right after a one-cycle core reset  None; section 8.5 of the        none in the project; the
                the old-data write of an UPDATE     specification sets the core     bench's reset tests hold
                seed and the old-data read of a     reset's minimum length at       the reset for the
                completing UPDATE can meet, since   32 ns. Not caused by the        minimum length
                ``s1_odb_write`` and                patch.
                ``s3_odb_read`` have no reset.
                After four cycles of reset they
                never meet (proved by
                k-induction).
F1    serious   A REBUILD that the active pair      Every REBUILD waits while a     directed run
                refuses but a pending set would     set is pending, and is decided  ``coef_pending``
                serve was answered ERROR at once:   against the pair that is
                the coefficient-set wait applied    active at its admission
                only to a REBUILD that was not      (rule 3 of specification
                refused.                            section 4.2).
F2    serious   After CFG_VALID was cleared (or     A set counts only when it       directed run
                the fabric reset) and set again,    arrives while CFG_VALID is      ``cfg_valid_load``
                the engine was configured by the    seen at 1. Every access taken
                earlier set before the new one      from the CTRL write waits
                arrived, and a REBUILD of the new   until the load is
                pair was answered ERROR. Writes     acknowledged.
                pipelined behind the CTRL write     While the core is in reset,
                went ahead of the automatic load.   no load is sent, the accesses
                                                    after the write get at most
                                                    two wait states, and the load
                                                    and its hold follow the core's
                                                    release.
F3    minor     ``ahb_hreadyout`` was 0 in a        ``ahb_hreadyout`` is 1 in       directed run ``ahb_reset``
                fabric reset and up to edge 5, and  reset. The core pin's
                a FAULT access taken at edge 4      synchronizer is kept out of
                after a fabric reset alone got      the fabric reset.
                ERROR, since the fabric reset
                cleared the synchronizer of the
                core reset pin.
V1    minor     No test varied the high bits of a   None in the RTL. The directed   directed run
                stripe address: the bench's         run ``stripe_match`` sends      ``stripe_match``
                stripes have them clear, so a       SCRUBs of stripes that differ   and its ``[[fault]]``
                stripe match that dropped bit 31    in one address bit from a
                of a held ingress entry passed      live one, for each of the 32
                every test, though a request of     bits, and fails with that bit
                that stripe then started beside a   dropped.
                live slot of it (rule 2 of
                specification section 4.2).
====  ========  ==================================  ==============================  ============================
