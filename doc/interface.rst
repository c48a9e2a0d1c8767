======================
Ingot-RTMR interface
======================

This document gives every port of ``ingot_rtmr``, the formats on them, the ring
registers and the behaviour that you can observe at the ports. The formats of
codewords, flits, interleave blocks, the marker and the preamble are defined in
*Ingot-RTMR specification*, Formats, and are used here without repeating them.

The top module has one parameter, INTERLEAVE_DEPTH (D), default 32, with 48
also legal. The figures below are for D = 32, where a block is 16 flits in 272
fiber words.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 11 53

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - 1.0625 GHz, from the SerDes transmit PLL, east edge
   * - pclk
     - in
     - 1
     -
     - 1.0 GHz, from the host PHY, west edge
   * - ring_clk
     - in
     - 1
     -
     - 100 MHz, register ring, north edge
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz, used in shift mode only
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - pclk_rst_n
     - in
     - 1
     - async
     - pclk domain reset, active low
   * - ring_rst_n
     - in
     - 1
     - async
     - ring domain reset, active low
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk in all three clock muxes and opens every clock gate
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs, unconnected in the RTL and gated by scan_mode once the
       chains are stitched
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, tied low in the RTL and gated by scan_mode once the
       chains are stitched, so low in functional mode
   * - pipe_rx_data
     - in
     - 128
     - pclk
     - lane L on bits [32L+31:32L], byte j on bits [8j+7:8j]
   * - pipe_rx_valid
     - in
     - 1
     - pclk
     - RxDataValid, common to all lanes (low one cycle in 65)
   * - pipe_rx_start_block
     - in
     - 1
     - pclk
     - first cycle of a 128b/130b block
   * - pipe_rx_sync_header
     - in
     - 2
     - pclk
     - block header, valid with start_block: 2'b10 data, 2'b01 ordered set
   * - pipe_rx_elec_idle
     - in
     - 1
     - async
     - RxElecIdle, host receive side in electrical idle (L1)
   * - pipe_tx_data
     - out
     - 128
     - pclk
     - as pipe_rx_data
   * - pipe_tx_valid
     - out
     - 1
     - pclk
     - TxDataValid
   * - pipe_tx_start_block
     - out
     - 1
     - pclk
     - first cycle of a block
   * - pipe_tx_sync_header
     - out
     - 2
     - pclk
     - block header, valid with start_block
   * - pipe_tx_elec_idle
     - out
     - 1
     - pclk
     - TxElecIdle
   * - fiber_rx_data
     - in
     - 128
     - core_clk
     - one fiber word per cycle while fiber_rx_valid is high
   * - fiber_rx_valid
     - in
     - 1
     - core_clk
     - far SerDes has lock
   * - fiber_tx_data
     - out
     - 128
     - core_clk
     - one fiber word per cycle while fiber_tx_valid is high
   * - fiber_tx_valid
     - out
     - 1
     - core_clk
     - H2F link active
   * - ring_in_data
     - in
     - 32
     - ring_clk
     - ring word in
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring word valid
   * - ring_out_data
     - out
     - 32
     - ring_clk
     - ring word out
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - ring word valid
   * - ring_node_id
     - in
     - 3
     - static
     - node number on the ring (strap)

Every output except scan_out is driven from a flop.

Host side (PIPE subset)
=======================

Only the data path of PIPE is used. The PHY deskews the four lanes, so one
start_block and one sync_header serve all of them.

Receive
-------

A block starts in a cycle with pipe_rx_valid and pipe_rx_start_block both
high, and its header is pipe_rx_sync_header in that cycle. A data block
(2'b10) is four valid cycles, one word each. An ordered set block (2'b01, SKP
or any other) is dropped whole, whatever its length (2 to 6 valid cycles).
Cycles with pipe_rx_valid low carry nothing and do not count towards a block.

Inside a flit, at most one ordered set block (2 to 6 valid cycles) may stand
between two data blocks. A PCIe data stream meets this, because it carries at
most one SKP ordered set between two data blocks. If your PHY sends two
ordered set blocks in a row inside a flit, that flit can leave on the fiber
with shifted or missing words and with its parity computed over them, so the
far end's decoder does not flag it. The next flit is framed correctly. Release
1.0 sets no EVENTS bit for such a flit. Release 1.1 sends the flit in exactly
the same way and sets EVENTS bit 3 (see Ordered sets in a row).

