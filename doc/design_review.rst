==========================
Ingot-RTMR design review
==========================

Each row below is a fault found by working a concrete case through the design,
with its severity, the fix now in *Ingot-RTMR specification*, and the
testbench run or project check that exercises it. No requirement was eased to
fix a fault. Rows R1 to R10 come from the first pass over the plan, rows S1 to
S4 from a second pass over the fixed plan, rows V1 to V6 from the
testbench and the mutation check that followed, rows C1 and C2 from later
changes to the clock plan and the flow.

The testbench runs are workload, idle, errors, ppm_fast, ppm_slow, power,
resets, align_preamble, align_hunt, align_worst, ring and scan, one seed each.
All twelve pass on the RTL and on the synthesized and final netlists in run
signoff_09 (release 1.0). The status of each row was set by
reading what its runs do in the testbench. A row is covered when a run
exercises the case and checks its outcome, partly covered when a run
exercises only part of it, and not covered when no run does.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 27 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Runs
     - Status
   * - R1
     - A sideband marker bit needs 129 bits a word (137.06 Gb/s) on a fiber
       that carries exactly 128 bits per core_clk (136 Gb/s). The marker never
       arrives and F2H never aligns.
     - high
     - Marker in band, XORed onto the parity word of flit 0 of every block and
       removed before decoding. Preamble at every link start, hunt by pair-0
       decode when the preamble is missed or the marker lost.
     - align_hunt: hunt from a word offset of 1 to 20 with no preamble.
       align_preamble: preamble lock, a slipped word, the loss in EVENTS bit
       0 and the relock by hunt, which fails past the hunt bound, then the far
       end stopped in the first group of a block (the block before it must
       reach PIPE) and in a preamble countdown (the next preamble must lock
       with block 0 whole). align_worst:
       a hunt that needs all 272 attempts (see V5). power: preamble after each
       L1 exit. Every run checks the marker on every transmitted block against
       the model.
     - covered. The hunt after the slip locked 57,638 core cycles after it,
       and the worst-case hunt 74,606 cycles after the first word.
   * - R2
     - With a 16-entry RX FIFO the core sees too few words at a slot start
       and sends an idle flit. PIPE cannot stall, so 16 more words arrive in
       the 16 ns slot, the level reaches 21 to 24 and host words are
       overwritten.
     - high
     - RX FIFO of 32 entries with per-entry gated storage, start threshold 12
       and idle-flit drop level 24, derived in the specification.
     - ppm_fast and ppm_slow: pclk at +300 and -300 ppm, host SKP every 370
       data blocks, every H2F data flit checked in order, RX overflow (EVENTS
       bit 1) never set. pclk and core_clk differ by 6%, and flit starts drift
       across the slot. The same runs then place one ordered set, and then
       two in a row, inside every flit.
     - covered. Two ordered sets in a row inside a flit are outside the PIPE
       receive rule (see V3).
   * - R3
     - PIPE with 128b/130b carries at most 126.03 Gb/s (125.7 after SKP)
       against 128 Gb/s of fiber slots. Back-to-back data flits would
       overflow the TX side, and a throughput count over data flits alone
       could never reach 17.
     - high
     - Rate budget stated: at least one slot in 56 is an idle flit.
       cycles_per_flit counts slots at the fiber ports. The TX adapter drops
       fiber idle flits and adds or removes SKP symbols for ±300 ppm.
     - workload: loopback at the host's real idle share, cycles_per_flit
       17.0 with no data flit lost. ppm_fast and ppm_slow: far end sending
       data in 98.2% of slots (125.7 of 128 Gb/s), the fewest idle flits it
       can send.
     - covered
   * - R4
     - Fiber RX registers behind the closed deinterleave gate lose the first
       word after L1 exit, with its marker. The host gate's wake synchronizer
       behind the host gate means H2F never restarts.
     - high
     - Ungated always-on branch with the fiber RX input stage (two deep), the
       FIFO pointer synchronizers and the wake logic. Every enable is driven
       from it.
     - power: L1 entry and exit of each link alone and of both, every flit
       after each exit checked in order, every complete block delivered
       before F2H L1 entry. Always-on share of core_clk flops
       counted by the clock script on the routed layout of run signoff_09.
     - covered. 558 of 15,301 core_clk flops (3.6%) are on the always-on
       branch.
   * - R5
     - Enable flops clocked at the gates' trunk arrival (120 ps or less)
       against leaves at 250 to 350 ps give 130 to 230 ps of skew against a
       limit of 80 ps.
     - high
     - Every ungated flop is a leaf of the always-on branch, balanced into the
       leaves' window. The enable-to-gate hop takes the quarter-cycle loss on
       a few microns of wire.
     - Project clock script at SS, TT and FF on the routed layout of run
       signoff_09, with sign-off's extraction. Sign-off's clock gating checks
       on the four gates passed there.
     - covered. Skew is 55.8 ps at SS with the always-on flops included, and
       core_clk insertion 332.4 ps. Every limit holds at TT and FF too.
   * - R6
     - pclk_rst_n alone while the host gate is closed clears the write pointer
       but not the read pointer behind the closed gate (left at 11), so later
       traffic is shifted by 5 stale words.
     - high
     - A gate is enabled while its domain or the far side of a crossing FIFO
       in its region is in reset. Each reset has a minimum length that covers
       every synchronizer, the enable flop and two gated edges.
     - resets: pclk and core reset alone in traffic (twice) and in L1, ring
       reset at each of five ring cycles of a snapshot handshake, all three
       together, each at its minimum length (6, 6 and 30 ns), with the host's
       restart and a ring probe frame in the first cycle after release. pclk
       and core reset each stepped one edge at a time over a word's transfer:
       the RX FIFO write of a flit's last word and its pointer crossing (6
       steps), either side of the read of word 0 at an RX slot start (5), the
       TX FIFO write of word 0 of a data flit and its crossing (6), and a PIPE
       TX read with the read pointer's way back (4). Each step waits for
       traffic that entered after the release. The run starts from its three
       resets at minimum length, and ``make random-start`` runs it from
       registers drawn at random (seeds 11 and 23).
     - covered. All 42 steps and both random starts pass. With every reset
       at 0.5 ns the random start fails at the first link start.
   * - R7
     - The unit budgets ignored that ASAP7 has no enable flop. FIFOs and
       corner turns need hold muxes or gates, which puts the block near 70,000
       cells at D = 48, not 51,000.
     - medium
     - One matrix per corner turn, written and read in alternate directions.
       D set to 32 by trial synthesis, and the planned size corrected to about
       70,000 cells.
     - Trial synthesis runs trial_synthesis_d48 and trial_synthesis_d32:
       78,063 and 70,013 cells. The outline is recomputed from the
       synthesized area.
     - closed. Every layout run from place_04 on uses the D = 32 netlist
       (69,746 logic cells in run signoff_09).
   * - R8
     - Partial ORs registered at the end of cycle 1 put the enable flop in
       cycle 2 and the first gated edge at the end of cycle 3, one cycle
       later than the timeline, so corrections land one word late.
     - medium
     - Partial ORs formed from the syndromes' next state in cycle 0. Solvers
       load at the end of cycle 2 and the first corrected word leaves at cycle
       15 with a 32-cycle delay line. The alternative (latency 16, delay 33)
       is stated.
     - errors: errors in positions 0 and 135 of both codewords of a pair.
       workload: decoder_latency_cycles 15.
     - covered
   * - R9
     - The decoder gate closes after an errored pair, and the frozen error
       values are applied to the clean pairs that follow.
     - high
     - The gate stays enabled until the last Chien and Forney stage has
       loaded, and each delay-line word carries a correction-valid bit.
     - errors: an errored pair (pair 5) followed by seven clean blocks, then
       an errored pair 0.
     - covered. The step meant for the last pair names pair 23, which does
       not exist at D = 32, so it injects nothing.
   * - R10
     - A codeword with five errors whose locator has fewer roots than its
       degree is known only at the end of its search. Its first words have
       left with wrong changes and the corrected count has already risen.
     - medium
     - Corrections are counted only when the root count equals the degree.
       Such a codeword may leave with up to three added symbol changes and is
       counted as uncorrectable.
     - errors: two codewords a block with 5 to 8 errors for four blocks,
       counters equal to the model's (8 uncorrectable), each delivered bad
       codeword within three symbol changes. ring: counters read over the
       ring.
     - partly covered. Which of the 8 codewords failed by root count rather
       than by degree is left to chance and not reported.
   * - S1
     - The far host leaves L1 while the local host stays in it. The host gate
       waits for the local host, F2H flits never reach the TX FIFO, and
       pipe_tx stays in electrical idle, so the local host is never woken.
     - high
     - The host gate also wakes on the always-on fiber RX valid and on F2H
       data in flight. pipe_tx_elec_idle falls when the deinterleaver first
       locks.
     - power: far end leaves L1 while the local host stays idle, F2H flits
       reach PIPE, pipe_tx_elec_idle falls and fiber_tx_valid stays low.
     - covered
   * - S2
     - Correctable errors in pair 0 change its syndromes, so a check that
       expects the marker's syndromes reports the marker missing, and normal
       error rates cost alignment.
     - high
     - The marker is removed before decoding and is missing only when pair 0
       is uncorrectable. The marker is chosen so that a wrong alignment leaves
       both codewords uncorrectable, which the reference model checks.
     - align_preamble: correctable errors in pair 0 for six blocks while
       locked, no loss event and no flit lost. align_hunt: correctable errors
       in pair 0 throughout the hunt, which still locks.
     - covered
   * - S3
     - The TX FIFO was sized like the RX FIFO. A flit that just misses a
       boundary waits an idle flit and a SKP while the fiber keeps delivering
       one word per ns, and 32 entries overflow at full load. The level at
       which idle flits are dropped was not stated.
     - high
     - TX FIFO of 48 entries. Idle flits from the fiber are never stored
       (drop level 0). SKP marks at 40 and 8, the high mark remembered since
       the previous SKP. The PIPE side starts a data flit at 8 visible words.
     - workload, ppm_fast and ppm_slow: TX overflow (EVENTS bit 2) never set,
       every F2H data flit checked in order. ppm_fast and ppm_slow step the
       fiber's idle flits through every slot of the SKP interval.
     - covered, peak 45 of 48 on testbench idle spacing (see V4); 64
       entries from releases 1.3 and 2.2 (row Q8)
   * - S4
     - A fixed preamble word gives no count, so a burst that hits the preamble
       end leaves the receiver without the block 0 position, and it falls
       back to a hunt of up to 272 attempts.
     - medium
     - Countdown in every preamble word, lock on three agreeing words, minimum
       length 32 so that a burst of 4·D bytes cannot cost alignment.
     - align_preamble: a 12-word burst at one random offset of a 64-word
       preamble, block 0 delivered whole. Then a 32-word preamble 32 times,
       the 12-word burst starting at each of its words in turn (clipped at
       its end), block 0 delivered whole and in order each time. A
       PREAMBLE_LEN of 10 sends 32 preamble words.
     - covered
   * - V1
     - A stuck-at on the decoder's flit tag register (tag_state in
       ``ingot_rs_decoder``) survives the mutation check.
     - low
     - none. The tag only matters for a pair cut short before the next one
       starts, and the deinterleaver always sends a pair as words 0 to 16 on
       consecutive cycles, so the mutant changes nothing at the block's ports.
       A stand-alone decoder run with a cut pair shows it.
     - none at the top level, by reasoning and by a probe over all eleven
       runs. The decoder's unit testbench cuts flits after 1 to 13 words,
       each with an errored pair right behind, and fails on the mutant applied
       by hand (latency 14 where 15 is expected). An assertion on the pair
       framing bound into ``ingot_rs_decoder`` was refused by sign-off's design
       check as reaching inside the design, and the mutation check runs the
       testbench on a flattened netlist, where such a bind has no instance.
     - covered by the unit testbench only. Still a survivor of the mutation
       check.
   * - V2
     - The core clock mux with its scan input stuck at 1 survived the mutation
       check, because no run set scan_mode.
     - medium
     - The scan run switches to scan_mode with scan_clk at 10 ns and needs core
       clock edges to clear the counters over the ring.
     - scan. The mutant applied by hand fails it. The mutation check did not
       draw it again.
     - covered
   * - V3
     - The RX start threshold of 12 covers one ordered set of up to 6 cycles
       inside a flit, but two in a row before word 12 add up to 12 cycles and
       the flit under-runs. The late words leave in the cycles after their
       own, behind zero words, and the last words are dropped. The fiber
       parity is computed over the words sent, so no decoder flags them.
     - high
     - A rule of the PIPE receive side in *Ingot-RTMR interface*, Receive:
       inside a flit at most one ordered set block (2 to 6 valid cycles)
       stands between two data blocks, as in any PCIe data stream. The RTL is
       unchanged. The same section states what a flit that breaks the rule
       becomes.
     - ppm_fast and ppm_slow: one ordered set of 2 to 6 cycles at every block
       boundary inside about 4,400 and 5,500 flits, smallest start margin
       read from the ports 3.28 and 3.42 ns (FIGURE rx_start_margin_ns), with
       a bound of 3.1 ns. Then 300 flits with two sets in a row, of which only
       such a flit may change, with word 0 and its place kept. 4 and 2 changed
       (margins down to -1.60 ns), every flit with a positive margin was
       exact, EVENTS stayed clear and both runs end in BENCH PASS.
     - covered, with the rule. In release 1.0 a host that breaks it loses the
       flit's last words silently, with no event. Release 1.1 sets EVENTS
       bit 3 for it (rows E1 and F1), and the flit is sent as in 1.0.
   * - V4
     - The TX FIFO margin at ±300 ppm is 3 entries: the writer's view peaked
       at 45 of 48 with the fiber's idle flits in every slot of the SKP
       interval. The peak depends on how evenly the far end spaces its idle
       flits, which no document bounds.
     - medium
     - none in releases 1.0 to 2.1. Releases 1.3 and 2.2 bound the far end's
       longest run of data slots and size the FIFO from it (row Q8).
     - ppm_fast and ppm_slow: the far end's idle flits, at the full-load rate
       and moved by up to 3 slots, step through all 95 slots of the SKP
       interval (101 and 124 steps, 48 to 63 slots apart). The writer's view
       is read from the ports at every step, peak 45 in both (FIGURE
       tx_fifo_peak_level, commit ff54ab2), no overflow. In trial runs of
       ppm_slow, not kept in the testbench, that moved the idle flits by up
       to 6 slots the peak was 47, and by up to 10 slots the FIFO
       overflowed.
     - covered at full load with the testbench's idle spacing
   * - V5
     - A hunt can take 272 attempts of 273 words (about 70 us) after the
       272-word search timeout.
     - low
     - none. The time follows from marker alignment. A slip of one word costs
       most of it, because the hunt starts with the word after the loss,
       partway into the old block, and tests later phases first.
     - align_worst: block 0 starts 271 words after the first attempt's phase,
       so the 272nd attempt locks. pipe_tx_elec_idle falls 74,606 core cycles
       (70.2 us) after the first word, against the run's bound of 74,801 (the
       272-word timeout and 273 attempts of 273 words, the last for the
       answer). UNCORRECTABLE reads 540 after 271 wrong phases, because one
       codeword of each of two wrong phases decoded as correctable.
       align_preamble: the hunt after a one-word slip locks 57,638 cycles
       after the slip, against 75,889. align_hunt locks within 20 attempts.
     - covered
   * - V6
     - The delivery hold after a missing marker costs one block of flits when
       pair 0 alone is uncorrectable, and leaves 3 out-of-step flits per slip.
     - low
     - As specified in *Ingot-RTMR specification*, Marker check.
     - align_preamble: pair 0 alone uncorrectable in one block. The model
       holds flits 3 to 15 of that block and 0 to 2 of the next, and every
       other flit must arrive in order. After the slip, the flits of blocks
       complete before it must arrive in order, at most 3 may arrive out of
       step, and the first block after the relock must arrive whole.
     - covered. 15 data flits were held (one of the 16 slots was idle), with
       no other flit lost and no loss event, and 3 out-of-step flits reached
       PIPE after the slip.
   * - C1
     - Change to the plan: the far gates cannot stand at their tap point. The
       host and decoder merge point lies 204 um of trunk from the mux, and no
       trunk reached gates there within the 120 ps limit at SS: a buffered
       trunk to the region centroids took 262 to 267 ps (run cts_01), one or
       two BUFx24 stages 118 to 167 ps with estimated wires (cts_02), and a
       routed trunk at double width and spacing on M6 and M7 129.5 to
       139.5 ps (cts_03). The regional trees' delay is set by their levels, so
       the distance a trunk covers is not recovered behind the gates.
     - high
     - The interleave and deinterleave gates stand at their merge point. The
       host and decoder pair stands on the way from the root to its merge
       point, pulled in until it is within 110 ps on global routes and 10 ps
       of the other pair (85 um from the mux). The mux, the port buffer and
       the core_clk gates are SLVT (run cts_04).
     - Project clock script at SS, TT and FF on the routed layout of run
       signoff_09, with sign-off's extraction: gates at 91.7 to 94.8 ps at SS,
       25 ps inside the limit, spread 3.0 ps, insertion 332.4 ps. Idle power
       13.80% against its 15% limit. The trunk's rule of double width and
       spacing is written by the router as taper at the least width, so these
       figures are of a trunk at minimum width.
     - covered
   * - C2
     - Change to the flow: the routing, ECO and view sessions timed the routed
       wires on the router's own extraction, which read hold at the SRAM
       write data 9.1 ps easier at FF than sign-off's extraction (run
       signoff_08: +14.0 against +4.9 ps), and 16 ps of hold uncertainty at
       the macro clock pins stood in for the difference. With sign-off's
       extraction the deinterleave SRAM clock pins set core_clk insertion at
       SS at 348.5 ps, 1.5 ps under the limit.
     - medium
     - The flow extracts each routed stage with the open extractor and the
       kit's cut resistances, as sign-off does, and the extra uncertainty is
       dropped. The SRAM clock pins are driven by BUFx16f buffers and fed
       from higher up wherever they land within 35 ps of the latest register
       (run extract_01).
     - Run extract_01: the 20 worst FF hold endpoints read the same in the
       flow and in sign-off. Run signoff_09: hold at FF +8.1 ps, insertion
       332.4 ps at SS.
     - covered


