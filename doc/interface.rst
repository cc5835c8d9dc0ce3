====================================
Dumaguete-EC Interface Specification
====================================

1 Ports
=======

``dumaguete_ec`` has the ports listed in this section. Each input is captured
in a port register and each output is driven by one, except ``req_ready``,
which is a port register gated by the asynchronous core reset. The 512-bit
buses carry byte j on bits [8j+7:8j]. The operations and their statuses are
defined in the Dumaguete-EC Specification, section 3.

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

================  ===  =====  ===========  ==========================================
Name              Dir  Width  Clock        Meaning
================  ===  =====  ===========  ==========================================
``core_clk``      in   1      (none)       core clock, 1,200 MHz
``fabric_clk``    in   1      (none)       register clock, 500 MHz, asynchronous
``core_rst_n``    in   1      async        core reset, active low
``fabric_rst_n``  in   1      async        fabric reset, active low
``scan_en``       in   1      both         1 in scan shift, 0 in functional mode
``scan_in``       in   32     see meaning  chain inputs, chain 0 on ``fabric_clk``,
                                           chains 1 to 31 on ``core_clk``
``scan_out``      out  32     see meaning  chain outputs, as ``scan_in``
================  ===  =====  ===========  ==========================================

1.2 North ports
---------------

The request and response ports are listed below. They are timed on
``core_clk``.

===============  ===  =====  =====================================================
Name             Dir  Width  Meaning
===============  ===  =====  =====================================================
``req_valid``    in   1      a request line is presented
``req_ready``    out  1      the engine takes a line at this edge if valid
``req_op``       in   2      operation (0 WRITE, 1 UPDATE, 2 REBUILD, 3 SCRUB)
``req_tag``      in   8      tag returned with the response
``req_addr``     in   32     stripe address, bank in [4:0]
``req_index``    in   3      line number (WRITE), c (UPDATE), r (REBUILD)
``req_data``     in   512    line of a WRITE or new line N of an UPDATE
``rsp_valid``    out  1      a response is presented
``rsp_ready``    in   1      the home agent takes the response at this edge
``rsp_status``   out  2      0 OK, 1 MISMATCH, 2 ERROR
``rsp_tag``      out  8      tag of the request
``rsp_data``     out  512    rebuilt line, S0 of a scrub, otherwise 0
===============  ===  =====  =====================================================

1.3 South ports
---------------

The channel ports are listed below. They are timed on ``core_clk``. The parity
port has the same fields as the data port with the prefix ``ch_par_``.

===================  ===  =====  =================================================
Name                 Dir  Width  Meaning
===================  ===  =====  =================================================
``ch_dat_valid``     out  1      one command on the data port
``ch_dat_write``     out  1      1 write, 0 read
``ch_dat_chan``      out  3      channel 0 to 5
``ch_dat_addr``      out  32     stripe address
``ch_dat_slot``      out  6      tracker slot of the request
``ch_dat_data``      out  512    write data, 0 for a read
``ch_par_valid``     out  1      one command on the parity port
``ch_par_write``     out  1      1 write, 0 read
``ch_par_chan``      out  3      channel 6 (P) or 7 (Q)
``ch_par_addr``      out  32     stripe address
``ch_par_slot``      out  6      tracker slot of the request
``ch_par_data``      out  512    write data, 0 for a read
``ch_credit``        in   8      bit i gives one command credit for channel i
``ch_ret_credit``    out  1      one return credit
``ch_ret_valid``     in   1      one read return
``ch_ret_chan``      in   3      channel of the read
``ch_ret_slot``      in   6      slot of the read
``ch_ret_data``      in   512    line read
===================  ===  =====  =================================================

1.4 AHB-Lite port
-----------------

The AHB-Lite slave ports are listed below. They are timed on ``fabric_clk``.

=================  ===  =====  =====================================================
Name               Dir  Width  Meaning
=================  ===  =====  =====================================================
``ahb_hsel``       in   1      slave select
``ahb_haddr``      in   12     byte address
``ahb_htrans``     in   2      transfer type, a transfer when bit 1 is set
``ahb_hwrite``     in   1      1 write, 0 read
``ahb_hsize``      in   3      must be 2 (32-bit word)
``ahb_hburst``     in   3      not used
``ahb_hprot``      in   4      not used
``ahb_hwdata``     in   32     write data, in the data phase
``ahb_hready``     in   1      HREADY of the bus
``ahb_hrdata``     out  32     read data, valid when ``ahb_hreadyout`` is 1
``ahb_hreadyout``  out  1      0 inserts a wait state
``ahb_hresp``      out  1      1 ERROR, 0 OKAY
=================  ===  =====  =====================================================

