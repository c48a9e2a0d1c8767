Power grid for the bump feed
============================

Run signoff_02 read a static drop of 9.10% on VDD and 15.42% on VSS against the specification's 3%. The voltage
and current files of that run (build/signoff/ingot_rtmr/ir/) showed where it came from. Every cell saw at least
21 mV of drop, even beside a bump, and the current of each bump ran along its M9 strap to the next M8 crossing::

    M9,90.940,50.531,M9,90.940,51.331,1.016e-02
    ...
    M9,90.940,61.731,M9,90.940,62.531,1.016e-02

Each bump fed 10 mA into a 1.6 um strap (0.25 ohm/um at 0.4 ohm a square), up to 19 um from the nearest M8
crossing of its net, and several bump points stood on the edge of their strap. The grid below M8 added little.

Changes
-------

- The M8 and M9 straps are 2.0 um wide, the widest that M8 and M9 allow (MAXWIDTH), and are offset so that every
  bump lands on a crossing of its own net's M8 and M9 straps.
- Each bump is a 16 um square pad that feeds the M9 straps of its net under it. ``make bumps`` (flow/bumps.tcl)
  writes the feed points from the grid into signoff/ingot_rtmr.bumps.toml, which the sign-off configuration
  includes, and fails if a bump inside the die has no strap of its net under its pad.

Trials
------

Both trials were rebuilt from the floorplan to the hand-off views on commit efd6ff8 with the grid changed, and
judged by ``signoff run signoff/ingot_rtmr.toml --only ir`` (12 minutes, with the workload's power).

============================================================= ============= ============= ==================
Grid and feed                                                 VDD           VSS           Worst place
============================================================= ============= ============= ==================
signoff_02: M8 and M9 1.6 um at 21.6 um, one point a bump     9.10%         15.42%        east edge; south
                                                                                          register file
M8 and M9 2.0 um at 10 um, 16 um pads, bumps inside the die   3.90%         5.08%         register files
M8 and M9 2.0 um at 7.143 um, M7 at 10.8 um, edge bumps too   1.97%         1.76%         register files
============================================================= ============= ============= ==================

In the second row the worst drop sat at the two register files flush with the south edge (27 and 35 mV), 50 um
from the nearest VSS bump row, and 20 mV along the east edge, 42 um from the last VDD column. The third row
narrowed the M8 and M9 pitch to a seventh of the bump pitch, the densest at which half the bump pitch is an odd
number of half strap pitches, doubled the M7 straps, and counted the bumps of the chip's array whose pads reach
over the block's edge (the VDD row at y = 175 um and the VSS row at y = 0), which feed the straps under the part
inside::

    pass drop/VDD: 1.9743 % (at most 3), 13.8 mV at u_decoder.u_delay_low.u_macro (86.206, 14.496)
    pass drop/VSS: 1.7636 % (at most 3), 12.3 mV at u_decoder.u_delay_high.u_macro (75.676, 14.496)

With the denser M7 straps, setup at SS after routing read +72.7 ps in that trial (the split entry gates of run
cts_03 were not yet in). Run signoff_04 judges the grid with the rest of the layout.

Not checked: the current density of the straps and vias, which the kit's LEF does not bound, and a bump map other
than the one in *Ingot-RTMR integration notes*, Power.
