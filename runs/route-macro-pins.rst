Routing: register file pins
===========================

The first detailed route stopped before routing:

::

   [ERROR DRT-0073] No access point for g_bank\[1\].u_queue_bank.u_flags_ram.u_macro/rdata_out[0]
   (fakeregfile_128x64). 4042 pins have none ... 4042 pins of blocks lie on no track of their layer

The register file pins are on M4 at 0.144 um pitch, 0.060 um above a multiple of 0.144 from the macro's
corner, and the M4 tracks run at 0.048 um from 0.012 um. Macros on plain rows (0.27 um) sit on a track only
every eighth row. The floorplan now puts macro corners on a 2.16 um grid from the die origin (whole rows and
whole M4 pitches), widens the core margin from 1.08 to 2.16 um and adds the rows (three here) that keep the
leaf macros within a row of the north edge. Every macro then has its pins on tracks, and the floorplan check
still passes.

The route then ran, but left violations at the pin edge of every macro. 99% of them lie within 0.6 um of a
macro's pin edge, and 770 of the first 1216 involve VDD or VSS:

::

   Violations left: 1182 Metal Spacing on M4, 428 Lef58SpacingEndOfLine on M4, 399 Lef58EolKeepOut on M4,
   378 Short on M4, 167 Corner Spacing on M4, 64 Cut Spacing on V4, 46 Lef58EolKeepOut on M5, 33 Cut Spacing on V5.
   [WARNING DRT-9910] 2757 violations are left after 9 rounds; this layout does not close.

The cause is in the register file's abstract: its M4 supply rails start 0.024 um inside the pin edge, beside
signal pins 0.024 um wide (VSS at y 0 to 0.096 um, a pin at 0.048 to 0.072 um). Any access metal on such a pin
meets the rail closer than M4's end-of-line, corner and wide-metal spacing allow, and a via on the pin reaches
into the rail (the shorts).

A trial outside the project ran the same flow, from the current netlist, with a run-time copy of the register
file LEF whose VDD and VSS rails start at x = 0.100 um, the edge of its own M4 obstruction, in place of 0.048 um.
Nothing else changed. The route then closed but for three markers, none at a macro:

::

   Violations left: 2 Short on M2, 1 Outside Die on M6.
   Outside Die: net:scan_in[0] (-0.011, 0.064) - (0.000, 0.096) on Layer M6
   Short: net:_022852_ net:_022861_ (61.663, 87.246) - (61.799, 87.264) on Layer M2

==========================================  ==========  ==========================
Run                                         violations  note
==========================================  ==========  ==========================
macros on rows                              no route    DRT-0073, 4042 pins
macros on the 2.16 um grid                  1250        netlist before the RTL fix
same, vias kept inside M1 to M4 pins        2735        worse, not kept
macros on the grid, current netlist         2757        routed database of record
same, rails trimmed to the obstruction      3           trial, not in the flow
==========================================  ==========  ==========================

The trimmed abstract is not in the flow: it changes the macro's LEF, which the sign-off's macro check compares
([[macro]] lef), so it waits for a decision on the register file abstract. Setup and hold at global route were
the same in the trial (111 ps at SS, 7 ps of hold at FF). A first trial that read the clock-tree DEF into a
fresh session routed nothing sound (891,645 markers, M1 and M2 shorts) and says nothing about the abstract.
The scan_in[0] pin sits in the die's corner (place_pins -corner_avoidance 0), and its M6 access runs past the
die edge; a corner avoidance of a few microns would clear it.