2 Request and response protocol
===============================

All north signals are sampled at the rising edge of ``core_clk``.

A request line is transferred at an edge at which ``req_valid`` and
``req_ready`` are both 1. Once ``req_valid`` is raised, it and the request
fields must hold until the transfer. ``req_ready`` comes from a register and
does not depend on ``req_valid`` in the same cycle. It is 0 while the core is
in reset (from the moment ``core_rst_n`` falls), while the engine is not
configured, and while the ingress cannot take another line.

A full-stripe write is six consecutive WRITE transfers, lines 0 to 5, with no
other transfer between them. Idle cycles between the lines are allowed. The
tag and address of line 0 apply to the whole stripe, and ``req_index`` is not
checked. UPDATE carries N in ``req_data``. REBUILD and SCRUB carry no data.

A response is transferred at an edge at which ``rsp_valid`` and ``rsp_ready``
are both 1. While ``rsp_valid`` is 1 and ``rsp_ready`` is 0, the response
fields hold. After each transfer ``rsp_valid`` is 0 for at least one cycle,
because the response register is loaded only while it is empty. The home
agent therefore sees at most one response every two cycles.
Each request gets one response with ``rsp_tag`` equal to its
``req_tag``. The engine does not check tags for uniqueness. Responses are not
in request order. Rebuild responses go ahead of all others, and requests to
different stripes complete in any order.

3 Channel protocol
==================

3.1 Commands
------------

All south signals are sampled at the rising edge of ``core_clk``. Each cycle
in which ``ch_dat_valid`` or ``ch_par_valid`` is 1 carries one command. The
ports have no ready signal. A command is sent only when the engine holds a
credit of its channel, and it uses that credit. Reads have ``write`` at 0 and
data 0. The two ports can carry commands in the same cycle. Commands on one
port leave in queue order, and the two ports are not ordered with respect to
each other.

3.2 Command credits
-------------------

Each edge at which ``ch_credit[i]`` is 1 gives the engine one command credit
for channel i, so a pulse of n cycles gives n credits. Several bits can be 1 in
one cycle. Reads and writes take credits alike. A controller grants as many
credits as its command queue has entries (2 to 15) and returns one credit when
a command leaves its queue. The engine's counters are four bits wide and do
not exceed the granted depth.

3.3 Returns
-----------

Each edge at which ``ch_ret_valid`` is 1 delivers one return with its channel,
slot and data. Every read gets exactly one return with the read's channel and
slot. Returns can come in any order. A controller sends a return only while it
holds a return credit, and each return uses one. The engine grants as many
return credits as its return queue has entries, two at 32 lanes and four at
64, and sends one ``ch_ret_credit`` pulse, one cycle long, each time a
return-queue entry is freed.

3.4 Start after a core reset
----------------------------

Edges are counted from the release of ``core_rst_n``, and edge 1 is the first
rising edge of ``core_clk`` after the pin rises. The rules below let the engine
and the controllers release up to four cycles apart without losing a credit.

=================================================  ======================================
Rule                                               Edge
=================================================  ======================================
engine counts ``ch_credit`` and ``ch_ret_*``       from edge 4
engine drives ``ch_ret_credit`` high               in the cycles after edges 8 and 9
                                                   (32 lanes) or 8 to 11 (64 lanes)
controllers count ``ch_ret_credit``                from edge 4 of their own count
first ``ch_credit`` sampled                        at the controller's edge 8 at the
                                                   earliest
=================================================  ======================================

The command credit counters are zero after the reset. The controllers then
grant their full queue depth, and the engine sends no command before it holds
a credit.

4 AHB-Lite protocol
===================

The slave follows AHB-Lite. A transfer is taken at a rising edge of
``fabric_clk`` at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
all 1. Its data phase follows. ``ahb_hreadyout`` is 1 during a fabric reset
and whenever the slave is idle. An ERROR response takes two cycles, the first
with ``ahb_hresp`` 1 and ``ahb_hreadyout`` 0, the second with both at 1.

Accesses are 32-bit words. The responses are listed below.

======================  ======================================================
Response                Access
======================  ======================================================
OKAY, no wait state     ID, CTRL, STATUS, COEF_PAIR, COEF_LO, COEF_HI
OKAY after wait states  write of COEF_LOAD or FT_CLEAR, read or write of
                        FAULT[n] (crossing accesses)
ERROR                   crossing access while the core is in reset, or when
                        the core enters reset during its wait states