Release 1.1 change
==================

Release 1.1 adds EVENTS bit 3 for ordered sets in a row inside a flit, with an
event hold-off that covers bits 0 to 2 as well. The change was read twice
against the requirements and the released design, once as a plan (rows E1 and
E2) and once as specified and implemented, by a reader who had no part in it
(rows F1 to F4). Cases were worked by hand and, for F1 to F4, in a short
simulation of the patched RX adapter and ring node. The testbench runs named
below are the release 1.1 testbench (the patch in eco/) on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 27 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Runs
     - Status
   * - E1
     - Three ordered set blocks in a row inside a flit give two events 2 to
       7 ns apart. Each flips the bit's event toggle, and two flips with no
       ring_clk edge between them leave the synchronized toggle unchanged, so
       bit 3 stays clear at about 30 to 80% of ring_clk phases. Release 1.0
       loses two events of bits 0 to 2 within one ring_clk period the same way.
     - high
     - After each flip the core side holds every event toggle still for 24
       core_clk cycles and flips once for each bit that had an event
       meanwhile (*Ingot-RTMR specification*, Release 1.1).
     - ring: three and five sets in a row and two pairs in one flit, each at
       ten ring_clk phases 1 ns apart, bit 3 read 0x8 every time. With the
       hold-off taken out of a scratch copy of the RTL, 6, 4 and 3 of the
       10 phases were missed. No run makes two overflow events of bit 1 or
       2 within one ring_clk period, because an overflow needs a FIFO level
       outside the specification's sizing.
     - covered for bit 3. Bits 1 and 2 not covered; on 1.0 the loss stands
       as a weakness of 1.0.
   * - E2
     - Making every new flop a scan flop would put the four new synchronizer
       stages in the chains, which 1.0 keeps out, and a chain could end on a
       synchronizer's first stage.
     - low
     - Only the 17 new functional flops are scan flops, stitched at the end of
       a chain of their own domain. The synchronizers use 1.0's DFFHQNx1 and
       the new toggle is listed among the sign-off crossings.
     - Scan shift simulation on the ECO's final netlist (16 chains, 1,597
       cycles) and the sign-off crossings check on the ECO layout.
     - covered
   * - F1
     - The ECO had no testbench change, so the two ppm runs, which send flits
       with two ordered sets in a row, read EVENTS 0x8 against an expected 0
       and failed, and nothing tested bit 3 or the hold-off.
     - high
     - The testbench patch in eco/: a model of the PIPE receive side predicts
       bit 3 and every EVENTS check compares with it.
     - ppm_fast and ppm_slow (one set at every block boundary clear, two and
       three in a row at every boundary and length set), idle, resets, ring.
       All twelve runs pass on the patched RTL.
     - covered
   * - F2
     - The integration notes still gave 1.0's chain lengths and full load of
       1,385 cycles, while the ECO lengthened one core_clk chain by 13 flops
       and changed its polarity. A tester using them shifts that chain 12
       cycles short.
     - medium
     - *Ingot-RTMR integration notes*, Scan, gives the three chains that
       change with their lengths and polarity.
     - Scan shift simulation on the ECO's final netlist with its own chain
       file.
     - covered
   * - F3
     - New cells stood far from the logic that they join. The new RX
       synchronizer's two stages were 67 um apart (4.8 fF on the stage net
       against 0.01 fF in 1.0's), and the ring_clk flops 60 um from the ring
       node.
     - low
     - Each new register is placed between its 1.0 twin and the registers it
       reads, and each unit's new registers get their own clock leaf.
     - Placement in run eco_01: the stages stand beside 1.0's overflow
       synchronizer.
     - covered by inspection of the layout. No check measures synchronizer
       stage distance.
   * - F4
     - The ECO's sign-off compared release 1.1 views that no rule wrote.
     - low
     - make func-eco-views and func-eco-release-views write and release them.
     - The sign-off's rebuilt check on the ECO layout.
     - covered

