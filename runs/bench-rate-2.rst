bench-rate-2: rate-limited traffic with release queues
======================================================

The release queues take the leaf write port out of the rate-limited case of
the design review's row S5: a released queue is visited from its class's
release queue, so a backlogged rate-limited queue costs no leaf write after
its first park. This record measures what limits the figure after that
change, and the three changes made to the wheel and their figures.

The figures were measured with a probe testbench kept outside the
repository, because the project's bench was being changed at the same time.
It rings 400 queues, all with rate code 1, 200 in each of two classes, with
``RATE_SLOT`` = 4 and an interval of 80 slots, so that the rates add up to
1.25 top-ups a cycle. Messages are 64 bytes, the quantum is 4 units, so no
completion charges more than the quantum, and every completion comes 40
cycles after its grant. Grants are counted over 6,000 cycles after 3,000
cycles of warm-up. The probe also counts, over the same window, the cycles in
which each walker is busy and the slot time is held, the sequencer's drains
and appends, each engine's read slots left unused and why, and the release
queues' fill.

.. list-table::
   :header-rows: 1

   * - RTL
     - classes 0 and 1
     - classes 0 and 2
     - what limits it
   * - release queues alone (4b82401)
     - 333
     - 382
     - one walker drains one long slot
   * - hold carried into the park's slot (b2b972a)
     - 756
     - 753
     - the walkers, 73% busy at four cycles a step
   * - two lists a slot (caae648)
     - 749
     - 749
     - the append sequencer, full with 0.75 appends and 0.25 drains a cycle
   * - paired appends, two links a cycle (057e27f)
     - 836
     - 838
     - park credits and visits waiting behind wheel operations

The figures are grants per 1,000 cycles.

With the release queues alone the slot time was held for 4,340 of the 6,000
cycles, and walkers were busy only 30% to 42% of the time. While the slot
time waits for the walker of the next slot, every park lands in one slot,
s + 80. That slot later takes one walker a long walk at four cycles a queue,
which holds the slot time again, so the bunch feeds itself. The first change
counts the whole slot periods of a hold, up to three, and adds them to the
target slot of a park, within the limit of 508. Holds fell to 1,300 cycles
and the figure rose to 756, with each walker busy 73% of the time. Four
walkers at four cycles a step release at most one queue a cycle, so the
walkers were then close to their limit.

The second change gives each slot two lists, pushed at the front, with the
heads memory holding the front of one and the tails memory the front of the
other, and lets each walker walk both at once with two cursors. A list ends
at a queue linked to itself. The slot time was then held for only 43
cycles, but the figure did not move: the append sequencer took 4,497 appends
and 1,489 drain starts in 6,000 cycles, one operation every cycle.

The third change lets an append take along the oldest park of another class
bound for the same slot, pushed onto the other list, so that one read of
the slot serves two parks. Every append now sends a link, so the link queue
was made eight deep and hands two links to their banks in one cycle when
the banks differ. The figure rose to 836. The engines then lost about 500 of
their 3,000 read slots each: about 360 without a park credit, because a
credit comes back only when the wheel has taken the park, about seven cycles
after the visit was found, and the rest while a visit waited at its bank
behind wheel operations, which go first (visits waited 12% of the time).
The slot time was held again for 530 cycles, with walkers 71% busy.

The wheel's drain bound is kept in all three changes: the slot time moves at
most three slots past the oldest slot still draining, and a park lands at
most 508 slots past the slot time, its hold included. Its freedom from
deadlock with the banks is kept as well: appends are admitted only with room
in the link queue for every link in the sequencer, the park queues still
hold every park credit, and a bank never waits for a release queue.

The project's bench, in the version being written from the changed
specification, was run once against 057e27f. Its workload run measures 128
rate-limited queues in each of two classes at one top-up each 50 slots of 4
cycles, with completions 128 cycles after their grants, and printed::

    FIGURE grant_rate_rate_limited_permille 811

the lower of its two measurements (classes 0 and 2, and 0 and 1).

Not reached: 1,000 grants per 1,000 cycles. The next limits are the park
credits, four per engine, and the priority of wheel operations over visits
at the banks. More park credits need deeper park queues, which the
specification fixes at four, and were not tried.