ERROR                   ``ahb_hsize`` other than 2
ERROR                   unmapped offset
OKAY, ignored           write to ID or STATUS
OKAY, data 0, no wait   read of COEF_LOAD or FT_CLEAR, also while the core is
state                   in reset
======================  ======================================================

An access refused with ERROR at its address (unmapped offset, ``ahb_hsize``
other than 2, crossing access while the core is in reset) changes nothing. The
part of an access cut by a core reset during its wait states that may have
taken effect is given in section 6.2.

An access taken at or after the edge that ends a write setting CFG_VALID, or
after the fabric side has seen the core leave reset with CFG_VALID at 1, waits
until the automatic coefficient load is acknowledged. While
STATUS.CORE_IN_RESET is 1, a write setting CFG_VALID sends no load: the
accesses after it get at most two wait states, and the load and its hold follow
the core's release. The number of wait states of a crossing access is not
fixed. A FAULT access passes the crossing both ways, and FT_CLEAR lasts at
least 256 ``core_clk`` cycles. The first transfer after a fabric reset is taken
from the 4th ``fabric_clk`` rising edge after ``fabric_rst_n`` rises. A
transfer started earlier can meet the slave in reset and is then lost.

5 Registers
===========

5.1 Register map
----------------

The registers are listed below. Offsets not listed are unmapped. Reserved bits
of the local registers read 0 and ignore writes. FAULT bits [23:16] are stored
as written and must be written 0.

===============  =========  ======  ============  ================================
Offset           Name       Access  Reset         Fields
===============  =========  ======  ============  ================================
0x000            ID         RO      0x4543_0120   [31:8] 0x454301, [7:0] LANES
0x004            CTRL       RW      0x0000_0000   [0] CFG_VALID
0x008            STATUS     RO      0x0000_0000   [0] ENGINE_READY,
                                                  [1] CORE_IN_RESET
0x010            COEF_PAIR  RW      0x0000_0000   [2:0] CHAN_LO, [10:8] CHAN_HI
0x014            COEF_LO    RW      0x0000_0000   [7:0] A, [15:8] B
0x018            COEF_HI    RW      0x0000_0000   [7:0] A, [15:8] B
0x01C            COEF_LOAD  WO      (none)        any write sends the set
0x020            FT_CLEAR   WO      (none)        any write clears the table
0x400 + 4n       FAULT[n]   RW      not reset     [31] FAILED, [30:24] CAUSE,
                                                  [15:0] REBUILT
===============  =========  ======  ============  ================================

The index n of FAULT[n] runs from 0 to 255. The ID value is given for
``LANES`` = 32 and reads 0x4543_0140 at 64 lanes.

5.2 Fields
----------

The fields are described below.

====================  ===================================================================
Field                 Description
====================  ===================================================================
CTRL.CFG_VALID        Set by firmware after it has restored the fault state and the
                      coefficients. While it is 0 the engine is not configured.
                      Only a write that changes it from 0 to 1 sends the coefficient
                      set to the core.
STATUS.ENGINE_READY   The core is configured (``req_ready`` can rise). Synchronized
                      from ``core_clk``, so it lags by up to three ``fabric_clk`` edges.
STATUS.CORE_IN_RESET  The core reset pin, synchronized to ``fabric_clk``.
COEF_PAIR.CHAN_LO     Lower data channel of the failed pair.
COEF_PAIR.CHAN_HI     Higher data channel of the failed pair.
COEF_LO.A, COEF_LO.B  Row (a, b) that rebuilds channel CHAN_LO.
COEF_HI.A, COEF_HI.B  Row (a, b) that rebuilds channel CHAN_HI.
COEF_LOAD             Sends COEF_PAIR, COEF_LO and COEF_HI to the core. The write ends
                      when the core has taken the set, which may still be pending.
FT_CLEAR              Writes 0 to all 256 fault-table words and clears the fault map.
                      The write ends when the clear is done.
FAULT.FAILED          Channel and bank failed. A write also sets the fault-map bit.
FAULT.CAUSE           Fault cause, kept for firmware, not used by the engine.
FAULT.REBUILT         Lines rebuilt on this channel and bank, saturating at 0xFFFF.
====================  ===================================================================

FAULT[n] is the word of channel n/32 and bank n mod 32. The fault table is not
reset and holds unknown values after power-up until FT_CLEAR.

The coefficient rows of each data pair are listed in the Dumaguete-EC
Specification, section 3.4.

6 Requests that meet
====================

6.1 Same stripe
---------------

Two requests meet on one stripe when their ``req_addr`` values are equal. The
outcome for each pair is listed below, with the earlier request still live when
the later one reaches admission.

