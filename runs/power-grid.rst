Power grid: M6 width and static drop
====================================

Run signoff-full-3 failed the grid in two ways. The kit's deck found the M6 landings of the M5 to M8 via
stacks too wide, and the drop check read more than 3% at the register files:

::

   fail rule/M6.W.2: 68 of 'Max. vertical width of M6 : 640nm' at (78.06, 87.16) in sqs, ...
   fail drop/VDD: 3.6656 % (at most 3), 25.7 mV at g_bank[5].u_queue_bank.u_links_ram.u_macro (128.704, 19.104)
   fail drop/VSS: 4.6161 % (at most 3), 32.3 mV at u_timing_wheel.u_tails_ram.u_macro (195.988, 46.8)

Each stack crossed M6 on a pad as tall as the 1.6 um M8 strap above it (1.536 um), and M6 may be at most
0.64 um wide. A measure of the whole GDS of the old grid finds 378 such pads, of which the deck's sample of
windows saw 66 to 68.

Sign-off power
--------------

The locked limits now count each register file at its Liberty power alone (``macro_mw`` of 0.0). With them
the power check stops after the workload has run, and the drop check does not start:

::

   ERROR power        0 of 1 items passed, 540 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

``signoff validate`` accepts the same file, so this is a fault of the command, and both checks are listed as
open with a reason that starts with ``tool:``. The power table (power/instances.tsv) is written before the
check stops. ``make ir-drop`` stands in: it reads that table and the final database, feeds each net over its
M9 pins, and fails above 3% of 0.7 V. It uses the platform's resistances, so it reads somewhat higher than
the sign-off on the new grid and about twice as high on the old one. ``make ir-drop-fail`` shows it failing
on a tightened limit and on a missing table, and it failed on the old grid (7.19% and 7.45%).

To read the sign-off's own drop figures, the drop runs below (ir-base, ir-a1, ir-a2) used a scratch
configuration outside the repository: the locked limits with 0.001 mW per register file in place of 0.0, and
the project's settings with the files of a kept copy of each layout. They are not sign-off runs. The
drc and grid runs (pdn-1, pdn-2) and the routing run (route-2) used signoff/sqs.toml unchanged.

Feed points
-----------

signoff/sqs.toml sets no sources, so the drop check feeds each net over its block pins on their top layer.
The grid makes its M8 and M9 straps the block's pins, and the runs report the feed as each net's M9 straps
(10 a net on the old grid, 20 on the new one), at x = 8.86 + 10k um for VDD, from y = 2.151 to 126.639 um.
These are the positions of the pins in the DEF. The block has no bumps of its own: the parent's grid lands on
these straps, so they stay the feed points. The drop with the parent feeding only at some points along the
straps was not checked.

Drop map and diagnosis
----------------------

The old grid at the new macro power (ir-base) passes VDD and misses VSS:

::

   pass drop/VDD: 2.4439 % (at most 3), 17.1 mV at g_bank[5].u_queue_bank.u_links_ram.u_macro (128.704, 19.104)
   fail drop/VSS: 3.0729 % (at most 3), 21.5 mV at u_timing_wheel.u_tails_ram.u_macro (195.988, 46.8)

In the voltage files (ir/VDD.voltage.csv and ir/VSS.voltage.csv) every one of the worst points is a register
file: banks 5 and 4 on VDD (17.1, 16.9, 16.5 mV), the wheel's tails memory and leaves 3 and 2 on VSS (21.5,
16.0, 14.2 mV). Cells drop 1.2 to 1.6 mV at the median. The register files draw 109.4 of the 116.3 mW, 7.1 mA
per rail each, and that current reached the mesh only through the macro's three 0.12 um M5 straps per rail
(3.8 ohm/um), at the via stacks under the one or two M8 straps of its net that cross it. The M6 straps over
the macro had no way up of their own.

Fix
---

The grid now climbs from M6 to M8 over M7 straps (0.544 um), with four more M7 straps over each register file
1.8 um apart, and the M8 and M9 mesh at a 10 um pitch. No stack lands on M6. Each M6 strap over a macro now
meets an M7 strap of its net within 1.8 um, and each M7 strap an M8 strap within 5 um. The V6 cuts are set
0.34 by 0.08 um apart, as the deck's V6 spacing needs. The floorplan document (Power grid, Sizing) derives the
sizes.

