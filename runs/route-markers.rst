route-markers: the router's last markers
========================================

The routed layout of signoff-full-4 (commit 432e1a6) kept three router
markers, and the sign-off's routing check failed on them:

::

   fail rules/Corner_Spacing/M1: 3 in .../routing/violations.txt: _054707_ at 142.875 76.037 um,
        _063291_ at 176.355 21.498 um, _072923_ at 50.102 10.698 um

The ECO stage found no timing violation and passed the database through, so
nothing routed those nets again. For this run the stages of that layout,
from synthesis to the final views, were copied into a build folder of their
own, and the routing and ECO stages were run again from there with eight
threads. The netlist and the clock tree are those of signoff-full-4 in every
row below.

Cause
-----

Each marker lies on one net alone, between the via that reaches pin B2 of an
AOI221x1 in a flipped (FS) row and a corner of the same pin:

::

   violation type: Corner Spacing
           srcs: net:_072923_
           bbox = (50.0940, 10.6940) - (50.1110, 10.7010) on Layer M1

   - _072923_ ( _132390_ B ) ( _131529_ A2 ) ( _131528_ B2 ) ( _131520_ A1 ) ( _131517_ Y ) ( remap10221 B2 )
     NEW M1 ( 50085 10665 ) ( * 10683 )     # from the middle of B2's bar up to the M2 track
     NEW M1 ( 50085 10683 ) VIA12

B2 is a horizontal bar 0.018 um high (x from 0.391 to 0.468 um in the cell)
joined to a vertical branch 0.018 um wide (x from 0.45 to 0.468 um), whose
end juts out to the left. In a flipped row the bar's centre lies halfway
between two M2 tracks. At all three markers the router took B2 at x 0.405 um
on the bar and put the via 0.018 um above it, on the upper track. The via's
M1 pad then stands out of the pin, and its corner comes 0.017 um in x and
0.007 um in y from the corner of the branch's end, inside the 0.018 um of the
M1 corner spacing rule. The other three flipped AOI221x1 of the design have
their B2 via on the branch at x 0.459 um, where the pad lies inside the pin.
At each marker the net leaves B2 to the left on M2, where the bar is the
shorter way in, and none of the router's later rounds moved the via. The router's own summary names the three
AOI221x1 under the markers and ran out of tracks there
(tools/excerpts/route-markers.txt). The design holds 11 AOI221x1, 6 of them
in flipped rows, and no other cell had such a marker.

.. figure:: images/route-markers-before.png

   B2 of remap10221 in signoff-full-4: the via pad of net _072923_, left of
   the middle, stands just below and left of the end of the pin's branch. M1 is blue,
   M2 red, 0.6 by 0.4 um around (50.1, 10.65) um, drawn by flow/picture.tcl
   with PICTURE_AREA.

.. figure:: images/route-markers-after.png

   The same place in the layout of route-d: the via sits in B2's branch.

Fix
---

The routing stage now keeps the access vias inside the M1 pins where they fit
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``). On the same
netlist and clock tree the router left one marker instead of three, with 5
vias standing out of their pins where no other access fits, 0.15% more wire
and 1% more vias. The marker left is of another kind, a V3 cut spacing on one
net at the pin edge of the register file ``g_bank[3].u_queue_bank.u_flags_ram``,
where the net steps from one M4 track to the next through M3 just outside the
pin-edge keep-out of V4 and M5:

::

   violation type: Cut Spacing
           srcs: net:_031958_
           bbox = (91.6920, 49.3200) - (91.7100, 49.3440) on Layer V3

The ECO stage (flow/sqs/eco.tcl) now also runs when the routed database has
markers or wiring faults. It checks the database with ``drt::check_drc``
and adds the routing stage's own report, which also lists opens. Each round
takes the wires off the nets that the markers name, and off the signal nets on
the pins of every cell and of every macro pin within a halo of a marker, under
an incremental global route, and routes in detail again with the same via
setting. The halo is 0.5 um in the first round and grows by 0.5 um a round,
for at most four rounds. A round that leaves more markers than it found is
followed by one that takes only the nets its markers name. The log prints the
markers before the stage, after each round and at the end, and the setup and
hold slack on fresh extraction as before.

