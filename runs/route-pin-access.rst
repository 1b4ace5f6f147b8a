Routing: register file pin access with the stock abstract
=========================================================

The register file's abstract is used as the kit ships it. Its 210 signal pins are M4 squares of 0.024 um at
the pin edge, at a 0.144 um pitch, and its VDD and VSS rails are M4 bars 0.096 um high that start 0.048 um from
that edge, 0.024 um behind the pins. The macro's M4 obstruction starts 0.1 um from the edge. Measured from the
LEF, the pins stand as follows against the nearest rail:

=====================================  =====
Pin against the nearest rail           Pins
=====================================  =====
in line with a rail                    52
touching a rail's edge in y            26
0.024 um above or below a rail         27
0.048 um                               26
0.072 um and more                      79
=====================================  =====

The M4 rules that meet at the pin edge are the wide-metal spacing of 0.072 um next to metal over 0.025 um wide
(the rails), the end-of-line spacing of 0.024 um within 0.04 um, the corner spacing of 0.04 um and the end-of-line
keep-out of 0.025 um. A V4 via needs 0.011 um of M4 beyond its cut at both line ends, so its M4 pad reaches past
a 0.024 um pin, and for every pin within 0.048 um of a rail in y it lands closer to the rail than those rules
allow. An access wire that leaves the pin outwards on M4 keeps the pin's own edge and is clean.

Trial
-----

A top of one register file and 210 flops, under the build folder and never committed, went through the flow's
floorplan settings, power grid, placement and route. With the flops beside the pins and with the flops behind
the macro, so that every net crosses it, the router left 0 markers, and every pin was left on M4 to a V4 via
0.1 um or more outside the macro.

In the whole design the router instead put vias on the pins. The baseline run on the frozen outline
(route-access-0, flow of cf3d022) left 2,780 markers, 2,738 of them within 0.6 um of a pin edge, for example:

::

   Corner Spacing  net:_009862_ net:VDD  (51.134, 93.240) - (51.157, 93.264) on Layer M4
   - _009862_ ( g_leaf\[0\]...u_macro rdata_out[2] ) ...
     NEW M4 ( 51180 93228 ) VIA45        # pin from x 51.158 to 51.182

Two patterns made them. Nets whose loads lie behind the macro went up at the pin to cross it on M5 and M6, and
the four pins of one net that the replicated write data puts on each macro (wdata_in[5], [21], [37] and [53])
were joined by an M5 wire down the pin column with a V4 via on each pin.

Attempts
--------

Each attempt below reran the detailed route from the global route of route-access-0, except the last, which is
the whole flow.

===========================================  ========  ==================================================
Attempt                                      markers   cause of what was left
===========================================  ========  ==================================================
baseline, route-access-0                     2,780     vias on and beside the pins, M5 along the pin column
V4 blocked from 0.1 um inside to 0.2 um      8         3 V4 vias still dropped into the strip by M5 wires
outside each pin edge                                  joining pins of one net, 1 M4 marker elsewhere
V4 and M5 blocked in the same strip          0         none
the same in the flow, route-access-1         4         1 same-net V3 cut spacing beside g_bank[5] flags,
(a1f0834)                                              3 M2 end-of-line markers at (83.59, 88.74)
second detailed route on route-access-1      4         unchanged
rip-up of the 3 marked nets, route again     3 opens   the router left the nets unrouted; not kept
V3 also blocked in the strip                 13        V3 vias forced into the strip; not kept
===========================================  ========  ==================================================

The floorplan now adds the V4 and M5 strip to every macro after the power grid, so the grid is as before (no
macro or core M5 strap lies in a strip). The router's pin-access and via-in-pin options were read, not run:
the router has no separate access step, and keeping vias inside the pins had made the earlier run worse (2,735).
The macro's orientation and the M4 track offset leave the pin to rail geometry as it is, and were not tried.

Sign-off
--------

``signoff run signoff/sqs.toml --only routing,drc,lvs --out build/signoff/route-1 -j 4`` on route-access-1:

::

   FAIL  lvs          7 of 8 items passed   (only the stale pending row; no short or open)
   OPEN  routing      5 of 8 items passed   1 Lef58CutSpacingTable/V3, 3 Lef58EolKeepOut/M2, 1 Lef58SpacingEndOfLine/M2
   OPEN  drc          3 of 5 items passed   62 M6.W.2, 1 V0.M1.AUX.3 at (21.35, 90.04), on 55 of 273 windows

============================  ========================  ================
Figure                        before                    after
============================  ========================  ================
run                           route-access-0            route-access-1
router markers                2,780                     4
markers at a pin edge         2,738                     0
sign-off routing items        2,756 (signoff-full-3)    5 (route-1)
sign-off LVS shorts           9 (signoff-full-3)        0 (route-1)
M5.S.2, V4.S, V5.S markers    21 (signoff-full-3)       0 (route-1)
global route overflow         34                        26
setup at SS, global route     103.0 ps                  145.7 ps
hold at FF, global route      6.2 ps                    5.7 ps
setup at SS, final stage      not run                   158.0 ps
hold at FF, final stage       not run                   3.0 ps
============================  ========================  ================

The scan_in[0] pin now stands 3.084 um from the die corner (pin_corner_avoidance 3.0), and no marker lies
outside the die. The M2 shorts away from the macros of the baseline (9) were knock-on effects of the pin edge
and are gone in route-access-1.

Open and unchecked
------------------

The 5 routing items above stay open. The M6.W.2 markers come from the power grid's via stacks, which another
change owns. The V0.M1.AUX.3 marker was not looked at. The baseline was not signed off, so its sign-off column
quotes signoff-full-3, the run of record on the grown outline.

The floorplan's new stops were seen to fail once each, on scratch copies of the settings: a die 202.3 um wide
gives ``FLW-0008 The core of 197.98 x 124.47 um is no whole number of sites and rows``, and a die 129.060 um
high gives ``FLW-0009 Leaf macros on the grid would stand 0.420 um below the north edge of the core``.
