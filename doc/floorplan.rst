Eulytite-SQS floorplan
======================

The block is one flat rectangle of 234.738 x 148.230 um (34,795 um2), derived from the netlist of the RTL freeze
and fixed from then on. The 22 register files stand upright along the south and north edges and at the east edge,
in facing pairs around the channels that hold the logic which reads them. Unless a section names another run, the
figures below come from run place-1 (see Eulytite-SQS runs) of ``make place`` at ``NUM_CLASSES`` = 8, on a netlist
of 45,597 cells on the outline of the first freeze.

Core size
---------

The starting utilization is the area of the synthesized cells, with every plain flop counted at the size of its
scan twin because the flops are swapped right after the floorplan, plus the area of the macros, over the core. The
floorplan step prints it. The outline is derived at RTL freeze so that this starts at 53% with a core 1.6 times as
wide as high, and it is then held in the flow settings (``die_width``, ``die_height`` and ``core_margin``) while the
netlist changes. ``core_utilization`` and ``core_aspect`` record that start, and the floorplan check holds the
placed layout to them.

On the netlist of the park queue change (commit 2b5c126, 75,422 cells) the cells take 11,393.1 um2 at scan size
and the macros 6,179.7 um2, 17,572.8 um2 together, so the core must hold 33,156 um2. The core height must be a whole number
of 0.27 um rows for which the leaf macros, set on the 2.16 um macro grid, still touch the north edge within a row.
That holds for one row count in every eight. At 533 rows (143.910 um) a core of 1.6:1 needs 230.4 um of width,
which is 4,267 sites.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Die                                234.738 x 148.230 um (34,795.2 um2)
Core margin                        2.16 um on every side
Core                               230.418 x 143.910 um (4,267 sites, 533 rows)
Core area                          33,159.5 um2
Aspect ratio of the core           1.601
Macro area, 22 x 8.36 x 33.6 um    6,179.7 um2
Starting utilization               53.0%, 52.9% on the frozen netlist
=================================  ==========================================

The reset constraints were changed after that synthesis, which gave the frozen netlist of run release-1.1:
75,226 cells of 11,370.7 um2, a starting utilization of 52.9%. The outline was kept.

Release 2.0's netlist (commit de55dda: 82,860 cells and 17,429.0 um2 in synthesis, with its new timing wheel,
visit queues and grant FIFOs) starts at 56.4% on this outline, 3.5 points above the 53% the outline was derived
for. Derived again the same way, its cells and macros (about 18,700 um2 at scan size) would need a core of about
35,300 um2 and a die of about 241.9 x 152.8 um (37,000 um2), over the specification's die-area limit of
35,000 um2. The outline and the pin positions of release 1.2 are therefore kept, which also keeps the top's
abstract valid, and the layout runs at the higher utilization (see run release-2.0 for the routed figures).
Release 2.1's netlist (commit 60be1df, with the reset synchronizers' new bypass: 82,588 cells and 17,388.8 um2
in synthesis) starts at 56.3% on the same outline, and its layout keeps it (run release-2.1).

The margin is a multiple of the 2.16 um macro grid (eight rows, 45 M4 pitches), so that macro corners on that
grid put the register file pins on M4 tracks. The floorplan stops if the core is not a whole number of sites and
rows, or if leaf macros on the grid would stand a row or more below the north edge of the core.

The outline of the first freeze, 202.338 x 128.790 um, was derived the same way from a netlist of 45,511 cells. The
several-grants change grew the netlist to about 72,000 cells, which raised the starting utilization on that outline
to 69.7% and the utilization after routing to 75.5%.

Macro placement
---------------

All positions in the plan are given for a 196 x 122 um core and scale with the real core. The placement script
finds each macro by its hierarchical name, puts it on the site and row grid, and stops if a macro lies outside
the core, off the grid, turned or on another macro.

=====================  ======================================  ===========================================
Macros                 Place                                   Orientation
=====================  ======================================  ===========================================
Links banks 0 to 7     south edge, four groups of two columns  MY in even banks (pins east), R0 in odd
Flags banks 0 to 7     over the links macro of the same bank,  as the links macro below
                       1 um apart
Ready leaves 0 to 3    flush with the north edge, pairs        MY in leaves 0 and 2, R0 in leaves 1 and 3
                       centred at x 55.5 and 140.5
Wheel heads and tails  east edge, heads over tails, 1 um       R0 (pins west)
                       apart, centred on mid-height
=====================  ======================================  ===========================================

The two columns of a group face a 14 um channel that holds their bank pipelines. The groups are spread evenly
over the band from x 34 to 162 of the reference core, but never closer than two macro widths, two halos and the
channel (32.72 um), so that the backs of neighbouring groups stay 2 um apart. In this run the scaled band
gave 32.26 um a group, so the groups stand at the 32.72 um pitch, centred on the band. The bank columns span
x 35.42 to 164.31 um, the leaf pairs x 41.63 to 72.35 um and x 127.33 to 158.05 um, and the wheel macros end
0.01 um inside the east edge of the core.

