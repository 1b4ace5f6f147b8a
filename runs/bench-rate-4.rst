bench-rate-4: a wheel that never waits, and engines that keep up with it
=======================================================================

Run bench-rate-3 left the rate-limited grant rate at 844 per mille, set by
a wheel that held its slot time for about one cycle in seven. This record
replaces that wheel by one whose slot time never waits (see the
specification's Timing wheel section) and then follows the limit wherever
the probe showed it next.

Every figure comes from the project's bench, ``test=workload`` at seed 1,
whose rate-limited figure is the lower of two 3,000-cycle measurements
(classes 0 and 2, and classes 0 and 1), each with every queue of the two
classes rate limited at one rate code, slots of 4 cycles and intervals of 50
slots. The two-rate-code figure comes from ``test=rate,rate_codes``
(``RATE_SLOT`` 1, intervals of 1 and 2 slots), whose bench check wants at
least 3,974 grants in 8,000 cycles. A probe, kept outside the repository as
in bench-rate-3 and bound into the wheel and the engines, counted over the
measurement window of classes 0 and 2 (cycles 123,300 to 126,270) the lag,
the wheel's drain starts, appends and walker load, and each engine's read
slots, release-queue takes, leaf words read as zero, cycles without a
credit, and cycles in which a visit waited at its bank.

.. list-table::
   :header-rows: 1

   * - RTL
     - figure
     - classes 0 and 2
     - classes 0 and 1
     - two rate codes
     - what the probe showed
   * - release 1.2 (slot time held, run bench-rate-3)
     - 844
     - 874
     - 844
     - 680
     - slot time held 13% to 15% of the cycles
   * - new wheel (commit 3b5776f)
     - 862
     - 862
     - 873
     - 479
     - lag at most 1 slot, walkers 74% busy; of each engine's 1,485 read
       slots 684 took the release queue, 685 read a leaf word, 94 of which
       were zero, 98 waited on a visit held at its bank, 18 had no credit
   * - and release-queue takes in every cycle, visit queue of three
     - 795
     - 926
     - 795
     - 478
     - engines out of credit in 48% of the cycles
   * - and a park paired with the next of its own class
     - 829
     - 938
     - 829
     - 524
     - a grant credit or none left in 87% of the cycles
   * - and eight grant credits (commit 067e26b)
     - 1,000
     - 1,000
     - 1,000
     - 522
     - as below, but ``test=mixed`` seed 4 failed: an order flag reached
       the link 65 cycles after its doorbell, behind seven grants of its
       class in the FIFO
   * - and four credits held back while more than two classes have grants
       waiting (commit de55dda)
     - 1,000
     - 1,000
     - 1,000
     - 528
     - lag at most 3 slots (classes 0 and 2) and 2 (classes 0 and 1),
       walkers 86% busy, sequencer 90% busy (741 drain starts and 1,929
       appends in 2,970 cycles), engines 0.5 visits a cycle each

The new wheel kept up: the lag never passed one slot and no append was
refused. The rate then fell to the engines, which lost about 13% of their
read slots, half to leaf words read as zero and half to visits waiting at
their banks, with the next find held in the one spare register. The zero
words are stale summary bits. A release that found its class's release queue
full set the queue's leaf bit instead, the visit from the leaf search cleared
it again, and the summary bit stayed set until a later read found the word
empty. Letting the engine take release-queue entries in every cycle, with a
visit queue of three so that a visit waiting a cycle or two costs no read
slot, gave each engine room for more than half the link, and the release
queues were full far less often (e0 789 cycles of 2,970 at the end, against
1,396). The zero-word reads remain (129 and 315 in the last row), but they
no longer cost the figure, because the engines have read slots to spare. Their
cause, a summary bit left set after the leaf bit is cleared, was not changed.

With that, the engines ran out of credits. Parks of two classes rarely wait
together, so most appends served one park and the sequencer was busy in 90%
of the cycles, and pairing a park with the next of its own class cut the
appends by a fifth. Grant credits then bound: four of them held each engine
to about 0.47 finds a cycle, because a credit returns only once its grant
has left the grant FIFO, which waits behind the other class's grants on a
full link. Eight credits, with eight-entry grant FIFOs, filled the link. They also let a
class queue eight grants, and in ``test=mixed`` (eight classes sharing the
link) a grant then waited up to 64 cycles in its FIFO, which put an order
flag past the bench's 64-cycle window at seed 4. The bank had taken the
ordered ring 26 cycles after the doorbell, and the next visit's grant
carried the flag into the FIFO (a probe at the bank and the arbiter showed
both). The grant arbiter now tells the engines when more than two classes
have grants waiting, and each engine then holds four of its credits back.
All thirteen runs of the bench pass with that, and the workload stays at
1,000 per mille. Seeds 1 and 7 of ``test=mixed``, which the sign-off does
not run, still fail the bench's 64-cycle windows (an order flag seen 66
cycles late, and a ``QUEUE_STATE`` read whose order bit the bench judged
wrong); the specification's derived window for eight classes is 207 cycles.

The lag at the locked workload is at most 3 slots. With slots of one cycle
the two-rate-code run's lag was 55 slots at most (45 on average over 7,900
cycles), no append was refused and the wheel never lapped. In that run every
park that could not be paired costs an append and a drain start, so the
sequencer, busy in 93% of the cycles, limits it to about half a park a cycle.
The first wheel gave 479 per mille there, under the bench's least of 3,974
grants in 8,000 cycles, and the pairs within a class brought it to 524.

The changes add about 1,300 flops: the 512-flop occupancy bitmap, the eight
grant FIFOs' four more entries, the visit queues and the wheel's lag and
drain pointer. Synthesis of commit de55dda gave 82,860 cells and 17,429.0
um2 against 75,570 cells and 16,480.0 um2 for release 1.2's ECO netlist, a
starting utilization of 56.4% on release 1.2's outline (see the floorplan
document).

Not done: only seed 1 of ``test=workload`` was measured, and the probe's
counts are from one window of each pair of classes.
