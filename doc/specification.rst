==========================
Dumaguete-EC Specification
==========================

1 Design
========

Dumaguete-EC is the memory-side erasure-coding engine of one group of eight
DDR5-4800 channels. Each cacheline address of the group is striped across six
data channels (0 to 5) and two parity channels, P on channel 6 and Q on
channel 7. The code is RS(8,6) over GF(2^8) with the field polynomial 0x11D and
the generator g = 2. P is the XOR of the six data lines, and Q is the sum of
g^i times data line i. The group therefore survives the loss of any two
channels.

The engine sits between the home agent (north) and the memory controllers
(south). It computes parity for full-stripe writes and partial updates, rebuilds
lost lines, and scrubs stripes. It is one flat ASAP7 block, ``dumaguete_ec``,
clocked at 1.2 GHz by the controllers' half-rate clock. Firmware loads the
coefficients and the channel fault state over AHB-Lite.

The main characteristics are listed below.

======================  ====================================================
Item                    Value
======================  ====================================================
Code                    RS(8,6), GF(2^8), polynomial 0x11D, g = 2
Line                    512 bits (64 bytes), byte j on bits [8j+7:8j]
Byte lanes              ``LANES`` = 32 (64 allowed), two GF multipliers each
Core clock              ``core_clk``, 1,200 MHz (833 ps)
Register clock          ``fabric_clk``, 500 MHz, asynchronous to the core
Throughput              one line every two cycles at 32 lanes (38.4 GB/s)
Rebuild latency         7 cycles nominal, 9 measured worst at 32 lanes
In-flight stripes       64 tracker slots
Memories                six ``fakeram7_64x256``, one ``fakeram7_256x32``
Size                    84,130 cells synthesized, die 434.106 x 108.270 um
======================  ====================================================

2 Structure
===========

2.1 Units
---------

The block contains the units listed below. Each unit is one RTL module, and
SRAMs, clock gates and synchronizers sit behind wrappers.

=====================  ==========================  ========================================
Unit                   Module                      Function
=====================  ==========================  ========================================
ingress                ``dumaguete_ingress``       request port register, decode,
                                                   fault-map lookup
stripe tracker         ``dumaguete_tracker``       64 slots, ordering, counts, credits,
                                                   retirement
command queues         ``dumaguete_cmd_queue``     one in-order queue per south command
                                                   port (``u_dat_queue``, ``u_par_queue``)
multiply array         ``dumaguete_mul_array``     ``LANES`` byte lanes, two GF(2^8)
                                                   multipliers each
accumulate and bypass  ``dumaguete_accumulate``    P and Q accumulators, forwarding,
                                                   stripe and old-data buffers, rebuild
                                                   contexts
solver                 ``dumaguete_solver``        coefficient set, failed pair,
                                                   per-line coefficients
return queue           ``dumaguete_return_queue``  south read-return entries, two at
                                                   32 lanes and four at 64
egress                 ``dumaguete_egress``        response queues, response port register
registers              ``dumaguete_regs``          AHB-Lite slave, register file
register crossing      ``dumaguete_reg_cross``     core side of the handshake crossing
fault table            ``dumaguete_fault_table``   256x32 macro and the 256-bit fault map
=====================  ==========================  ========================================

The memories are listed below. They are single-port ``fakeram7`` macros of the
ASAP7 platform with a typical-only Liberty view.

====================  ===============================  ====================================
Memory                Instances                        Contents
====================  ===============================  ====================================
stripe buffer         ``u_sb_p_lo``, ``u_sb_p_hi``,    P and Q accumulators of each slot,
                      ``u_sb_q_lo``, ``u_sb_q_hi``     low and high half lines
old-data buffer       ``u_odb_lo``, ``u_odb_hi``       new line N of each partial update
fault table           ``u_fault_table/u_sram``         one word per channel and bank
====================  ===============================  ====================================

2.2 Floorplan
-------------

The outline is a 4:1 rectangle between the mesh-stop row to the north and the
controller row to the south. The request and response ports are pinned on the
north edge, the channel ports on the south edge, and the AHB-Lite port, clocks,
resets and scan ports on the west short edge. Each byte of a 512-bit port is
pinned over the lane that handles it, in one of 64 equal columns. At 64 lanes
byte j sits in column j. At 32 lanes lane j handles byte j in the low beat and
byte j + 32 in the high beat, and the two bytes sit side by side in columns
2j and 2j + 1, so that every lane's logic lies under its own pins. (With byte j
in column j at 32 lanes, the lanes gathered between their two columns near the
centre and global routing overflowed by 112,378, against 54,500 with this
order.) The command fields of each long edge are pinned one layer up, on M7,
over the centre.

The six 64x256 macros form one row across the middle of the core, mirrored
about the vertical centre line. Their signal pins lie on one 46.8 um edge on
M4. At 32 lanes every lane handles the low half of a line in one beat and the
high half in the next, so the two macros of one buffer share their write data
and one read select. The two halves of each buffer therefore face each other
across a pair channel of 24 um, which holds the select (the low half placed
MY, the high half R0): the P stripe buffers in the west, the old-data buffers
at the centre and the Q stripe buffers in the east. One 256-bit read bus and
one write bus leave each channel into both bands and run along them to every
lane. The pair centres divide the core into sixths, and the outer pairs move
inward as far as the 14 um of rows east of the fault table need. At 64 lanes
the low half of a line belongs to the west lanes and the high half to the east
lanes, and the row holds the low macros in the west half and the high macros
in the east half instead (P and Q facing across an accumulator channel, the
old-data buffer facing the tracker). The tracker sits in the bands at the
centre, where the command fields of the north and south ports are pinned. The
AHB-Lite block, the clock entry and the fault-table macro sit against the west
edge.

The north band holds the request and response port registers. The south band
holds the return queue and the command port registers. The multiply array
spreads over both bands under its lanes' pins. Macros keep halos for
pin escape, the channels between macros get soft blockages, and each row
beside a macro is at least 14 um tall.

Signals are routed on M1 to M7. The power grid uses the M1 and M2 rails, straps
on lower layers, and M8 and M9 for power.

2.3 Clocks and clock gating
---------------------------

The clocks are listed below.

==============  =========  ==========  ============  ===========================
Clock           Mode       Frequency   Uncertainty   Domain
==============  =========  ==========  ============  ===========================
``core_clk``    func       1,200 MHz   25 ps setup   pipeline, tracker, queues,
                                       8 ps hold     fault table, crossing core side
``fabric_clk``  func       500 MHz     60 ps setup   AHB-Lite slave, register file
                                       8 ps hold
both            shift      100 MHz     as func       scan chains
==============  =========  ==========  ============  ===========================

The two functional clocks are asynchronous. Setup is closed at SS (0.63 V,
100 C) with 5% OCV, and hold at FF.

The ``core_clk`` tree is built by the clock-tree stage's own script
(``flow/scripts/clock_tree.tcl``) from the placed registers; the flow's
tree builder builds only ``fabric_clk``'s tree, whose 154 flip-flops lie
by the west edge. The ``core_clk`` tree has five parts, from the pin down.

1. Entry and trunk. The pin is on the west edge, 28.2 um up, just below
   the macro row. A buffer stands at the pin, so that the port drives no
   long wire, and the trunk runs east along the top of the south band and
   north into the old-data pair channel, to the root at the core's centre
   (217 um, 54 um), with a repeater at least every 125 um.
2. Root and bands. The root drives the centres of the two bands, the rows
   between the macro row and each long edge, at equal distance (38 um).
   In each band a binary H-tree runs along the 434 um axis: each node
   drives two nodes at a quarter of its span on either side, at the same
   height, so that both branches are equal, and a branch longer than
   120 um gets the same repeaters on both sides. The last nodes are the
   taps, four in each band, each at the centre of a column of 108.5 um.
3. Local levels. Each tap drives two local levels of buffers: the leaf
   drivers of its column are split by the median of the longer axis into
   groups of at most 12, each with a buffer at its centre, and those
   buffers again into groups of at most 12. Every register therefore passes
   the same cells: trunk, root, two band levels, tap, two local levels and
   its leaf driver (9 cells from the pin).
4. Leaf drivers. The registers of each column and band are split by the
   median of the longer axis until a group has at most 16 flip-flops
   within 40 um (half perimeter). A group of ungated registers gets a leaf
   buffer at its centre. A clock gate is copied for each group of its
   register, with the same enable and ``SE``, and each copy stands at the
   centre of its group and drives it directly. No buffer stands below a
   gate, and no gate drives registers across the datapath. A flip-flop on
   a net that also drives clock cells stops the stage.
