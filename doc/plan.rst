==========================
Ingot-RTMR specification
==========================

Ingot-RTMR (block ``ingot_rtmr``) is the outer forward error correction and
interleaving datapath of one x4 PCIe/CXL port of the fabric extender. It sits
between the host PHY, reached over PIPE on the west edge, and the optical
SerDes on the east edge.

In the host-to-fiber direction (H2F) the block takes 256-byte flits from PIPE,
drops the host's ordered sets, crosses to core_clk, adds RS(136,128) parity to
each half of the flit, interleaves 32 codewords and sends one 128-bit word per
core_clk cycle to the SerDes. In the fiber-to-host direction (F2H) it aligns to
the incoming blocks, undoes the interleave, corrects up to four symbol errors
in every codeword, crosses back to pclk and returns the flits to PIPE with the
ordered sets and rate matching that the local host expects. A register node
on the ring gives configuration, status and error counts.

The block is one flat level on ASAP7 with ten SRAM macros. Its size was
estimated at about 50,000 cells, and that estimate is missed. Trial synthesis
gave 78,063 cells at an interleave depth D of 48 and 70,013 at D = 32 (runs
trial_synthesis_d48 and trial_synthesis_d32). D is therefore 32, the depth
nearest the estimate, and the planned size is corrected to about 70,000 cells.
The excess is storage and decoding that the function needs. The two crossing
FIFOs are built from flops and make the host adapters about 20,500 cells, and
the decoder is about 23,000. Nothing was padded, and no function was cut to
reach the estimate. Both depths are under the specification's ceiling of
100,000 cells.

Ports, registers and the behaviour seen at them are given in *Ingot-RTMR
interface*. Budgets and assumptions that the chip team must meet are given in
*Ingot-RTMR integration notes*.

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
and 17·D/2 words. D is 32. The requirements accept depths of 32 to 60, and D
must be a multiple of 16 so that every fiber word carries a single position,
which leaves 32 and 48. The parameter still accepts 48, and the table gives
both. Every other figure in this document is for D = 32, except in Release
2.0, which gives the figures of the derivative at D = 48. Codeword c of the
block is A of flit c/2 for even c and B of that flit for odd c.

.. list-table::
   :header-rows: 1

   * - Size
     - D = 32
     - D = 48
   * - flits per block
     - 16
     - 24
   * - words per block (17·D/2)
     - 272
     - 408
   * - block time at core_clk
     - 256 ns
     - 384 ns
   * - fiber words per position (D/16)
     - 2
     - 3
   * - burst covered (4·D bytes)
     - 128 bytes (8 words)
     - 192 bytes (12 words)
   * - standard cells, trial synthesis
     - 70,013
     - 78,063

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
cycles). Cycles with pipe_rx_valid low carry nothing. From release 1.1 the
adapter also reports two ordered set blocks in a row inside a flit (see
Release 1.1).

Flit framing starts at the first data word after pclk reset release or after
pipe_rx_elec_idle falls, and every 16 data words after it form the next flit.
Framing restarts only on those two events. The two-flop synchronized
electrical idle clears the framing at the end of every pclk cycle in which it
is high. In releases 1.3 and 2.2 it stops doing so once a data word has been
taken while it is high, and the first data block start taken then is word 0
of a new flit, because your PHY may present one at the first pclk edge after
pipe_rx_elec_idle falls. A host keeps its PIPE framing through a core reset,
because it cannot see one, so the block keeps its framing too. Writing resumes
with the first flit whose word 0 comes at the fifth pclk edge after the
release or later (*Ingot-RTMR interface*, Receive). A flit left incomplete
when the host enters electrical idle is discarded once electrical idle has been seen
for 7 core_clk cycles with fewer than 12 of its words visible. A flit with 12
or more words visible, or one whose electrical idle ends before those 7
cycles, is started at a slot as usual and completed with zero words.

Data words go into the RX crossing FIFO (32 entries of 129 bits, the word and
a flit-first flag), written and stored on pclk with one clock gate per entry.
An idle flit from the host is dropped whole at the write side when the
writer's view of the level is 24 or more at its word 0.

Crossing FIFOs
--------------

Both crossing FIFOs (``ingot_async_fifo``) keep each pointer as an entry index,
a binary count and a registered Gray code. The codes run over 2·DEPTH values
taken from the middle of the reflected Gray sequence, so the wrap also changes
exactly one bit. The TX FIFO's 64 entries take all 128 codes of 7 bits (16 to
111 for the 48 entries of releases before 1.3 and 2.2), and the RX FIFO's 32
entries take 0 to 63. Each Gray pointer crosses through two flops on the always-on side. The head word is
read through a register per group of eight entries and a group select, and an
entry becomes readable only on an edge that also reloads its group register,
so a stale word is never taken when a gate opens. Release 2.2's TX FIFO reads
through one register instead (parameter WORD_REGISTER), which takes the word at
the next read index on every pclk edge: its eight group registers, 1,032 flops
clocked on every edge for one word, drew 2.0 mW, and the single register gives
the same head word in every cycle. The same rule holds for it: an entry becomes
readable only on an edge that also reloads the register.

The RX start decision sees a word 3 to 4 core_clk edges after the pclk edge
that wrote it. A writer sees a read 2 to 3 edges of its own clock after it,
so its view of the level is never below the true level.

Slot scheduler and encoder
--------------------------

The fiber offers one flit slot every 17 core_clk cycles (16.0 ns). At each slot
start (the slot_start pulse from the interleaver) the core side of the RX
adapter starts a data flit only when at least 12 words of the next flit are
visible with its word 0 at the head of the FIFO. Otherwise the slot carries an
idle flit. Word 0 leaves in the cycle after slot_start and words 1 to 15 in
the next 15 cycles. In each of those cycles the word at the head of the FIFO
is sent if it is visible, and a zero word is sent otherwise. A late word
therefore leaves in a later cycle, and the words that no longer fit in the
slot are discarded before the next flit's word 0. A word carrying the
flit-first flag is never taken inside a flit. Within the PIPE receive rule (at
most one ordered set block between two data blocks, as *Ingot-RTMR interface*,
Receive, gives it) every word is visible in time, so a flit is completed with
zero words only when a pclk reset has flushed its remaining words or
electrical idle has cut it (see RX adapter).
A slot_start that arrives while a slot is still being sent is ignored.

The encoder has one register stage. Word k leaves one cycle after it enters,
and the parity word leaves in the cycle after word 15. Encoded word k of a
slot therefore reaches the interleaver 2 + k cycles after slot_start.

RX FIFO size and thresholds
---------------------------

PIPE cannot be stalled, so the FIFO must absorb whatever arrives while the core
side waits. The figures below are worst cases at pclk +300 ppm.

- The host writes at most one word per ns, and with a lag of up to 4 core_clk
  edges up to 4 written words may be unseen at a slot start.
- A slot that fails the start threshold saw at most 11 words, so the FIFO held
  at most 11 + 4 = 15. During the 16 ns of the idle slot at most 16 more words
  arrive, so the level peaks at 31 before the next slot starts reading. The
  FIFO has 32 entries.
- With the threshold at 12, words 12 to 15 of the flit are still to come. The
  largest gap between words 11 and 15 is 11 pclk cycles (one 6-cycle ordered
  set, the one invalid cycle in 65 and four words). Word 15 must be written
  within 15 core_clk cycles (14.1 ns) of the latest write of word 11 that
  still lets the slot start, because both words pass the same synchronizer
  and are taken on the same clock. That leaves 3.1 ns when both synchronizers
  resolve at their first edge, and about 2.2 ns when the one for word 15
  resolves an edge late. Only the block boundary before word 12 lies in this
  gap, so the margin holds for one ordered set block at every boundary of a
  flit, which is what the PIPE receive rule allows. Two in a row before word
  12 can add up to 12 cycles and are outside the rule.
- In sustained traffic the level seen at a host word 0 stays below one flit
  plus the pointer lag (20). The idle-flit drop level of 24 is above that, so
  host idle flits are kept in normal flow and dropped only after an idle slot
  has left a backlog, which lets the FIFO recover without waiting for the far
  end's idle share.

The testbench does not report FIFO levels. Read from the RX adapter's
write-side level with a probe added to the testbench for that reading, the
writer's view peaked at 31 of 32 entries in each of the ten runs at commit
229009d, and again, with such a probe added to the testbench of commit
ff54ab2, in runs ppm_fast and ppm_slow with ordered sets inside the flits. That
is the bound derived above, with no entry
to spare.