Attempts
--------

===========  =============================================  =================  ===============  ============
Attempt      Grid                                           M6.W.2 (drc)       Drop VDD, VSS    Own check
===========  =============================================  =================  ===============  ============
old          M5 to M8 stacks, mesh 1.6 um at 20 um          66 (full-3)        2.44%, 3.07%     7.19%, 7.45%
a1           M7 at 10.8 um, 4 on each macro, mesh at 10 um  0 (pdn-1)          0.94%, 0.88%     1.09%, 1.02%
a2           as a1, M7 at 21.6 um outside the macros        0 (pdn-2)          0.90%, 1.08%     1.06%, 1.23%
===========  =============================================  =================  ===============  ============

Drop figures are from ir-base, ir-a1 and ir-a2. Before a2, variants of the grid were put on the routed
database of a1 and read by the own check alone (the signal wiring then overlaps the new straps, which the check
ignores). Only the a1 variant of this list is a routed layout:

=============================================  =================
Variant on the a1 layout                       Own check
=============================================  =================
a1                                             1.09%, 1.02%
mesh at 20 um                                  1.53%, 1.77%
no M7 straps on the macros                     1.40%, 1.38%
M7 at 21.6 um outside the macros (a2)          1.06%, 1.23%
mesh at 20 um and M7 at 21.6 um                1.66%, 2.18%
=============================================  =================

The M7 pitch outside the macros costs little drop, so a2 gives the tracks back to signals. In a2 the register
files drop 3.4 to 4.8 mV and the worst points are clock buffers in the middle band (VDD, 111.9, 70.5 um) and
along the north edge (VSS, 52.8, 124.2 um).

Routing
-------

Placement and the clock tree are exactly the same on every grid (setup +101.97 ps at SS after the tree), so
what follows comes from routing alone.

=========================================  =========  =========  =========
Figure (flow's own reports)                old        a1         a2
=========================================  =========  =========  =========
M7 global route resource                   475,904    404,007    424,101
M7 use                                     13.7%      13.6%      13.8%
global route overflow                      34         20         23
router markers                             2,780      2,819      2,796
wiring faults (check_wiring)               4          43         48
setup WNS at SS, final                     +110.0 ps  +102.6 ps  +102.3 ps
hold WNS at FF, final                      +4.4 ps    +2.4 ps    +2.3 ps
=========================================  =========  =========  =========

The markers and overflow stay where they were. The wiring faults rose on both new grids, and the sign-off's
routing check finds open nets that the old grid did not have:

=========================================  ==================  ==================
Sign-off routing check                     old (route-base)    a2 (route-2)
=========================================  ==================  ==================
open signal nets                           0                   3
shorts                                     241                 253
checker markers                            2,756               2,749
=========================================  ==================  ==================

Run route-base read the old grid's layout through the scratch configuration. The three opens of a2 are at
cell M1 pins (187.30, 120.30), (186.98, 100.56) and (62.24, 78.72) um. No M7 strap or new via lies within
0.6 um of them, and the wiring faults are M1 loops and M2 and M3 dead ends spread over the die, on other nets
in a1 than in a2. The new grid changes how the router's passes fall, but the cause of these opens was not
found, and they are not mended: the router stage and its repair are outside this change. The drc runs also
show V0.M1.AUX.3 on cell M1 (1 marker in pdn-1, 4 in pdn-2), a rule that signoff-full-3 did not show.

The sign-off's slack check on a2 (slack-2) passes, with +108.3 ps of setup and +3.0 ps of hold, against
+114.9 ps and +4.7 ps in signoff-full-3.

Pin access at the register files
--------------------------------

The macro grid's M5 straps are unchanged: the first one stands 0.24 um from the macro's west edge, which is
the pin edge of the R0 macros. The new M7 straps keep 0.93 um from the west edge and 1.49 um from the east edge,
two layers above the M4 pins and their M5 access. The remaining M5.S.2, V4.S and V5.S markers in pdn-2 lie at
the pin edges (x = 124.52, 151.07 and 91.81 um), as in signoff-full-3, and the router's markers there are as
before.

Not run
-------

No whole sign-off was run, and LVS and the project's clock figures were not run on the new grid.
The deck ran on 55 of the die's 273 windows in each drc run. A measure of the whole GDS of a1 (an own script
outside the repository) finds no M6 shape taller than 0.64 um.