5. Balance. After the tree is legalized, the SDC is read again and the
   levels are balanced from the taps down against the registers' late
   arrivals at the slow corner (placement parasitics): a cell whose
   registers arrive more than 2 ps later than its level's median takes the
   next stronger cell of its kind, one more than 2 ps earlier the next
   weaker, and a change that does not bring them nearer the median is
   undone. Balance comes after the last leaf step, and sizes only.

The tree's buffers are SLVT (``BUFx4f`` to ``BUFx24``), and the clock gates
SLVT ``ICGx2`` to ``ICGx5``. The trunk and band nets get double spacing on
every routing layer, as the tree builder gave its trunk. Each SRAM clock pin joins the tap nearest to
it through an LVT ``BUFx12f`` of its own beside the pin, outside the halo.
A register below that tap passes three cells more (two local levels and
its leaf driver), the macro one, so the macros are clocked about two
stages ahead of their registers. The early macro clock gives the macro
inputs most of their 50 ps hold time and moves the same time from the
write path, which starts at a register, to the read path, which starts at
the macro's 218 ps clock-to-output.

Before hold is repaired, the scan chains are stitched again along the
built tree (below). Hold is then repaired by the flow's buffering. The
inputs that this repair leaves short of its margin get one ``HB4xp67`` delay
cell each before routing, and the ECO on the routed database repeats that
pass.

The tree is held to the targets below at the slow corner, measured over the
clock pins of the flip-flops with the SDC's derates.

=========================  ===========  ==========================================
Item                       Target       Reason
=========================  ===========  ==========================================
``core_clk`` insertion     400 ps       OCV on an unshared clock path costs 5% of
                                        its delay on each side of a path
``core_clk`` skew          60 ps        skew between scan neighbours becomes hold
                                        buffers on the shift paths
=========================  ===========  ==========================================

Wide internal registers (pipeline line, product, operand, accumulator,
write-back and context registers, and queue data entries) are gated by ICG
cells, one gate for at most 128 flops. Each gate is enabled by the register's
load condition and its ``SE`` pin is driven by ``scan_en``. Port registers are
never gated, so that they stay within the port-register skew window.

Flip-flops outside the reset synchronizers are swapped to ``SDFH`` after the
floorplan and stitched after global placement into 32 chains of one clock
each. Chain 0 holds the 152 ``fabric_clk`` flip-flops, and chains 1 to 31
hold the ``core_clk`` flip-flops, 616 or 617 each. After global placement
each core chain takes a horizontal band and runs east along its lower half
and back west along its upper half, so that both ends lie at the west edge,
where the scan ports are. After the clock tree is built, the chains are
stitched again with the same bands and loops laid over whole clock-tree
leaves: the bands are cut by the leaves' mean y, each half-band is walked by
the leaves' mean x, and the flip-flops of one leaf follow one another,
nearest first. Neighbours on a leaf share their whole clock path, so OCV
costs their shift path next to nothing. In plain band order most neighbours
hung on different leaves, and about 13,500 of the 19,200 shift paths needed
a hold buffer. A walk down the tree that ignored the bands (run R20) left
the last flip-flops of eastern chains far from their ports and missed the
scan port budgets by up to 88 ps. Each ``scan_out`` port is driven by a
buffer of its own, which the re-stitch adds beside the port where the old
chain had none. No chain ends on a synchronizer's first
stage. That stage is known by its source in the other domain or, since its
synchronous reset puts a gate in front of D, by its name (``stage_first``).

3 Operations
============

3.1 Requests and responses
--------------------------

Each request carries an operation, a tag, a 32-bit stripe address and an
index. The bank of a stripe is ``req_addr[4:0]``. The fault map holds one bit
per channel and bank, so a stripe's eight fault bits are the map bits
``chan*32 + bank`` of its bank. Each request gets one response, which
returns the request's tag. The operation codes are listed below.

====  ==========  =====================================================
Code  Operation   Index
====  ==========  =====================================================
0     WRITE       line number of a full-stripe write (not checked)
1     UPDATE      data index c of a partial update
2     REBUILD     data index r of the line to rebuild
3     SCRUB       ignored
====  ==========  =====================================================

The eight fault bits F of a stripe are read when the request is admitted and
are stored in its tracker slot. All later decisions for that request (reads,
writes, coefficients, counts and credits) uses the stored bits, even when the
fault map changes meanwhile. In the text below nF is the number of failed
channels in F.

3.2 Full-stripe write
---------------------

A full-stripe write is six consecutive WRITE transfers carrying lines 0 to 5.
The engine counts the lines itself. The tag and the address are taken from line
0. Line 0 seeds the slot's accumulators and lines 1 to 5 are accumulated with
the coefficients P 1 and Q g^i. S0 queues each line i as a write to channel i
unless channel i has failed. The write enters the data queue in S1, so with
an empty queue it is on the port two cycles after S0. After line 5 the P and Q
lines are written to channels 6 and 7 on the parity port, each unless its
channel has failed. The response (status OK, data 0) is given when the parity
writes have entered the command queue.

3.3 Partial update
------------------

A partial update replaces data line c with the new line N. In the normal case
(channel c healthy) the engine seeds the accumulators with N, keeps N in the
old-data buffer, and reads the old line of channel c, P and Q. A read of a
failed parity channel is omitted together with its contribution. The returns are
accumulated in any order. When the last return has arrived, N, P' and Q' are
sent to the command queues in the same retirement, so the stripe's data and
parity change within a few cycles of each other. The response is OK with data
0.

When channel c has failed and no other data channel has failed, the update is a
reconstruct-write. The engine reads the five other data lines and neither P nor
Q, and accumulates them onto the seed N. Retirement writes P' and Q' (each
unless its channel has failed) and writes nothing to channel c. This applies
whatever the state of channels 6 and 7.

3.4 Rebuild
-----------

A rebuild reconstructs data line r from the surviving lines and returns it.
Let E be F with the bit of channel r added. The inverse of the code is folded
into the coefficient of each return, so only the P accumulator is used and it
holds the rebuilt line after the last return. No separate solve step exists.
The rebuild modes are listed below.

===============  ====================================  ===========================
Mode             Condition                             Reads
===============  ====================================  ===========================
``SINGLE_P``     data channels of E = {r}, P healthy   five data lines and P
``SINGLE_Q``     data channels of E = {r}, P failed    five data lines and Q
pair             data channels of E = {r, s}           four data lines, P and Q
===============  ====================================  ===========================

The response carries the rebuilt line with status OK. A pair rebuild needs the
active coefficient pair to equal {r, s}. Line r need not have failed. A
rebuild of a healthy line reconstructs it from the others in the same way. At
completion the rebuilt-line count in the fault-table word of channel r and the
stripe's bank is incremented, saturating at 0xFFFF.

The pair coefficients come from the 2x2 inverse of the Vandermonde rows of the
two failed channels x and y. With S0 = D_x ^ D_y and S1 = g^x D_x ^ g^y D_y
after the surviving lines are removed, the row of channel x is
a = g^y / (g^x ^ g^y) and b = 1 / (g^x ^ g^y). The row of channel y swaps x and
y. Firmware loads the rows of the pair in use. The values for each data pair
are listed below in hexadecimal (row of the lower channel, then of the higher).

=======  =======  =======  =======  =======
Pair     A (lo)   B (lo)   A (hi)   B (hi)
=======  =======  =======  =======  =======
0, 1     F5       F4       F4       F4
0, 2     A6       A7       A7       A7
0, 3     9C       9D       9D       9D
0, 4     73       72       72       72
0, 5     EC       ED       ED       ED
1, 2     F5       7A       F4       7A
1, 3     A6       DD       A7       DD
1, 4     9C       C0       9D       C0
1, 5     73       39       72       39
2, 3     F5       3D       F4       3D
2, 4     A6       E0       A7       E0
2, 5     9C       60       9D       60
3, 4     F5       90       F4       90
3, 5     A6       70       A7       70
4, 5     F5       48       F4       48
=======  =======  =======  =======  =======

The powers used by the engine are g^0 to g^5 = 01, 02, 04, 08, 10, 20 and
g^-0 to g^-5 = 01, 8E, 47, AD, D8, 6C.

3.5 Scrub
---------

A scrub reads all eight channels of a healthy stripe. Data returns are
accumulated with (1, g^j), the P return with (1, 0) and the Q return with
(0, 1), so the accumulators end as the syndromes S0 and S1. The response
carries S0 as data. Its status is MISMATCH when S0 or S1 is not zero, and OK
otherwise.

3.6 Coefficients
----------------

Each line that enters the accumulators brings one coefficient for P and one
for Q, shared by all lanes. The coefficients of each operation are listed
below, with j the channel of a data line.