The first data word taken after pclk reset release, or after
pipe_rx_elec_idle falls, is word 0 of a flit, and each following group of 16
data words is the next flit. A flit whose word 0 bits [15:0] are zero is an
idle flit. PIPE RX words are ignored while pclk_rst_n or core_rst_n is active.

After pclk_rst_n rises, PIPE RX words are taken from the third pclk edge, or
from the fourth when the rise falls in the capture window of the first edge.
Your PHY must start its first flit at the fourth pclk edge after the rise or
later. A flit whose word 0 comes earlier loses that word, framing then starts
at the next data block, and every later flit leaves misframed, with its parity
computed over the shifted words.

Your PIPE framing runs on through a core reset alone, and the block keeps its
own framing in step with it. Writing resumes with the first flit whose word 0
comes at the fifth pclk edge after core_rst_n rises or later. At some phases
of the clocks an earlier flit is written too, but a flit whose word 0 comes
before the fifth edge can be lost whole.

PIPE cannot be stalled, so your host must send no data flit after
pipe_rx_elec_idle falls until the first slot that can carry it. A link that is
still stopping must first send its last block, go idle and start again. The
first slot then comes at most 284 ns after the fall in release 1.3 and at most
419 ns after it in release 2.2, with PREAMBLE_LEN up to 294 (438 in release
2.2). Data flits sent earlier overflow the RX FIFO (EVENTS bit 1). A PCIe
link leaving L1 trains for longer than this.

A flit left incomplete when the host enters electrical idle is discarded if
fewer than 12 of its words have reached the block once electrical idle has
been seen for 7 core_clk cycles. Otherwise it leaves on the fiber with zero
words in place of its missing words. This also happens to a flit with fewer
words when pipe_rx_elec_idle falls again before those 7 cycles have passed.

A pclk reset flushes the RX FIFO. A flit that was already leaving for the
fiber when its remaining words were flushed is completed with zero words, so
the far host receives it with its header and zeroes in place of the lost
words. The flits behind it in the FIFO are lost.

pipe_rx_elec_idle is asynchronous and is synchronized inside the block. Its
rise starts H2F L1 entry and its fall starts H2F L1 exit.

Ordered sets in a row (release 1.1)
-----------------------------------

Release 1.1 reports a break of the receive rule above in EVENTS bit 3. The
block judges each block start one pclk cycle after your PHY presents it, when
the PIPE input register holds it. It keeps two things for this:

- the flit count, the number of data words received in the current flit
  (0 to 15). Every valid cycle of a data block counts, whether the flit is
  later kept or dropped as an idle flit. A flit is open while the count is 1
  to 15.
- the row, set when the last block start was an ordered set block (header
  2'b01) and cleared by any other block start, data (2'b10) or invalid (2'b00
  or 2'b11).

An ordered set block start sets EVENTS bit 3 when the row is set and a flit is
open. The second ordered set block of a pair therefore sets it, and each
further one in the same row raises the event again. A block's length (2 to 6
valid cycles) and the cycles with pipe_rx_valid low inside it do not matter.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Block starts (D data, O ordered set, X invalid header)
     - Events for bit 3
   * - D O O D, inside a flit
     - one, at the second O
   * - D O O O D, inside a flit
     - two, at the second and the third O
   * - D O D O D or D O X O D, inside a flit
     - none, because the D or X ends the row
   * - O O after word 15 of a flit and before word 0 of the next (count 0)
     - none
   * - D O, electrical idle, O O D
     - none, because the count is 0 after the idle
   * - after pclk reset release or the end of electrical idle, O O
     - none until a data word has opened a flit

pclk_rst_n clears the flit count and the row. pipe_rx_elec_idle passes a
two-flop synchronizer on pclk, and at the end of every pclk cycle in which its
output is high the row is cleared. The flit count is cleared too, until such a
cycle takes a data word. From releases 1.3 and 2.2 the first data block start
judged while the output is high is word 0 of a new flit, and the count then
runs on as it does once the output has fallen, so a flit that your PHY starts
at the first pclk edge after pipe_rx_elec_idle falls is framed correctly. An
ordered set block start judged in such a cycle is judged on the state before
it and is not remembered. After pclk reset release or electrical idle, no flit
is open and no ordered set block follows another until a data block has been
taken, so no event can arise until data flows again.

