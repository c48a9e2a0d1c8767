==========================
Ingot-RTMR design review
==========================

Each row below is a fault found in the plan by working a concrete case
through it, with its severity, the fix now in *Ingot-RTMR specification*, and
the testbench run or project check that covers it. No requirement was eased to
fix a fault. Rows R1 to R10 come from the first pass over the plan, and rows S1
to S4 from a second pass over the fixed plan.

The testbench runs are workload, idle, errors, ppm, power_states, resets,
alignment and ring. A run marked "planned" does not exist yet under that name.
A run named without the mark exists in the testbench, but this table does not
record that it passes or that it contains every case listed for it. The table
is updated as runs land and are checked against its rows.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sideband marker bit needs 129 bits a word (137.06 Gb/s) on a fiber
       that carries exactly 128 bits per core_clk (136 Gb/s). The marker never
       arrives and F2H never aligns.
     - high
     - Marker in band, XORed onto the parity word of flit 0 of every block and
       removed before decoding. Preamble at every link start, hunt by pair-0
       decode when the preamble is missed or the marker lost.
     - alignment (planned): hunt from a random word offset with no preamble,
       preamble after L1 exit, errors in the marker pair, a slipped word with
       loss and relock reported in EVENTS
   * - R2
     - With a 16-entry RX FIFO the core sees too few words at a slot start
       and sends an idle flit. PIPE cannot stall, so 16 more words arrive in
       the 16 ns slot, the level reaches 21 to 24 and host words are
       overwritten.
     - high
     - RX FIFO of 32 entries with per-entry gated storage, start threshold 12
       and idle-flit drop level 24, derived in the specification.
     - ppm (planned): pclk at +300 and -300 ppm, SKP at the PCIe interval,
       flit starts in every phase against the slot, no data flit lost or
       repeated
   * - R3
     - PIPE with 128b/130b carries at most 126.03 Gb/s (125.7 after SKP)
       against 128 Gb/s of fiber slots. Back-to-back data flits would
       overflow the TX side, and a throughput count over data flits alone
       could never reach 17.
     - high
     - Rate budget stated: at least one slot in 56 is an idle flit.
       cycles_per_flit counts slots at the fiber ports. The TX adapter drops
       fiber idle flits and adds or removes SKP symbols for ±300 ppm.
     - workload in loopback at the real idle share. ppm (planned)
       at both extremes with the fewest idle flits the far end can send.
   * - R4
     - Fiber RX registers behind the closed deinterleave gate lose the first
       word after L1 exit, with its marker. The host gate's wake synchronizer
       behind the host gate means H2F never restarts.
     - high
     - Ungated always-on branch with the fiber RX input stage (two deep), the
       FIFO pointer synchronizers and the wake logic. Every enable is driven
       from it.
     - power_states (planned): L1 exit on each link alone and on both, first
       flit after exit delivered. Always-on share of core_clk flops (under
       10%) from the project power script (planned).
   * - R5
     - Enable flops clocked at the gates' trunk arrival (120 ps or less)
       against leaves at 250 to 350 ps give 130 to 230 ps of skew against a
       limit of 80 ps.
     - high
     - Every ungated flop is a leaf of the always-on branch, balanced into the
       leaves' window. The enable-to-gate hop takes the quarter-cycle loss on
       a few microns of wire.
     - Project clock script on the routed database at every corner, all
       core_clk sinks included (planned). Sign-off clock gating checks on the
       four gates.
   * - R6
     - pclk_rst_n alone while the host gate is closed clears the write pointer
       but not the read pointer behind the closed gate (left at 11), so later
       traffic is shifted by 5 stale words.
     - high
     - A gate is enabled while its domain or the far side of a crossing FIFO
       in its region is in reset. Each reset has a minimum length that covers
       every synchronizer, the enable flop and two gated edges.
     - resets: each reset alone in L1 and in mid-traffic, at its
       minimum length, with a port access in the first cycle after release
   * - R7
     - The unit budgets ignored that ASAP7 has no enable flop. FIFOs and
       corner turns need hold muxes or gates, which puts the block near 70,000
       cells at D = 48, not 51,000.
     - medium
     - One matrix per corner turn, written and read in alternate directions.
       Estimate restated (about 70,000 at 48, 64,000 at 32). Trial synthesis
       sets D, and the planned size is corrected if it is still off.
     - Trial synthesis runs trial_synthesis_d48 and trial_synthesis_d32,
       with cell and area counts per unit: 78,063 and 70,013 cells. The choice
       of D and the correction of the planned size are still open. The
       outline is recomputed from the synthesized area.
   * - R8
     - Partial ORs registered at the end of cycle 1 put the enable flop in
       cycle 2 and the first gated edge at the end of cycle 3, one cycle
       later than the timeline, so corrections land one word late.
     - medium
     - Partial ORs formed from the syndromes' next state in cycle 0. Solvers
       load at the end of cycle 2 and the first corrected word leaves at cycle
       15 with a 32-cycle delay line. The alternative (latency 16, delay 33)
       is stated.
     - errors: errors in the first and last byte positions of both
       codewords. FIGURE decoder_latency_cycles from workload.
   * - R9
     - The decoder gate closes after an errored pair, and the frozen error
       values are applied to the clean pairs that follow.
     - high
     - The gate stays enabled until the last Chien and Forney stage has
       loaded, and each delay-line word carries a correction-valid bit.
     - errors: an errored pair followed by clean pairs, and an
       errored pair after a long clean run
   * - R10
     - A codeword with five errors whose locator has fewer roots than its
       degree is known only at the end of its search. Its first words have
       left with wrong changes and the corrected count has already risen.
     - medium
     - Corrections are counted only when the root count equals the degree.
       Such a codeword may leave with up to three added symbol changes and is
       counted as uncorrectable.
     - errors: five and more errors in one codeword. ring: counters read over the ring.
   * - S1
     - The far host leaves L1 while the local host stays in it. The host gate
       waits for the local host, F2H flits never reach the TX FIFO, and
       pipe_tx stays in electrical idle, so the local host is never woken.
     - high
     - The host gate also wakes on the always-on fiber RX valid and on F2H
       data in flight. pipe_tx_elec_idle falls when the deinterleaver first
       locks.
     - power_states (planned): far end leaves L1 while the local host stays
       idle
   * - S2
     - Correctable errors in pair 0 change its syndromes, so a check that
       expects the marker's syndromes reports the marker missing, and normal
       error rates cost alignment.
     - high
     - The marker is removed before decoding and is missing only when pair 0
       is uncorrectable. The marker is chosen so that a wrong alignment leaves
       both codewords uncorrectable, which the reference model checks.
     - alignment (planned) and errors: correctable errors in pair 0 while
       locked and while hunting
   * - S3
     - The TX FIFO was sized like the RX FIFO. A flit that just misses a
       boundary waits an idle flit and a SKP while the fiber keeps delivering
       one word per ns, and 32 entries overflow at full load. The level at
       which idle flits are dropped was not stated.
     - high
     - TX FIFO of 48 entries. Idle flits from the fiber are never stored
       (drop level 0). SKP marks at 40 and 8. The PIPE side starts a data
       flit at 8 visible words, because a start at all 16 still overflowed 48
       entries in the adapters' loopback unit testbench. The 48 entries rest
       on that testbench's peak (35 to 38), not on a closed bound.
     - ppm (planned) and workload: every idle phase at full load, TX overflow
       event never set
   * - S4
     - A fixed preamble word gives no count, so a burst that hits the preamble
       end leaves the receiver without the block 0 position, and it falls
       back to a hunt of up to 408 blocks.
     - medium
     - Countdown in every preamble word, lock on three agreeing words, minimum
       length 32 so that a 12-word burst cannot cost alignment.
     - alignment (planned): a 12-word burst at every offset of a 32-word
       preamble, and a PREAMBLE_LEN below 32

Points found while writing the specification
============================================

These are weaknesses found by reasoning or by the unit testbenches. They are
listed so that the testbench and the constraints cover them, and none of them
is fixed in the design yet.

- After a one-word slip of the far stream, blocks are still delivered until
  the fourth missing marker. Flits of a slipped block reach PIPE out of order
  or with uncorrectable codewords, 75 flits per slip in the deinterleaver's
  unit testbench. Covered by alignment (planned), which must expect them.
- The preamble is recognised only in preamble search. A far end that restarts
  without fiber_rx_valid falling costs four blocks and a hunt of up to 157 us.
  Covered by alignment (planned).
- The RX start threshold of 12 leaves about 1.2 ns of margin against an
  ordered set inside a flit. An under-run completes the flit with zero words.
  Covered by ppm (planned), with ordered sets in every position of a flit.
- The minimum reset lengths (6 ns, 6 ns and 30 ns) are shorter than the 8
  cycles used by the adapters' unit testbench. No reset has been applied at its
  minimum length yet. Covered by resets.
- A short core reset clears the core's event toggles, which the ring side
  would report as events. The ring side masks event toggles until two ring_clk
  cycles after its synchronizer releases, so no event is reported, and an
  event raised in that window is lost. Covered by resets and ring.