=====================  ==================  =============  =============
Operation              Line                P coefficient  Q coefficient
=====================  ==================  =============  =============
WRITE                  line i              1              g^i
UPDATE, normal         N and old line c    1              g^c
UPDATE, normal         P return            1              0
UPDATE, normal         Q return            0              1
UPDATE, reconstruct    N                   1              g^c
UPDATE, reconstruct    data return j       1              g^j
REBUILD ``SINGLE_P``   data return j, P    1              0
REBUILD ``SINGLE_Q``   data return j       g^(j-r)        0
REBUILD ``SINGLE_Q``   Q return            g^-r           0
REBUILD pair           data return j       a ^ b g^j      0
REBUILD pair           P return            a              0
REBUILD pair           Q return            b              0
SCRUB                  data return j       1              g^j
SCRUB                  P return            1              0
SCRUB                  Q return            0              1
=====================  ==================  =============  =============

A rebuild context computes its eight per-channel coefficients at admission from
its mode, r and the active coefficient set.

3.7 Error statuses
------------------

The response statuses are listed below. An ERROR response carries data 0 and
the request changes nothing on the channels.

======  ==========  =====================================================
Code    Status      Meaning
======  ==========  =====================================================
0       OK          completed
1       MISMATCH    scrub found S0 or S1 not zero
2       ERROR       refused, no write issued
3       (unused)    never returned
======  ==========  =====================================================

The conditions that give ERROR are listed below.

==========  ============================================================
Operation   Condition
==========  ============================================================
WRITE       nF > 2 (the six lines are accepted and dropped, and one
            response follows line 5)
UPDATE      c > 5, nF > 2, or channel c and another data channel failed
REBUILD     r > 5, more than two channels in E, or two data channels in
            E that differ from the active coefficient pair
SCRUB       nF > 0 (a degraded stripe cannot be checked)
==========  ============================================================

4 Stripe tracker
================

4.1 Slots
---------

The tracker holds 64 slots. A slot is live from the admission of its request
until its completing item leaves S4. It is freed at the end of that cycle and
can be allocated again from the next cycle. A slot holds the operation,
address, tag, index, fault bits F, rebuild mode, the expected and received
contribution counts, the rebuild context number and an error flag. Each read
carries its slot number, and its return carries the same slot and channel.

4.2 Admission and ordering
--------------------------

Requests are admitted in arrival order at S0, so a request that waits holds up
the requests behind it. The request at the head of the ingress is admitted only
when all of the following hold:

1. The engine is configured (section 8.1).
2. No live slot holds the same stripe address. A WRITE waits only for live
   slots that are not WRITEs.
3. A slot is free. Every REBUILD waits while a coefficient set is pending,
   and one that is not refused also needs one of the two rebuild contexts.
4. Space is reserved for all that the request will produce. This is
   command-queue space for its read groups, a credit on each channel for each
   read and each later write, and a response entry when it completes at once
   (ERROR).
5. No FAULT write or FT_CLEAR is in progress on the core side, so that the
   request is decoded with the fault bits that the access leaves. Every
   request therefore waits through a clear, about 256 cycles.

Two WRITEs to one stripe can be live together. Their commands pass through the
same in-order queues, so each channel receives them in request order, and the
controllers keep that order for one address. Every other pair of requests to
one stripe is serialized by rule 2. The outcomes for each pair are given in the
Dumaguete-EC Interface Specification, section 6.1.

Lines 1 to 5 of a WRITE are not admissions. Each needs only data-queue space
and a credit for its channel unless that channel has failed. Line 5 also needs
parity-queue space, credits on channels 6 and 7 unless failed, and a response
entry.

4.3 Contributions and retirement
--------------------------------

Each slot expects a fixed number of contributions, listed below.

=========================  =========================
Request                    Contributions
=========================  =========================
WRITE                      6 lines
UPDATE, normal             N and each read issued
UPDATE, reconstruct-write  N and 5 reads
REBUILD                    each read issued (6)
SCRUB                      8 reads
=========================  =========================

The item that brings the last contribution is the completing item. At S0 it
reserves its response entry and, for UPDATE and WRITE, the queue space of the
retirement writes. The credits of an UPDATE's writes are reserved at its
admission. A return for a slot that is not live, or for a channel that was not
read, violates the return protocol and its outcome is undefined.

4.4 Model checking
------------------

The ordering rules and the accumulate pipeline are checked by two Murphi models
at the smallest size at which requests collide. The model
``tracker_messages`` holds the tracker, the command queues, the credits and the
controllers as messages, treats any unexpected message as an error, and checks
ownership of slots, the data seen by each channel, command order for one
address and freedom from deadlock. The model ``accumulate_pipeline`` follows
the pipeline of section 5 cycle by cycle with its slot table, stripe buffers
and rebuild contexts, using only the forwards, write-back rules and stalls
stated there, and checks that each accumulator result equals the sum of its
contributions. Both models pass. Their sizes and runs are listed below.

=======================  ===========================================  ===========  ========
Model                    Size                                         States       Time
=======================  ===========================================  ===========  ========
``tracker_messages``     two slots, two stripe addresses, three       1,924,659    50 s
                         channels, queues of two groups, controller
                         queues of two commands, two return entries
``accumulate_pipeline``  three slots, two rebuild contexts, two       1,137,726    37 s
                         response entries, up to three lines per
                         slot
=======================  ===========================================  ===========  ========

The parts that each model leaves out are listed below. The bench exercises
them, and the run ``model_cases`` replays the situations of the models'
counterexamples (section 12).

=======================  ==========================================================
Model                    Left out
=======================  ==========================================================
``tracker_messages``     the fault map (every channel healthy, so no ERROR request
                         and no reconstruct-write), the response queues and north
                         backpressure, the six lines of a full-stripe write (one
                         data line, then the P and Q pair), the pipeline latency
                         between S0 and S4, and the credit handshake after reset
``accumulate_pipeline``  the Q accumulator and coefficients (the P path with
                         coefficient 1 stands for both), the 32-lane beats, the
                         command-queue reservations of a retirement, the
                         coefficient-set wait of a rebuild admission, ERROR items,
                         and the separate rebuild response queue
=======================  ==========================================================

5 Pipeline
==========

5.1 Stages
----------

A line enters from the request port or the return queue and spends one cycle
in each stage. The stages are listed below for an item X in S0 in cycle t.

=====  =====  ==============================================================
Stage  Cycle  Work
=====  =====  ==============================================================
S0     t      select the item, tracker lookup and update, coefficients,
              reservations, seed, forward or read decision, read groups and
              WRITE data lines decided
S1     t+1    line and coefficients registered, stripe-buffer read issued,
              old-data write of N for an UPDATE seed, read groups and WRITE
              lines enter the command queues
S2     t+2    two multiplies per lane, products registered, buffered operand
              registered, match with the item in S3 registered in copies
S3     t+3    acc = (match ? acc : buffered) ^ product, for P and Q,
              old-data read for a completing normal UPDATE
S4     t+4    write-back register loaded, response or retirement writes
              queued, fault-table increment for a rebuild, slot freed
W      t+5    stripe-buffer write from the write-back register
=====  =====  ==============================================================

S0 takes a rebuild return first, then the oldest other return, then the next
request line. The accumulate loop is flop, 2:1 select, XOR, flop. The match
that drives the select is computed in S2 and registered in several copies,
each driving a share of the accumulator bits (512 at 32 lanes, 1,024 at 64),
so the loop needs no timing exception.

5.2 Forwarding
--------------

The buffered operand of X is chosen from the items ahead of it in cycle t (Y1
in S1, Y2 in S2, Y3 in S3, Y4 in S4) as listed below. Only items that
accumulate count as the same slot. Control items (REBUILD and SCRUB request
items and ERROR items) count as bubbles.

==============================  =============================================
Case                            Buffered operand
==============================  =============================================
X is a seed                     zero, match forced to 0
Y1 of the same slot             not used (match selects acc)
Y2 of the same slot             accumulator
Y3 of the same slot             write-back register
otherwise                       stripe-buffer read issued in S1
==============================  =============================================

These forwards load the operand register outside the loop, so no line waits
for the result of its own slot.

5.3 Write-back
--------------

The item in S4 writes its slot back to the stripe buffers in W. It does not
write back when the item in S3 accumulates into the same slot, when it is the
completing item, or when it is a rebuild line. A bubble in S3 counts as
another slot, so the result of a lone line is always written back.

5.4 Stalls
----------

S0 does not take X in the following cases, and chooses again in the next
cycle:

