Routing: corner pin and reset port buffer
=========================================

Two smaller faults of the first sign-off run came from the flow. The scan_in[0] pin stood in the die's
south-west corner, since the pins were placed without corner avoidance, and its M6 access ran past the die edge
(``Outside Die ... net:scan_in[0] ... on Layer M6``, three router markers). And the repairs after placement took
out the buffer between rst_n and its loads (``port_buffers: 1 ports meet logic with no buffer or pad between:
rst_n``); in the final netlist rst_n drove an INVx2 and both synchronizer clear pins directly.

The floorplan now keeps pins 1 um from the corners (pin_corner_avoidance), and placement sets dont_touch on the
buffer at every port right after buffer_ports. A run of the changed scripts from the same netlist, through
detailed route and outside the build folder, gave:

==================================  ==============  =================
Figure                              run of record   changed scripts
==================================  ==============  =================
scan_in[0] x position               0.012 um        1.068 um
Outside Die markers                 3               0
rst_n at route                      INVx2, no buf   BUFx3 rebuffer3967
router markers, all                 2757            2689
setup at SS after the tree          141 ps          85 ps
hold at FF after the tree           5.2 ps          5.1 ps
==================================  ==============  =================

Not checked: the sign-off on the changed scripts (the whole run takes half an hour); the register file pin
markers are untouched by these changes.