The flit itself is handled as in release 1.0, so bit 3 tells you that the rule
was broken, not that the flit was damaged. The words of a flit with a pair in
it may still all arrive in time, and that flit then leaves exact.

Transmit
--------

The block sends data blocks (pipe_tx_sync_header 2'b10, four words) and drops
pipe_tx_valid for one cycle in every 65. This pattern restarts when
pipe_tx_elec_idle falls, and the first drop comes after 64 valid cycles. A SKP
ordered set (2'b01) is inserted at the first flit boundary after 370 data
blocks. The count of data blocks runs on through electrical idle and restarts
only at a SKP or a pclk reset. Each lane of the SKP carries 0x99 bytes and
ends with E1 00 00 00. Its length follows the TX FIFO level.

.. list-table::
   :header-rows: 1

   * - TX FIFO level
     - SKP length
   * - 40 or more at any time since the previous SKP, or now
     - 3 cycles (12 bytes a lane)
   * - 8 or less now, and not 40 or more since the previous SKP
     - 5 cycles (20 bytes a lane)
   * - otherwise
     - 4 cycles (16 bytes a lane)

At each flit boundary a data flit is sent when 8 of its words are visible in
the TX FIFO with word 0 at the head. Otherwise an all-zero idle flit (16
words, four data blocks) is sent. Flits leave in the order the deinterleaver
delivers them. Idle flits received on the fiber, flits of blocks that are not
locked and flits held after a missing marker never reach PIPE.

Delivery is held from the flit boundary after a block's pair 0 is found
uncorrectable (marker missing). Later blocks stay held until a block's pair 0
is correctable, a hunt finds the marker, or a new preamble lock is taken. When
pair 0 alone is uncorrectable from noise, one block of flits (16) is lost.
After a slip of the far stream by one word, the flits that leave before the
first pair-0 answer (the first 3 of the block) reach PIPE out of step, and
nothing more is delivered until alignment is found again. See *Ingot-RTMR
specification*, Marker check.

pipe_tx_elec_idle is high after pclk reset. It falls once the TX side sees
the F2H path active, which is when the F2H link locks, or after a pclk reset
during a hunt that followed a loss of alignment with fiber_rx_valid high. The
TX side then sends idle flits until data arrives. After lock falls it
stays low until the deinterleaver and the decoder are empty, and it rises at
the first flit boundary after that with no word visible in the TX FIFO. Every
complete block received before fiber_rx_valid fell therefore reaches PIPE
first. A loss of alignment while fiber_rx_valid stays high keeps the path busy,
so the TX side sends idle flits through the hunt and does not enter
electrical idle.

Fiber side
==========

Each direction carries one 128-bit word per core_clk cycle while its valid is
high. The words are, in order:

1. N preamble words (N = PREAMBLE_LEN, at least 32), each with PREAMBLE_SYNC
   in bits [63:0] and four copies of the remaining count in bits [127:64].
2. Interleave blocks of 17·D/2 words, back to back, in position-major order,
   each with the marker on the parity word of flit 0.

Every flit slot of a block holds a data flit or an all-zero idle flit. The
fiber ports carry no sideband, and the block does no rate matching on the
fiber side because the link is frequency-locked to core_clk.

fiber_tx_valid rises with the first preamble word of an H2F link start (core
reset release with the host active, or L1 exit) and stays high while the link
runs. Word 0 of block 0 follows the last preamble word in the next cycle, and
the first flit taken from PIPE is in block 0. A link start sends at least one
block. On L1 entry the block in progress is completed, its empty slots
carrying idle flits, and fiber_tx_valid falls after its last word.
fiber_tx_data is zero while fiber_tx_valid is low.

fiber_rx words are taken only while fiber_rx_valid is high and core_rst_n is
inactive. After core_rst_n rises they are taken from the third core_clk edge,
or from the fourth when the rise falls in the capture window of the first
edge. The preamble search counts its 272 valid words from the first word
taken after core reset release or after fiber_rx_valid rises. A fall of
fiber_rx_valid at any word discards the partial block.
Complete blocks already received are still delivered. The interleave spreads
a burst of up to 128 bytes (8 consecutive fiber words) so that no codeword
takes more than four errors from it.

Ring node
=========

Frame
-----

A frame is two valid words in consecutive ring_clk cycles, a header and a data
word. A header is the first valid word after an idle cycle or after the data
word of the previous frame, so frames may follow each other with no gap. A
header followed by an idle cycle ends its frame, and the next valid word is a
new header.

After ring_rst_n rises, ring input words are taken from the third ring_clk
edge, or from the fourth when the rise falls in the capture window of the
first edge. A frame must not start before the fourth edge. Words at the
earlier edges are dropped, and a frame whose header is dropped has its data
word taken as a header.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Meaning
   * - 31
     - response (0 in a request)
   * - 30
     - write
   * - 29
     - error (unknown address), set only in a response
   * - 26:24
     - node id
   * - 7:0
     - register address
   * - others
     - zero

Every valid input word leaves on ring_out one ring_clk cycle later with
ring_out_valid high. A request (bit 31 = 0) whose node id equals ring_node_id
is answered in place. Its header leaves with bit 31 set, bit 30 unchanged and
bit 29 set for an unknown address. A read's data word is replaced by the
register value (zero for an unknown address or COUNTER_CONTROL). A write's
data word leaves unchanged. Frames for other nodes, and responses, pass
unchanged. A write to a read-only address is ignored and is not an error. A
write to an unknown address is ignored and answered with bit 29.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 32'h494E4731
     - [31:0] block identifier ("ING1")
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] bypass, correction off
   * - 0x02
     - PREAMBLE_LEN
     - RW
     - 64
     - [15:0] preamble words, below 32 counts as 32. Above 294 (438 in
       release 2.x) the extra words delay the first slot of a link start,
       and host data flits sent in that time can overflow the RX FIFO
       (EVENTS bit 1).
   * - 0x03
     - STATUS
     - RO
     - 0
     - [0] F2H locked, [1] hunting, [2] fiber_tx_valid, [3] fiber_rx_valid,
       [4] host receive side in electrical idle
   * - 0x04
     - EVENTS
     - RW1C
     - 0
     - [0] alignment lost, [1] RX FIFO overflow, [2] TX FIFO overflow,
       [3] ordered sets in a row inside a flit (release 1.1, reads 0 in
       release 1.0)
   * - 0x05
     - CORRECTED
     - RO
     - 0
     - [31:0] corrected symbols, last snapshot
   * - 0x06
     - UNCORRECTABLE
     - RO
     - 0
     - [31:0] uncorrectable codewords, last snapshot
   * - 0x07
     - LATENCY_MAX
     - RO
     - 0
     - [5:0] largest decoder latency in core_clk cycles, last snapshot
   * - 0x08
     - COUNTER_CONTROL
     - WO, reads 0
     - 0
     - [0] snapshot, [1] clear (clears the counters and snapshots the zeroes)

Unused bits read zero. The reset values of CONTROL, PREAMBLE_LEN, EVENTS and
the snapshot copies come from ring_rst_n. The counters behind 0x05 to 0x07 are
reset by core_rst_n. The core copies of CONTROL bit 0 and PREAMBLE_LEN hold 0
and 64 while either core_rst_n or ring_rst_n is active, and follow the ring
registers once both are released, so the first link start after power-up
sends a preamble of 64 words.

ID reads the same value in releases 1.0 and 1.1, so it does not tell you
whether EVENTS bit 3 is implemented. Release 2.0 reads 32'h494E3438 ("IN48"),
as given in Release 2.0.

STATUS is sampled through a two-flop synchronizer on ring_clk, so a read shows
the state of two to three ring_clk cycles earlier. Bit 0 is a register that
follows the deinterleaver's alignment state one core_clk cycle later, and is
set in countdown and locked. Bit 3 is the always-on fiber RX stage 1 valid,
which is 0 during core reset. Bit 4 is pipe_rx_elec_idle as it stands at the
port.

Counters
--------

The counters live in the always-on core domain and saturate at 2^32-1.
CORRECTED adds, for every decoded pair, the symbols corrected in its codewords
whose root count equals the locator degree (0 to 8 a pair). UNCORRECTABLE adds
the codewords of the pair that are uncorrectable (0 to 2). LATENCY_MAX keeps
the largest decoder latency seen (expected 15).

Every pair that passes the decoder is counted, whether or not its flit is
delivered. The pairs of held blocks and pair 0 of each block tried during a
hunt are therefore counted too, and a wrong alignment adds 2 to UNCORRECTABLE
for each phase tried, or less where a codeword of that phase happens to decode as
correctable. In bypass the
decoder still decodes and counts, and only the correction is turned off.

A COUNTER_CONTROL write with bit 0 or bit 1 set sends a request to the core
side by a toggle handshake. The core side copies the counters into snapshot
registers (or, for a clear, zeroes the counters, LATENCY_MAX and the snapshot)
and returns an acknowledge, after which the ring side copies the snapshot into
the registers that 0x05 to 0x07 read. The ring side copy is complete three
ring_clk cycles after the cycle that took the request's data word.

The counts from the decoder are registered once on the always-on clock and
added in the next cycle.

Events
------

EVENTS bits are set by the rising edge of the event in the core domain, so an
event held high for several cycles sets its bit once. The edge crosses to
ring_clk as a toggle through a two-flop synchronizer and is visible to a read
3 to 4 ring_clk cycles after it. Writing 1 to a bit clears it.

In release 1.0 the edge flips its bit's toggle at the next core_clk edge. Two
events of one bit less than one ring_clk period (10 ns, about 10.6 core_clk
cycles) apart can flip the toggle twice between two ring_clk samples, and then
neither sets the bit. Bits 0 to 2 of release 1.0 can therefore miss such a pair
of events, and bit 3 reads 0.

Release 1.1 adds an event hold-off that covers all four bits. After any toggle
flips, none of the four moves for the next 24 core_clk cycles (22.6 ns). An
event of any bit that arrives during the hold-off is remembered, and when the
hold-off ends every bit with one or more remembered events flips once, which
starts a new hold-off. Two flips of one toggle are therefore always more than
two ring_clk periods apart, and the ring side sees every flip. Every event
sets its bit, and several events of one bit within one hold-off set it once,
which loses nothing because the bit is sticky. The hold-off delays an event by
at most 23 core_clk cycles (21.6 ns), which happens when it arrives in the
cycle after another flip, and the 3 to 4 ring_clk cycles above then count
from the flip. The hold-off assumes the ring_clk given in *Ingot-RTMR
integration notes*, Clocks.

Bit 3 takes the path below from the pclk edge at which the PIPE input register
takes the start of the second ordered set block. An edge that falls inside a
synchronizer's capture window may miss the new value, and the next edge then
takes it. Each crossing therefore has one edge more in its worst case, which
the figures include. The capture window (setup and hold of the first stage)
is under 0.1 ns and is left out of the figures.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Step
     - Clock
     - Edges
     - Worst case
   * - row toggle
     - pclk
     - 1
     - 1.00 ns
   * - two synchronizer stages, the pulse register and the event toggle (the
       event edge register loads with the toggle)
     - core_clk
     - 4, or 5 with a missed first edge
     - 3.76 ns
   * - hold-off, when another toggle flipped one cycle earlier
     - core_clk
     - up to 23
     - 21.65 ns
   * - two synchronizer stages, then the seen register and EVENTS on the same
       edge
     - ring_clk
     - 3, or 4 with a missed first edge
     - 30.00 ns
   * - data word of the read taken
     - ring_clk
     - 1
     - 10.00 ns

EVENTS bit 3 is set between 23.8 ns and 56.4 ns after the start is taken, or
at most 34.8 ns after it when no hold-off is running. A read returns the value
that EVENTS held before the edge that takes its data word, so the first read
that returns the bit is the one whose data word is taken at the ring_clk edge
after the one that set it. That read's data word is taken at most 66.4 ns
after the start (44.8 ns with no hold-off running), and its answer leaves on
ring_out one ring_clk cycle later, as for any read. A read whose data word is
taken less than 33.8 ns after the start never returns the event.

A write of 1 clears a bit, and an event against a clear in the same ring_clk
cycle wins (see Concurrent requests). Any event whose flip reaches EVENTS after
the clear's edge sets the bit again, and this includes an event that happened
up to 56.4 ns before the clear but was still on its way. To see bit 3 stay
clear after a clear, take the clear's data word more than 56.4 ns after the
last pair.

The resets, electrical idle and the RX FIFO flush act on bit 3 as below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cause
     - Effect on bit 3
     - Effect on an event in flight
   * - pclk_rst_n alone
     - Clears the flit count, the row and the row toggle. The clear can move
       the toggle, but the RX read side flushes from the assertion until two
       core_clk edges after the release has passed the pclk reset
       synchronizer, and no pulse leaves the adapter meanwhile, so no event
       is reported. EVENTS keeps its value. Every pair after the release is
       reported.
     - An event whose pulse has not left the adapter when pclk_rst_n falls
       is lost.
   * - core_rst_n alone
     - Holds the pulse low and clears the core side of the crossing, including
       the hold-off and the remembered events. The ring side ignores the
       toggles as given in Concurrent requests (event raised by a core
       reset). EVENTS keeps its value. The pclk side keeps its flit count and
       row, so a pair is judged through the reset as usual.
     - An event that has not reached EVENTS when core_rst_n falls is lost. A
       pair whose second block is taken 30 ns or more after core_rst_n rises
       is reported, and one taken earlier can be lost.
   * - ring_rst_n alone
     - Clears EVENTS, bit 3 included, and holds it at 0 until the ring reset
       synchronizer releases. The pclk and core sides, and the hold-off, run
       on.
     - An event whose flip reaches EVENTS before that release is lost. An
       event whose toggle flips 10 ns or more after ring_rst_n rises is
       reported.
   * - electrical idle
     - Clears the flit count and the row, as given in Ordered sets in a row.
       The toggle and EVENTS keep their values.
     - Reported. Idle does not stop the crossing.
   * - RX read flush (either side of the RX FIFO in reset)
     - No pulse leaves the adapter while it lasts, as for bit 1.
     - Lost when its pulse would leave the adapter during the flush.

Concurrent requests
===================

Where two requests meet on one register, counter or resource, the outcome is
as below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ring write against a counter increment
     - The counters are read-only on the ring, so a write to 0x05 to 0x07 is
       ignored and the increment is kept.
   * - snapshot against an increment in the same core_clk cycle
     - The snapshot holds the count before that increment, and the increment
       stays in the counter.
   * - clear against an increment in the same core_clk cycle
     - The clear wins and that increment is lost.
   * - event against an EVENTS write-1-to-clear in the same ring_clk cycle
     - The event wins and the bit stays set.
   * - second event of one bit during a hold-off (release 1.1)
     - The events merge into one flip at the end of the hold-off, and the bit
       is set once.
   * - event of one bit during a hold-off started by another bit (release
       1.1)
     - The event waits for the end of the hold-off, at most 23 core_clk
       cycles, and its bit flips then with every other waiting bit.
   * - event before a clear whose flip reaches EVENTS after it (release 1.1)
     - The bit is set again. See Events for the bound.
   * - second snapshot or clear request while one is pending
     - It is held and sent as one follow-up request in the cycle the pending
       one's acknowledge arrives. Any number of requests made while one is pending merge
       into that follow-up, and it is a clear if any of them asked for a clear.
       No request is lost.
   * - read of 0x05 to 0x07 right after a snapshot request
     - Returns the last completed snapshot. A read whose data word is taken one
       to three ring_clk cycles after the request's data word returns the
       previous snapshot, and one taken four or more cycles after returns the
       new one. The read in the next frame, sent back to back, therefore
       returns the previous snapshot.
   * - bypass change against traffic
     - CONTROL bit 0 reaches the core 3 to 4 core_clk cycles after the write's
       data word and is sampled with word 0 of each flit at the decoder input,
       so every pair is either wholly corrected or wholly bypassed. Latency and throughput do not change, and
       no flit is lost.
   * - PREAMBLE_LEN change against traffic
     - The core side takes the new value 4 to 5 core_clk cycles after the
       write, once two successive synchronized samples agree, so it never sees
       a half-changed value. It is used from the next H2F link start. A preamble in
       progress keeps its length.
   * - marker loss against a preamble
     - The preamble is looked for only in preamble search, which the receiver
       enters after core reset and while fiber_rx_valid is low. A preamble that
       arrives while the receiver is hunting or counting missing markers is
       not recognised. The receiver realigns through the loss rule and the
       hunt.
   * - preamble arriving while locked
     - Not recognised. The preamble words are taken as block words. If the far
       end restarted without fiber_rx_valid falling, the marker goes missing,
       alignment is lost after four blocks, and the receiver hunts. If
       fiber_rx_valid falls first, the receiver returns to preamble search and
       locks on the new preamble.
   * - missing marker against a flit being delivered
     - The flit in progress completes. Delivery stops at the next flit
       boundary.
   * - fall of fiber_rx_valid while delivery is held
     - The complete blocks still in the deinterleaver stay held and are not
       delivered. The hold ends with the next preamble lock.
   * - reset of one domain against traffic in another
     - As given in *Ingot-RTMR specification*, Resets. No port accepts a
       transfer while the logic behind it is in reset: PIPE RX words are
       dropped while pclk or core reset is active, fiber_rx words while core
       reset is active, and ring input words while ring reset is active (when
       ring_out_valid is 0), each also at the first edges after the release
       (see Receive, Fiber side and Frame).
   * - event raised by a core reset
     - Not reported. The ring side ignores event toggles from the assertion of
       core_rst_n until two ring_clk cycles after its synchronizer releases. An
       event raised in those two cycles is lost.
   * - snapshot request during a core reset
     - Acknowledged at once with zero values.
   * - core reset against a snapshot in flight
     - A core reset that comes after the core side has taken the request,
       within three ring_clk cycles of the request's data word, leaves either
       the snapshot or zero in 0x05 to 0x07.
   * - ring reset with a snapshot request pending
     - The request is abandoned. The reset of the request toggle may reach the
       core as one more request, which is answered as a snapshot, never a
       clear, inside a reset of at least the minimum length. 0x05 to 0x07 read
       zero until a later snapshot completes.


Release 2.0
===========

Release 2.0 is the block ``ingot_rtmr_d48``, release 1.1's function at an
interleave depth of 48. Its ports, registers and timing at the ports are
those above, and only the items below differ. The derivation is in
*Ingot-RTMR specification*, Release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.x
     - Release 2.0
   * - ID (0x00)
     - 32'h494E4731 ("ING1")
     - 32'h494E3438 ("IN48")
   * - PREAMBLE_SYNC, bits [63:0] of each preamble word
     - 64'hC3A5_5A3C_96E1_0F69
     - 64'h3C5A_A5C3_691E_F096
   * - MARKER on the parity word of flit 0
     - 128'h72656b72616d20524d5452746f676e49
     - 128'h2e72656b72616d203834206874706544
   * - block
     - 16 flits in 272 fiber words
     - 24 flits in 408 fiber words
   * - burst spread to at most four errors a codeword
     - 128 bytes (8 words)
     - 192 bytes (12 words)
   * - preamble search before a hunt
     - 272 valid words
     - 408 valid words
   * - longest hunt, first word to the phase found
     - 74,801 cycles (70.4 us)
     - 167,689 cycles (157.8 us)
   * - lock after a hunt find
     - at the find
     - once the next two blocks show the marker, 1,224 cycles later
   * - flits not delivered after a hunt find
     - none of the block after the find
     - the block after the find and flits 0 to 2 of the next (27)
   * - flits lost when pair 0 alone is uncorrectable
     - 16
     - 24
   * - UNCORRECTABLE added by a worst-case hunt (2 a wrong phase)
     - up to 542
     - up to 814

Both ends of a fiber must have the same depth, and you can tell the depths
apart by ID. A part facing a far end of the other depth never qualifies its
preamble words, and no phase of its hunt carries its marker, so it delivers
no flit and pipe_tx_elec_idle stays high. STATUS shows the loss of alignment
(bit 0 clear, bit 1 set) for as long as fiber_rx_valid is high. EVENTS bit 0 is set only if
the link was locked before and then saw four blocks in a row with the marker
missing. UNCORRECTABLE rises by about 2 for every attempt of 409 cycles, about
5.2 million a second, and saturates after about 14 minutes, so during a hunt
read it as a rate. A release 1.x part facing a release 2.0 far end behaves in
the same way with release 1.x's figures.

With data flits on the fiber an attempt can decode as correctable by chance,
about once every 40 ms. Release 2.0 takes a hunt find as lock only once the
next two blocks show the marker, so such a find delivers no flit and leaves
pipe_tx_elec_idle high. Alignment is then lost four blocks later with EVENTS
bit 0 set, so against a far end of the other depth with data flits EVENTS bit 0
is set as well, about every 40 ms.