- X needs a stripe-buffer read and the item in S4 will write back, since both
  would access the single-port macros in the same cycle. At 32 lanes each
  macro half has its own address and write enable, so this applies only when
  both items are of the same beat (section 5.6).
- X is an UPDATE seed and the item in S2 is a completing normal UPDATE, since
  the old-data write of X and the old-data read of that item would fall in the
  same cycle. At 32 lanes the first beat of the seed also waits while that item
  is in S1, because the second beat would meet the read one cycle later.
- Any reservation of X is missing.

Because S0 chooses again, a rebuild return that arrives during a stall is
taken first. The second beat of a line at 32 lanes holds S0, since no other
item may come between the two beats, and it never stalls (section 9.3). The
first stall above therefore applies to first beats only. The tracker has no
stall logic for a second beat, and an assertion checks in every simulation
that a second beat never needs a stripe-buffer read while the item in S4
writes back its beat.

5.5 Rebuild contexts
--------------------

Rebuild lines do not use the stripe buffers. Each of the two rebuild contexts
has a register of a whole line (512 bits at either width) that takes the P
result at the end of S3 of each line of that context. At 32 lanes each beat
loads its own half of the register. The buffered operand of a rebuild line is
zero for its seed and the context register otherwise, and the match covers a
line of the same rebuild one stage ahead. A rebuild return therefore never
stalls at S0. A REBUILD request waits at admission while both contexts are
live.

5.6 Operation at 32 lanes
-------------------------

With ``LANES`` = 32 each line is split at S0 into two beats, the low half
(bytes 0 to 31) and then the high half, and the second beat follows the first
with no other item between them. Each beat is one pipeline item, and the
accumulator, product, operand and write-back registers are 256 bits for P and
for Q. Same slot then means same slot and beat, so a line is forwarded from
the previous line of its slot only when no other line lies between them. Reads
and write-backs of beat 0 use the low macros (``u_sb_p_lo``, ``u_sb_q_lo``,
``u_odb_lo``) and those of beat 1 the high macros, and the stripe-buffer stall
of section 5.4 applies only between items of the same beat. Control items
(REBUILD and SCRUB requests, ERROR items) take one cycle. Results are
assembled into whole lines before they enter a queue. Throughput is one line
every two cycles.

6 Queues and credits
====================

Two command queues feed the south ports, one command per cycle each. The data
queue serves channels 0 to 5 and the parity queue channels 6 and 7. Each holds
four groups. A read group emits one read per channel of its mask, lowest
channel first. A write group carries one line (data queue) or a P and Q pair
(parity queue), and the data storage holds two lines or two pairs. A read
group or WRITE line decided at S0 enters its queue one cycle later, in S1,
from registered fields, and S4 enqueues retirement writes. In a cycle in which
both arrive, the S4 group goes first. Space is reserved at S0 and counted as
occupied until the group leaves, and S0 counts a group still in S1 as held
space. With an empty queue, a group decided at S0 is on the port two cycles
after S0, and a retirement write in the cycle after S4.

Each channel has a 4-bit counter of unreserved command credits. It is zero
after a core reset, counts up on each ``ch_credit`` pulse, and counts down when
a read or write reserves a credit at S0. The return queue holds two entries at
32 lanes and four at 64, as many as the rebuild latency of section 9.3 allows,
and each freed entry returns one ``ch_ret_credit`` pulse. An entry is freed
when S0 takes its last beat.

The response path has a two-entry queue for rebuild responses, a two-entry
queue for other responses, and the response port register. Entries are
reserved at S0 by the completing item. The port register loads only while it
is empty, so ``rsp_valid`` is low for at least one cycle after each transfer
and a response leaves at most every other cycle. It loads a queued rebuild
response first, then a rebuild result from S4, then a queued other response,
then any other result from S4, so other responses leave in completion order. A
result from S4 goes into its queue when the register does not take it. The
ERROR response of a refused REBUILD is an other response. Other
responses are held back while a rebuild response is queued or in S4, and while
a completing rebuild item is in S3. With ``rsp_ready`` high a rebuild result
therefore finds the register empty at 32 lanes, where rebuilds complete at
least two cycles apart.

7 Registers
===========

The registers sit on the AHB-Lite slave on ``fabric_clk`` and are summarized
below. Fields, reset values and access rules are given in the Dumaguete-EC
Interface Specification, section 5.

===============  ============  ==========================================
Offset           Name          Function
===============  ============  ==========================================
0x000            ID            block identifier and ``LANES``
0x004            CTRL          configuration valid
0x008            STATUS        engine ready, core in reset
0x010            COEF_PAIR     failed data pair of the coefficient set
0x014, 0x018     COEF_LO/HI    rows (a, b) of the lower and higher channel
0x01C            COEF_LOAD     sends the coefficient set to the core
0x020            FT_CLEAR      clears the fault table
0x400 to 0x7FC   FAULT[0:255]  fault-table words, channel*32 + bank
===============  ============  ==========================================

The fault-table macro is the record of channel state. Each word holds the
failed flag, a fault cause and the rebuilt-line count. The 256-bit fault map on
the core side mirrors the failed flags. The macro is not reset. After a core
reset the fault-table unit reads all 256 words to rebuild the map.

A coefficient set takes effect only while no rebuild context is live. Until
then it is pending and no new REBUILD is admitted. The fault table has one port
on the core side. Firmware accesses and the engine's rebuilt-count increments
take turns when both wait, and an increment (a read, then a write in the next
cycle) is never split. Increments wait in a four-entry queue, which drains at
least one increment every three cycles while a rebuild occupies S0 for at
least seven cycles. FT_CLEAR holds the port for 256 cycles, and an increment
that finds the queue full during a clear is dropped. This is one of the
orders that a clear and an increment can take, since the count is being
cleared.

8 Resets
========

8.1 Reset scheme
----------------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each domain has a reset
synchronizer with two outputs. The asynchronous output asserts at once and
releases after two edges. It gates ``req_ready`` in the core domain, so that
no request is taken on the edge that starts a core reset, and has no other
use. The synchronous output is two plain flops sampling the pin, so it asserts
and releases on clock edges.
It is the synchronous reset of all other flops, because the ASAP7 scan flops
have no asynchronous reset and an asynchronous assertion would violate their
setup time. Each domain also passes the other domain's reset pin through a
synchronizer of its own to clear its half of the register crossing.

No port accepts a transfer while the logic behind it is in reset. The engine
is configured when the fabric's CTRL.CFG_VALID, synchronized to the core, is
1, a coefficient set has arrived since CFG_VALID last rose and since the core
reset, and the fault map has been rebuilt. ``req_ready`` stays low while the
engine is not configured, and requests already admitted complete normally. A
full-stripe write whose line 0 has been admitted completes once the engine is
configured again, since its lines 1 to 5 wait while ``req_ready`` is low. It
completes with the fault bits of its admission.

8.2 Core reset alone
--------------------

A core reset clears the pipeline, tracker, queues, credit counters, return
queue, response path, fault map and active coefficient set. Requests in flight
get no response. The controllers and the home agent's outstanding tags are
reset with the core (Dumaguete-EC Integration Notes, section 5).

The fabric side sees the core reset through its synchronizer within three
``fabric_clk`` edges and sets STATUS.CORE_IN_RESET. An AHB access that is
waiting on the crossing then completes with an ERROR response, and a new
access that needs the crossing gets ERROR at once. CTRL and the coefficient
registers keep their values.

After the release the engine accepts ``ch_credit`` and ``ch_ret_*`` from the
4th ``core_clk`` rising edge. It sends one ``ch_ret_credit`` pulse per
return-queue entry (two at 32 lanes, four at 64) on consecutive cycles
starting at the 8th edge, and the fault-table unit rebuilds the map from the
macro (at least 256 cycles). When the fabric side sees the core leave reset
with CFG_VALID at 1, it sends the coefficient registers as a new set.
``req_ready`` rises when the engine is configured.

8.3 Fabric reset alone
----------------------

A fabric reset returns the register file to its reset values, so CFG_VALID
and the coefficient registers are 0. The core sees the fabric reset through its
synchronizer within three ``core_clk`` edges and clears its half of the
crossing. A fault-table access that has already started on the core side
finishes, and its acknowledge is dropped. A clear that is under way runs to its
end. CFG_VALID at 0 makes the engine unconfigured, so ``req_ready`` falls and
the admitted requests complete with the fault map and the active set that the
core keeps. Firmware restores the coefficients and sets CFG_VALID, which sends
the set. The engine is configured again once that set has arrived in the core.
The fabric side's synchronizer of the core reset pin is not cleared by the
fabric reset, so the first transfer after the release sees the core's state.
``ahb_hreadyout`` stays 1 during the reset.

