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
the global routing of run R15.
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
====  ========  ==================================  ==============================  ============================
