==========================
Ingot-RTMR specification
==========================

Ingot-RTMR (block ``ingot_rtmr``) is the outer forward error correction and
interleaving datapath of one x4 PCIe/CXL port of the fabric extender. It sits
between the host PHY, reached over PIPE on the west edge, and the optical
SerDes on the east edge.

In the host-to-fiber direction (H2F) the block takes 256-byte flits from PIPE,
drops the host's ordered sets, crosses to core_clk, adds RS(136,128) parity to
each half of the flit, interleaves 48 codewords and sends one 128-bit word per
core_clk cycle to the SerDes. In the fiber-to-host direction (F2H) it aligns to
the incoming blocks, undoes the interleave, corrects up to four symbol errors
in every codeword, crosses back to pclk and returns the flits to PIPE with the
ordered sets and rate matching that the local host expects. A register node
on the ring gives configuration, status and error counts.

The block is one flat level on ASAP7 with ten SRAM macros and between 50,000
and 70,000 cells. Ports, registers and the behaviour seen at them are given in
*Ingot-RTMR interface*. Budgets and assumptions that the chip team must meet
are given in *Ingot-RTMR integration notes*.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 14 34

   * - Clock
     - Source and edge
     - Period
     - Uncertainty (setup / hold)
     - Clocks
   * - core_clk
     - SerDes transmit PLL, east
     - 0.941176 ns (1.0625 GHz)
     - 30 / 8 ps
     - everything between the two crossing FIFOs and the fiber ports
   * - pclk
     - host PHY, west
     - 1.000 ns
     - 30 / 8 ps
     - PIPE registers, RX FIFO write side and storage, TX FIFO read side
   * - ring_clk
     - register ring, north
     - 10 ns
     - 300 / 8 ps
     - ring side of the ring node
   * - scan_clk
     - tester, north
     - 10 ns
     - 300 / 8 ps
     - every scan flop, shift mode only

The three functional clocks are asynchronous to each other. Each enters
through a clock mux (``ingot_clock_mux``) that selects scan_clk when scan_mode
is high. Two modes are timed: ``func`` (scan_mode and scan_en low) and
``shift`` (both high). Capture is not a timed mode.

Formats
=======

Words, flits and codewords
--------------------------

A word is 128 bits (16 bytes), byte j on bits [8j+7:8j]. On PIPE, byte j of a
word belongs to lane j/4. A flit is 256 bytes in 16 consecutive data words,
word k holding flit bytes 16k to 16k+15. A flit whose bytes 0 and 1 are both
zero is an idle flit. A data flit has a nonzero 16-bit header in those two
bytes. Idle flits made by this block are all zero.

The field is GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1 (0x11D) and
alpha = 0x02. The generator is the product of (x - alpha^i) for i = 0 to 7, so
the code has 8 parity symbols and corrects t = 4 symbols. Symbol c[p]
(p = 0 to 135) is the coefficient of x^(135-p), so position 0 is sent first.
The code is systematic: c[0..127] is the message and c[128..135] is the
remainder of m(x)·x^8 divided by g(x), c[128] being the coefficient of x^7.
Syndrome S_i is c(alpha^i) for i = 0 to 7, and an error at position p has the
locator alpha^(135-p).

Each flit is split into two codewords. Codeword A takes the even bytes
(A[p] = byte 2p) and codeword B the odd bytes (B[p] = byte 2p+1). Byte lane
2i of word k therefore holds A[8k+i] and lane 2i+1 holds B[8k+i]. The encoded
flit has 17 words, and word 16 is the parity word with A[128+i] in lane 2i and
B[128+i] in lane 2i+1. Each codeword gets 8 bytes a cycle, and one encoded
flit fills one 17-cycle slot. The all-zero idle flit encodes to 17 zero words.

Interleave block
----------------

An interleave block holds D = INTERLEAVE_DEPTH codewords, that is D/2 flits
and 17·D/2 words. D is 48 (legal values 32 and 48, because D must be a
multiple of 16 so that every fiber word carries a single position). Codeword c
of the block is A of flit c/2 for even c and B of that flit for odd c.

.. list-table::
   :header-rows: 1

   * - Size
     - D = 48
     - D = 32
   * - flits per block
     - 24
     - 16
   * - words per block (17·D/2)
     - 408
     - 272
   * - block time at core_clk
     - 384 ns
     - 256 ns
   * - fiber words per position (D/16)
     - 3
     - 2
   * - burst covered (4·D bytes)
     - 192 bytes (12 words)
     - 128 bytes (8 words)