The release 1.1 testbench was also run on release 1.0's RTL, outside
sign-off. It fails exactly the checks that expect bit 3 set (the 160 cases of
the ppm runs, the pairs of the idle and resets runs, and every case of the
ring run), because bit 3 reads 0 in 1.0, and passes every other check. That is
the weakness of 1.0 that row V3 states. The loss of two events of bit 1 or 2
within one ring_clk period in 1.0 (row E1) could not be made there, because it
needs FIFO overflows outside the specification's sizing, and bit 0 cannot
raise two events within 10 ns.

Weaknesses of release 1.1 found by reasoning or by probes and left in the
design:

- A row of ordered set blocks one valid cycle long flips the pclk toggle 1 ns
  apart, less than a core_clk period and the capture window, so two flips can
  cancel at the core synchronizer. Blocks are 2 to 6 cycles long on PIPE, and
  the specification states that the core side relies on it.
- An ordered set block that starts in the first pclk cycle in which the
  synchronized electrical idle is high is judged on the state before idle,
  so it can still raise bit 3. The interface states this. No run sends
  blocks after RxElecIdle rises.
- An ordered set row within about 40 to 50 ns after a core reset release, or
  while ring_rst_n is held, is not reported.
- Under the hold-off one row can set bit 3 up to three times, 22.6 ns apart.
  Software that clears the bit in between sees the same row again.
