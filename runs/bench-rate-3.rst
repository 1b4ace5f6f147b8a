bench-rate-3: park credits and the bank order
=============================================

Run bench-rate-2 left the rate-limited grant rate at 836 per mille in its
probe and 802 in the project's bench, and named two causes that no change
had tried: the four park credits of each engine, and the order at the banks,
where wheel operations go ahead of engine visits. This record tries both.

The figures come from the project's bench, ``test=workload``, whose
rate-limited figure is the lower of two measurements (classes 0 and 2, and
classes 0 and 1), each with every queue of the two classes rate limited at
one rate code. A probe testbench, kept outside the repository as in
bench-rate-2, counted over the same window each engine's read slots lost
without a park credit and the cycles in which the wheel held its slot time
(3,000 cycles measured, 1,500 read slots an engine). Each figure is from one
seed.

.. list-table::
   :header-rows: 1

   * - RTL
     - figure
     - classes 0 and 2
     - classes 0 and 1
     - read slots lost for a park credit, an engine
     - cycles held (0 and 2, 0 and 1)
   * - four credits, wheel ahead of visits (release 1.0)
     - 802
     - 802
     - 814
     - 129 to 170
     - 172, 173
   * - eight credits
     - 844
     - 874
     - 844
     - 0
     - 388, 446
   * - visits ahead of the wheel, a wheel operation first after one cycle
     - 815
     - 815
     - 853
     - 91 to 121
     - 470, 453
   * - eight credits and visits ahead of the wheel
     - 832
     - 832
     - 836
     - 0
     - 512, 482
   * - eight credits, only unparks ahead of visits
     - 835
     - 835
     - 838
     - 0
     - 433, 453
   * - sixteen credits and visits ahead of the wheel
     - 832
     - 832
     - 836
     - 0
     - not counted

In every row the other workload figures stayed at 1,000 (two classes, two
queues), 500 (one class, one queue) and 10 cycles of idle latency.

A credit comes back in the cycle after the wheel's sequencer takes the park,
seven cycles after the find when nothing waits, and an engine reads at most
every other cycle, so four credits leave room for a wait of one cycle. With
eight, no read slot was lost for a credit. Putting visits ahead of the wheel
cut the visits' waits at the banks from about 470 to about 85 cycles, but
the walks of the draining slots then took longer, the slot time was held
more often, and the figure fell. Unparks alone ahead of visits fell too. The
bank order therefore stays as it was, and the design takes eight park
credits and eight-entry park queues (commit 2b5c126, in the specification's
Timing wheel section).

With eight credits the wheel sets the rate: it holds its slot time for 13%
to 15% of the cycles, which stretches every interval, and its walkers are
72% busy. About 15% of each engine's read slots then read a leaf word with
nothing to visit.

The change adds about 480 flops (four entries of 14 bits in each of the
eight park queues, with their pointers, and one bit in each credit counter).
Synthesis of the frozen RTL gave 75,226 cells against 72,154 at release 1.0,
which also holds the handshake gating of review row P6 (run release-1.1).

Not reached: 1,000 grants per 1,000 cycles. The figure stays on the pending
list at 844 with the wheel's slot time holds as its cause. The variants
other than the committed one ran only ``test=workload``, and no figure was
taken at two rate codes (review row P2).