Runs ppm_fast and ppm_slow send one host ordered set of 2 to 6 cycles at a
block boundary inside every flit, at every boundary and length, and read the
start margin of each data flit from the ports. The smallest margin was
3.28 ns at +300 ppm and 3.42 ns at -300 ppm over about 4,400 and 5,500 flits
(FIGURE rx_start_margin_ns, commit ff54ab2), against the 3.1 ns bound above.
The same runs then send 300 flits with two ordered sets in a row, outside the
rule, and check the behaviour that *Ingot-RTMR interface*, Receive, gives for
them. Pairs of 11 and 12 cycles before word 12 made 4 and 2 of those flits
under-run (margins down to -1.60 ns). Each left with zero words in the cycles
of its late words, the late words in the cycles after them and its last words
dropped. Every flit with a positive margin left exact, and no EVENTS bit was
set (*Ingot-RTMR design review*, row V3).

Interleaver
-----------

The interleaver issues slot_start every 17 cycles and writes encoded word k of
flit f at address 17f + k of the bank half being written. Halves swap every
block, so block b is written during block period b and read during period
b + 1. The corner turn is one matrix of D/16 sub-blocks (two) of 8 x 8 byte
pairs. Each step of a group shifts one sub-block by rows or by columns, loading
one edge and emitting the opposite one, and the direction alternates every
group while the bank is read in flit order 0, 8, 1, 9, 2, 10 and so on.

From the first slot_start of a link start to word 0 of block 0 on
fiber_tx_data takes 18·D/2 + 6 cycles (294). The preamble is timed
to end in the cycle before block 0. A preamble longer than that delays the
first slot_start instead. PREAMBLE_LEN is sampled when the link starts.

A link start commits to at least one block. Host activity (not in electrical
idle, or the RX FIFO not empty) is sampled 4 cycles before the end of each
block's write period. If the host is inactive no more slots are issued, the
block in progress is completed and sent, and fiber_tx_valid falls after its
last word. Once the link is stopping, it restarts (with a new preamble) only
after the interleaver has gone idle. fiber_tx_data and fiber_tx_valid are
driven from flops, and fiber_tx_data is zero whenever fiber_tx_valid is low.

Fiber-to-host path
==================

Input stage and deinterleaver
-----------------------------

fiber_rx_data and fiber_rx_valid are registered twice on the always-on branch,
so the first word after the link wakes is held while the deinterleave gate
opens. Valid is forced low during core reset. Stage 1 valid wakes the
deinterleave and host gates and drives STATUS bit 3, and stage 2 feeds the
deinterleaver, which registers the word twice more before its alignment logic.

The deinterleaver aligns on the preamble or on the marker (see Alignment),
turns each group of D/2 words through its corner turn into flit-major order
and writes the bank. A block's bank read starts in the cycle after its last
bank write, which happens once the first group of the following block has been
taken. With no gap in the stream, word 0 of flit 0 of block b leaves the
deinterleaver D/2 + 7 cycles (23) after the last word of block b was received.
Flits then leave back to back, 17 words each, with the marker removed from
flit 0 and each flit tagged as deliverable when it belongs to a locked block
and delivery is not held (see Marker check).

When fiber_rx_valid falls the receiver returns at once to preamble search,
and the lock and hunting flags (STATUS bits 0 and 1) follow one cycle later,
while complete blocks may still be leaving. The deinterleave gate stays open
for that cycle because the deinterleaver counts as busy whenever it is out of
preamble search. The partial block is dropped. If it was still in its first
group, the last group of the previous block is flushed out of the corner turn
(at most D/2 = 16 cycles) and that block is delivered. A preamble lock can
complete during the flush only when it completes within 16 words of
fiber_rx_valid rising. The flush is then abandoned at the lock word and the
previous block is lost, unless the lock word is the flush's last step, which
completes it. Block 0 starts on the first group of the corner turn, and it and
every later block are delivered. A pair-0 answer that comes back after the
fall is ignored (see Marker check).

Decoder
-------

The syndrome unit accumulates 8 syndromes for each of A and B at 8 bytes a
cycle per codeword. Two key-equation solvers (reformulated inversionless
Berlekamp-Massey, 13 processing elements, one iteration a cycle) find the
locator and evaluator of A and B. The Chien and Forney stage searches 16
positions a cycle, one word a cycle, in three stages, and takes the error
value as X^-8 · omega(X^-1) / lambda_odd(X^-1). A pair whose syndromes are all
zero never loads the solvers, so a clean stream never opens the decoder gate.

The data words wait in two 64x64 register files used side by side as one
128-bit word. 32 of the 64 entries are used, and the read address runs 3
ahead of the write address, so a word returns 30 cycles after it was written
and the read and write addresses never coincide. The word flags (valid, first,
last, deliver, pair 0, flit tag, decoded and correction-valid) move in a
30-stage shift register beside the register files. Correction-valid is
stamped into the pair's 17 words in cycle 1, as nonzero syndromes and not
bypass, and the XOR is applied only when it and the Chien error-valid are both
set.

The locator degree is the Berlekamp-Massey length L that the solver returns,
not the index of the highest nonzero coefficient. A codeword whose locator
polynomial has a lower degree than L finds fewer than L roots and is
uncorrectable. A codeword whose locator degree exceeds 4 is not corrected. A
codeword whose
Chien root count over positions 0 to 135 differs from its degree is known to
be uncorrectable only at the end of its search. The corrections at the roots
already found have then been applied, at most three symbols, because the root
count is below the degree and the degree is at most 4. Such a codeword is
counted as uncorrectable, and corrected symbols (the degree of each
correctable codeword, 0 to 8 a pair) are counted only for codewords whose root
count equals the degree. A codeword with more than 4 errors that decodes to
another codeword is counted as corrected, because it cannot be detected.

Bypass (CONTROL bit 0) is sampled with word 0 of a flit at the decoder input
and holds for that flit. It turns the correction XOR off and keeps the
latency, and the decoder still decodes and counts. A flit cut short (no word
16) passes uncorrected with no pair result and no latency sample. The decoder
passes words 0 to 15 of every flit and drops the parity word.

Decoder timeline
----------------

Cycle 0 is the cycle in which word 16 of a pair enters the syndrome unit.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - last syndrome accumulation, partial nonzero ORs formed from the
       syndromes' next state and registered with them
   * - 1
     - syndromes held, partial ORs into the decoder gate enable flop,
       correction-valid stamped into the pair's words
   * - 2
     - decoder gate open, the gated edge at the end of the cycle loads both
       solvers
   * - 3 to 10
     - eight solver iterations, done in cycle 10
   * - 11 to 27
     - Chien and Forney stage 1 for words 0 to 16 (8 positions of each
       codeword a word)
   * - 12 to 28
     - stage 2, inverse of the odd part of the locator, root count
   * - 13 to 29
     - stage 3, error values
   * - 14 to 30
     - correction XOR with the delayed word and output register
   * - 15
     - word 0 at the decoder output, latency sample (15)
   * - 31
     - pair result: corrected and uncorrectable counts, and for a pair 0 the
       marker answer to the deinterleaver

The Chien and Forney stage holds the solver result while it streams the 17
words (the parity word is included in the root count), so the solvers are
free for the next pair 17 cycles later. The latency bound is 17 cycles, and
the design reaches 15 because the partial ORs are taken from the syndromes'
next state. Taking them from the registered syndromes would move every step
one cycle later (latency 16). The decoder gate must pass the edges ending
cycles 2 to 31 of an errored pair. Its enable holds while a solver or any
Chien and Forney stage is busy (cycles 2 to 30), and the deinterleave gate
also stays open while any word is in the delay line, so no pulse flop freezes
high behind a closed gate.

The decoder counts deinterleave-clock cycles from cycle 0 to the pair's first
corrected word and keeps the largest value since reset in LATENCY_MAX. The
deinterleave gate is open for the whole interval, so the count is in core_clk
cycles. It saturates at 63.

TX adapter
----------