8.4 Both resets
---------------

When both resets are asserted together or overlap, both sides clear their
crossing state, the fault map is rebuilt from the macro, and the engine stays
unconfigured until firmware has set CFG_VALID again. Traffic therefore cannot
resume with failed channels shown as healthy or with a missing coefficient set.

8.5 Minimum reset length
------------------------

Each reset must stay low for at least 32 ns, alone or together with the other.
This is 16 ``fabric_clk`` cycles or about 38 ``core_clk`` cycles. The
derivation is listed below.

==========  ==========  ===================================================
Core reset  Fab. reset  Step
==========  ==========  ===================================================
2.50 ns     6.00 ns     own synchronizer asserts and every flop resets,
                        3 edges of its own clock
6.00 ns     2.50 ns     the other domain sees the pin through its
                        synchronizer, 3 edges of its clock
11.33 ns    11.33 ns    crossing round trip, the request toggle through the
                        core synchronizer (3 + 1 core edges) and the
                        acknowledge through the fabric synchronizer
                        (3 + 1 fabric edges)
6.66 ns     (none)      south credits and returns launched before the
                        controllers saw the reset, 8 core cycles
26.49 ns    19.83 ns    sum
32 ns       32 ns       minimum length
==========  ==========  ===================================================

The round trip is included so that a toggle launched just before the other side
sees the reset has crossed and been cleared before either side releases. The
eight-cycle term is the same bound that the credit start rule uses, and it
keeps all credits launched before the reset out of the restarted counters.
The core figure leaves a margin of 5.5 ns, more than two ``fabric_clk``
cycles, for the extra cycle of a metastable synchronizer and for skew between
the pins. The fabric reset uses the same figure so that one rule serves both
resets.

9 Performance
=============

9.1 Throughput
--------------

The engine processes one line every 64/``LANES`` cycles. At 32 lanes, the
design's width, this is one line every two cycles, or 64 bytes every two
cycles at 1.2 GHz = 38.4 GB/s. At 64 lanes it is one line per cycle
(76.8 GB/s).

In a stream of full-stripe writes, to one stripe again and again and then to
successive stripes, each line after line 0 is forwarded from the accumulator,
so the stream makes no stripe-buffer read and never stalls. At 64 lanes the
lines are not written back either. At 32 lanes each beat is written back,
since the item behind it is the other beat, and these writes meet no read.
The stream therefore runs at one line every 64/``LANES`` cycles when credits
are always available, which is 500 lines per 1,000 cycles at 32 lanes and
1,000 at 64 lanes. The data port carries six writes and the parity port two
per stripe.

The sign-off goal for this workload is 500 lines per 1,000 cycles at the
design's 32 lanes. The bench measures 501 (runs R36 and R41).

9.2 Rate limits
---------------

Other traffic is limited by the ports and by S0, which takes one item per
cycle. A line is one item at 64 lanes and two beats at 32 lanes, and a REBUILD
or SCRUB request is one item at either width. The upper bounds per operation
are listed below. The controllers' latency and the credits they grant can
lower them further.

=========================  ==========  ===========  ==========  ==========  ==========  ==========
Operation                  Data port   Parity port  S0 items    S0 items    Per 1,000   Per 1,000
                                                    (64 lanes)  (32 lanes)  (64 lanes)  (32 lanes)
=========================  ==========  ===========  ==========  ==========  ==========  ==========
WRITE (one stripe)         6           2            6           12          166         83
UPDATE, normal             2           4            4           8           250         125
UPDATE, reconstruct-write  5           2            6           12          166         83
REBUILD (any mode)         5 or 4      1 or 2       7           13          142         76
SCRUB                      6           2            9           17          111         58
=========================  ==========  ===========  ==========  ==========  ==========  ==========

At 64 lanes partial updates are limited to 250 per 1,000 cycles by the parity
port, which carries two reads and two writes for each update. At 32 lanes S0
limits them to 125, since each update brings four lines of two beats. Partial
updates to one stripe wait for each other's retirement, so their rate is also
set by the controllers' read latency.

A return that is not forwarded needs a stripe-buffer read and a write-back.
At 64 lanes this is a return whose slot's previous line is four or more items
ahead. Both accesses use all four stripe-buffer macros, so the single-port
macros limit such returns to 500 lines per 1,000 cycles.

At 32 lanes a return is not forwarded when any other line lies between it and
its slot's previous line, since the same beat of that line is then four or
more items ahead. The limit follows from the rules of section 5:

- A beat that enters S0 in cycle u reads its half's macros in S1 (cycle u + 1)
  and writes back in W (cycle u + 5). A beat 0 therefore cannot enter S0 four
  cycles after another beat 0 that writes back (section 5.4), and the same
  holds for beat 1.
- Beat 1 enters S0 in the cycle after its beat 0, so no two beats 0 enter in
  adjacent cycles.
- In any five consecutive cycles at most two beats 0 enter. Three would need
  the first, third and fifth cycle, and the first and fifth are four cycles
  apart.
- The sequence beat 0, beat 1, beat 0, beat 1, empty cycle meets every rule.

Interleaved returns are therefore limited to two lines in five cycles, 400
lines per 1,000 cycles at 32 lanes. The bench measured 388 to 398. At 64 lanes
the bench's interleaved returns, part of which are forwarded, measured 615 to
689 lines per 1,000 cycles. Rebuild returns are exempt at either width because
they use the context registers.

9.3 Rebuild latency
-------------------

The rebuild latency is counted from the cycle in which ``ch_ret_valid``
carries the last surviving line to the cycle in which ``rsp_valid`` presents
the rebuilt line. Its stages are listed below.

=====  ==================================  ==================================
Cycle  64 lanes                            32 lanes
=====  ==================================  ==================================
0      last surviving line on              last surviving line on
       ``ch_ret_*``, captured at the edge  ``ch_ret_*``, captured at the edge
1      return-queue entry, taken by S0     return-queue entry, beat 0 taken
                                           by S0
2      S1                                  beat 1 taken by S0, beat 0 in S1
3      S2                                  beat 1 in S1
4      S3, context register loaded         beat 1 in S2
5      S4, response port register loaded   beat 1 in S3, context register
                                           loaded
6      ``rsp_valid`` high with the         beat 1 in S4, response port
       rebuilt line                        register loaded
7      (none)                              ``rsp_valid`` high with the
                                           rebuilt line
=====  ==================================  ==================================

The nominal latency is six cycles at 64 lanes and seven at 32 lanes, where the
second beat of the last line adds one. Rebuild returns go first at S0 and
never stall, and rebuild responses go first into the response register. The
return queue is sized so that the worst case with ``rsp_ready`` held high is
nine cycles, the limit. The cases are listed below.

- At 64 lanes the four-entry queue holds at most three rebuild lines ahead of
  the last one, which add three cycles. The response register is loaded only
  while it is empty, so a response leaves at most every other cycle. When two
  rebuilds complete in consecutive cycles behind three queued lines, the
  second waits one more cycle and takes ten. This case is over the limit and
  is open at 64 lanes. The bench at 64 lanes measured at most seven.
- At 32 lanes the last line enters its entry in cycle 1, and the other entry
  holds at most one line. A rebuild line that became valid in cycle 0, while
  S0 was held by the second beat of a request line, takes S0 in cycles 1
  and 2, so the last line follows two cycles late and the latency is nine.
- At 32 lanes a second beat never stalls, so a return in the other entry
  whose first beat S0 took in cycle 0 takes S0 for its second beat in
  cycle 1, and the last line follows in cycles 2 and 3, which gives eight.
  An UPDATE seed's first beat waits for the old-data read in S1 as well as
  in S2 (section 5.4), so the seed's second beat never meets that read. A
  second beat needs a stripe-buffer read exactly when its first beat does.
  A beat 1 that writes back in S4 entered S0 in the cycle after its beat 0,
  unless it had itself stalled, and that beat 0 also wrote back and would
  have held the first beat one cycle earlier. A second beat could therefore
  stall behind a write-back only after an earlier such stall, so none
  occurs.

A k-induction proof (``formal/s0_interlocks.sby``) confirms this argument
at 32 lanes. It covers the tracker and the return queue as the core connects
them, with every other input free, the core reset free after the first cycle
and the contents of the slot fields free. It shows that no second beat of a
request or a return needs a stripe-buffer read while the item in S4 writes
back its beat, for the take and for the head advance, together with the
tracker's two assertions and twelve invariants that carry the argument (for
example, that the first beat of the line in S0 is in S1, and that a beat 1
which writes back in S4 follows a beat 0 that wrote back). At 64 lanes
``s0_beat`` is constant 0 and the conditions are constant false.

