Repair runs of the testbench
============================

These runs decided the RTL repair of releases 1.3 and 2.2. Each case of the repair has a run of its own in the
testbench patches repair/tb.patch and d48_repair/tb.patch. ``make repair-released`` and ``make d48-repair-released``
(commit 417ea5f) ran each new run with the repaired testbench on the released RTL of releases 1.1 and 2.1, where
each must fail with an error, and ``make repair-new`` and ``make d48-repair-new`` (commit ee17aef) ran them on the
repaired RTL, where each must pass.

First error on the released RTL
-------------------------------

======================= ======================================================================================
Run                      First error on release 1.1's RTL (D = 32)
======================= ======================================================================================
reset_power_on           after PREAMBLE_LEN 1000 and bypass: first preamble of 1000 words, expected 64
l1_last_flit             fall 15 words into the next block: 0 data flits reached PIPE TX before electrical
                         idle, expected 1 (flit 15 of the last block)
rx_elec_idle_short       fiber TX: data flit seq 196 not expected (word 0 on the first pclk edge after the fall)
loopback_ppm             PIPE TX: data flit seq 183 not expected (8 symbols differ), after EVENTS bit 2
flush_block0             fall after word 0 of a block, 1 low, 6 preamble words: flit with header 9ad9 reached
                         PIPE TX, expected far-end data flits only
fall_flags               fall after 3 of 64 preamble words: STATUS 00000011, electrical idle low 500 ns after
search_timeout           L = 272: STATUS 00000019, expected 1a (hunting)
======================= ======================================================================================

On release 2.1's RTL (D = 48) the same runs failed in the same way (first preamble of 1000 words, flit 23 of the
last block lost, flit seq 298 misframed, seq 181 damaged after the overflow, a header dfb2 of preamble bytes, STATUS
00000011, and STATUS 00000019 at L = 408), and confirm_fall failed with old-stream flit seq 984 at PIPE TX after
the new preamble.

Every new run passed on the repaired RTL of both parts, and the twelve runs of each part passed with the repaired
testbench on both RTLs. The runs' simulator wall time is under a second each.

What the runs do not show
-------------------------

- loopback_full_rate (case 8, the far end as this block with its host at full rate and one pclk) passes on the
  released RTL too. Over about 700 link starts per depth, with seeds, wake times, pclk phase and SKP spacing
  varied, its loopback never sent a run longer than 64 data slots, where the case reported 64 to 68, and the
  48-word FIFO overflowed twice at D = 48 and never at D = 32. It stays as a run and is left out of the released
  list. loopback_ppm shows the overflow; its far end is a model of the RX adapter's 12-word start rule at +300 ppm,
  not a second copy of the block, and the far host's start delay was chosen by a sweep on the released RTL, so a
  timing change could move the phase.
- reset_power_on shows case 1 from a start with PREAMBLE_LEN at 1000, which stands for a value that the ring node
  has not cleared yet. From the simulator's two-state random start the power-up part failed on the released RTL at
  seeds 2, 5, 6, 7 and 8 of 1 to 10 and passed at all ten on the repaired RTL, but sign-off's bench runs in four
  states or from zeros, where the power-up part cannot fail.
- flush_block0 runs case 2 as written (one low cycle and six preamble words put block 0 seven cycles after the fall,
  not nine to twelve) and also with longer low times and longer preamble tails, which reach nine to twelve.
- The 72-slot run at the ppm extremes and the worst start case of the TX FIFO sizing were derived and were not
  forced in a run.

Sign-off counts twelve bench runs at most, so the new runs form an extra bench of the same testbench in the
repaired parts' sign-off configurations, which coverage and mutants count, and CI runs them through the two make
targets above.