The wheel's heads and tails memories stay at the east edge in release 2.0. They are read and written only by
the append sequencer, one read and one write a cycle, and the sequencer sits between the eight park queues,
which the engines' results fill, and the drain pointer. The walkers hold no memory: each cursor sends an unpark
to one of the eight banks and waits for its link to come back through the crossbar, so a step crosses the bank
band twice, and the cursors belong in the middle of that band. The placer puts them there from their
connections. In run release-2.0's placement the cursor registers centre at (108.8, 77.1) um, beside the centre
of the banks' logic at (97.5, 55.9) um, the park queues at (207.8, 75.5) um next to the memories, and the
512 occupancy flops in the south-east corner (x 202 to 231 um, y 6 to 37 um), about 45 um from the sequencer.
No region or fence is set for the wheel.

Every macro has a halo of 1 um in which no row is left, so that no cell can be placed against it.

The register file's M4 supply rails start 0.024 um behind its signal pins, so a via on a pin or beside it breaks
M4 spacing to a rail. After the power grid, the floorplan blocks V4 and M5 in a strip along each pin edge, from
the macro's M4 obstruction (0.1 um inside) to 0.2 um outside. You will then see every pin left on M4, with its
via up outside the strip. No power strap lies in a strip. Run route-access-1 (see the run record route-pin-access)
routed with 4 markers, none at a macro, against 2,780 without the strips.

Pins
----

====================================================  ============================================
Ports                                                 Edge
====================================================  ============================================
``clk``                                               west, at mid-height of the core
``rst_n``, ``pclk``, ``presetn``, doorbell, APB       west
completion                                            east
grant                                                 north
``scan_en``, ``test_mode``, scan chains 0 to 3 and 8  south, within 30 um of the south-west corner
scan chains 4 to 7                                    south, within 30 um of the south-east corner
====================================================  ============================================

Horizontal pins are on M4 and vertical pins on M5, and every pin stands at least 3 um from a die corner, so
that its access wire stays inside the die.

Power grid
----------

Standard cells get rails on M1 and M2, which join M5 straps (0.12 um at a 5.4 um pitch) by via stacks. M6
straps (0.288 um at a 5.4 um pitch) cross them, M7 straps (0.544 um) cross the M6 straps, and a mesh of 1.6 um
straps at a 10 um pitch on M8 and M9 tops the grid. The M8 and M9 straps are the block's supply pins. Each
register file gets M5 straps at a 2.7 um pitch over its M4 rails and four M7 straps of its own, 1.8 um apart,
which keep 0.93 um and 1.49 um from the macro's two edges. Signals route on M2 to M7, since M1 holds the cells'
own pins and rails, and M8 and M9 carry only the grid.

=========  ==========  ===========  ===================================  ===========
Layer      Width (um)  Pitch (um)   Joins                                 Direction
=========  ==========  ===========  ===================================  ===========
M1, M2     0.018       cell rows    each other, M2 to M5 by via stacks   rows
M5         0.12        5.4          M6                                   vertical
M5, macro  0.12        2.7          macro M4 rails, M6                   vertical
M6         0.288       5.4          M7                                   horizontal
M7         0.544       21.6         M8                                   vertical
M7, macro  0.544       3.6          M8                                   vertical
M8         1.6         10           M9                                   horizontal
M9         1.6         10           block pins                           vertical
=========  ==========  ===========  ===================================  ===========

The pitch of each layer is that of one net, and the two nets alternate at half of it.

M6 must never be wider than 0.64 um, so no via stack runs from M5 straight to M8: its M6 landing would be as
tall as the M8 strap. The V6 cuts between M6 and M7 are set 0.34 um by 0.08 um apart and the V8 cuts 0.114 um
apart, because the via generator's own spacing breaks the V6 spacing rule and the V8 rules.

Sizing
~~~~~~

The register files draw nearly all of the block's power: 4.97 mW each from their Liberty view, 109.4 mW of
the 116.3 mW of the workload, or 7.1 mA per rail and macro at 0.7 V. The limit of 3% is 21 mV per rail. The
grid is sized for about a third of that, because the register file's power is only an estimate from its view.

Each step from a macro's M4 rails to the mesh is kept to about 1 mV. The figures below use the platform's
resistances (M5 0.46, M6 0.38, M7 0.40 and M8 0.34 ohm a square, 11.8 ohm a V5 cut and 8.2 ohm a V6 cut). A
strap segment that draws its current evenly and is fed from both ends drops an eighth of its current times its
resistance.

=====================================================  ========  =========
Step                                                   Current   Drop (mV)
=====================================================  ========  =========
Macro M5 strap, 5.4 um between M6 straps               0.39 mA   1.0
V5, three or four cuts where it meets the M6 strap     0.39 mA   1.3
M6 strap, 3.6 um between the macro's M7 straps         1.2 mA    0.7
V6, six cuts                                           0.6 mA    0.8
Macro M7 strap, 10 um between M8 straps of its net     1.06 mA   1.0
M8 strap, 10 um between M9 straps of its net           4.2 mA    1.1
=====================================================  ========  =========