The bench measured at most nine at 32 lanes, reached in 15 of 98 random seeds.
If the second beat of an UPDATE seed stalled behind the old-data read of a
completing normal UPDATE in S2 in cycle 0, it would hold S0 ahead of a rebuild
line in the other entry. That line would take S0 in cycles 2 and 3, and the
latency would be ten. Because the seed's first beat waits while the read is in
S1, S0 takes the rebuild line in cycles 0 and 1 instead. The directed run
``rebuild_stall`` (``tests/run_rebuild_stall.sh``) builds this case, with the
UPDATE sent from three cycles before to three cycles after the completing
return and the rebuild's last two returns one to three idle cycles after that
return. It measures at most eight cycles.

10 Physical budgets
===================

10.1 Area and outline
---------------------

The RTL is frozen at commit 8092f71, and the outline is derived from the
synthesized netlist of that commit at 32 lanes. Yosys reports 84,130 cells,
seven of them macros, and a chip area of 21,589 um2, which includes the
macros at their Liberty area. The floorplan script sums the footprints of
the 84,123 standard cells to 12,140.7 um2. Scan insertion replaces each
``DFFHQNx1`` flip-flop (1.08 x 0.27 um, 0.2916 um2) outside the reset
synchronizers with an ``SDFHx1`` (1.35 x 0.27 um, 0.3645 um2), which is 1.25
times its area. The netlist holds 19,251 such flip-flops, and the swap raises
the standard-cell area by a factor of 1.1156. The macros are counted at their
LEF footprint. The outline is computed as listed below.

========================================  ================
Item                                      Area
========================================  ================
standard cells, 84,123, before scan       12,140.7 um2
scan flip-flops (factor 1.1156)           1,403.5 um2
six 64x256 macros, 33.25 x 46.80 um       9,336.6 um2
one 256x32 macro, 8.36 x 42.00 um         351.1 um2
total placed area                         23,231.9 um2
core at 52% utilization                   44,676.7 um2
core, 4:1 die less 2.16 um margins        429.786 x 103.950 um
die                                       434.106 x 108.270 um
========================================  ================

The core height is rounded to whole rows of 0.27 um (385 rows) and the width
to the site grid, which gives a core of 44,676.3 um2 and 52.00% utilization.
The die is 47,001 um2 at an aspect ratio of 4.009:1. This outline is fixed.
Later RTL changes keep it, and each needs a reason from a report, a review or
a failing test.

The macro row takes 46.8 um of the 103.95 um core height. The south band is
28.08 um tall (104 rows) and the north band 29.07 um (107 rows). Less the
2 um macro halo this leaves 26.1 um and 27.1 um, above the 14 um minimum. The
six wide macros take 199.5 um of the 429.8 um core width. At 32 lanes the
three pair channels are 24 um wide, 49.7 um lie between neighbouring pairs,
and the outer strips are 29.4 um wide (the west one holds the fault table, its
pin escape and 14 um of rows).

Hold repair at the macro inputs adds about five buffers per input, about 8,000
cells, on top of the synthesized count. At 32 lanes this gives about 92,100
cells against the sign-off ceiling of 104,000 cells, which leaves about 11,900
cells for timing repair. The 64-lane count of 105,448 is above the ceiling
before any repair. The cell count is reported before and after hold repair.

10.2 Pins
---------

The pin counts per edge are listed below. On the long edges the bytes of the
512-bit buses are pinned on M5 in their lanes' columns, 6.75 um wide, and the
command fields on M7 at the centre.

=======  ======================================  =====  ==========================================
Edge     Ports                                   Pins   Layer and pitch
=======  ======================================  =====  ==========================================
north    request 559, response 524               1,083  1,024 data pins on M5, 16 per column,
                                                        384 nm apart (8 M5 tracks), 59 command
                                                        pins on M7, 192 nm apart (3 M7 tracks)
south    data 555, parity 555, return 522,       1,641  1,536 data pins on M5, 24 per column,
         credits 9                                      240 nm apart (5 M5 tracks), 105 command
                                                        pins on M7, 192 nm apart
west     AHB-Lite 93, clocks, resets, scan 69    162    M4, at least 240 nm apart, below and
                                                        above the fault-table macro
=======  ======================================  =====  ==========================================

The south edge is the densest. With the M5 pitch of 48 nm it still leaves four
free tracks between neighbouring pins of one byte.

10.3 Port budgets
-----------------

Each port is registered at the boundary, except ``req_ready``, which is its
port register gated by the asynchronous core reset. The external delays take
part of each period, and the remainder covers the path inside the block, as
listed below.

=============  ========  ===============  ===========  ===============
Ports          Period    External delay   Uncertainty  Left in block
=============  ========  ===============  ===========  ===============
north          833 ps    415 ps           25 ps        393 ps
south          833 ps    330 ps           25 ps        478 ps
AHB-Lite       2,000 ps  900 ps           60 ps        1,040 ps
=============  ========  ===============  ===========  ===============

An input path spends the remainder on the wire from the pin to its port
register and the register's setup. An output path spends it on the clock's
insertion delay to the port register, its clock-to-output and the wire to the
pin. The port registers sit in the band beside their pins, so the wire is at
most about 25 um plus the spread of a byte lane.

The return-queue entries are the port registers of ``ch_ret_*``. The entry's
slot is also stored decoded (6 to 64) for the slot lookups, so
``ch_ret_slot`` passes a decoder in front of that register and its input path
spends part of the 478 ps in the decoder.

10.4 Macro paths and the accumulate loop
----------------------------------------

The figures below rest on the typical-only Liberty view of the macros and are
therefore estimates. The macros have a clock-to-output of 218 ps and a setup
and hold of 50 ps. A stripe-buffer read is captured by the macro at the end of
S1, and its data appear 218 ps into S2. This leaves 833 - 218 - 25 = 590 ps
for the wire to the operand register, the four-way operand select and the
register's setup. The write from the write-back register in W has a whole
cycle less the macro's 50 ps setup.

The accumulate loop holds two logic levels between flops (the 2:1 select and
the XOR), and the select is driven by registered match copies, so it closes
without a timing exception. The SLVT share is at most 32% of cells.

10.5 Power
----------

Static IR drop stays within 3% on each rail, with each SRAM macro taken as
4 mW (28 mW for the seven macros). The block is fed through its M9 straps.
The limit applies to sign-off's static analysis, which takes its currents
from the power at the activity of the testbench's sustained full-stripe
workload, at the typical corner, with each macro at 4 mW. That workload is
the block's specified operating point, and it is the only activity that
the testbench measures.

The flow's final report also prints a static drop, which is not this
check. It uses the flow's default switching activity for every net, the
slow corner's libraries (whose leakage is several times the typical
corner's) and the macros' own Liberty power. In release 1.3 (run R41) it
printed 4.45% on ``VDD`` (28.0 mV) and 4.68% on ``VSS`` (29.5 mV) at
176 mW, against sign-off's 1.47% and 1.36% at 99.9 mW; in release 1.1
(run R36), 4.11% and 4.06% at 176 mW, against 1.47% and 1.36% at 99.7 mW;
in release 1.0
(run R31), 4.23% and 4.36% at 183 mW, against 1.47% and 1.37% at
105.5 mW. The flow's figure
describes a block whose every net toggles at the default rate, above the
sustained workload's activity, and serves only as a bound on the grid.

11 Lane count
=============

``LANES`` is 32 or 64 and is chosen after the first synthesis as the value
whose cell count is nearest the 52,000-cell estimate. The first synthesis in
the project flow (OpenROAD-flow-scripts, ASAP7 slow-corner libraries, flat
synthesis with ``-noabc``) gave the counts listed below.

=====  ===========  ===========  ===================  ===========
LANES  Cells        Chip area    Standard-cell area   Flip-flops
=====  ===========  ===========  ===================  ===========
64     105,448      24,045 um2   14,596 um2           21,452
32     89,231       21,920 um2   12,471 um2           19,167
=====  ===========  ===========  ===================  ===========

Both counts exceed the 52,000-cell estimate. The count at 32 lanes is the
nearer, so ``LANES`` = 32 is the design's width. Halving the lanes saves only
16,217 cells, because most cells are in the 512-bit queues, the port registers
and the 64-slot tracker rather than in the lanes. The cell counts include the
seven macros, and Yosys's chip area includes them at their Liberty area of
9,448 um2. The area figures are before scan insertion, hold repair and timing
repair. The frozen RTL synthesizes to 84,130 cells (section 10.1). At 32 lanes the engine keeps
the rate of one line every 64/``LANES`` cycles, that is one line every two
cycles (section 9.1).