Only flits marked deliverable with a nonzero header (word 0 bits [15:0]) are
written into the TX crossing FIFO (64 entries of 129 bits from releases 1.3
and 2.2, 48 before, written and stored on core_clk with one clock gate per
entry, read at pclk). Idle flits from the fiber are never written. At every flit boundary the PIPE side starts a data
flit when 8 of its words are visible with word 0 at the head, and otherwise
sends an all-zero idle flit. It sends data blocks (header 2'b10, four words),
drops pipe_tx_valid one cycle in every 65, and inserts a SKP ordered set
(header 2'b01) at the first flit boundary after 370 data blocks.

The length of each SKP follows the TX FIFO level as the PIPE side sees it.

.. list-table::
   :header-rows: 1

   * - TX FIFO level
     - SKP length per lane
   * - 40 or more (high mark) at any time since the previous SKP, or now
     - 12 bytes (3 cycles)
   * - 8 or less (low mark) now, and not high since the previous SKP
     - 20 bytes (5 cycles)
   * - otherwise
     - 16 bytes (4 cycles)

The high mark is remembered over the whole interval because the fiber's idle
flits are dropped before the FIFO. The level therefore swings by about one
flit between them, and a sample taken at the SKP alone can fall below 40 while
the peaks creep up until the FIFO overflows, which the ppm_slow run showed at
pclk -300 ppm before the rule was changed.

Every SKP byte is 0x99 except the last 4 bytes of each lane (the last word),
which are E1 00 00 00.

pipe_tx_elec_idle is high after pclk reset. It falls once the TX side sees the
flag below set, which happens when the F2H link locks, or after a pclk reset
during a hunt that followed a loss of alignment. A flag on the always-on
core_clk branch (f2h_draining in ``ingot_rtmr``) is
set by the lock and cleared only once lock has fallen and the deinterleaver
and the decoder are empty. The TX side sees it through a synchronizer on pclk,
and pipe_tx_elec_idle rises at the first flit boundary after it clears with no
word visible in the TX FIFO. Every complete block is therefore delivered
before F2H L1 entry. During a hunt after a loss of alignment fiber words keep
arriving, so the flag stays set and the TX side sends idle flits.

TX FIFO size and thresholds
---------------------------

- A kept flit is written in 16 consecutive core_clk cycles (15.1 ns), faster
  than PIPE reads it (at least 16.25 ns). Once 8 words are visible, the other
  8 are written within 7.5 ns while the reader needs at least 8 ns to reach
  word 8, so a flit started at 8 visible words cannot under-run unless a reset
  cuts it.
- Starting at 8 instead of 16 means that a flit seldom waits a whole idle flit
  at the boundary, which is what fills the FIFO. A start rule of all 16 words
  let the writer's view reach 48 (true level 45 to 46) in the adapters'
  loopback unit testbench at +300 ppm, -300 ppm and other seeds.
- The high mark of 40 and the low mark of 8 bound the level that the ppm
  drift can build. Shortening or lengthening one SKP by one cycle every
  372 data blocks (1,488 words, 93 flits) moves 672 ppm, which covers the
  600 ppm between two hosts at ±300 ppm.

The size follows from the longest run of data slots that a far Ingot-RTMR
sends (see Rate budget), 72 slots between two idle slots. Idle flits from the
fiber are never written, so a far idle slot is the only time in which the TX
FIFO is written nothing for a whole slot. Over a run the fiber writes 16 words
every 17 core_clk cycles, while PIPE TX at -300 ppm reads 16 words in 16.25
pclk cycles and gives up 3 to 5 cycles to each SKP, so the FIFO gains 0.28 to
0.30 words a slot. The largest fill comes when the TX side starts the first
data flit of the longest run as late as the start rule allows.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Words
   * - start level, visible words needed at a flit boundary
     - 8
   * - written while the PIPE side waits. The 8th word is seen and registered
       within 4 pclk cycles, and if that just misses a boundary the next one
       comes after an idle flit (16 cycles), a valid drop (1) and a due SKP of
       4 cycles, because the level is above the low mark.
     - 25
   * - true level at the first read
     - 33
   * - gain over the other 71 slots of the run, with 1,136 words written in
       1,136 ns and at least 1,113 read in 1,135 pclk cycles less 18 valid
       drops and one 4-cycle SKP
     - 23
   * - peak true level
     - 56
   * - reads not yet seen by the writer, two synchronizer flops, or three when
       one resolves an edge late
     - 3
   * - peak of the writer's view, which sets full
     - 59

64 entries hold this with 5 to spare, with every term at its bound together.
The pointer scheme needs a multiple of 8 entries, and 56 would not hold the
sum.

The marks stay at 40 and 8. With the far host's pclk at +300 ppm and the local
one at -300 ppm, PIPE TX keeps up only with 3-cycle SKPs, so the level settles
where its peaks reach the high mark in most SKP intervals. A peak can stand
above the last one that stayed under the mark by the spread of the level at
the end of a run (8), one far host SKP (4), one local 4-cycle SKP with a valid
drop (4) and the extra word of a 4-cycle interval (1). With the high mark at
40 that is 39 + 17 = 56 true and 59 in the writer's view, the same as the
worst case above, so a higher mark would set a larger size. At or below the
low mark of 8 the PIPE side is about to send idle flits, and a 5-cycle SKP
costs nothing.

Runs ppm_fast and ppm_slow step the fiber's idle flits through every 16 ns slot
of the PIPE TX SKP interval (95 slots) at the full-load rate, and read the
writer's view of the level from the ports at every step. It peaked at 45 in
both runs (FIGURE tx_fifo_peak_level, commit ff54ab2), with the true level at
44. At -300 ppm every slot gave 34 to 45, and at +300 ppm the peak ranged from
27 to 45 by slot. The far end's idle flits were 48 to 63 slots apart in these
runs, well inside the longest run, so these runs do not reach the worst case
above.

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
1.8% of the slots are idle flits, which is at least one slot in 56 on average.
The far end's H2F side sends them by construction, the RX FIFO start threshold
turns them into idle slots, and the TX adapter drops them to make room. The
throughput figure therefore counts slots at the fiber ports, data or idle
(cycles_per_flit, 17 at full rate), with no data flit lost.

The far end is an Ingot-RTMR of the same depth, whose host keeps the PIPE
receive rule (*Ingot-RTMR interface*, Receive). Its idle slots do not come
evenly, and the TX FIFO must hold against the longest run of data slots
between two of them. The far RX adapter makes an idle slot only when fewer
than 12 words are visible at a slot start, so the slot before a run saw at
most 11. Slot k of the run starts only while 11 + A(k) - 16(k - 1) is 12 or
more, where A(k) is the number of words that can become visible between the
two samples. That span is 17k + 1 core_clk cycles, the extra cycle for a
synchronizer that resolves one edge late. The far host can write in
n = floor((17k + 1)·Tcore / Tpclk) + 1 pclk cycles of it, and at least
floor(n / 65) of them carry nothing. A host SKP inside a run only shortens it.
Each host's pclk is within ±300 ppm of 1 GHz, and this derivation takes
core_clk within ±300 ppm of 1.0625 GHz.

.. list-table::
   :header-rows: 1

   * - Far host's pclk
     - core_clk -300 ppm
     - core_clk nominal
     - core_clk +300 ppm
   * - +300 ppm
     - 72 slots
     - 72 slots
     - 68 slots
   * - nominal
     - 72 slots
     - 68 slots
     - 68 slots
   * - -300 ppm
     - 68 slots
     - 68 slots
     - 68 slots

The longest run is therefore 72 data slots at either depth, because the slot
timing and the adapters do not depend on D. With every synchronizer resolving
at its first edge it is 68. The TX FIFO is sized for 72 in releases 1.3 and 2.2
(see TX FIFO size and thresholds).

An idle flit whose pair is uncorrectable and whose header bytes were hit
reaches the TX adapter with a nonzero header and is delivered as a data flit.
The local host receives a false flit, which its link layer must reject, and
the flit takes the place of a far idle slot. Inside the longest run at the
worst fill above, its 16 words exceed the 5 spare entries, so the TX FIFO can
overflow (EVENTS bit 2) and a later data flit can reach PIPE with words
missing, for the host's link layer to recover. Such an error needs more than
four symbol errors in a codeword, beyond what the code corrects.

Alignment
=========

The receiver is in one of four states: preamble search, countdown, locked and
hunt. It enters preamble search after core reset and whenever fiber_rx_valid
is low, and the preamble is looked for only in that state.

Preamble countdown
------------------

A received word qualifies as a preamble word when bits [63:0] equal
PREAMBLE_SYNC exactly and at least three of the four count copies agree (that
value is its count). The receiver keeps one candidate, whose count it
decrements every word, qualifying or not, and drops once the count passes 0.
A qualifying word whose count equals the candidate's current value agrees with
it, and any other qualifying word starts a new candidate with its own count.
A fall of fiber_rx_valid drops the candidate. The third agreeing word,
counting the one that started the candidate, locks the receiver. The lock flag
(STATUS bit 0, and the source of the TX side's flag) is a register that follows the alignment state by one cycle, so it
rises three cycles after that word was received. Block 0 starts with the word
after the one whose count is 0.

The minimum length of 32 follows from the burst that the interleave covers,
8 words (128 bytes). A burst of up to 8 bad words anywhere in a preamble of 32
leaves 24 good words, at least 12 of them on one side of the burst, and three
agreeing words lock. The countdown carries the receiver to block 0 even when
the burst hits the last words. The minimum also holds for the 12-word burst of
D = 48, which leaves at least 10 good words on one side.

The search counts valid words from the first one after it is entered. If 17·D/2
valid words (272) pass without a preamble lock, the receiver hunts, and the
next word starts the first attempt. The third agreeing word may be the 272nd
word itself, and any other word there ends the search, whether it qualifies
or not.

Marker check
------------

With an assumed alignment, pair 0 of each block is decoded after the marker is
removed. The decoder's answer comes back 31 cycles after word 16 of the pair
entered it, while the next block is being assembled. The marker is found when
neither codeword of pair 0 is uncorrectable, and missing when either is.
Correctable errors in pair 0 therefore never cost alignment. A found marker
resets the missing count. On the fourth block in a row with the marker
missing, align_lost pulses for one cycle (EVENTS bit 0), the block being
assembled is dropped, and the hunt starts with the next word.

Delivery is held from the first missing marker. Once a block's pair 0 is
reported uncorrectable, its flits stop being delivered from the next flit
boundary, and every later block is read out held until one of these occurs:

- the pair 0 of a block is correctable (marker found), which releases delivery
  from the next flit boundary of that block,
- a hunt finds the marker, and the block after it is the first one delivered,
- a new preamble lock is taken.

An answer that comes back after fiber_rx_valid has fallen is ignored. It
neither holds nor releases delivery, so the rest of that block is delivered.
Held blocks are still decoded and counted, and they count towards the four
missing markers in a row, so the loss rule and the hunt are as before. The
cost is one block of flits when pair 0 alone is uncorrectable from noise: the
rest of that block and the flits of the next block that leave before its own
answer. After a slip of one word, only the flits that leave before the first
pair-0 answer are delivered out of step (flits 0 to 2 of the block, because
the answer comes back 31 cycles after word 16 of pair 0). The deinterleaver's
unit testbench saw 3 such flits per slip, where 51 reached PIPE without the
hold, and run align_preamble sees 3 at PIPE. With pair 0 alone uncorrectable in
one block, that run holds 15 data flits (one of the 16 slots was idle) and
loses no other.

Hunt
----

A hunt attempt is assembled like a block, but only flit 0 is read out, as pair
0 and not deliverable. One word is skipped after each attempt, so each attempt
tests the next word phase. The answer for attempt n comes back while attempt
n + 1 is being assembled. When pair 0 of attempt n is correctable, attempt
n + 1 is dropped and shortened by one word, so that the next block starts on
the phase that was found, and that block is the first one delivered. Every
attempt's pair 0 passes the decoder and is counted, so a wrong phase normally
adds 2 to UNCORRECTABLE. Its codewords are arbitrary data, and one of them can
decode as correctable: after the 271 wrong phases of run align_worst
UNCORRECTABLE read 540.

A block has 17·D/2 word phases, so a hunt takes at most 17·D/2 attempts of
17·D/2 + 1 words after the search timeout of 17·D/2 words. The answer for the
last attempt comes while the next one is assembled, so lock is seen within
17·D/2 + (17·D/2 + 1)^2 core_clk cycles of the first word. At D = 32 that is
272 + 273 × 273 = 74,801 cycles (70.4 us). Run align_worst reaches this worst
case, and lock shows at pipe_tx_elec_idle 74,606 core cycles after the first
word, 99.7% of the bound. A slip of one word costs most of
the worst case, because the hunt starts partway into the old block and tests
later phases first. In run align_preamble it relocked 57,638 cycles after the
slip.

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
     - two halves of 512 words, one written while the other is read, 272
       words of each half filled
   * - deinterleave bank
     - fakeram_256x128
     - 4
     - as the interleave bank
   * - decoder delay line
     - fakeregfile_64x64 (8.36 x 28 um)
     - 2
     - side by side as one 128-bit word, 32 of 64 entries used, written and
       read every cycle on the deinterleave gated clock

Each half bank (two macros, 512 words) holds one block of 272 words, so one
block is written while the previous one is read. A block fills the first macro
of its half and 16 words of the second. Macros 0 and 1 form half 0, and macros
2 and 3 half 1.

In the interleave bank the marker word is written at address 16, so only
macros 0 and 2 ever take it. Each of them has its own registered copy of the
marker flag, placed beside it, and macros 1 and 3 take the encoder register
directly. One flag driving the write data of all four macros needed a buffer
chain longer than the cycle across the bank.

Each corner turn is a single matrix of D/2 words (2,048 flops), written and
read in alternate directions on alternate groups. Reading the bank in flit
order 0, 8, 1, 9, 2, 10 and so on lets each incoming word fill the column just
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
reset synchronizer (two edges), and where gated flops must see it, the enable
flop (one edge) and two gated edges. The edges are counted in series, although
the synchronizer's release delay overlaps them in practice, and a low time of
E periods always contains E edges. The slowest clock that must see a reset
sets its minimum length, which is then rounded up to cover the recovery and
removal times of the synchronizer flops and pclk at -300 ppm.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - Clocks that must see it, edges
     - Time needed
     - Minimum low time
   * - core_rst_n
     - core_clk: synchronizer 2, enable flops 1, gated edges 2 (5 edges).
       pclk: the far sides of both FIFOs, synchronizer 2 and pointer flops 1
       (3 edges). ring_clk: its synchronizer asserts at once and holds the
       event mask after release, so it adds no low time.
     - 4.71 ns (core_clk)
     - 6 ns, set by core_clk
   * - pclk_rst_n
     - pclk: synchronizer 2, PIPE and pointer flops 1 (3 edges). core_clk: a
       second synchronizer on the synchronized pclk reset 2, host enable flop
       1, two gated edges of the host gate (5 edges).
     - 4.71 ns (core_clk)
     - 6 ns, set by core_clk
   * - ring_rst_n
     - ring_clk: synchronizer 2, ring node flops 1 (3 edges). core_clk: the
       ring node's synchronizer for the core copies asserts at once and holds
       them after release, so it adds no low time.
     - 30 ns (ring_clk)
     - 30 ns, set by ring_clk

At 30 ns the extra snapshot request that the reset of the request toggle may
cause is answered inside the reset, so the ring copy of the snapshot reads zero
after release. The testbench applies every reset at exactly its minimum length
(6 ns, 6 ns and 30 ns), alone and together, in the resets run. There pclk_rst_n
and core_rst_n are also stepped one edge at a time over a word's transfer
through each crossing FIFO (the write, the pointer synchronizer stages, the
read and the read pointer's return), and the run passes from registers drawn
at random at time zero (``make random-start``, two seeds).

Reset of one domain alone
-------------------------

Each reset must be applied with its clock running (scan_mode low). No port
accepts a transfer while the logic behind it is in reset.

core_rst_n alone
   Every core unit, the counters, the snapshot registers and the core side of
   the ring crossings are cleared. fiber_tx_valid falls with fiber_tx_data at
   zero, fiber_rx words are ignored, and STATUS bits 0 to 3 read zero. Both
   crossing FIFOs are flushed on both sides, so PIPE RX words are dropped and
   the TX side finishes no flit from the FIFO. The host's PIPE framing runs on
   through the reset, and the block keeps its RX flit framing too. Writing
   resumes after release as *Ingot-RTMR interface*, Receive, gives. The ring
   keeps CONTROL and PREAMBLE_LEN. The core copies of CONTROL bit 0 and PREAMBLE_LEN hold 0
   and 64 during the reset and then follow the ring registers again, once the
   ring reset has been released as well. A snapshot request made
   during the reset is acknowledged at once with zeroes. The reset sets no
   EVENTS bit, and an event in the two ring_clk cycles after the ring side
   sees the release is lost. After release with the host active, H2F starts
   the link with a preamble, and F2H aligns on the far end's stream by
   preamble or by hunting.
pclk_rst_n alone
   The PIPE registers, the RX framing and the TX generator are cleared, and
   both crossing FIFOs are flushed on both sides. Words already in either FIFO
   are lost. A flit that the core side had started from the RX FIFO leaves on
   the fiber completed with zero words in place of the flushed ones, and the
   flits behind it in the FIFO are lost. The host gate is held open from the assertion until two
   core_clk edges after the core side sees the release. The interleaver keeps
   running and fills its slots with idle flits, and the deinterleaver stays
   locked. Flits from the fiber are dropped at the TX FIFO until the reset
   ends. pipe_tx_elec_idle is high after the reset and falls once the TX
   side sees the F2H path active, either locked or hunting after a loss of
   alignment with fiber_rx_valid high. PIPE RX words are taken only once the
   release has passed the pclk reset synchronizer, and the first data word
   taken is word 0 of a flit. *Ingot-RTMR interface*, Receive, gives the pclk
   edge from which your PHY may start its first flit.
ring_rst_n alone
   ring_out_valid is 0 and ring input words are dropped, so frames passing
   through this node are lost. CONTROL returns to 0 (bypass off), PREAMBLE_LEN
   to 64, and EVENTS, the frame state and the ring copy of the snapshot to
   zero. The core copies of bypass and PREAMBLE_LEN take 0 and 64 at the first
   core_clk edge after ring_rst_n falls, through a reset synchronizer of the
   ring node on core_clk, and hold them until two core_clk edges after the
   ring reset synchronizer releases. They never pass a value that the ring
   registers held before their reset, so the first link start after power-up
   sends a preamble of 64 words. Bypass takes effect at the next flit, and
   PREAMBLE_LEN at the next link start. The counters keep counting.
   The reset of the request toggle can look like one more snapshot request to
   the core, which is answered as a snapshot, never a clear, and the ring copy
   reads zero until a later snapshot completes. Traffic in both directions is
   not affected.

Link power states
=================

H2F entry
   When pipe_rx_elec_idle rises and the RX FIFO has drained, the host is
   inactive. The interleaver sees this 4 cycles before the end of a block's
   write period, issues no more slots, sends the block in progress (its empty
   slots are idle flits) and drops fiber_tx_valid after its last word.
H2F exit
   When pipe_rx_elec_idle falls, the host and interleave gates wake, the
   interleaver sends the preamble with fiber_tx_valid high, and block 0
   follows. A link that is still stopping restarts only after the interleaver
   has gone idle. It sends its last block first, so the first slot that can
   carry a host data flit comes up to one block period, one corner turn group
   and 13 core_clk cycles after the fall. In releases 1.3 and 2.2 that is 301
   cycles at D = 32 and 445 cycles at D = 48, with PREAMBLE_LEN up to 18·D/2 + 6
   and a missed capture edge in the electrical idle synchronizer. PIPE cannot
   be stalled, so the host sends no data flit before that slot, and
   *Ingot-RTMR interface*, Receive, gives the bound.
F2H entry
   When fiber_rx_valid falls, at whatever word the far SerDes loses lock, F2H
   discards the partial block and delivers the complete ones (see Input stage
   and deinterleaver). pipe_tx_elec_idle rises at the first flit boundary after
   the deinterleaver and the decoder have emptied, with no word visible in the
   TX FIFO (see TX adapter), so every complete block reaches PIPE first.
F2H exit
   When fiber_rx_valid rises, the always-on input stage holds the first words
   while the deinterleave gate opens, and the receiver aligns on the preamble.
   pipe_tx_elec_idle falls when the deinterleaver first locks, and the TX side
   sends idle flits until data arrives. A loss of alignment with
   fiber_rx_valid still high is not an L1 entry, and the TX side keeps sending
   idle flits through the hunt.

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

After its clock mux, core_clk feeds four regional gates (``ingot_clock_gate``
with ICGx8DC_ASAP7_75t_L) and one ungated always-on branch. The per-entry FIFO
gates use ICGx2_ASAP7_75t_L. Every gate has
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
     - RX FIFO not empty or either of its sides in reset, host active (out of
       electrical idle or RX FIFO not empty), interleaver busy, always-on
       fiber RX valid (stage 1), deinterleaver busy, any word in the delay
       line or decoder output pending (decoder output valid before releases
       1.3 and 2.2), TX FIFO not empty or either of its sides in reset, core
       reset, pclk reset seen on core_clk
   * - u_gate_interleave
     - interleaver and its SRAMs, fiber TX registers
     - host active, interleaver busy (not idle, or fiber_tx_valid high), core
       reset
   * - u_gate_deinterleave
     - deinterleaver and its SRAMs, syndromes, delay line, correction
     - always-on fiber RX valid (stage 1), deinterleaver busy (out of preamble
       search, or a word or block in progress), any word in the delay line or
       decoder output pending, solver or Chien and Forney busy, core reset
   * - u_gate_decoder
     - both solvers, Chien and Forney
     - partial nonzero-syndrome ORs, solver load pending, solver or Chien and
       Forney busy, core reset
   * - always-on
     - enable flops, wake logic, fiber RX input stage, FIFO pointer
       synchronizers, reset synchronizers, counters, core side of the ring
       crossings
     - none

The always-on branch was planned to hold 3 to 7% of the core_clk flops,
against the specification's limit of 10% (at least 90% gated). The count on
the routed layout is given in *core_clk tree*, Clock figures, and is within
the limit.

The deinterleave gate stays open while the decoder is busy because the
correction stage in its region takes the Chien and Forney outputs, and while
any word is in the delay line so that no pulse flop (syndrome valid, partial
ORs, output valid, count valid) can freeze high behind a closed gate. The host
gate takes the same delay-line term, which is high in the cycle before every
decoder output word. With decoder output valid alone its registered enable
opens one edge late for word 0 after the parity word's gap, and with nothing
else holding the gate open (fiber_rx_valid low, the deinterleaver done, the TX
FIFO empty) the TX adapter would lose that flit.

The enable flops are leaves of the always-on branch placed beside their gates.
The hop from an enable flop to its gate is launched at leaf time and captured
at the gate's early clock, so it loses about a quarter of the cycle on a few
microns of wire. This is expected and needs no exception.

Clock trunk
===========

core_clk enters on the east edge. After the mux a trunk of large buffers on M6
and M7 runs west along the boundary between the macro band and the logic band
to the four gates. From release 1.2 the trunk is a 32 nm wire with a spacing
of 96 nm on M6 and M7, derived in *Ingot-RTMR core_clk tree*, The trunk's
rule.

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
   * - port to each gate clock pin, mux included
     - 120 ps
   * - match between the four gate arrivals
     - 15 ps
   * - gate and regional tree
     - 230 ps
   * - insertion to every core_clk flop and macro pin
     - 350 ps
   * - skew over all core_clk sinks, always-on included
     - 80 ps

As built, the trunk is one net from a BUFx24 root beside the mux, routed on M6
and M7. Releases 1.0 and 1.1 give it a rule of double width and spacing, which
the router writes as taper at the least width, because the kit's technology
LEF allows only widths of 32, 160, 288, 416 and 544 nm on M6 and M7 and so has
no 64 nm wire. Release 1.2 replaces it with the spacing rule. Its two taps are the merge points below the root. The interleave and deinterleave gates stand at theirs, 67 um from the
mux. The host and decoder merge point lies 204 um from the mux, where a routed
trunk reached the gates at 129.5 ps at SS (run cts_03), so that pair stands
short of it on the way from the root, at the farthest point that keeps its
gates within 110 ps on global routes and within 10 ps of the other pair (85 um
from the mux in run signoff_09). The mux, the port buffer and the core_clk
gates are SLVT, and the gates see 91.7 to 94.8 ps at SS on the extracted wires.
The regional trees carry the rest of the distance.

The TX FIFO is placed by bit, so the 129 flops of each entry span the whole
FIFO. The clock tree stage splits each of its entry gates into four copies on
the same clock, enable and test enable, each driving a quarter of the entry's
flops, sorted by height. The TX and RX entry gates get their trees before the
regional trees, so the tree builder balances each region's directly driven
flops against them. The measured branch latencies, and the runs that gave them,
are in *core_clk tree*, Clock figures.

pclk enters mid-height on the west edge and has its own tree over the west
strip, with the same 350 ps insertion and 80 ps skew limits. ring_clk serves
only the ring node.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider east to west, at 52% starting
utilization. The macro footprints cover 11,704 um^2 (eight 256x128 macros of
16.72 x 84 um and two 64x64 register files of 8.36 x 28 um). Trial synthesis
at D = 32 (run trial_synthesis_d32) gave 11,476.9 um^2 of standard cells, so
the core is (11,476.9 + 11,704) / 0.52 = 44,580 um^2, about 259 x 172 um. The
floorplan script repeats this computation from the synthesized area, and the
outline is fixed at RTL freeze. The macro band (174 um) and the west strip
(about 70 um) fit in the 259 um width. The recorded placement runs (place_01
to place_03) and runs scan_01 and cts_01 placed the D = 48 netlist on its
outline of about 265 x 177 um.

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

The grid has M1 and M2 rails and straps on M5 to M9. Signals use M1 to M7, and
M8 and M9 carry only the supply. Macro grids cross the macros' M4 supply
stripes with M5 straps at a 2.7 um pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails of the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 2.0
     - 7.143
   * - M9
     - vertical
     - 2.0
     - 7.143

For static IR drop the block is fed at VDD and VSS bumps, each on a 50 um
square pitch over the block, with VSS half a pitch off VDD in both directions.
M9 has 0.4 ohm a square, so a bump fed at one point drops several millivolts
along its strap alone, and each bump is taken as a 16 um square pad that feeds
the M9 straps of its net under it. The M8 and M9 straps are 2.0 um wide, the
widest that the layers allow, and their pitch is a seventh of the bump pitch,
the densest at which the 25 um between a VDD and a VSS bump is an odd number of
half strap pitches. They are offset so that every bump lands on a crossing of
its own net's M8 and M9 straps. ``make bumps`` writes the feed points of each
pad from the grid into signoff/ingot_rtmr.bumps.toml. Macro power is 4 mW per
256x128 macro and 1.5 mW per 64x64 macro, 35 mW in all. The block uses the
whole of the specification's 3% per rail under this model (see *Ingot-RTMR
integration notes*, Power).

Flops and clock buffers are LVT. SLVT is kept for paths that need it, at most
25% of cells, and RVT may be used off the critical paths to cut leakage.

In idle the clocks keep running, so the trunk, the always-on branch, the pclk
tree to the per-entry FIFO gates and the PIPE registers, the ring node and
leakage still draw power. Together they must stay within 15% of the workload's
standard-cell power at TT.

Design for test
===============

Sixteen scan chains, each within one clock domain, are stitched by location
after global placement. The flops of a domain are cut into strips of equal
count, one chain a strip, and the chains are shared out between the domains so
that the longest chain is as short as possible. The split is 11 core_clk, 4
pclk and 1 ring_clk chain. The pclk domain holds 5,386 scan flops because the
RX FIFO storage is on pclk, so the single pclk chain first planned (a split of
about 14, 1 and 1) would have been 5,386 flops long.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Length
   * - core_clk
     - 17,274
     - 11
     - 1,570 or 1,571
   * - pclk
     - 5,386
     - 4
     - 1,346 or 1,347
   * - ring_clk
     - 144
     - 1
     - 144

These counts come from run scan_01, which stitched the D = 48 netlist. At
D = 32 the core_clk domain is about 2,050 flops smaller (trial synthesis), so
its chains shorten to about 1,385 flops and the split stays the same. The
stitching runs again at every placement.

Both ends of every chain are gated with scan_mode, so in functional mode no
path enters a chain from scan_in and scan_out stays low. Synchronizer and
reset-synchronizer flops are not scanned, and no chain ends on the first stage
of a synchronizer. Flops are swapped to SDFH after the floorplan. SDFH has
only QN, so chain polarity is tracked. In shift mode every clock mux selects
scan_clk and every clock gate, regional or per entry, is held open by
scan_mode. Connectivity and polarity were shown by a zero-delay shift
simulation of the placed netlist in run scan_01. Shift timing and the
testbench do not exercise scan mode yet.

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

The workload run gives cycles_per_flit 17.0 and decoder_latency_cycles 15 at
every commit since 5af8529. The measured figures for every target, with the run
that made each, are kept in the table of targets at the top of the repository
and in the run records.

RTL freeze
==========

The RTL is frozen at commit 19b172d. The depth is 32, the planned size is about
70,000 cells (69,856 logic cells in the routed layout), and the outline at 52%
starting utilization is 260.064 x 173.340 um, a die area of 45,079.5 um2. After
the freeze an RTL change needs a reason from a sign-off or run report, a review
or a failing test, written in its commit.

Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0 (commit be4ea2b). It adds EVENTS
bit 3, set when the host sends two ordered set blocks in a row inside a flit,
and an event hold-off that keeps any two events of one bit from cancelling on
their way to ring_clk. The behaviour at the ports is given in *Ingot-RTMR
interface*, Ordered sets in a row and Events. The datapath does not change, so
such a flit is still sent as in release 1.0 (see RX FIFO size and thresholds).
rtl/ and tb/ stay as released, and the RTL change is a patch in eco/ that make
applies to a copy.

Logic by clock domain
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Clock
     - Logic
     - New flops
   * - pclk (ungated)
     - In u_rx_adapter, ordered_set_last records whether the last block start
       in the PIPE input register was an ordered set block. An ordered set
       block start with ordered_set_last set and word_index not 0 flips
       ordered_set_row_toggle. pclk reset clears both, and the synchronized
       electrical idle clears ordered_set_last with word_index.
     - 2
   * - core_clk, always-on branch
     - In u_rx_adapter, u_sync_ordered_set_row takes the toggle beside
       u_sync_overflow, and ordered_set_row_seen with the pulse register
       rx_ordered_set_row turns each change into a one-cycle pulse, held low
       during core reset and the RX read flush as rx_overflow is. In
       u_ring_node the pulse is event bit 3. event_last[3] marks its edge,
       event_hold[4:0] counts the hold-off, event_pending[3:0] remembers
       events that arrive during it, and event_toggle[3] carries the bit to
       the ring side.
     - 13, and 2 synchronizer flops
   * - ring_clk
     - Bit 3 of u_ring_node.u_sync_events, event_ring_seen[3] and events[3],
       set and cleared as bits 0 to 2.
     - 2, and 2 synchronizer flops

The hold-off counter loads 23 when any toggle flips and counts down to 0. While
it is not 0 no toggle moves, and each event's edge is ORed into
event_pending. At 0 every bit with an edge in that cycle or a pending event
flips, and the pending bits clear.

Crossings
---------

Release 1.1 adds no clock, port or memory, and two crossings.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Synchronizer
     - From
     - To
     - Carries
   * - u_rx_adapter.u_sync_ordered_set_row (1 bit)
     - pclk
     - always-on core_clk
     - ordered_set_row_toggle
   * - u_ring_node.u_sync_events, bit 3 of 4
     - always-on core_clk
     - ring_clk
     - event_toggle[3]

Both are toggles through two flops, built from the same cell as release 1.0's
synchronizers. Ordered set blocks are at least 2 valid cycles long, so the row
toggle moves at most once in 2 ns, which is more than a core_clk period and
the capture window, and the core side takes every flip. The hold-off gives
the same guarantee to the ring side, as derived below.

Event hold-off
--------------

A flip is lost only when the toggle moves again before a ring_clk edge has
sampled it outside the first stage's capture window. The toggle must therefore
stay still for one ring_clk period plus that window. The hold-off is sized for
two periods plus the window, which keeps a whole ring_clk period in hand. The
requirements give ring_clk as 100 MHz with no tolerance, so this specification
assumes a period of at most 10.1 ns (1% slow), with its 300 ps of setup
uncertainty taken as jitter.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Time
   * - two ring_clk periods at their longest (2 × 10.1 ns)
     - 20.2 ns
   * - ring_clk jitter
     - 0.3 ns
   * - capture window, setup and hold of DFFHQNx1 at SS
     - 0.1 ns
   * - needed
     - 20.6 ns, or 21.9 core_clk cycles
   * - hold-off of 24 core_clk cycles
     - 22.59 ns

At least 22 cycles are needed, and 24 leave 2.0 ns (about two core_clk cycles)
of margin. The two-period rule then holds for a ring_clk period of up to
(22.59 - 0.4) / 2 = 11.09 ns (90.1 MHz), and no event is lost for a period of
up to 22.59 - 0.4 = 22.19 ns (45.1 MHz). Release 1.0 has no hold-off, and two
events of one bit that flip its toggle less than a ring_clk period apart can
cancel. Three ordered set blocks in a row give two events 2 to 7 pclk cycles
apart, which without the hold-off would be missed at about 80% to 30% of
ring_clk phases (the share of phases with no ring_clk edge between the two
flips, 1 minus their spacing over 10 ns). An event waits at most 23 cycles,
when it comes in the cycle after another flip. The latency that this adds is
given in *Ingot-RTMR interface*, Events.

Resets and scan
---------------

pclk reset clears the row toggle, and the RX read flush, which starts with the
assertion, hides that change from the core side. Core reset clears the core
side of the crossing, and the ring side's event mask (see Reset of one domain
alone) covers bit 3 as it covers bits 0 to 2. The minimum reset lengths do not
change.

The 17 new functional flops (2 on pclk, 13 on core_clk, 2 on ring_clk) are
scan flops and are stitched at the end of a chain of their own clock domain,
so every scan port stays. The four new synchronizer flops stay out of scan, as
in release 1.0, and no chain ends on a synchronizer stage. The 15 new core_clk
flops are all on the always-on branch, which takes its share from 558 of
15,301 core_clk flops in run signoff_09 to about 573 of 15,316 (3.7%), against
the limit of 10%.

Release 1.2
===========

Release 1.2 is a metal-only ECO on release 1.1's final database (commit
67da7ec). It gives the core_clk trunk a rule that the kit keeps, a 32 nm wire
with 96 nm spacing on M6 and M7, in place of the double width and spacing that
the router could only write as taper. The derivation and the choice of nets
are in *Ingot-RTMR core_clk tree*, The trunk's rule. The function, the
netlist, the ports and the registers are release 1.1's.

The change works on the routed database alone:

- The trunk is found by query as the net on the clock pins of the four
  regional gates. It gets the rule, its wires are removed, and it is routed
  again, globally and then in detail. A regional gate's output net takes the
  rule only where signal wire runs beside it closer than the spacing for more
  than 1 um, and none does in release 1.1.
- Every other net of the four clock networks is held, the macro clock feeds
  among them, so that only signal wires move to make room. No cell is added,
  removed, resized or moved, the fillers stay, and no repair runs.
- Before the detailed route, arrivals at the gates and leaves and hold from the
  regions to the always-on branch, the other way and at the fiber inputs are
  timed on the global routes in both modes at SS, TT and FF, and the route
  stops if any hold figure falls below 0 ps or a gate leaves its limits. A
  metal-only change cannot add a delay cell, so a miss there calls for a
  smaller spacing or a shorter stretch of the rule.

The trunk's neighbours already stand 96 nm away along almost all of its run,
so the change moves the gates by less than 1 ps, and each region's leaves
with their gate. The fiber input stage is always-on while the ports' reference
register is regional, so a change of the gates moves the fiber inputs' hold
against their budget as it moves the regions' hold. Both are read at FF.

Before the change, the layout step was estimated to reroute the trunk and the
three signal nets with wire closer than 96 nm to it (four nets).


Release 2.0: interleave depth 48
================================

Release 2.0 is a derivative at the planned interleave depth of 48, which
covers bursts of 192 bytes. Its level, top module, LEF macro and Liberty cell
are ``ingot_rtmr_d48``. It is laid out again from RTL on an outline of its
own and signed off against limits of its own. Every instance below the top
keeps its release 1.2 name, and the clocks, modes, port names and prefixes,
drivers and loads are release 1.x's. The function is release 1.1's, EVENTS
bit 3 and the event hold-off included, at D = 48 and with three identity
values of its own (see Identity). rtl/ stays as released, and make applies
release 1.1's patch and then the derivative's patch in d48/ to a copy.
Release 2.0 is released as commit 524d027 and signed off by run signoff_15.

What changes with D
-------------------

Every statement of this document that is written in D holds for release 2.0
with the values below. The block time and the trial synthesis count are in
the table of Interleave block.

.. list-table::
   :header-rows: 1
   :widths: 44 26 15 15

   * - Quantity
     - In D
     - D = 32
     - D = 48
   * - flits per block
     - D/2
     - 16
     - 24
   * - words per block, and words filled in each bank half of 512
     - 17·D/2
     - 272
     - 408
   * - words of a block in the second macro of its half
     - 17·D/2 - 256
     - 16
     - 152
   * - sub-blocks of 8 x 8 byte pairs in each corner turn
     - D/16
     - 2
     - 3
   * - flops in each corner turn (D/2 words of 128 bits)
     - 64·D
     - 2,048
     - 3,072
   * - longest burst with at most four errors in any codeword
     - 4·D bytes
     - 128 bytes (8 words)
     - 192 bytes (12 words)
   * - first slot_start to word 0 of block 0 on fiber_tx_data
     - 18·D/2 + 6 cycles
     - 294
     - 438
   * - last word of block b received to word 0 of its flit 0 leaving the
       deinterleaver
     - D/2 + 7 cycles
     - 23
     - 31
   * - corner turn flush after fiber_rx_valid falls
     - at most D/2 cycles
     - 16
     - 24
   * - preamble lock after fiber_rx_valid rises that can abandon a flush
     - within D/2 words
     - 16
     - 24
   * - preamble search timeout
     - 17·D/2 valid words
     - 272
     - 408
   * - hunt attempt
     - 17·D/2 + 1 words
     - 273
     - 409
   * - hunt bound, from the first word to the phase found
     - 17·D/2 + (17·D/2 + 1)^2 cycles
     - 74,801 (70.4 us)
     - 167,689 (157.8 us)
   * - flits held when pair 0 alone is uncorrectable
     - D/2
     - 16
     - 24

The interleave bank is read in flit order 0, 8, 16, 1, 9, 17 and so on, one
flit from each of the three sub-blocks in turn, so each incoming word still
fills the column or row just emitted and one matrix per corner turn is enough.
The marker word stays at address 16, in macros 0 and 2 only.

Any 192 consecutive fiber bytes hit each codeword at most four times. A burst
of 193 bytes inside one block puts five errors into exactly one codeword,
which sets the burst coverage at 192 bytes. A burst across a block boundary
spreads over the codewords of both blocks, and pair 0 is decoded after the
marker is removed, so both stay correctable. The preamble's minimum of 32
words already covers the 12-word burst (see Preamble countdown).

At D = 48 a hunt follows the 408-word search timeout and takes up to 408
attempts of 409 words. The answer for the last attempt comes while one more
attempt is assembled, so the phase is found within 408 + 409 × 409 = 167,689
core_clk cycles (about 158 us) of the first word. Release 2.0 then confirms the
find before it shows lock (see Hunt confirmation), which adds three blocks,
so lock is seen within 167,689 + 3 × 408 = 168,913 cycles (about 159 us).

The decoder with its delay line and its latency of 15 cycles, the answer for
pair 0 31 cycles after its word 16, the crossing FIFOs, the reset lengths and
the rate budget do not depend on D and are release 1.1's. After a slip of one
word, flits 0 to 2 of the block are still the ones that leave out of step.
The always-on branch does not grow with D while the regional core_clk flops
do, so its share of the core_clk flops falls.

Identity
--------

A part must not take the stream of a far end of the other depth for its
own. With release 1.x's values, a D = 48 part facing a D = 32 far end locks on
the common preamble, sends flits 0 to 2 of its first block to PIPE scrambled,
misses the marker and then hunts with no phase that can succeed, and ID reads
the same in both parts. Release 2.0 changes three values.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Value
     - Release 1.x
     - Release 2.0
   * - ID (register 0x00)
     - 32'h494E4731 ("ING1")
     - 32'h494E3438 ("IN48")
   * - PREAMBLE_SYNC, bits [63:0] of each preamble word
     - 64'hC3A5_5A3C_96E1_0F69
     - 64'h3C5A_A5C3_691E_F096
   * - MARKER, byte 0 first
     - 128'h72656b72616d20524d5452746f676e49 ("IngotRTMR marker")
     - 128'h2e72656b72616d203834206874706544 ("Depth 48 marker.")

Release 2.0's PREAMBLE_SYNC is the bitwise complement of release 1.x's, so a
preamble word of the other release differs in all 64 bits and never
qualifies. The count copies in bits [127:64] are unchanged.

MARKER keeps the property given in Block marker. Every byte is nonzero, so
with the marker left on, or removed from the wrong flit, each codeword of the
pair has 8 symbol errors in its parity and decodes uncorrectable. Every byte
of the two markers differs, so their XOR has no zero byte either, and a
release 1.x marker removed as a release 2.0 marker also leaves both codewords
uncorrectable. Decoded, each codeword of the new marker and of the XOR gives a
locator of degree 4 with no root among the 136 positions.

Far end of the other depth
--------------------------

A release 2.0 part facing a release 1.x far end never locks on its preamble.
After 408 valid words of preamble search it hunts, and the hunt goes on for
as long as fiber_rx_valid stays high, because no phase of the far stream
carries this part's marker at this part's block length. No flit is delivered
and pipe_tx_elec_idle stays high, unless an attempt decodes by chance as given
below. STATUS reports the loss of alignment with bit 0 clear and bit 1 set.
EVENTS bit 0 is set only where a locked link loses its marker four blocks in a
row, as when the far end is replaced without fiber_rx_valid falling. Every
attempt's pair 0 is counted, so UNCORRECTABLE rises by about 2 every 409
cycles. A release 1.x part facing a release 2.0 far end behaves in the same
way with its own figures.

Pair 0 of each attempt is arbitrary data from the far stream. With idle flits
only, no phase decodes as correctable at either depth. With data flits, a
random 136-symbol word lies within four symbols of a codeword with a
probability of about 0.31%, so both codewords of an attempt decode as
correctable about once in 100,000 attempts, or about every 40 ms at D = 48.
This is an estimate for random data. Such a find is not taken as lock (see
Hunt confirmation), so no flit reaches PIPE and pipe_tx_elec_idle stays high.
The marker is then missing in the blocks that follow, and alignment is lost
after four of them with EVENTS bit 0 set, about every 40 ms.

Hunt confirmation
-----------------

In release 2.0 a hunt find counts only once the markers of the next two
blocks are found as well. From the find, the receiver assembles and decodes
blocks on the phase found, as in Hunt, but delivery is held and STATUS keeps
bit 0 clear and bit 1 set. The answer for pair 0 of the first block after the
find counts one marker, and the answer for the second block releases delivery
from the next flit boundary of that block and shows lock (STATUS bit 0, and
the TX side's flag for pipe_tx_elec_idle). An answer that comes back after
fiber_rx_valid has fallen neither counts nor releases, as in Marker check. A
missing marker while the receiver waits starts the count of two again, and it
also counts towards the four missing markers of the loss rule, so a wrong phase is left as in Marker check.
A preamble lock needs no confirmation.

Each block's answer comes while the next block is assembled, so lock shows
three blocks (3·17·D/2 = 1,224 cycles) after the find. The first block after
the find and flits 0 to 2 of the second are not delivered (27 flits at
D = 48), where release 1.x delivers the whole block after the find. The chance that a wrong phase also decodes for two more blocks
is about one in 10^10 per find, or once in about 13 years of hunting against
a far end of the other depth with data flits. The interleave unit testbench
(test false_find) answers one wrong-phase attempt as correctable and checks
that no flit is delivered and lock is not shown until the right phase is
found.

Limits and layout
-----------------

The derivative is signed off against its own locked limits. They are release
1.x's targets, a cell limit of 100,000 (twice the planned 50,000, which the
specification states at the depth of 48) and a goal of 192 bytes or more for
the burst that the testbench sees corrected (bench_burst_bytes_corrected).
Trial synthesis gave 78,063 cells at D = 48 (run trial_synthesis_d48).

The outline is derived from the derivative's synthesized area as in Outline,
a 3:2 rectangle at 52% starting utilization, and it is fixed by the layout of
``ingot_rtmr_d48``. The outline and pins are given in *Ingot-RTMR integration
notes*, and the die-area goal is added to the limits when the outline is
frozen. The scan chains are stitched again on the new placement.

Release 2.1: power recovery
===========================

Release 2.1 is release 2.0's function at D = 48 with less standard-cell power
under the same workload. It is a drop-in for release 2.0: the same top module
and LEF macro (``ingot_rtmr_d48``), outline, pins, bump map, clocks, modes,
constraints, port budgets and macros. It is laid out again from RTL, because
its clock gates change the RTL, and it is signed off with
signoff/ingot_rtmr_d48_power.toml against release 2.0's locked limits and a
goal on standard-cell power. make applies release 2.0's patches and then the
patch in d48_power/ to a copy of rtl/. The testbench is release 2.0's,
unchanged, so the workload that sets the activity is the same.

Release 2.1 is released as commit f56fb0c, signed off by run signoff_18 and
rebuilt with every earlier release by run signoff_19.

Where the power goes
--------------------

Sign-off's power check on release 2.0's final layout gives 53.70 mW of
standard-cell power over the sustained window at TT (run power_baseline). The
two corner turns take 19.5 mW of it, because each of their 6,144 cells is
clocked in every cycle and loads in one cycle in three. A flop that is clocked
and holds costs 1.33 uW at core_clk, so the cells' clock pins and their leaf
buffers set that figure, not their data. In L1 the standard cells draw 6.73 mW,
mostly in the pclk registers of both adapters, the RX FIFO storage, the fiber
input stage, the ring node and the clock networks that stay on.

Clock gates
-----------

Release 2.1 adds 16 clock gates (``ingot_clock_gate``) below the regional
gates and on the pclk and ring_clk trees. Each enable is the full load
condition of its bank, taken from registers through one or two gates, and each
gate is open while its domain is in reset. Every test pin takes scan_mode, so
shift mode clocks every flop.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Bank
     - Flops
     - Enable
     - Loads in the sustained window
   * - each corner turn sub-block (six gates)
     - 1,024
     - shift_row | shift_column of the sub-block
     - 33.3%
   * - syndrome results
     - 128
     - last word of a pair, or reset
     - 5.9%
   * - key-equation solver elements (two gates)
     - 221
     - load or iteration, or reset
     - 19.9%
   * - Chien and Forney stages 1, 2 and 3 (three gates)
     - 423, 286, 133
     - stage active or valid, or reset
     - 37.5%
   * - ring node counters
     - 64
     - core reset, clear request or a pair's counts
     - 5.9%
   * - ring node snapshot
     - 70
     - core reset or a request
     - 0%
   * - ring node shadow (ring_clk)
     - 70
     - ring reset or the acknowledge
     - in L1 and at each read
   * - RX write word (pclk)
     - 129
     - a data word, or pclk reset
     - most cycles under load, none in L1

A corner turn sub-block's gate replaces the cells' hold path, so its cells load
a row or a column whenever they are clocked. The other banks keep their own
enable logic, and the gate only takes away the edges of cycles in which the bank
holds. The RX write word followed the PIPE data in L1 onto the D pins of the RX
FIFO's 4,128 storage flops, which cost 1.2 mW of the idle figure. The FIFO takes
the word only with a data word, so that is its load condition.

Each gate stands at the centroid of its registers. Its tree is built before the
regional trees, the tree builder's root buffer under it is taken out, and it is
hung where its registers land with the rest of the region, so it takes the place
of a buffer level. The enable is launched from a leaf and captured at the gate,
which is earlier than the leaves by its own subtree, so the enable paths lose
about a quarter of the cycle, as the regional gates' enables do.

Power recovery
--------------

Sizes are recovered on the global routes, in the routing stage, after its setup
and hold repair: logic cells take smaller sizes, and buffers that the repair
added come out, wherever the setup slack at SS stays at 60 ps or more. That is
30 ps above the bound of the round after routing, because the SRAM enable path
read 26 ps worse once extracted than on the global routes. Detailed routing then
routes every net afresh. Sizes changed on the routed design had left M1 faults
among the nets that the router routed again, in the same places after each
further pass (runs power_01 and power_02).

A recover round then runs on the routed design before the timing ECO. It moves
logic cells from LVT to RVT and from SLVT to LVT wherever the setup slack at SS
stays at 30 ps or more, and takes back every change on a path that ends under
30 ps. Both steps keep every cell on a clock network of the four clocks (port
buffers, muxes, root, gates, tree and delay cells), every cell on a gate's
enable or test enable path, and every flop, count the clock-network cells that
changed, and stop on any. Hold is repaired after the round by the timing ECO.

Layout
------

Release 2.1 keeps release 2.0's outline, macro places, power grid, bumps and
trunk rule, and its floorplan places every pin where release 2.0's abstract has
it. The gated netlist fills 50.3% of that core where release 2.0's filled
52.05%, so release 2.1 does not meet the specification's starting utilization
of 52% on its own netlist. Its outline check holds it to release 2.0's outline
instead. Placement aims at a density of 0.58 in place of 0.62, because at 0.62
a strip under the deinterleave bank overflowed at global route (run power_03).

Power budget
------------

The cut is judged by sign-off's power check, power_mw less macro_power_mw at TT
over the sustained window, against release 2.0's 53.70 mW: 45.65 mW or less is
the goal of signoff/ingot_rtmr_d48_power.toml. The idle figure is judged by
the project's idle-power check against that check's own sustained figure,
which reads 1.6% under sign-off's on the same layout, because it times the
wires from the placement's estimate. The estimate before the RTL was written
put the levers at 10.2 mW under load and 0.2 mW in L1, which would have left
the idle figure at about 15.3% of the load (run power_baseline). Gating the
RX write word takes a further 1.3 mW off the idle figure, and the budget then
leaves it near 12.5%, with more than two points of margin for the check's
scatter between layouts. On the signed-off layout sign-off reads 44.28 mW
(17.5% below release 2.0) and the idle-power check 4.52 of 43.73 mW, 10.34%
(run signoff_18).

Releases 1.3 and 2.2: repair
============================

Release 1.3 is release 1.1's function in ``ingot_rtmr`` (D = 32), and release
2.2 is release 2.1's in ``ingot_rtmr_d48`` (D = 48), each with the same repair
of the RTL. make applies the patch in repair/ to a copy of release 1.1's
sources, and the patch in d48_repair/ to a copy of release 2.1's, so rtl/, tb/
and the released patches stay as released. Each part is laid out again from
its RTL. Ports, registers, the throughput of one flit per 17 core_clk cycles
and the decoder latency of 15 cycles do not change. The behaviour is given in
the sections above, and the table lists what the repair changes.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Change
     - Section
   * - TX FIFO of 64 entries, sized for the longest run of far data slots
     - TX FIFO size and thresholds, Rate budget
   * - release 2.2 only: the TX FIFO's head word read through one register
       instead of eight group registers
     - Crossing FIFOs
   * - a data block start taken while the synchronized electrical idle is
       still high is word 0 of a flit
     - RX adapter
   * - a preamble lock inside the corner turn flush starts block 0 on the
       first group
     - Input stage and deinterleaver
   * - the lock and hunting flags follow a fall of fiber_rx_valid
     - Input stage and deinterleaver, Clock gating
   * - the search ends at its 272nd valid word, whether or not that word
       qualifies
     - Preamble countdown
   * - a pair-0 answer after a fall of fiber_rx_valid is ignored
     - Marker check, Hunt confirmation
   * - the core copies of bypass and PREAMBLE_LEN are held through a ring
       reset
     - Reset of one domain alone, Minimum reset length
   * - the host gate's enable takes the delay-line term
     - Clock gating
   * - the ring node's request and settings paths into core_clk are bounded
       to 600 ps, and the ring reset's way to its core side to one core_clk
       period
     - *Ingot-RTMR integration notes*, Clocks

In u_rx_adapter the synchronized electrical idle still clears
ordered_set_last in every cycle in which it is high, as in Release 1.1. It
clears word_index and in_data_block only until a data word is taken while it
is high, which a new flop, idle_word_taken, records. The ring node's new reset synchronizer on core_clk, u_reset_sync_ring_core,
takes the synchronized ring reset and is not scanned, like the other reset
synchronizers.