- Forgetting the row after a pclk reset or electrical idle cannot be seen at
  the ports, because the flit count is zero then too, so a mutant that keeps
  the row would survive any testbench.
- The mutant of row V1 still survives on the patched RTL (29 of 30 and 20 of
  20 caught). No mutant was drawn in the new logic; the hand-made faults named
  in row E1 and a clear that wins over the event, a ring-side register reset
  by ring_rst_n and a core-reset mask taken out were each caught.


Release 1.2 change
==================

Release 1.2 gives the core_clk trunk a spacing rule as a metal-only ECO on release 1.1's layout. The plan of the
change was read against the requirements, the released layout and the kit's technology LEF and extraction rules,
with figures worked by hand (rows G1 to G4). The change as derived and scripted was then read, before its layout
step, by a reader with no part in it, who worked cases from the requirements, the plan and the released layout, ran
read-only probes on the released database and on trial layouts, and recomputed the derivation (rows H1 to H8). The
runs named are trunk_01 and the sign-off run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 23 27 15

   * - #
     - Failing case
     - Severity
     - Fix
     - Runs
     - Status
   * - G1
     - A 160 nm trunk: the extraction rules hold one width (32 nm) for M6 and M7, so sign-off and the clock report
       would time it as a 32 nm wire, while drawn wide it would bring the gates 16 to 18 ps earlier against the
       always-on root and take hold from the regions to the always-on branch at FF from +6.4 to about -10 ps,
       unseen by any check.
     - high
     - No wide wire: the rule is a 32 nm wire with 96 nm spacing (*Ingot-RTMR core_clk tree*, The trunk's rule).
     - trunk_01: release 1.0's 64 nm rule, priced at its width on global routes, brought the gates 10 ps earlier and
       hold at FF to -2.0 ps, and the judgement stopped it. The router log of the kept layout has no taper.
     - covered
   * - G2
     - The router tapers a wide rule on M6 and M7 at the trunk's six connections, as its release 1.0 warning says.
     - medium
     - As G1.
     - trunk_01: the route with the released rule was tapered over 76 um with the warnings; the kept route wrote 0 um
       as taper, which make trunk-eco-route-log checks.
     - covered
   * - G3
     - A spacing rule would lower the trunk's coupling from about 0.11 to 0.036 fF per um and bring the gates 2.4 to
       4.7 ps earlier, leaving +1.7 to +4.0 ps of hold at FF. Clearing tracks could also move macro clock feeds and
       regional clock nets, which no repair stage or frozen item would catch.
     - medium
     - Every clock net but the ruled ones marked dont-touch and compared before and after the route, which stops on a
       moved one; leaf arrivals judged with their gates; hold in func and shift judged before the detailed route.
     - trunk_01 and the project's trunk check: 2,087 clock nets, 0 changed. Release 1.1's trunk already had its
       neighbours 96 nm away along all but 0.14 um, so the gates moved 0.0 to 0.6 ps later, and hold at FF from the
       regions to the always-on branch went from 6.4 to 6.8 ps.
     - covered
   * - G4
     - The fiber inputs lose hold, not setup, when the gates move earlier, because the ports' reference register is
       regional and the fiber input stage is always-on.
     - low
     - Fiber input hold judged at FF.
     - trunk_01: 18.1 to 18.7 ps at FF on the extracted route; sign-off's port budgets and hold at FF on the 1.2 layout.
     - covered
   * - H1
     - The route left a ring on the trunk through the deinterleave gate's clock pin (the wiring check finds it; release
       1.1 has none), and the route step passed it, since it counted only the router's check markers.
     - medium
     - The route step runs the wiring and antenna checks and fails on any fault, and takes out the via that closes
       the ring through the pin, writing the trunk's wire again without it.
     - trunk_01: 0 wiring faults, 0 antenna violations and 0 DRC markers on the kept layout.
     - covered
   * - H2
     - The judgement on global routes compared a global-route estimate of the trunk with release 1.1's extraction,
       so its 1 ps was the estimator's offset. The released rule and the 96 nm rule route to the same wire, yet were
       judged 8 ps apart, and the extracted route moved the gates the other way (+0.0 to +0.6 ps).
     - medium
     - The same nets routed globally without a rule are the baseline, and the expected figure is release 1.1's plus
       the rule's change. The routed wires are extracted and judged again before the final database is written.
     - trunk_01, judgement and extracted judgement tables in build/trunk_eco/flow/reports.
     - covered. The global screen still reads a spacing rule about 1 ps early.
   * - H3
     - A missing check report counted as 0 markers in the route step. Release 1.0's routing script and release
       1.1's finish script read their reports the same way.
     - low
     - The trunk ECO fails on a missing report. The released scripts stay as released, and sign-off's DRC and
       routing checks judge their layouts.
     - Code reading.
     - covered for 1.2; the released scripts keep the weakness.
   * - H4
     - The plan said that the other clock nets are held, but the router does not take dont-touch as a wall: in the
       160 nm trial a host tree net moved.
     - low
     - Stated as what it is: the route step stops on any moved clock net, and the trunk check compares every clock
       net with release 1.1.
     - trunk_01: the 160 nm trial stopped; the kept layout moved none.
     - covered
   * - H5
     - The trunk check read the rule's spacing from the layout itself, so a layout with a smaller rule would pass it.
     - low
     - The check requires the specification's 96 nm on M6 and M7.
     - make trunk-check on the 1.2 layout; make trunk-check-bad.
     - covered
   * - H6
     - The trunk plan said that no via of the kit connects a wire wider than 32 nm on M6 or M7, but the LEF has wide
       power vias on both layers. What limits the width is the router, which writes such rules as taper.
     - low
     - The trunk plan states the router's behaviour and the power vias.
     - Reading of the LEF.
     - covered
   * - H7
     - The trunk plan's Elmore delays (10.7 to 11.7 ps to the gates) took about 1 fF a pin; the Liberty gives 5.94 fF
       at the gates' clock pins and 2.34 fF at the always-on root at SS.
     - low
     - The figures are 29.3 to 33.2 ps and 3.3 ps with the pins, 7.2 to 7.6 ps and 1.0 ps for the wire alone. The
       10 fF increment and its 6.4 to 6.8 ps stand.
     - Recomputed on release 1.1's SPEF.
     - covered
   * - H8
     - The neighbour figures of the trunk plan disagreed with the layout (24.8 um at 96 nm, where 59.1 um lie, 53.4 um
       of them two interleave clock nets), the ECO left the gate output nets out of the trunk's neighbours, and run
       trunk_01 had no record.
     - low
     - Figures measured again and named by run; gate output nets count as neighbours; runs/trunk_01.rst written.
     - trunk_01.
     - covered

