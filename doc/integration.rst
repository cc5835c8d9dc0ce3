===============================
Dumaguete-EC Integration Notes
===============================

1 Placement and views
=====================

``dumaguete_ec`` is placed between the mesh-stop row to the north and the
controller row to the south. The request and response ports face the home
agent, the channel ports face the controllers they abut, and the AHB-Lite
port, clocks, resets and scan ports are on the west short edge. At 32 lanes
bytes j and j + 32 of each 512-bit port are pinned side by side, so the home
agent's and the controllers' byte wiring must follow that order (Dumaguete-EC
Specification, section 2.2). The block is
delivered as GDS, LEF, a netlist, SDC by mode, and Liberty models for each
corner. Its signals use M1 to M7, and M8 and M9 carry power only.

2 Clocks
========

The clocks that the chip must supply are listed below.

==============  ==========  =================================================
Clock           Frequency   Source and relation
==============  ==========  =================================================
``core_clk``    1,200 MHz   the controllers' half-rate clock, the same clock
                            as the controllers and the home agent's port
                            logic
``fabric_clk``  500 MHz     the fabric clock, asynchronous to ``core_clk``
both            100 MHz     tester clock in scan shift
==============  ==========  =================================================

The north and south ports are synchronous to ``core_clk``. Their external
delays are 415 ps (north) and 330 ps (south) of the 833 ps period, and the
partner logic must meet them with its own clock tree. The AHB-Lite port has
900 ps of the 2 ns ``fabric_clk`` period. No phase relation between the two
functional clocks is assumed.

3 Memory controllers
====================

The engine relies on the controllers for the rules listed below. The cycle
rules are given in the Dumaguete-EC Interface Specification, section 3.

- Commands for one channel and address are executed in the order received,
  so a read after a write returns the written line.
- Each controller grants as many command credits as its queue has entries,
  which must be between 2 and 15. A partial update reserves a read and a write
  credit on one channel at once, so a single entry would never admit it.
- One credit is returned by a ``ch_credit`` pulse when a command leaves the
  queue. A controller holds the data of each read that it has taken from the
  queue until it has a return credit.
- The engine grants two return credits at 32 lanes and four at 64, one per
  return-queue entry. A controller counts each ``ch_ret_credit`` pulse as one
  credit and sends a return only while it holds one.
- Every read gets exactly one return, carrying the channel and slot of the
  read.
- After a core reset no ``ch_credit`` pulse is sent before the 8th
  ``core_clk`` edge, and ``ch_ret_credit`` is counted from the 4th edge. The
  engine announces its two return credits (four at 64 lanes) on consecutive
  cycles from the 8th edge.

4 Home agent
============

The home agent presents requests on the valid/ready request port and takes
responses on the response port. A full-stripe write is six consecutive WRITE
transfers with no other request between them. Responses return the request's
tag and come out of request order, with rebuild responses first. The engine
does not check tags, so the home agent keeps a tag unique among its
outstanding requests when it needs to tell their responses apart.

5 Core reset
============

``core_rst_n`` resets the whole memory-side path. The controllers' port state
(command queues, credits and returns) and the home agent's outstanding tags
for this engine must be reset with it. Requests in flight at the reset get no
response, and their writes may be partly done. A stripe whose write was cut
can hold data and parity that disagree until it is written again, and a scrub
reports it as MISMATCH. Reissuing such requests is left to the home agent.

Both resets are asserted asynchronously and must stay low for at least 32 ns,
alone or together. They can be asserted in any order and at any time. The
derivation is given in the Dumaguete-EC Specification, section 8.5.

6 Firmware sequences
====================

6.1 After power-up
------------------

The fault-table macro holds unknown values after power-up. Firmware brings the
engine up in the following order:

1. Release both resets after at least 32 ns, and start the first AHB-Lite
   transfer no earlier than the 4th ``fabric_clk`` edge after the release.
2. Write FT_CLEAR and wait for the access to end.
3. Write FAULT[n] with FAILED set for each failed channel and bank.
4. Write COEF_PAIR, COEF_LO and COEF_HI with the rows of the failed data pair
   (Dumaguete-EC Specification, section 3.4). Without a failed pair any pair
   may be loaded.
5. Set CTRL.CFG_VALID, which sends the coefficient set to the core.
6. Wait until STATUS.ENGINE_READY reads 1. ``req_ready`` can rise from then
   on.

6.2 After a core reset alone
----------------------------

The fault table and the fabric registers keep their values. The engine
rebuilds its fault map from the table, and the fabric side sends the
coefficient set again when it sees the core leave reset with CFG_VALID at 1.
STATUS.ENGINE_READY then rises without firmware action. When the fault state
must change before traffic resumes, firmware clears CFG_VALID before the core
reset is asserted or while STATUS.CORE_IN_RESET is 1, writes the FAULT words
after the core has left reset, and then sets CFG_VALID again.

6.3 After a fabric reset alone
------------------------------

CTRL and the coefficient registers return to 0, so the engine stops taking
requests while the requests already admitted complete. The fault table is
kept. Firmware writes COEF_PAIR, COEF_LO and COEF_HI, sets CFG_VALID and waits
for STATUS.ENGINE_READY.

6.4 After both resets
---------------------

The fault table is kept, and the sequence of section 6.3 applies. FT_CLEAR is
needed only after power-up.

7 Scan
======

The block has full scan in 32 chains. Chain 0 is on ``fabric_clk`` and chains
1 to 31 are on ``core_clk``, with ``scan_in[k]`` and ``scan_out[k]`` as the
ends of chain k. The chains are stitched by location after placement, and
their lengths are reported with the netlist. The scan flops have only an
inverted output, so a chain can invert between its ends, as the netlist shows.
The reset synchronizer flops are not in the chains.

The test modes are listed below.

=======  ===========  ===================  ======================================
Mode     ``scan_en``  Clocks               Use
=======  ===========  ===================  ======================================
func     0            1,200 MHz, 500 MHz   operation and scan capture
shift    1            100 MHz each         shifting the chains
=======  ===========  ===================  ======================================

``scan_en`` also drives the ``SE`` pin of each clock gate, so each gated
register is clocked during shift. Both reset pins are held high during shift
and capture.

8 Power
=======

The block is fed through its M9 straps, and its grid is analysed with the
straps as ideal supplies. Static IR drop inside the block stays within 3% per
rail, with each SRAM macro taken as 4 mW and the standard cells at the
activity of the sustained workload. The bump pattern and the chip grid above
the M9 straps are the integrator's. Their drop adds to the block's own share,
which sign-off reports, so the chip budget must leave room for both.