The block is sent position-major. For p = 0 to 135, and within p for
w = 0 to D/16-1, one word is sent whose byte lane j holds symbol p of codeword
16w+j. That word is word p·(D/16)+w of the block. Any 4·D/16 consecutive words
contain exactly four words for each value of w, so a burst of 4·D bytes puts
at most four errors in any codeword.

Block marker
------------

The fiber has no spare bit, so the block boundary is marked in band. The
interleaver XORs the 128-bit pattern

``MARKER = 128'h72656b72616d20524d5452746f676e49``

(the ASCII bytes "IngotRTMR marker", byte 0 first) onto the parity word of
flit 0 of every block before interleaving. It costs no fiber capacity. The
deinterleaver XORs the same pattern off before decoding. With the marker still
on, or removed from the wrong flit, each codeword of the pair has 8 symbol
errors in its parity and the decoder reports both A and B uncorrectable. The
reference model checks this property for both codewords.

Alignment preamble
------------------

On each H2F link start (core reset release with the host active, or L1 exit)
the interleaver sends N preamble words and then word 0 of block 0 in the next
cycle. N is the PREAMBLE_LEN register (reset value 64). Values below 32 count
as 32.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [63:0]
     - PREAMBLE_SYNC = 64'hC3A5_5A3C_96E1_0F69
   * - [127:64]
     - four copies of a 16-bit count, the number of preamble words still to
       come after this one (0 in the last preamble word)

Host-to-fiber path
==================

RX adapter
----------