The reading also noted that the fiber inputs could go untimed in func without failing the judgement (now only in
shift, where the constraints cut their paths), and that the ECO ran no antenna check (now it does; none found). The
goal of at most 8 rerouted nets counts nets without naming them, and the [frozen] table keeps no metal layer, so it
sees cells, fill, pins, netlist and the clock tree's cells but no wire. The project's trunk check is what sees the
clock wires, and runs/trunk_01.rst names the four nets that moved. The estimate named _014472_, which did not move,
and not _025886_, which did.

Held on the readers' figures: the coupling and capacitance per um at each spacing, the 46% and 9% steps and the
10 fF case; no cell added, removed, resized or moved, and every filler in place (the DEF component sections are
identical); 0 spacing violations and 0 changed clock nets on the trial; the gate output criterion applied as stated;
no hold below zero at any corner in either mode; the gates within 120 ps and their spread within 15 ps.

Weaknesses of release 1.2 left in the design:

- Release 1.1's always-on leaf of the ECO puts u_ring_node.event_hold[2] at 331.3 ps at SS, 32 ps after release
  1.0's latest always-on register, because one leaf buffer serves two groups of registers 70 um apart. Its nets are
  routed within 2 to 7% of their half-perimeter, so a metal-only change cannot mend it (runs/trunk_01.rst).
- The router holds the other clock nets only as far as the route step's comparison stops it; a larger rule would
  need them made fixed shapes in a session of their own.
- The spacing check measures gaps between rectangles and applies no end-of-line or parallel-run rule.


Release 2.0 (a derivative at interleave depth 48)
=================================================