The steps add to about 6 mV. The sign-off's drop check, run as ir-a2 (see Eulytite-SQS runs), reads 3.4 to
4.8 mV at the register files, and at worst 6.3 mV on VDD (0.90%) and 7.5 mV on VSS (1.08%), at clock buffers in
the middle band and along the north edge. Note that this run counts 1 uW per register file on top of its
Liberty power, because the power check stops on the 0.0 mW of the locked limits. On the layout of run ir-a1,
the block's own drop check reads about 1.5% and 1.8% with the mesh at a 20 um pitch, and about 1.4% without
the macros' M7 straps.

The logic around the macros draws about 7 mW, so the M7 straps outside them stand 21.6 um apart, which leaves
most of M7 to signals. Widening that pitch from 10.8 um moved the drop by less than 0.2 points.

The sign-off run feeds each net over its pins on the top layer, the 20 M9 straps of the net, along their
whole length, because the parent grid lands on those straps. The block has no bumps of its own.

Regions
-------

The regions are those of the plan, scaled to the real core. Free area is the region less the macros and their
halos. The cell area counts every cell whose centre lies in the region, taps and port buffers included, after
detailed placement. No region may exceed 70%.

==============  ======================  ===========  ===========  ============  ========
Region          Reference (um)           Area (um2)   Free (um2)   Cells (um2)   Density
==============  ======================  ===========  ===========  ============  ========
west            x 0-34, y 0-122             4,229.2      4,163.8       1,532.5     36.8%
bank band       x 34-162, y 0-69            9,004.9      3,316.8       1,739.8     52.5%
middle band     x 34-162, y 69-88           2,479.6      2,464.6       1,365.4     55.4%
north, left     x 34-98, y 88-122           2,218.6      1,506.1         593.7     39.4%
north, right    x 98-162, y 88-122          2,218.6      1,506.1         778.1     51.7%
east            x 162-196, y 0-122          4,229.2      3,497.4       1,172.6     33.5%
==============  ======================  ===========  ===========  ============  ========

The placed utilization (cells, taps and macros over the core) is 54.8%, against 53% at the start, and 5.0%
of the logic cells are SLVT. The global placement density target is 60%.

Placement
---------

Global placement is timing-driven at the slow corner, with the scan enable and the test mode left free so that
the scan enable gets its buffer tree. The chains are then stitched by location and the placement is refined.
In this run the eight core chains hold 1,066 or 1,067 flops and the APB chain 84. With ideal clocks, scan
flops, clock gates, 5% derates and the setup uncertainty, the placed design meets timing at SS with a worst
setup slack of 131.3 ps (TNS 0) and a worst hold slack of 10.1 ps. These figures rest on the register file's typical-only timing view and are
estimates.

You can check the placed layout against this floorplan with ``make flow-check``, which reads the placed DEF and
the flow settings.

Spare cells
-----------

The layout carries spare cells so that a later logic fix can be made as a metal-only ECO, by rewiring cells
that are already placed. They make up about 1% of the cells, 768 spare cells against the 75,570 cells of the
synthesized netlist of run flow-prep (0.93% of release 2.0's 82,860), in 96 clusters on a grid of 12 columns by 8 rows over the core. Each
cluster stands at the centre of its grid cell (19.2 x 18.0 um), so that no logic lies more than about 13 um
from a cluster, and holds one cell of each kind below with one tie cell.

===================  ===================  ===========  ======
Kind                 Cell                 In cluster   In all
===================  ===================  ===========  ======
inverter             ``INVx2``            1            96
buffer               ``BUFx2``            1            96
two-input NAND       ``NAND2x1``          1            96
two-input NOR        ``NOR2x1``           1            96
AND-OR-invert        ``AOI21x1``          1            96
OR-AND-invert        ``OAI21x1``          1            96
two-input mux        ``AO22x1``           1            96
scan flop            ``SDFHx1``           1            96
tie low              ``TIELOx1``          1            96
===================  ===================  ===========  ======

ASAP7 has no mux cell, so the mux spare is an ``AO22x1``, which makes a two-input mux with the cluster's
inverter on the select. The flop is the scan flop that the flow swaps in for every register.

Every input of a spare, the flop's clock included, is tied low by the cluster's tie cell, and every output is
left open. The clusters go in right after the global placement that follows scan stitching, so no spare flop
joins a chain, and with its clock tied low a spare flop gets no clock from the tree. A cluster whose grid point
falls on a macro or its halo moves along its row to the nearest clear place. After legalization the spare cells
are locked in place, and they and their tie nets are kept from every repair (dont_touch), from timing repair
and buffer removal to the ECO stage. Every stage from placement on stops unless each cluster is whole, in place
and tied as it was placed. The cell names start with ``spare_`` and give the cluster's column and row (for
example ``spare_03_05_nand2``), so that you can find the nearest spare of a kind by name.

The spare cells and their tie cells take 103.6 um2, 0.31% of the core. They count in the placed and final
utilization that the floorplan and layout checks report.