12 Verification
===============

The reference model computes each operation bit-exact, and the
self-checking testbench compares each response and each south command against
it. The bench reads ``LANES`` from the ID register. Its twelve runs are
selected by the ``test`` plusarg and are listed below.

==================  ==========================================================
Run                 Content
==================  ==========================================================
``workload``        full-stripe writes to one stripe, then successive stripes,
                    prints ``workload_lines_per_kcycle`` (at least one line
                    every 64/``LANES`` cycles, 500 at 32 lanes)
``rebuild``         rebuilds in every mode, interleaved returns at full
                    credit, coefficient reloads, rebuild responses held in
                    the response queue, all 64 slots live at once, four read
                    groups queued on the data port, prints the worst
                    ``rebuild_latency_cycles`` (at most 9)
``update``          partial updates lone and back to back, returns in every
                    order (A B A included), full-stripe writes with gaps
                    between lines
``degraded``        all fault patterns of up to three channels, followed by
                    scrub and rebuild, fault-word writes during requests
``backpressure``    ``rsp_ready`` held low, starved credits, mixed traffic
``core_reset``      core reset in mid-traffic with full queues, in each cycle
                    of a crossing and of a fault-table write, with
                    ``req_valid`` high, and a degraded request as the first
                    access after it
``fabric_reset``    fabric reset alone and followed by a core reset, in each
                    cycle of a crossing, first access after it
``registers``       all registers, error responses, fault-table access
                    during rebuild traffic
``credit_skew``     engine and controllers released up to four cycles apart
``random``          random mixed traffic, faults and resets
``model_cases``     the situations of the models' counterexamples: a REBUILD,
                    SCRUB or UPDATE right behind a WRITE of the same stripe,
                    full-stripe writes with gaps of one to five cycles
                    between lines, an UPDATE request zero to five cycles
                    after another UPDATE's last return, forwards from the
                    accumulator and the write-back register between the
                    returns of two interleaved updates, and a return that
                    meets its slot's write-back
==================  ==========================================================

The resets are tested at the minimum length, alone and together, from a random
start state. The ``registers`` run also takes a FAULT word's rebuilt count to
its saturation at 0xFFFF. Together the runs reach every line and branch of the
RTL, and the mutation check of the sign-off runs on every change.

Besides the bench, the project's own checks below cover what the sign-off
command does not measure. Each fails when it cannot run.

==========================  ====================================================
Check                       Content
==========================  ====================================================
four-state simulation       Icarus, no control output unknown after reset
scan shift simulation       the gate netlist of a database with ``scan_en`` at 1,
                            a random pattern of two chain lengths into all 32
                            chains at once, every bit checked at ``scan_out``
                            after exactly the chain's length, with the chain's
                            inversions
layout checks               4:1 outline, 52% utilization at the floorplan, SLVT
                            share at most 32% of cells, ``core_clk`` insertion
                            delay and skew (section 2.3) at each corner
floorplan and scan check    macro row and orientations, keep-outs, pin edges,
                            routing layers, chains traced from port to port
directed runs               ``rebuild_stall`` on the bench; ``coef_pending``,
                            ``cfg_valid_load``, ``ahb_reset`` and
                            ``stripe_match`` on benches of their own, each with
                            a deliberate fault under which it must fail;
                            ``stripe_match`` holds one stripe's slot live and
                            checks rule 2 of section 4.2 against stripes that
                            differ from it in one address bit, for each of the
                            32 bits
==========================  ====================================================

13 As built
===========

The figures of this section come from run R41, the release run of
release 1.3: one ``make signoff`` from a clean checkout of commit e244e0f
with an empty ``build/``, whose record lists the run in full. They are read
from its final layout, the floorplan and scan check, the layout checks
(``flow/scripts/layout_checks.py``) and sign-off. Figures that rest on the
SRAM macros' typical-only views or on their assumed 4 mW are estimates.

Release 1.3 lays out the RTL that this specification describes. Its RTL is
release 1.2's (section 13.5) with the second-beat interlocks taken out in
the RTL itself and three changes: every REBUILD waits while a coefficient
set is pending (section 4.2), the engine is configured only by a set that
has arrived since CFG_VALID last rose (section 8.1), and the AHB-Lite slave
holds ``ahb_hreadyout`` high in a fabric reset and answers a crossing
access taken at the first edge after it (section 8.3). Its floorplan, clock
tree and flow are those of release 1.1 (run R36, commit 6079fc3), whose
figures are given where they help; release 1.0 (run R31, commit 6d3c898)
had the same floorplan and the flow's clock-tree builder.

13.1 Floorplan
--------------

The macro row is built as planned in sections 2.2 and 10.1. The macros'
outlines in the final layout are listed below, in um; the six 64x256 macros
span y = 30.240 to 77.040.

==============================  ======  ===================  =================
Macro                           Orient  x                    gap to the west
==============================  ======  ===================  =================
``u_fault_table/u_sram``        MY      2.160 to 10.520      0 (core edge)
``u_sb_p_lo``                   MY      31.536 to 64.786     21.016 (rows)
``u_sb_p_hi``                   R0      88.776 to 122.026    23.990 (channel)
``u_odb_lo``                    MY      171.774 to 205.024   49.748
``u_odb_hi``                    R0      229.068 to 262.318   24.044 (channel)
``u_sb_q_lo``                   MY      312.066 to 345.316   49.748
``u_sb_q_hi``                   R0      369.306 to 402.556   23.990 (channel)
==============================  ======  ===================  =================

The fault-table macro spans y = 32.400 to 74.400. The derived sizes against
the plan are listed below.

==================================  ===============  ==========================
Item                                Plan             As built
==================================  ===============  ==========================
pair channels                       24 um            23.990, 24.044, 23.990 um
between neighbouring pairs          49.7 um          49.748 um
fault table to the P pair           at least 14 um   21.016 um (rows, halo and
                                    of rows          pin escape)
east strip                          29.4 um          29.390 um
rows below and above the macros     26.1, 27.1 um    26.08, 27.07 um
utilization at the floorplan        52%              52.00% (R36 51.78%)
utilization of the final layout     (none)           55.31% (15,023.1 um2 of
                                                     cells, 9,687.7 um2 of
                                                     macros over 44,676.3 um2;
                                                     R36 55.15%, R31 56.38%)
standard cells                      about 92,100     94,216 (and 147,653 tap,
                                                     fill and decap cells;
                                                     R36 93,403, R31 99,118)
SLVT share of cells                 at most 32%      3.22% (3,036 cells; R36
                                                     3.37%, R31 5.27%)
==================================  ===============  ==========================

Sign-off counts 77,293 cells without buffers and ties against its bound of
156,000 (104,000 planned). The final count is 2,116 cells above the estimate
of section 10.1. It holds the clock trees' 2,451 cells (13.2) and 4,074 hold
buffers; R36 had 2,431 clock-tree cells and 4,366 hold buffers, and R31
4,797 and 8,177.

13.2 Clock tree
---------------

The budget below holds the tree of section 2.3 to the targets at the slow
corner. The clock-tree stage is judged with placement parasitics, and R31
lost 23.1 ps of latest arrival and 28.7 ps of skew between its clock-tree
stage (484.5 ps, 97.7 ps) and its extracted final layout (507.6 ps,
126.4 ps). The stage's budget carries that loss: at most 376.9 ps to the
latest register and 31.3 ps of spread. Each part's budget is taken from
the measured figures in the last two columns (R31's final layout, and the
latest register of trial T6, the structure of section 2.3 at the stage
with placement parasitics). Delays are late, with the SDC's derates, and
each includes the wire to the next cell.

================================  ==========  ===============  ===========
Part                              Budget      R31, final       T6, stage
================================  ==========  ===============  ===========
pin, trunk and root               126 ps      125.8 ps         141.5 ps
two band levels and the tap       125 ps      72.1 ps (three   127.3 ps
                                              levels)
two local levels                  80 ps       \-               82.5 ps
leaf driver and leaf wire         40 ps       27.9 ps (gate)   39.7 ps
latest register                   371 ps      507.6 ps         390.6 ps
spread, latest less earliest      31 ps       126.4 ps         36.5 ps
================================  ==========  ===============  ===========