========================  =====================  ============================================
Earlier (live)            Later                  Outcome
========================  =====================  ============================================
WRITE                     WRITE                  Both live. Each channel receives the writes
                                                 in request order, so the later stripe stays.
WRITE                     UPDATE, REBUILD,       Later waits until the WRITE retires, then
                          SCRUB                  reads the written lines.
UPDATE                    WRITE                  WRITE waits until the UPDATE retires, so
                                                 its writes follow N, P' and Q'.
UPDATE                    UPDATE                 Later waits, then reads the updated lines.
UPDATE                    REBUILD, SCRUB         Later waits, then sees the updated stripe.
REBUILD or SCRUB          any                    Later waits until the earlier responds.
========================  =====================  ============================================

A waiting request at the head of the ingress holds up the requests behind it.
Reads of a later request are queued after the earlier request's writes, and
the controllers keep the order of commands for one address. The responses of
one stripe follow request order, except that a REBUILD response can overtake a
response that is still queued.

6.2 Other meeting points
------------------------

The outcomes where requests meet on other resources are listed below.

=========================  =================================================================
Resource                   Outcome
=========================  =================================================================
slot number                A slot is freed at the end of the S4 cycle of its completing item
                           and can be allocated from the next cycle. All reads of a slot
                           have returned before it completes, so no return carries a reused
                           slot number. A core reset discards all slots with the
                           controllers' reads.
channel                    Channels 0 to 5 use only the data port and channels 6 and 7
                           only the parity port. Commands for one channel leave in queue
                           order. Credits are reserved in S0 order.
command queue              A read group or WRITE line decided at S0 enters its queue one
                           cycle later, so with an empty queue it is on the port two
                           cycles after S0. When it arrives together with a retirement
                           group from S4, the S4 group goes first. A read group emits the
                           lowest channel first, and a parity write group emits P before Q.
S0                         A rebuild return goes first, then the oldest other return, then
                           the next request line.
stripe-buffer word         A read in S1 and a write-back in W in one cycle cannot both
                           occur. S0 holds the reading item for a cycle, and the read then
                           returns the written value. At 32 lanes only a first beat is
                           held. A second beat never meets a write-back of its beat, so
                           it is never held.
old-data buffer            An UPDATE seed whose write would meet a completing UPDATE's read
                           is held at S0 until the read has passed, for one cycle at 64
                           lanes and up to two at 32 lanes.
response port              The port register loads only while it is empty. A queued
                           rebuild response is loaded first. Others leave in the order in
                           which they completed, and wait while a rebuild result is on its
                           way from S3 or S4.
fault-table word           A firmware access and an engine increment that wait together
                           take turns, and the order is free. An increment is a read and a
                           write that are never split, so after a firmware write the word
                           holds either the firmware value with the count incremented or
                           the firmware value alone. A firmware read returns the word from
                           before or after the increment. A firmware read and write of one
                           word are separate accesses, and an increment between them is
                           lost. An increment that meets FT_CLEAR with its queue full is
                           dropped.
map rebuild                After a core reset the fault-table unit reads all 256 words to
                           rebuild the map, and firmware accesses wait until it is done.
fault map                  The map bit changes at the edge that ends a FAULT write. A
                           request admitted in that cycle or earlier keeps the old bits.
coefficient set            A set that arrives while a rebuild context is live is pending.
                           Live rebuilds keep their coefficients, and every new REBUILD
                           waits until the set is active, one that the active pair would
                           refuse included, and is then decided against the new pair. A
                           later set replaces a pending one.
register in a crossing     A crossing access holds the bus with wait states, so no other
                           access starts. The load sent when CFG_VALID is set or when the
                           core leaves reset holds every access taken from the edge that
                           ends the CTRL write, or after the core is seen to leave reset,
                           with wait states until it is acknowledged. It therefore carries the
                           coefficient registers as they were at that point, and they
                           cannot change while they cross. The engine is configured only
                           once this set has arrived in the core. While STATUS.CORE_IN_RESET
                           is 1, a CTRL write setting CFG_VALID sends no load: the accesses
                           after it get at most two wait states, and the load and its hold
                           follow the core's release.
crossing and core reset    An access waiting on the crossing ends with ERROR. A FAULT write
                           or a clear that the core had started may have taken effect in
                           part, so firmware repeats it after the reset.
crossing and fabric reset  The access is abandoned with the bus. A fault-table access that
                           the core has started completes, a clear runs to its end, and
                           the acknowledge is dropped.
=========================  =================================================================