Rerouting the nets that the markers name and nothing else was tried first, by
hand on the database of signoff-full-4: it cleared one of the three markers
and left the other two nets open, with the via setting and without it. The
first version of the rounds, without the via setting, brought the router back
to the same three accesses every time, and one round of 286 nets ended with
9,541 markers (eco-a). With the via setting, one round of 120 nets cleared all
three (eco-b). On the new routing stage, the V3 marker has no cell within the
halo, so the version of eco-b routed its one net alone, left it open twice, and
then jumped to 2,981 markers, which a round of 6,410 nets cleared at the cost
of hold (route-c). Counting the macro pins within the halo as neighbours
closed it in three rounds of 7, 7 and 13 nets (route-d), with the slack as
before.

.. list-table::
   :header-rows: 1

   * - run
     - routing stage
     - ECO stage
     - markers after routing
     - nets routed again in each ECO round
     - markers after the ECO
     - setup WNS at SS
     - hold WNS at FF
   * - signoff-full-4
     - 432e1a6
     - copy
     - 3 (M1 corner)
     - 
     - 3
     - +70.32
     - +2.40
   * - eco-a
     - 432e1a6
     - rounds without the via setting
     - 3 (M1 corner)
     - 120, 286, 47,220, 798
     - 3
     - +65.58
     - +0.69
   * - eco-b
     - 432e1a6
     - 2187c19
     - 3 (M1 corner)
     - 120
     - 0
     - +70.29
     - +2.41
   * - route-c
     - 58593eb
     - 2187c19
     - 1 (V3 cut)
     - 1, 1, 25, 6,410
     - 0
     - +69.73
     - -0.23
   * - route-d
     - 58593eb
     - e857f9f
     - 1 (V3 cut)
     - 7, 7, 13
     - 0
     - +71.30
     - +0.71

Slack is the flow's own, on the ECO stage's extraction (in signoff-full-4,
before the copy). The ECO rounds of route-d took 67 s of detailed route, and
the routing stage's detailed route took 109 s with the via setting alone on
the machine, against 146 s in signoff-full-4.

Sign-off
--------

The final layout of route-d was streamed to GDS and judged by the sign-off's
routing and DRC checks (rt1), its slack and electrical checks (rt2) and, after
the routing row left the pending list, its routing check again (rt3).

::

   rt1: pass rules 0 violations
        pass opens 0 of 87042 signal nets open
        fail pending/*: nothing fails under the pending row sqs:routing: remove the row
        PASS  drc          3 of 3 items passed
   rt2: PASS  electrical   13 of 13 items passed
        PASS  slack        42 of 42 items passed
   rt3: PASS  routing      6 of 6 items passed

The DRC deck ran on the same 55 of 273 windows as in signoff-full-4 and judged
no marker. Its stock markers, which it does not judge, fell into 18 of the 20
rules of signoff-full-4 and into no other: M1.S.4-5 (24) and M1.S.6 (41) are
gone, V1.S.4 fell from 116 to 20, and M4.S.5 (2,014 to 2,207), M5.S.5 (610 to
516) and V5.M6.AUX.2 (8,653 to 9,083) moved with the new wires.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full-4
     - route-d (rt1, rt2, rt3)
   * - router markers (routing check)
     - 3
     - 0
   * - open nets
     - 0
     - 0
   * - DRC markers judged, stock markers
     - 0, 38,006
     - 0, 38,371
   * - wire length
     - 633,085 um
     - 634,064 um
   * - setup WNS at SS, TT, FF
     - 76.3, 202.2, 259.5 ps
     - 77.3, 201.9, 259.1 ps
   * - hold WNS at SS, TT, FF
     - 17.0, 7.2, 2.7 ps
     - 16.9, 7.1, 1.3 ps

Hold at FF lost 1.4 ps with the new routing stage, not with the ECO rounds,
which moved it by 0.01 ps in the flow's own timing (route-d).

Not checked
-----------

- The stop on a pin without access (DRT-1231), for which the stage takes the
  wires off that pin's net and routes again, did not occur, so that path has
  not run.
- The rounds were run on layouts with one and three markers only, not on one
  with thousands, such as the 2,756 of signoff-full-3.
- The rounds do not repair timing. A round that routes thousands of nets can
  cost slack (route-c lost 0.9 ps of hold into a violation), and the stage
  then only reports it. Timing repair and marker rounds together were not run.
- The via setting was judged on one netlist and one clock tree. Whether a
  flipped AOI221x1 takes B2 on its branch after the coming RTL change was not
  checked.
- The whole sign-off was not run, and the flow's own layout and drop checks
  were not run on route-d.
