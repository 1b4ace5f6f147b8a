synth-1: first full synthesis
=============================

The whole RTL was synthesized at ``NUM_CLASSES`` = 8 at the slow corner,
with LVT and SLVT cells, scan-ready flops and the clock-gate wrappers kept.

::

    Note: [FLOW-040] 48104 cells, 8504 of them registers, area 12330

The plan expected about 40,000 cells before scan and repair and about 50,000
after them. The count is the same order: each class engine with its share of
a ready map is about 4,400 cells, and the two ingress units are about 6,300
cells together, against 1,800 planned, because of their four-entry queue per
bank.

``NUM_CLASSES`` may be set from 4 to 8. Each class below 8 removes one engine
and, for every second class, one ready map, about 4,400 cells each, so 7
classes would give about 43,700 cells. The placed design after scan and
repair is near 50,000 cells at 8 classes (place-1: 45,597 cells synthesized
from a later RTL, plus taps, buffers and the scan enable tree). 8 is the
nearest setting to 50,000 and is kept.

Not checked in this run: timing beyond synthesis's own estimate, which met
1,111 ps with a few ps to spare.