Release 2.0 is ``ingot_rtmr_d48``, release 1.1's function at D = 48 with its
own ID, preamble word and block marker, laid out again from RTL on its own
outline. The plan of the derivative was read by a reader who had no part in
it: the derivative's RTL patch on top of release 1.1's, the testbench, the
locked limits, the CI configuration and the D-dependent statements of
*Ingot-RTMR specification*, against the requirements and release 1.2 (rows K1
to K5). Cases and figures were worked by hand. Nothing was run for this
reading, so no testbench run, synthesis, layout or sign-off stands behind
these rows, and each row stays open until the run in its last column passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - K1
     - The testbench holds four timing constants that are right only at
       D = 32: H2F_TAKE_CYCLES 293, RX_READ_LEAD 294, TX_WRITE_LATENCY 42 and
       F2H_WRITE_CYCLES 58, which are 437, 438, 50 and 66 at D = 48. With
       DEPTH alone changed, the ppm runs read the RX start margins 135 ns
       high and fail, the TX FIFO level reads up to 8 words high (45 of 48 at
       D = 32), and the resets aimed at a slot start or a TX write land 8
       cycles away and pass without testing their case.
     - high
     - Every D-dependent constant of the testbench is derived from DEPTH, and
       a check compares each measured lead with its constant.
     - The twelve runs at D = 48 with the lead checks (run signoff_13,
       leads 437, 438 and 66 cycles). ``make d48-lead-bad``: the lead check
       fails with the D = 32 constant 293 against a measured 437.
   * - K2
     - A cell limit of twice the trial synthesis count would lift sign-off's
       synthesis bar from 150,000 to 234,000 cells, while the specification
       states its 50,000 at the planned depth of 48. A derivative that
       included release 1.x's limits would fail their die-area goal (45,079
       um2 against about 47,300 um2 at the trial synthesis area).
     - high
     - The derivative's own locked limits with cells at 100,000, so the
       78,063 cells of trial synthesis are inside the bar of 150,000. The
       die-area goal is added when the outline is frozen.
     - Sign-off of ingot_rtmr_d48 (size and goals).
   * - K3
     - A D = 48 part facing a D = 32 far end locks on the common preamble,
       delivers flits 0 to 2 scrambled, misses the marker and then hunts with
       no phase that can succeed while UNCORRECTABLE rises. ID reads the same
       in both parts.
     - medium
     - Its own ID, preamble word and block marker (*Ingot-RTMR
       specification*, Release 2.0), and a testbench case with a far end of
       the other depth.
     - Run align_hunt with a D = 32 far end (run signoff_13): no flit
       delivered, STATUS hunting, ID read over the ring.
   * - K4
     - CI for the derivative stopped at the lock, design and bench checks. A
       D = 48 netlist on release 1.x's fixed die of 260 x 173 um would fill
       about 54.6% of its core at the trial synthesis area, against the 52%
       starting utilization, and no CI step would flag it.
     - medium
     - The derivative gets release 1.0's CI steps: the flow through placement
       on its own outline, the equivalence proof of the placed netlist, the
       early sign-off run, and the floorplan and scan check, within 20
       minutes.
     - CI.
   * - K5
     - The hunt bound stated for the derivative, 408 × 408 = 166,464 cycles,
       was below the RTL's worst case of 167,689 cycles (the 408-word search
       timeout, up to 408 attempts of 409 words, and the answer for the last
       attempt while one more is assembled). At D = 32 run align_worst reached
       99.7% of its bound.
     - low
     - The bound is 17·D/2 + (17·D/2 + 1)^2 cycles (*Ingot-RTMR
       specification*, Hunt), and the testbench's watchdogs follow it.
     - align_worst at D = 48 against the stated bound and the confirmation
       (run signoff_13: lock at 168,588 of 168,913 cycles).

Held on the reader's figures at D = 48:

- The flit and word counters, the bank addresses (407 at most, in 9 bits),
  the search counter and the latency lead fit their widths, and the slot
  schedule is consistent.
- Each corner turn holds 3,072 flops and emits in position-major order. Each
  bank half fills 408 of its 512 words.
- A 192-byte burst at any offset hits each codeword at most four times, and a
  193-byte burst inside a block puts five errors into exactly one. A burst
  across a block boundary or in the marker codeword stays correctable. The
  preamble's alignment margin holds.
- The reset lengths, the crossing FIFOs and the decoder latency do not depend
  on D.
- The outline arithmetic from the trial synthesis area (about 266 x 178 um)
  is right, and the always-on share of the core_clk flops falls. core_clk
  insertion keeps 17 ps at SS against about 6 um more width.
- Release 1.1's patch does not touch the derivative's lines, and the
  testbench stays at twelve runs.

Weakness of release 2.0 found by reasoning and left in the design: a part
that has never locked shows a far end of the other depth only in STATUS (bit 0
clear, bit 1 set), and EVENTS bit 0 is set only once a hunt find has been taken
and its markers are then missing.

Reading of the derivative before its first layout
-------------------------------------------------

A second reader, with no part in the derivative, read the requirements, the
plan with its release 2.0 section, the released specification, interface and
integration notes, the RTL with release 1.1's and the derivative's patches,
the layout settings and scripts, the constraints, the sign-off configurations,
CI and the make rules, for about half an hour, and worked cases by hand and in
short calculations outside the project. The reading ran while a first trial
layout of the derivative was built. Three faults of the make rules that it
noted were fixed while it ran (rows L5 to L7). The layout that this release's
figures come from was made after every fix below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - L1
     - A part facing a far end of the other depth that carries data flits
       hunts without end, one attempt of 409 words every 385 ns. A random
       136-symbol word decodes as correctable with a probability of about
       3.1e-3, so both codewords of pair 0 pass about once in 100,000
       attempts, about 25 times a second. Each such find took lock, dropped
       pipe_tx_elec_idle, and sent flits 0 to 2 of the next block to PIPE
       as data, about 75 scrambled flits a second. A bench run of 200 us sees
       this in about 0.5% of seeds.
     - medium
     - A hunt find shows lock and delivers only once the markers of the next
       two blocks are found too (*Ingot-RTMR specification*, Hunt
       confirmation), in the derivative's RTL patch. A false find then
       delivers no flit, with a residual chance of about once in 13 years.
     - Interleave unit testbench, test false_find, on the derivative's RTL
       (make d48-unit); make d48-unit-bad shows it failing on release 1.1's
       deinterleaver. align_worst at D = 48 against the bound with the
       confirmation.
   * - L2
     - The derivative's testbench was release 1.1's, unchanged: make applied
       d48/tb.patch only if it existed, so the copy held DEPTH 32, release
       1.x's marker, preamble word, ID and the four D = 32 leads, and it
       instantiated ``ingot_rtmr``, which the derivative's sources do not
       hold. The bench, coverage, mutants and idle power of the derivative
       could not elaborate, and no run printed the burst figure.
     - high
     - The derivative's testbench patch (K1, K3, K5 and the burst runs), and
       a make rule that needs it.
     - The twelve runs of ingot_rtmr_d48 in sign-off and in CI.
   * - L3
     - The specification described only D = 32 (MARKER "IngotRTMR marker",
       PREAMBLE_SYNC 64'hC3A5_5A3C_96E1_0F69, ID 32'h494E4731, a hunt bound
       of 74,801 cycles), so the derivative's values stood only in its RTL
       patch, and a testbench written from the specification would test
       release 1.x's values.
     - medium
     - *Ingot-RTMR specification*, Release 2.0, and the interface notes'
       Release 2.0 section.
     - The derivative's testbench, written from the specification.
   * - L4
     - The plan's outline (about 264.7 x 176.9 um) came from synthesis's
       Liberty area (12,391.6 um2 of cells), and is not 3:2 (1.4963). The
       floorplan step reads LEF sizes (12,629.4 um2) and makes 266.112 x
       177.390 um, 47,205.6 um2 at 52.07%, so a die-area goal taken from the
       plan would fail by about 380 um2.
     - low
     - The outline is the floorplan step's, fixed in the derivative's
       settings and given in *Ingot-RTMR integration notes*, from which the
       die-area goal is to be taken.
     - The outline check on the final layout.
   * - L5
     - The equivalence rule proved release 1.0's placed netlist
       (build/flow/3_place.v) for any level, so the derivative's proof would
       have compared release 1.0's netlist with release 2.0's RTL.
     - medium
     - The rule takes the netlist of the level's own layout folder.
     - make d48-equiv on the placed and final netlists.
   * - L6
     - The idle-power check compiled release 1.0's testbench (tb/) against
       the derivative's netlist.
     - medium
     - The derivative's rules give its own testbench copy.
     - Idle power on the derivative's final layout.
   * - L7
     - The derivative's checks had no test of the trunk rule taken at the
       clock tree stage.
     - low
     - The router log check and the trunk spacing check run on the
       derivative's route and final layout, as in release 1.2.
     - make d48-checks.

