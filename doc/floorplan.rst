Eulytite-SQS floorplan
======================

The block is one flat rectangle of 202.338 x 128.790 um (26,059 um2), which stays fixed while the netlist
changes. The 22 register files stand upright along the south and north edges and at the east edge, in facing
pairs around the channels that hold the logic which reads them. Unless a section names another run, the figures
below come from run place-1 (see Eulytite-SQS runs) of ``make place`` at ``NUM_CLASSES`` = 8, on a netlist of
45,597 cells.

Core size
---------

The die and core are fixed numbers in the flow settings (``die_width``, ``die_height`` and ``core_margin``). They
were taken from the routed layouts of a core that was still sized from the netlist, at 53% of cells and macros
over the core and 1.6 times as wide as high. ``core_utilization`` and ``core_aspect`` now only record that start,
and the floorplan check still holds the placed layout to them. The netlist can grow by some thousands of cells
without a change to the outline, up to the region density limit below.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Die                                202.338 x 128.790 um (26,059.1 um2)
Core margin                        2.16 um on every side
Core                               198.018 x 124.470 um (3,667 sites, 461 rows)
Core area                          24,647.3 um2
Macro area, 22 x 8.36 x 33.6 um    6,179.7 um2
=================================  ==========================================

The margin is a multiple of the 2.16 um macro grid (eight rows, 45 M4 pitches), so that macro corners on that
grid put the register file pins on M4 tracks. The floorplan stops if the core is not a whole number of sites and
rows, or if leaf macros on the grid would stand a row or more below the north edge of the core.

The floorplan step measures the cell area of the synthesized netlist, with every plain flop counted at the size
of its scan twin, because the flops are swapped right after the floorplan. It prints the starting utilization as
that cell area over the core less the macros. On the netlist of run route-access-0 (45,511 cells) the cell area
is 6,810.7 um2 and the starting utilization is 36.9%, or 52.7% with the macros counted in both.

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

Standard cells get rails on M1 and M2. Straps run on M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um, 5.4 um
pitch), and a mesh of 1.6 um straps at a 20 um pitch on M8 and M9 forms the block's supply pins. M5 joins the
M8 mesh by via stacks, because M6 and M8 both run east to west. Each register file gets M5 straps at a 2.7 um
pitch over its M4 rails. Signals route on M2 to M7, since M1 holds the cells' own pins and rails.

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