The PIPE receive registers take a block start when pipe_rx_valid and
pipe_rx_start_block are both high, with its header on pipe_rx_sync_header in
that cycle. Data blocks (header 2'b10) are four valid cycles. Ordered set
blocks (header 2'b01) are dropped whole, whatever their length (2 to 6 valid
cycles). Cycles with pipe_rx_valid low carry nothing. The first data word after
reset release, or after pipe_rx_elec_idle falls, is word 0 of a flit, and every
16 data words after it form the next flit.

Data words go into the RX crossing FIFO (32 entries of 129 bits, the word and
a flit-first flag), written and stored on pclk with one clock gate per entry.
An idle flit from the host is dropped whole at the write side when the level
seen there is 24 or more at its word 0.

Slot scheduler and encoder
--------------------------

The fiber offers one flit slot every 17 core_clk cycles (16.0 ns). At each slot
start (the slot_start pulse from the interleaver) the core side of the RX
adapter starts a data flit only when at least 12 words of the next flit are
visible with its word 0 at the head of the FIFO. Otherwise the slot carries an
idle flit. The flit's words leave in the 16 cycles after slot_start, and the
encoder, one register stage, adds the parity word in the cycle after word 15.

RX FIFO size and thresholds
---------------------------

PIPE cannot be stalled, so the FIFO must absorb whatever arrives while the core
side waits. The figures below are worst cases at pclk +300 ppm.

- The host writes at most one word per ns. A word becomes visible to the core
  side after the Gray pointer register, the two-flop synchronizer and the
  level compare, so up to 4 written words may be unseen at a slot start.
- A slot that fails the start threshold saw at most 11 words, so the FIFO held
  at most 11 + 4 = 15. During the 16 ns of the idle slot at most 16 more words
  arrive, so the level peaks at 31 before the next slot starts reading. The
  FIFO has 32 entries.
- With the threshold at 12, words 12 to 15 of the flit are still to come. The
  largest gap inside a flit is one invalid cycle and one ordered set of 6
  cycles, so word 15 is written at most 4 + 7 = 11 ns after the slot start.
  The core side reads it 15 core_clk cycles (14.1 ns) after the start, which
  leaves 3.1 ns. Note that these last words are read on the strength of this
  rate argument, not of the pointer, so the path from FIFO storage to the
  core-side read mux has a maximum-delay constraint instead of a cut, and the
  testbench asserts that no entry is read before it is written.
- In sustained traffic the level seen at a host word 0 stays below one flit
  plus the pointer lag (20). The idle-flit drop level of 24 is above that, so
  host idle flits are kept in normal flow and dropped only after an idle slot
  has left a backlog, which lets the FIFO recover without waiting for the far
  end's idle share.

Interleaver
-----------

The interleaver writes each encoded word into its bank at flit·17 + k and reads
a full block for the fiber while the next block is written (see Memories). Its
corner turn takes word k of all D/2 flits of the block and emits positions 8k
to 8k+7 position-major. fiber_tx_data and fiber_tx_valid are driven from
flops.

Fiber-to-host path
==================

Input stage and alignment
-------------------------

fiber_rx_data and fiber_rx_valid are registered twice on the always-on branch,
so the first word after the link wakes is held while the deinterleave gate
opens. The deinterleaver aligns on the preamble or on the marker (see
Alignment), turns each group of D/2 words through its corner turn into
flit-major order and writes the bank. It reads complete blocks back flit by
flit, removes the marker from flit 0 and passes 17 words a flit to the
decoder, tagging each flit as deliverable when it belongs to a locked block.

Decoder
-------

The syndrome unit accumulates 8 syndromes for each of A and B at 8 bytes a
cycle per codeword. Two key-equation solvers (reformulated inversionless
Berlekamp-Massey, 13 processing elements, one iteration a cycle) find the
locator and evaluator of A and B. The Chien and Forney stage searches 16
positions a cycle, one word a cycle, in three stages. The data words wait in a
delay line of two 64x64 register files used side by side as one 128-bit word,
32 cycles deep, with a correction-valid bit per word kept in flops.

A codeword whose locator degree exceeds 4 is not corrected. A codeword whose
Chien root count differs from its degree is known to be uncorrectable only at
the end of its search, after its first words have left. Such a codeword can
leave with up to three wrong symbol changes, because its root count is below
its degree and the degree is at most 4. It is counted as uncorrectable, and
corrected symbols are counted only for codewords whose root count equals the
degree. Bypass (CONTROL bit 0) keeps the latency and turns the correction XOR
off. It is sampled at word 0 of a pair and holds for that pair.

Decoder timeline
----------------

Cycle 0 is the cycle in which word 16 of a pair enters the syndrome unit.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - last syndrome accumulation, partial nonzero ORs formed from the
       syndromes' next state and registered with them
   * - 1
     - syndromes held, four-input OR into the decoder gate enable flop
   * - 2
     - decoder gate open, the gated edge at the end of the cycle loads both
       solvers
   * - 3 to 10
     - eight solver iterations
   * - 11
     - Chien and Forney stage 1 for word 0 (8 positions of each codeword)
   * - 12
     - stage 2, inverse of the locator derivative
   * - 13
     - stage 3, error values
   * - 14
     - correction XOR with the delayed word 0, output register
   * - 15
     - first corrected word at the decoder output

The Chien and Forney stage then streams one word a cycle for all 17 words of
the pair (the parity word is included in the root count) and holds the solver
result while it does, so the solvers are free for the next pair 17 cycles
later. The latency bound is 17 cycles, and the plan reaches 15 because the
partial ORs are taken from the syndromes' next state. Taking them from the
registered syndromes would move every step one cycle later (latency 16, delay
line 33). The decoder gate stays enabled until the last Chien and Forney stage
of the pair has loaded, and a word corrects only when its correction-valid bit
is set, so a closed gate never applies stale error values to a clean pair.

The decoder measures its own latency from cycle 0 to the pair's first
corrected word and keeps the largest value since reset in LATENCY_MAX.

TX adapter
----------

The decoder passes 16 words per flit (the parity word is dropped). Only flits
marked deliverable are written into the TX crossing FIFO (48 entries of 129
bits, written and stored on core_clk with one clock gate per entry, read at
pclk). Idle flits from the fiber are never written. At every flit boundary the
PIPE side starts a data flit only when all 16 of its words are visible, and
otherwise sends an all-zero idle flit. It sends data blocks (header 2'b10, four
words), drops pipe_tx_valid one cycle in every 65, and inserts a SKP ordered
set (header 2'b01) at the first flit boundary after 370 data blocks.

.. list-table::
   :header-rows: 1

   * - TX FIFO level at the SKP
     - SKP length per lane
   * - 40 or more (high mark)
     - 12 bytes (3 cycles)
   * - between the marks
     - 16 bytes (4 cycles)
   * - 8 or less (low mark)
     - 20 bytes (5 cycles)

Every SKP byte is 0x99 except the last 4 bytes of each lane (the last word),
which are E1 00 00 00.

TX FIFO size and thresholds
---------------------------

- A data flit from the fiber arrives as 16 words in 16 consecutive core_clk
  cycles. A flit that just misses a boundary (fewer than 16 words visible)
  waits one idle flit and at most one 5-cycle SKP ordered set, 22 pclk cycles.
- While it waits the fiber side can deliver 22 ns × 1.0 words/ns = 22 more
  words, since one flit every 16.0 ns is exactly one word per ns. With the
  waiting flit and 4 words of pointer lag the level peaks at 16 + 4 + 22 = 42.
  The FIFO has 48 entries, which leaves 6.
- The high mark of 40 sits just under that peak and the low mark of 8 under
  half a flit. Shortening or lengthening one SKP by one cycle every
  372 data blocks (1,488 words, 93 flits) moves 672 ppm, which covers the
  600 ppm between two hosts at ±300 ppm.

Rate budget
===========

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Rate
   * - fiber line rate
     - 128 bits × 1.0625 GHz
     - 136 Gb/s
   * - fiber flit slots
     - 2,048 bits every 17 cycles
     - 128 Gb/s
   * - PIPE at 32 GT/s with 128b/130b
     - 128 bits × 1 GHz × 64/65
     - 126.03 Gb/s
   * - PIPE after SKP ordered sets
     - one block in 371
     - 125.7 Gb/s

The host delivers at most 125.7 Gb/s against 128 Gb/s of slots, so at least
1.8% of the slots are idle flits, which is at least one slot in 56. The far
end's H2F side sends them by construction, the RX FIFO start threshold turns
them into idle slots, and the TX adapter drops them to make room. The
throughput figure therefore counts slots at the fiber ports, data or idle
(cycles_per_flit, 17 at full rate), with no data flit lost.

Alignment
=========

Preamble countdown
------------------

A received word qualifies as a preamble word when bits [63:0] equal
PREAMBLE_SYNC exactly and at least three of the four count copies agree (that
value is its count). The receiver keeps a candidate countdown that it
decrements every word. A qualifying word whose count equals the candidate's
current value agrees with it, and any other qualifying word replaces it. After
three agreeing qualifying words the receiver is locked, and block 0 starts in
the word after the countdown reaches 0.

The minimum length of 32 follows from the burst that the interleave covers,
12 words at D = 48. A burst of up to 12 bad words anywhere in a preamble of 32
leaves 20 good words, at least 10 of them on one side of the burst, and three
agreeing words lock. The countdown carries the receiver to block 0 even when
the burst hits the last words.

Marker check
------------

With an assumed alignment, flit 0 of each block is decoded after the marker is
removed. The marker is found when neither codeword of pair 0 is uncorrectable,
and missing when either is. Correctable errors in pair 0 therefore never cost
alignment. Alignment is lost after 4 blocks in a row with the marker missing,
the align_lost event is raised, and the receiver hunts.

Hunt
----

While hunting, the receiver assembles a block starting at the current word,
decodes its pair 0 without delivering it, and locks when the marker is found.
Otherwise it skips one word and tries the next block, so it tests one word
phase per block. Blocks are not delivered while hunting. The receiver also
starts hunting when fiber_rx_valid has been high for one block length (408
words) without a preamble lock. At D = 48 a hunt tests all 408 phases within
408 blocks, about 157 us.

Memories
========

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - interleave bank
     - fakeram_256x128 (16.72 x 84 um)
     - 4
     - two halves of 512 words, one written while the other is read, 408
       words filled at D = 48
   * - deinterleave bank
     - fakeram_256x128
     - 4
     - as the interleave bank
   * - decoder delay line
     - fakeregfile_64x64 (8.36 x 28 um)
     - 2
     - side by side as one 128-bit word, 32 of 64 entries used, written and
       read every cycle on the deinterleave gated clock

Each half bank (two macros, 512 words) holds one block of 408 words, so one
block is written while the previous one is read. Each corner turn is a single
matrix of D/2 words (3,072 flops at D = 48, 2,048 at D = 32), written and read
in alternate directions on alternate groups. Reading the bank in flit order 0,
8, 16, 1, 9, 17 and so on lets each incoming word fill the column just
emitted, so a ping-pong pair, which would double the flops, is not needed.

Resets
======

Each domain has its own active-low reset (core_rst_n, pclk_rst_n, ring_rst_n),
asserted asynchronously and released through ``ingot_reset_sync`` (two flops)
in its own domain. Ordinary flops use the synchronized reset synchronously,
because no ASAP7 scan flop has an asynchronous reset, and flops that need no
reset get none. A crossing FIFO side holds its pointers at zero while either
side is in reset, each side seeing the other's reset through a reset
synchronizer on its own clock. A regional gate is enabled while its domain, or
the far side of a crossing FIFO in its region, is in reset, so that the
synchronous reset reaches gated flops.

Minimum reset length
--------------------

A reset must stay low long enough for every clock that sees it to pass its
reset synchronizer (two edges) and, where gated flops must see it, the enable
flop (one edge) and two gated edges. The slowest clock that must see a reset
sets its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Reset
     - Clocks that must see it, edges
     - Time needed
     - Minimum low time
   * - core_rst_n
     - core_clk: synchronizer 2, enable flop 1, gated edges 2. pclk: FIFO far
       sides, synchronizer 2 and pointer flop 1. ring_clk: the ring node's
       reset synchronizer asserts at once and masks events until four ring_clk
       edges after release, so it adds nothing to the low time
     - core_clk 4.7 ns, pclk 3.0 ns
     - 6 ns, set by core_clk
   * - pclk_rst_n
     - pclk: synchronizer 2, PIPE and pointer flops 1. core_clk: synchronizer
       2, host enable flop 1, two gated edges of the host gate
     - pclk 3.0 ns, core_clk 4.7 ns
     - 6 ns, set by core_clk
   * - ring_rst_n
     - ring_clk: synchronizer 2, ring node flops 1, and the snapshot handshake
       that the reset of the request toggle starts must settle inside the reset
     - ring_clk 2 periods after the first ring_clk edge (20 ns)
     - 30 ns, set by ring_clk

The 6 ns figures round the edge counts up so that they hold for any phase of
assertion and for pclk at -300 ppm, and 30 ns leaves one ring_clk period of
margin over the 20 ns that ring_rst_n needs. The testbench exercises every
reset at exactly its minimum length.

Reset of one domain alone
-------------------------

core_rst_n alone
   Every core unit, the counters and the core side of the ring crossings are
   cleared. fiber_tx_valid falls, fiber_rx words are ignored and STATUS reads
   zero in its core-driven bits. The pclk sides of both FIFOs see the reset
   and hold their pointers at zero, so PIPE RX words are dropped and the TX
   side finishes no flit from the FIFO. The ring keeps CONTROL and
   PREAMBLE_LEN. Counter and snapshot values return to zero, and an event
   raised by the reset itself is never reported. After release with the host
   active, H2F starts the link again with a preamble, and F2H aligns on the far
   end's stream by preamble or by hunting.
pclk_rst_n alone
   The PIPE registers and the pclk sides of both FIFOs are cleared, and the
   core sides hold their pointers at zero. Words already in either FIFO are
   lost. The interleaver keeps running and fills its slots with idle flits, and
   the deinterleaver stays locked. Flits from the fiber are dropped at the TX
   FIFO until the reset ends. The first data word after release is word 0 of a
   flit.
ring_rst_n alone
   CONTROL returns to 0 (bypass off) and PREAMBLE_LEN to 64. Both reach the
   core within a few cycles and take effect at the next pair and the next link
   start. EVENTS and the read copies of the counters return to zero, but the
   counters themselves keep counting. ring_out_valid is 0 during the reset and
   ring input words are dropped, so frames passing through this node are lost.
   Traffic in both directions is not affected.

Link power states
=================

H2F entry
   When pipe_rx_elec_idle rises, the H2F side completes its interleave block
   with idle flits, sends it and drops fiber_tx_valid.
H2F exit
   When pipe_rx_elec_idle falls, the host and interleave gates wake, the
   interleaver sends the preamble with fiber_tx_valid high, and block 0
   follows.
F2H entry
   When fiber_rx_valid falls, at whatever word the far SerDes loses lock, F2H
   discards the partial block, delivers the complete ones, and sets
   pipe_tx_elec_idle once the TX FIFO is empty and no flit is in progress.
F2H exit
   When fiber_rx_valid rises, the always-on input stage holds the first words
   while the deinterleave gate opens, and the receiver aligns on the preamble.
   pipe_tx_elec_idle falls when the deinterleaver first locks, and the TX side
   sends idle flits until data arrives.

Either side may wake first. When the far host wakes first, the local host is
still in L1 with its gates closed. The host gate wakes on the always-on fiber
RX valid and on F2H data in flight, so the flits reach PIPE, and
pipe_tx_elec_idle falls on lock, which is the signal that lets the local host
leave L1. When the local host wakes first, H2F starts with the preamble and
the far end wakes its host the same way.

Each regional gate closes once its region has drained. That is the idle state
in which the idle power target is measured, with both links in L1 and the ring
running.

Clock gating
============

After its clock mux, core_clk feeds four regional gates (``ingot_clock_gate``,
an LVT ICG of the kit) and one ungated always-on branch. Every gate has
scan_mode on its test enable. Each enable is registered in
``ingot_clock_control`` on the always-on clock and drives the gate's ENA.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Gate
     - Region
     - Enable (any term)
   * - u_gate_host
     - core side of both adapters, TX FIFO storage, encoder
     - RX FIFO pending (synchronized write pointer), host out of electrical
       idle, H2F flit in progress, always-on fiber RX valid, F2H data in
       flight (deinterleaver busy, decoder output valid, TX FIFO not empty),
       core or pclk reset
   * - u_gate_interleave
     - interleaver and its SRAMs, fiber TX registers
     - host active (link running or starting), preamble or block in progress,
       core reset
   * - u_gate_deinterleave
     - deinterleaver and its SRAMs, syndromes, delay line, correction
     - always-on fiber RX valid (stage 1), deinterleaver busy, decoder
       pipeline busy, core reset
   * - u_gate_decoder
     - both solvers, Chien and Forney
     - partial nonzero-syndrome ORs, solver or Chien and Forney busy, core
       reset
   * - always-on
     - enable flops, wake logic, fiber RX input stage, FIFO pointer
       synchronizers, reset synchronizers, counters, core side of the ring
       crossings
     - none

The always-on branch is planned to hold 3 to 7% of the core_clk flops, against
the specification's limit of 10% (at least 90% gated). These shares are
estimates until synthesis reports the flop counts.

The enable flops are leaves of the always-on branch placed beside their gates.
The hop from an enable flop to its gate is launched at leaf time and captured
at the gate's early clock, so it loses about a quarter of the cycle on a few
microns of wire. This is expected and needs no exception.

Clock trunk
===========

core_clk enters on the east edge. After the mux a trunk of large buffers on M6
and M7, at double width and spacing, runs west along the boundary between the
macro band and the logic band to the four gates.

The gate positions (tap points) are found by deferred-merge embedding under
Elmore delay. The sink centroid of each region is a leaf, the merge tree is
built bottom up with zero-skew merging segments on the trunk wire's resistance
and capacitance, and the segments are embedded top down from the mux, each
gate going where its merging segment is closest to its parent. Each gate then
drives a regional tree on its own net, and the always-on branch gets its own
tree delayed into the same window as the leaves.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Limit
     - Measured
   * - port to each gate clock pin, mux included
     - 120 ps
     - to be measured on the routed database
   * - match between the four gate arrivals
     - 15 ps
     - to be measured on the routed database
   * - gate and regional tree
     - 230 ps
     - to be measured on the routed database
   * - insertion to every core_clk flop and macro pin
     - 350 ps
     - to be measured on the routed database
   * - skew over all core_clk sinks, always-on included
     - 80 ps
     - to be measured on the routed database

pclk enters mid-height on the west edge and has its own tree over the west
strip, with the same 350 ps insertion and 80 ps skew limits. ring_clk serves
only the ring node.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider east to west, at 52% starting
utilization. The macros cover 11,704 um^2 (eight 256x128 macros at
1,404.5 um^2 and two 64x64 register files at 234.1 um^2). With about
11,000 um^2 of cells, an estimate until trial synthesis, the core is
(11,000 + 11,704) / 0.52 = 43,660 um^2, which gives about 256 x 171 um. The
outline is recomputed from the synthesized cell area.

Macros and regions
------------------

The eight 256x128 macros stand upright (R0 or MY) along the north edge in
facing pairs, MY and R0 with a channel of about 10 um between their pin edges,
because their pins are on one long edge on M4 and their supply pins are M4
stripes that M5 straps must cross. The band is 8 × 16.72 + 4 × 10 = 174 um wide
and 84 um tall. The deinterleave bank is in the middle and the interleave bank
in the east, clear of the east edge.

.. code-block:: text

                north: ring_ and scan_ pins over the west strip
      +--------+------------------------------+------------------------------+
      | ring   | DI bank  MY|ch|R0  MY|ch|R0  | IL bank  MY|ch|R0  MY|ch|R0  |
    W | RX ad. |                              |                              | E
      +--------+---------- clock trunk (M6/M7) <-------------------- core_clk
    p | encoder| solvers, Chien | syndromes, delay RFs | DI CT | IL CT |  fiber
    i | TX ad. |                                      fiber RX/TX regs |  pins
    pe+--------+-------------------------------------------------------+------+
        west strip (about 70 um)          south band

The two register files sit in the south band, flush with the south edge,
beside the syndromes. Each corner turn sits under its own bank. Long hops
(encoder to interleave bank, fiber RX to the deinterleave corner turn,
correction to TX FIFO) get one or two pipeline registers. Placement regions
follow this data flow.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - pipe_rx_* (north half), pipe_tx_* (south half), pclk at mid-height,
       pclk_rst_n
   * - east
     - fiber_rx_* and fiber_tx_* below the macro band, core_clk, core_rst_n
   * - north
     - ring_*, ring_clk, ring_rst_n, ring_node_id, scan_*, scan_clk, over the
       west strip

Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps for the
supply. Signals use M1 to M7. Macro grids cross the macros' M4 supply stripes
with M5 straps. For static IR drop the block is fed at VDD and VSS bumps, each
on a 50 um pitch over the block, used as the power sources. Macro power is
4 mW per 256x128 macro and 1.5 mW per 64x64 macro, 35 mW in all. The block
uses the whole of the specification's 3% per rail under this model (see
*Ingot-RTMR integration notes*, Power).

Flops and clock buffers are LVT. SLVT is kept for paths that need it, at most
25% of cells, and RVT may be used off the critical paths to cut leakage.

In idle the clocks keep running, so the trunk, the always-on branch, the pclk
tree to the per-entry FIFO gates and the PIPE registers, the ring node and
leakage still draw power. Together they must stay within 15% of the workload's
standard-cell power at TT.

Design for test
===============

Sixteen scan chains, each within one clock tree, are stitched by location
after global placement. Chains are shared out between the domains in
proportion to their scanned flops, so that the longest chain is as short as
possible. With the estimated counts (about 15,000 core_clk, 4,700 pclk,
because the RX FIFO storage is on pclk, and 200 ring_clk flops) that is 11
core_clk chains, 4 pclk chains and 1 ring_clk chain. The split is recomputed
from the synthesized netlist. Synchronizer and reset-synchronizer flops are
not scanned, and no chain ends on the first stage of a synchronizer. Flops are
swapped to SDFH after the floorplan. SDFH has only QN, so chain polarity is
tracked. In shift mode every clock mux selects scan_clk and every clock gate,
regional or per entry, is held open by scan_mode.

Where each target is measured
=============================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Measured by
   * - setup at SS, hold at SS and FF, OCV, uncertainty, port budgets, both
       modes
     - sign-off timing on the routed database
   * - one flit per 17 core_clk cycles each way
     - FIGURE cycles_per_flit from the workload run: core_clk cycles per slot
       (data or idle) at the fiber ports, the larger direction, with no data
       flit lost
   * - decoder latency of 17 cycles or fewer
     - FIGURE decoder_latency_cycles from the workload run (which carries
       errors), read from LATENCY_MAX, expected 15
   * - core_clk and pclk insertion 350 ps and skew 80 ps, gates within 120 ps
       matched within 15 ps
     - project clock script on the routed database at every corner
   * - idle power 15% of full load at TT, 90% of core_clk flops gated
     - project power script on the idle and workload runs
   * - SLVT at most 25% of cells
     - project script on the final netlist
   * - 3:2 outline, 52% starting utilization
     - project floorplan check
   * - signals on M1 to M7, supply on M8 and M9
     - routing top layer in the specification's limits, project grid check
   * - static IR drop 3% per rail
     - sign-off IR analysis

No figure in this table has been measured yet. Each will name the run that
produced it, and figures that rest on the typical-only SRAM views will be
marked as estimates.