Held on the second reader's figures: at D = 48 every bank address fits in 9
bits and the read order covers all 408 addresses once, and a cycle model of
the bank read and the corner turn gives word 3p + w in position-major order.
The new marker alone, on either codeword, is uncorrectable. With idle flits
only, no hunt phase makes both codewords of pair 0 correctable, for a release
2.0 receiver against a release 1.x stream, the other way round, and a release
2.0 receiver against its own stream except at phase 0. No release 1.x preamble
or marker word qualifies as a release 2.0 preamble word. The west strip is
64.7 um (58.7 um in release 1.x), and 84.8 um of the east edge below the macro
band holds the 258 fiber pins. The scan chains are balanced by count, and the
constraints do not depend on D.

Reading of release 2.0 before its release run
---------------------------------------------

A reader with no part in the derivative read its patches, the records of its
first sign-off pass, of SIGNOFF PASS and of the rebuild of all four releases
from one checkout, the layout record, rows L1 to L7, the README and the layout
picture. Nothing was run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1
     - The lead check had become a note for any window wider than two cycles
       in every run, so that the idle-power check's netlist run (56 to 72
       cycles) could pass. A bench change that widened the TX FIFO write
       lead's window in an RTL or gate-level run, say to 60 to 70 around the
       constant 66, would have passed unseen.
     - low
     - The workload and ppm runs fail on a window wider than two cycles
       again. Only the idle-power check's workload run passes
       +wide_lead_window, from its make rule, and its log names it. The
       loopback workload feeds the TX FIFO at PIPE TX's own rate, so PIPE TX
       starves at most once after start-up and the start phase decides
       whether the write lead is bounded from below. That run's zero-delay
       cell models put its events about a cycle earlier, and its one
       starvation follows a valid-low cycle and bounds nothing. A workload
       100 blocks longer gave the same window, so the run keeps its length.
     - ``make d48-lead-wide-bad`` (the window of 56 to 66 cycles fails the
       RTL workload run, and passes only with the setting), in CI. Sign-off's
       gate-level runs read 66 to 66 cycles (run signoff_15). The release
       run.

The reading also asked for the resets aimed at a TX FIFO write to cover words
other than word 0. The resets run now aims six resets of each domain at the
writes of words 0, 7 and 15 of a flit, 36 in all.



Release 2.1 change (power recovery of the derivative)
=====================================================

