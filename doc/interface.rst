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
far end's decoder does not flag it. No EVENTS bit is set, and the next flit is
framed correctly.

The first data word after pclk reset release, or after pipe_rx_elec_idle
falls, is word 0 of a flit, and each following group of 16 data words is the
next flit. Your PIPE framing runs on through a core reset alone, and the block
keeps its own framing in step with it, so writing resumes at the next word 0
after the release. A flit whose word 0 bits [15:0] are zero is an idle flit.
PIPE RX words are ignored while pclk_rst_n or core_rst_n is active. A flit
left incomplete when the host enters electrical idle is discarded.

A pclk reset flushes the RX FIFO. A flit that was already leaving for the
fiber when its remaining words were flushed is completed with zero words, so
the far host receives it with its header and zeroes in place of the lost
words. The flits behind it in the FIFO are lost.

pipe_rx_elec_idle is asynchronous and is synchronized inside the block. Its
rise starts H2F L1 entry and its fall starts H2F L1 exit.

Transmit
--------

The block sends data blocks (pipe_tx_sync_header 2'b10, four words) and drops
pipe_tx_valid for one cycle in every 65. A SKP ordered set (2'b01) is inserted
at the first flit boundary after 370 data blocks. Each lane of the SKP carries
0x99 bytes and ends with E1 00 00 00. Its length follows the TX FIFO level.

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

pipe_tx_elec_idle is high after pclk reset. It falls when the F2H link locks,
and the TX side then sends idle flits until data arrives. After lock falls it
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
inactive. A fall of fiber_rx_valid at any word discards the partial block.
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
     - [15:0] preamble words, below 32 counts as 32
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
     - [0] alignment lost, [1] RX FIFO overflow, [2] TX FIFO overflow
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
reset by core_rst_n.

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

EVENTS bits are set by the rising edge of the event in the core domain, so an
event held high for several cycles sets its bit once. The edge crosses to
ring_clk as a toggle through a two-flop synchronizer and is visible to a read
3 to 4 ring_clk cycles after it. Writing 1 to a bit clears it.

The counts from the decoder are registered once on the always-on clock and
added in the next cycle.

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
       ring_out_valid is 0).
   * - event raised by a core reset
     - Not reported. The ring side ignores event toggles from the assertion of
       core_rst_n until two ring_clk cycles after its synchronizer releases. An
       event raised in those two cycles is lost.
   * - snapshot request during a core reset
     - Acknowledged at once with zero values.
   * - ring reset with a snapshot request pending
     - The request is abandoned. The reset of the request toggle may reach the
       core as one more request, which is answered as a snapshot, never a
       clear, inside a reset of at least the minimum length. 0x05 to 0x07 read
       zero until a later snapshot completes.