R31's gated registers had a subtree of 92.8 to 132.1 ps below their gate
and 51.1 to 149.7 ps of the builder's delay buffers above it; the tree of
section 2.3 has neither. T6 missed the stage's budget by 13.7 ps, and the
loss of this tree turned out unlike R31's. Run R33 built the tree of
trial T8 (390.4 ps latest, 28.9 ps spread at the stage) and carried it to
the extracted final layout, where its latest register arrived at 379.2 ps
and its spread was 43.4 ps: the estimate of the clock-tree stage, which
takes every clock wire as M5, overstates the trunk and band wires
(127.7 ps from the pin to the root's output on the final layout, 141.4 ps
at the stage), while the spread grows by 14.5 ps. The stage's budget for
this tree is therefore 411 ps latest and 45 ps spread, with R33's loss
carried, and T8 is inside it. R36 and R41 build the same tree, and R36's
final layout differs from R33's by the ECO stage's edits. R36's latest and
earliest register split as listed below, in ps, on its final layout; the
split was not taken again in R41, whose latest and earliest register
arrive at 370.4 and 333.0 ps.

================================  ===============  ===============
Part                              Latest           Earliest
================================  ===============  ===============
pin, trunk and root               127.0            127.0
two band levels and the tap       120.6            108.2
two local levels                  85.6             70.7
leaf driver and leaf wire         45.1 (gate)      29.3 (buffer)
arrival                           378.1            335.2
================================  ===============  ===============

``core_clk`` enters at x = 0.096, y = 28.188 um on M4. Every register's
clock passes nine cells from the pin: the buffer at the pin, the trunk's
repeaters and the root, two band levels and a tap, two local levels and its
leaf driver, which is a copy of its clock gate or a leaf buffer
(section 2.3). The clock trees' cells in the final layout are, as
``flow/scripts/clock_tail.py`` counts them: 1,524 clock gates (the 136 of
the RTL and 1,388 copies), 905 SLVT buffers (423 ``BUFx12f``, 288 ``BUFx8``,
156 ``BUFx10`` and 38 ``BUFx16f``), the seven SRAM clock buffers (LVT
``BUFx12f``) and the 15 dummy loads of ``fabric_clk``'s tree: 2,451 cells,
against R36's 2,431 and R31's 4,797 (3,347 buffers, 1,307 dummy loads, 136
gates and seven SRAM clock buffers). The arrivals at the register clock
pins, with the SDC's derates on the extracted final layout, are listed
below in ps.

==============  ======  ========  =====  ======  =====  ===========  ===========
Clock           Corner  Earliest  Mean   Latest  Skew   SRAM mean    Worst clock
                                                                     pin slew
==============  ======  ========  =====  ======  =====  ===========  ===========
``core_clk``    SS      333.0     348.5  370.4   37.4   284.5        55.0
``core_clk``    FF      234.0     246.0  265.0   31.1   205.1        30.5
``fabric_clk``  SS      74.1      78.1   81.8    7.7    \-           \-
``fabric_clk``  FF      45.5      50.0   54.1    8.6    \-           \-
==============  ======  ========  =====  ======  =====  ===========  ===========

The tree meets both targets of section 2.3 at the slow corner: the latest
arrival is 29.6 ps under 400 ps, and the skew 22.6 ps under 60 ps (R36:
378.1 and 42.9 ps; R31: 507.6 and 126.4 ps). The first and the 99th
percentile of the register arrivals at the slow corner lie at 335.3 and
363.7 ps (28.4 ps apart; R36 32.4 ps, R31 80.1 ps). The latest percent of
the registers (191, from 363.7 ps) lie behind 31 leaf drivers, most of them
copies of the tracker slots' field gates east of the old-data pair (x = 266
to 308 um, y = 55 to 90 um) and gates of the egress entries' data groups
at x = 317 to 324 um; the latest is a copy of the field gate of tracker
slot 9. The earliest percent (333.0 to 335.3 ps) are 112 ungated registers
and clusters of the egress entries' first data groups in the north-west
and of the multiplier array's P products. The figures of this paragraph are
printed by ``flow/scripts/clock_tail.py`` from the layout checks' table of
clock pins. The SRAMs are clocked 64.0 ps ahead of the registers' mean at
the slow corner and 40.9 ps at the fast corner (R36 64.8 and 41.6 ps, R31
44.3 and 26.5 ps), a lead that the tree does not bound (Dumaguete-EC Design
Review, finding C6); setup and hold on the macros' paths pass at every
corner. The worst register clock pin at the typical corner is 38.7 ps
against sign-off's 60 ps.

13.3 Power grid
---------------

The grid is built on the layers listed below (section 2.2, and
``flow/scripts/pdn.tcl``), with ``VDD`` and ``VSS`` stripes in pairs on each
strap and mesh layer; the pitch is that of one pair.

=====  ===================================  ==========  =========  ========
Layer  Use                                  Direction   Width      Pitch
=====  ===================================  ==========  =========  ========
M1     rails along the rows                 horizontal  0.018 um   0.54 um
M2     rails over the M1 rails              horizontal  0.018 um   0.54 um
M5     straps that join the rails           vertical    0.12 um    5.4 um
M8     mesh                                 horizontal  1.6 um     10.8 um
M9     mesh and the block's supply pins     vertical    1.6 um     21.6 um
=====  ===================================  ==========  =========  ========

Each net has 20 M9 stripes, which are its supply pins (Dumaguete-EC
Integration Notes, section 10.1).

The M5 straps reach the M8 mesh through stacked vias of 8 rows of cuts.
The static IR drop at the sustained workload is 1.47% on ``VDD`` (10.3 mV)
and 1.36% on ``VSS`` (9.55 mV), both at the fault table's SRAM, against 3%
per rail; the block's power is 99.9 mW (R36: the same drops at 99.7 mW;
R31: 1.47% and 1.37% at 105.5 mW). Both are estimates (section 10.5).

13.4 Timing margins
-------------------

The margins that sign-off measured on the final layout are listed below.

==================================  ===============  ===============================
Item                                Limit            As built
==================================  ===============  ===============================
setup, ``func``                     0 ps             +6.3 ps SS, +122.2 TT, +185.4 FF
hold, ``func``                      0 ps             +6.1 ps FF, +14.5 SS, +13.1 TT
port-register skew, ``core_clk``    41.65 ps         14.6 ps SS, 12.6 TT, 11.3 FF
signal slew                         320 ps           276.6 ps SS, 277.7 TT, 292.9 FF
output capacitance                  23.04 fF         15.16 fF FF
clock-pin slew at TT                60 ps            38.7 ps
==================================  ===============  ===============================

Release 1.1 (R36) had +5.3 ps of setup at SS and +2.0 ps of hold at FF,
16.4 ps of port-register skew at SS and 46.2 ps of clock-pin slew at TT;
release 1.0 (R31) +4.7 ps, +5.4 ps, 35.5 ps and 38.2 ps. Both timing
margins are thin: the ECO stage repairs hold to 8 ps and setup to 5 ps
before its reroute, and the reroute moves them by a few ps.

13.5 Release 1.2 ECO
--------------------

Release 1.2 is release 1.1's layout with a metal-only ECO that takes out
the second-beat interlocks (section 9.3). The edit script
(``eco/s0_interlocks.tcl``) finds the cells from the registers
``s4_writes_back``, ``s4_beat``, the beat register and the held seed and
request, and moves the four input pins listed below. Every one of them
makes the cell compute release 1.1's function with ``s4_writes_back &
first_beat`` in the S0 decision, which is the patched RTL.

==========  ======  ===  ===============================  =====================
Cell        Type    Pin  Term it read                     Net it reads now
==========  ======  ===  ===============================  =====================
_076647_    OR3     C    ``s0_beat & lock_seed``          ``s0_beat``
_090839_    AOI22   B1   head-advance stall of a second   its pin B2's
                         beat                             (``s0_beat &
                                                          lock_request``)
_104783_    OR3     C    return interlock                 its pin A's
                                                          (``first_beat``)
_134664_    NOR2    B    return interlock                 its pin A's
                                                          (``first_beat``)
==========  ======  ===  ===============================  =====================

No cell is added, removed, resized or moved. The four nets that gained a
pin are routed anew (62.6 um of wire in all), and the two nets left with
their driver alone lose their wires. The detailed route runs in a copy of
the block that keeps every cell and, fixed, the wires of the 3,734 nets
that reach within 5 um of a 25.39 x 16.84 um window around the four nets.
The ECO leaves 26 cells without function in place: the ``OR5`` and the
``AND3`` of the removed terms and the three 6-bit slot comparators of the
removed ``locked_read``. In run R38, the release run of release 1.2 on a
database rebuilt from a clean checkout, the ECO's layout signed off with
release 1.1's figures (as in run R37 on R36's database): the same setup and
hold slack, clock tree, port-register skew, slews, cells and IR drop, 13 um
less wire and 8 fewer vias, and 0.001 mW more power.
Release 1.3 is a new layout of the RTL without the interlocks, so it has
neither these edits nor the 26 cells.