A reviewer with no part in the change read the requirements, the plan with its
release 2.1 section, and the released design where the plan leans on it (corner
turn, interleaver and deinterleaver control, ring node, clock control, clock
plan and its figures by region, flow settings, sign-off configuration, release
1.0's idle-power record, the kit's Liberty tables for tree cells). Nothing was
run. Each finding is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P1
     - A leakage stage that moves SLVT cells to LVT wherever setup keeps
       +30 ps would also move the clock cells, which have no data path to
       stop it. The tree cells, port buffers, core_clk mux and gates are
       SLVT, LVT is about 20% slower at SS, and about 250 ps of the 336.1 ps
       insertion is cell delay, so the tree would reach about 386 ps and move
       the skew and the +8.2 ps hold at FF.
     - high
     - The size recovery on the global routes and the recover round after
       routing trace every cell that passes one of the four clocks on from
       its port (port buffers, muxes, root, gates, tree and delay cells) and
       every cell in front of a gate's enable or test enable, keep them and
       the flops as they are, count the clock cells that changed and stop on
       any (flow/recover_keep.tcl). Hold at FF is repaired after the round.
     - The logs of both steps on the final layout: 2,377 clock network cells
       and 367 enable path cells kept, 0 clock network cells changed. The
       clock report at SS, TT and FF on the final layout (make
       d48-power-checks).
   * - P2
     - A gate on a bank that loads on a valid alone drops the bank's resets
       and clears: the ring node's counters, gated by a pair's counts, would
       keep their counts through a core reset and lose a clear in a cycle
       with no pair ending.
     - high
     - Each gate's enable is its bank's whole load condition, resets and
       clears included, and it is open while its domain is in reset. The
       banks of lever 2 keep their own enable logic, so the gate takes away
       only edges in which the bank holds.
     - The resets run (each reset alone in mid-traffic, then traffic) and the
       ring run (clears, snapshots, counts) on release 2.1's RTL and netlists
       (sign-off's bench and gate-level checks), and the port trace
       comparison of all twelve runs with release 2.0. The bench is locked,
       so COUNT after a core reset in mid-traffic is read by the ring node's
       unit testbench on release 2.1's RTL, with d48_power/ring_unit.patch:
       release 2.x's ID, the gates' test enable and the ordered-set input
       tied (without which the testbench failed 15 of 544 checks on releases
       2.0 and 2.1 alike), and two cases, a core reset between two pairs of
       a stream of counts and a clear between two pairs. make
       d48-power-ring-unit passes 592 of 592 checks; make
       d48-power-ring-unit-bad, with the counter and snapshot gates opened on
       their loads alone (tests/cases/ring_gate_counts_only.patch), fails
       13, both cases among them. Both run in CI.
   * - P3
     - The idle limit had no margin. With the idle power unchanged, a cut of
       the load above 15.1% fails it, the corner turn gates act only under
       load, and the flops that clock in L1 had no lever. The cut is judged
       on sign-off's figure and the ratio on the project's script, whose
       sustained figures differ.
     - medium
     - The baseline record derives an idle budget from each lever's
       estimate. It showed the planned levers short by about 0.3 mW, and the
       first placed layout confirmed it (15.73%). The registers that clock
       in L1 and draw most of the idle power have no enable in the RTL, so
       the one among them whose value is read only with a data word, the RX
       write word, gets that as its load condition and a gate. The record
       states how the two sustained figures convert (factor 1.016).
     - Runs power_baseline and power_01; the idle-power check on the final
       layout (make d48-power-checks, run signoff_18): 4.52 of 43.73 mW,
       10.34%, where the budget expected about 12.5%. Sign-off's cut is
       17.5% and the check's 17.3%.
   * - P4
     - The plan had each bench run write its port outputs for the trace
       comparison, but the bench is locked and writes no files.
     - low
     - A harness beside the bench (scripts/port_trace.sv) writes each
       clock's port outputs at its edges, with the cycle number, in each of
       the twelve runs, and scripts/port_trace.py compares the two releases.
       The failing case, each corner turn gate opened a cycle late
       (tests/cases/late_gate.patch), runs through the same harness.
     - make d48-power-trace (all twelve runs equal) and make
       d48-power-trace-bad (all twelve differ), both in CI.

Held on the reviewer's cases: the corner turns hold 3 x 1,024 flops per
direction, 35.4% of the 17,373 core_clk flops, and each sub-block loads one
cycle in three under load (2,856 of 8,568 cycles, make d48-bank-loads); the fine
gates' enables come from registers; the corner cells have no reset; the test
pins take scan_mode, so shift clocks every flop; the clock report counts flops
behind the fine gates as gated; the SLVT share and IR drop can only improve.

Releases 1.3 and 2.2 (repair)
=============================

Each row below is one of nine cases that inputs within the documents could reach in releases 1.1, 1.2, 2.0 and
2.1, each worked through the RTL to its cause. The repair is one RTL patch for each part (repair/ and d48_repair/),
and each case has a testbench run that fails on the released RTL and passes on the repaired one (runs/repair_01.rst).
No reader without a part in the repair read it as a whole.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - Q1
     - All three resets at their minimum lengths from power-up: the core copies of PREAMBLE_LEN and bypass took
       the ring registers' power-up values once the core reset ended, before a ring_clk edge had reset them, so the
       first preamble had a random length and overflowed the RX FIFO.
     - high
     - A reset synchronizer on core_clk in the ring node holds both copies at their reset values from the ring
       reset's assertion until two core_clk edges after its release; constraints/func_ring_node.sdc bounds the ring
       reset's way there to one core_clk period.
     - reset_power_on; make ring-bound on each final layout.
   * - Q2
     - A preamble lock inside the corner-turn flush placed block 0 at the flush's group, line and sub, so its flits
       left misframed and no flit of the new link was delivered until a hunt.
     - high
     - The lock abandons the flush and sets group, line and sub to 0; only the previous block is lost.
     - flush_block0.
   * - Q3
     - locked and hunting, registered on the gated deinterleave clock, kept their values after a fall when no block
       was active, so STATUS read locked and pipe_tx_elec_idle never rose.
     - high
     - The deinterleave gate stays enabled while the state is not preamble search, so the edge after a fall
       passes.
     - fall_flags.
   * - Q4
     - The host gate's registered enable took the decoder output valid, one edge late for word 0 after the parity
       gap, so with nothing else holding the gate the last data flit before F2H L1 entry was dropped.
     - high
     - The enable also takes the decoder's pipe busy, a cycle ahead of its output. No other gate of either part
       lags its data.
     - l1_last_flit.
   * - Q5
     - A data block start taken while the synchronized electrical idle was still high was written as word 0 and
       then cleared, so every later flit left four words late with its parity over the shifted words.
     - medium
     - The idle clears the framing only until a data word is taken, and a block start taken in that window is
       word 0.
     - rx_elec_idle_short.
   * - Q6
     - The search timeout was tested only in the last branch of the qualify chain, so a preamble could still lock
       at valid words 272 and 273 (408 and 409 at D = 48, counted from 0) and, without a lock, the hunt could start
       up to 1,024 words late.
     - medium
     - The timeout is tested right after the lock, ahead of the chain.
     - search_timeout.
   * - Q7
     - Release 2.x: a fall in the cycle of the confirming answer released delivery into a TX FIFO that PIPE did
       not read, which overflowed and left old flits for the next link.
     - high
     - A pair-0 answer is taken only while the block's words are valid, in both parts.
     - confirm_fall (D = 48).
   * - Q8
     - A far end of the same design at full host rate sends runs of up to 68 data slots between idle slots, and
       at -300 ppm against +300 ppm the 48-word TX FIFO overflowed.
     - high
     - A TX FIFO of 64 words, sized from the longest run of 72 slots at the ppm extremes (*Ingot-RTMR
       specification*, TX FIFO size), and core_clk within ±300 ppm stated in the integration notes.
     - loopback_ppm; loopback_full_rate, which does not fail on the released RTL (runs/repair_01.rst).
   * - Q9
     - The ring node's request and settings paths into core_clk were bounded to a ring_clk period, where the RTL
       needs the bits of one ring_clk edge within one core_clk period of each other.
     - medium
     - constraints/func_ring_node.sdc bounds them to 600 ps with the reason beside it.
     - make ring-bound on each final layout; make ring-bound-bad fails under func.sdc alone.

Weaknesses of releases 1.3 and 2.2 found by reasoning and left in the design:

- After a fall, blocks still being read out get their pair-0 answers after the state is back in search, so a block
  whose pair 0 is uncorrectable delivers the rest of its flits unless delivery was already held.
- An idle flit whose pair is uncorrectable with its header bytes hit reaches the host as a data flit; at the far
  host's full rate it can overflow the TX FIFO and damage a later data flit (*Ingot-RTMR specification*, Rate
  budget).
- The TX FIFO sizing keeps 5 words to spare when every term is at its worst at once; the 72-slot run and the worst
  start case were derived and not forced in a run.
- Release 2.2 only: the 64-word TX FIFO's eight read group registers drew 2.0 mW and took the part over release
  2.1's standard-cell power goal. Its TX FIFO now reads through one register that takes the word at the next read
  index, which gives the same head word in every cycle; that path, from the read pointer through the valid compare
  and the read enable to the 64-way select, is the part's worst at +31.7 ps at SS (run signoff_24). The twelve bench
  runs, the nine repair runs and sign-off's mutants ran on it, and a unit testbench runs both read structures side
  by side on the same random writes and reads (``make d48-fifo-read``: three seeds, no mismatch in head word, flags
  or levels on any edge; it fails on a read register moved to the current index). That is a simulation, not a
  proof. Release 1.3 keeps the group registers.

Points found while writing the specification
============================================

These are weaknesses found by reasoning or by the unit testbenches and left in
the design.

- The preamble is recognised only in preamble search. A far end that restarts
  without fiber_rx_valid falling costs four blocks and a hunt of up to 70 us.
  No run restarts the far end with fiber_rx_valid held high.
- A short core reset clears the core's event toggles, which the ring side
  would report as events. The ring side masks event toggles until two ring_clk
  cycles after its synchronizer releases, so no event is reported, and an
  event raised in that window is lost. The ring node's unit testbench checks
  this. The resets run reads EVENTS only after ring resets, which clear it, so
  no top-level run checks it.
