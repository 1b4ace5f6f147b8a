Eulytite-SQS design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each row gives a failing case that the review showed, its
severity, what the design does about it, and the test or run that covers it.
Bench runs are named by their plusargs (see the testbench's README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A queue with one WQE stays ready after its grant and is granted again
       every two cycles until its empty completion returns, taking the grant
       port from backlogged classes.
     - high
     - At most one grant outstanding per queue (I), and every grant carries a
       byte budget.
     - Bench run ``test=review``: a single-WQE queue beside backlogged
       classes gets no second grant before its completion, and the classes
       keep their rate. Murphi queue protocol model (one outstanding grant).
   * - R2
     - An idle rate-limited queue is released, granted with no work and
       parked again for ever.
     - high
     - Work-pending bit A. A release sets the ready bit only if A or I is set.
     - Bench run ``test=rate``: a queue that empties while parked gets no
       grant until its next doorbell.
   * - R3
     - A fence on an idle queue blocked it with no grant that could ever
       carry ``fence_clear``.
     - high
     - The fence is pending (F) until the next grant carries it, and blocks
       (B) only from that grant until ``fence_clear``.
     - Bench run ``test=fence``: fence on an idle queue, on a queue in
       flight, a second fence while blocked. Murphi queue protocol model.
   * - R4
     - With one message per visit and an 8-bit deficit, shares followed
       message size rather than weight.
     - high
     - The quantum is added at every visit, grants carry a byte budget, the
       transmit contract bounds a charge, D saturates and overruns are
       counted.
     - Bench run ``test=share`` at 64-byte and 4 KB messages against the
       quantum ratio. Reference model tests.
   * - R5
     - An idle queue left at D = -64 needed four top-ups after its next
       doorbell, so its grant came in cycle 15 to 23.
     - high
     - A visit to the only ready queue of its class grants one quantum
       despite debt (T = 0 only). The plan's reset of D on empty was replaced,
       see case S4 below.
     - Bench run ``test=workload``: ``idle_doorbell_to_grant_cycles`` from
       the most negative deficit with the smallest quantum.
   * - R6
     - Three leaf writes per message and a visit plus a charge per bank
       capped a class at a third of a grant a cycle.
     - high
     - Ready-bit writes only on real transitions, the early write dropped
       when the leaf's write queue is busy, ingress queues by bank, hashed
       banks.
     - Bench run ``test=workload`` with a stride-8 queue set: both grant
       rate figures.
   * - R7
     - The wheel waited on a bank whose pipeline waited on the wheel's full
       append queue.
     - high
     - Visits need a park credit, and each class's park queue holds all of
       its engine's credits. Banks never stall once an operation entered.
     - Bench run ``test=rate`` with a burst of rate-limited queues in one
       bank while a crowded slot drains. Murphi bank pipeline model.
   * - R8
     - A registered ``gnt_ready`` loses, duplicates or halves grants.
     - high
     - ``gnt_ready`` drives the output register's load enable, the FIFO pop
       and the arbiter advance directly.
     - Bench runs ``test=workload`` (rate) and ``test=backpressure``
       (``gnt_ready`` toggling and random, no grant lost or duplicated).
       Sign-off timing of ``gnt_ready``.
   * - R9
     - A drain lagging the slot time let an interval-511 append land in a
       slot drained soon after, and interval 0 targeted the draining slot.
     - medium
     - The slot time holds while four slots drain, intervals above 508 are
       cut to 508, and 0 is taken as 1.
     - Bench run ``test=rate``: intervals 1 and 511 and a crowded slot,
       release times against the slot arithmetic.
   * - R10
     - With fewer than 8 classes, a class-7 doorbell reached a leaf memory
       that did not exist.
     - medium
     - A doorbell whose class is ``NUM_CLASSES`` or above is dropped and
       counted.
     - The delivered block has 8 classes, so every class value is legal and
       the case cannot occur. Bench run ``test=malformed`` checks the
       reserved-bit drops and their count.
   * - R11
     - Engines, ready maps and crossbar packed the north centre to 89-106%
       density.
     - medium
     - Leaf pairs flush with the north edge with the grant logic between
       them, a middle band for the crossbar, region densities stated and held
       under 70%.
     - Floorplan and placement run, with the region table in Eulytite-SQS
       floorplan and the floorplan check in CI.
   * - R12
     - A 50 ps macro-early clock offset plus the flops' spread reached the
       80 ps skew limit, and at FF most macro inputs still needed hold
       buffers.
     - medium
     - Offset at most 15 ps, counted inside the skew; about 2,500 hold
       buffers budgeted.
     - Clock tree run signoff-full-1, measured by the project's scripts:
       insertion 265.3 ps at SS, skew 29.7 ps, hold buffers 3.11% of cell
       area; one macro pin leads its flops by 17.6 ps, listed as open.

Second review
-------------

The cases below were found later by reading the plan against the
requirements. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With one outstanding grant per queue, two classes with one backlogged
       queue each and a 100-cycle completion latency give about 20 grants
       per 1,000 cycles, against the required 1,000.
     - high
     - Fixed by the several-grants change: a queue holds up to 127 grants,
       with its count, work-expected bit and a 15-bit deficit in a grant table
       of twelve entries a bank, in flops, and most charges of such a queue
       skip the bank pipeline. The review of that change is below (G1 to
       G6).
     - Bench run ``test=workload``: ``grant_rate_two_queues_permille`` 1,000
       (two banks and one bank) and ``grant_rate_one_queue_permille`` 500 at
       a 128-cycle completion time. Bench run ``test=grants``.
   * - S2
     - A fence granted on older backlog is spent before the fenced WQE is
       reached, so the fenced work goes out unfenced or the queue hangs. The
       order flag is lost the same way.
     - high
     - Completion bits ``fence_unreached`` and ``order_unreached`` restore F
       (clearing B) and O, so a later grant carries the flag.
     - Bench run ``test=fence``. Reference model tests.
   * - S3
     - A completion from before a core reset sets A on a queue with no ready
       bit, which is then never visited under load.
     - high
     - A charge that finds I and B both clear is dropped and counted in
       ``CPL_STALE``. The transmit contract requires discarding grants issued
       before a core reset.
     - Bench run ``test=reset_sweep,reset``. Reference model tests.
   * - S4
     - Clearing D on empty forgave debt, so a queue that empties every lap
       got its whole message each lap and took up to 16 times its share.
     - high
     - On empty only a positive D is cleared. The idle latency is kept by
       the only-ready-queue grant of one quantum (T = 0).
     - Bench run ``test=share``. Reference model tests.
   * - S5
     - A serial walk of a slot's list, three or more cycles a queue, limits
       fully rate-limited traffic to about a third of a grant a cycle.
     - high
     - Partly fixed. Four walkers drain four slots at once, the slot time
       holds only while the oldest drain is three slots behind, and wheel
       operations win a bank ahead of visits. The wheel then keeps up, and
       the leaf memory's write port becomes the limit: each rate-limited
       grant costs a clear and a set of its ready bit, so a leaf memory
       carries about 0.45 rate-limited grants a cycle for its two classes.
       The release queues of the several-grants change take the leaf write
       port out of the case. Three wheel changes followed (parks made while
       the slot time is held land later, two lists a slot walked at once,
       two parks of one slot paired in one sequencer operation), which raised
       the figure to about 840 per mille in a probe. Still open: the four
       park credits of each engine and visits waiting behind wheel
       operations set the rest (run record bench-rate-2).
     - Bench run ``test=workload`` prints
       ``grant_rate_rate_limited_permille``, the lowest of classes 0 and 1
       (one leaf memory) and 0 and 2: 254, then 424 and 533 before the
       several-grants change, about 800 after it.
   * - S6
     - A rate-limited queue with 4 KB messages topped up every two cycles
       after its release and sent 16 times the bytes of the same queue with
       64-byte messages.
     - high
     - A rate-limited queue is parked after every top-up, granted or not,
       and keeps its debt when it empties.
     - Bench run ``test=rate``. Reference model tests.

Found by the reference model
----------------------------

The reference model's tests showed two more cases against the specification
as first written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Two fenced WQEs rung before one grant merge into one pending fence.
       The second fenced WQE is never named by a grant, and the queue draws
       zero-byte grants until another fenced doorbell.
     - high
     - The transmit engine stops at every fenced WQE that its grant cannot
       send and reports ``fence_unreached``, which now sets F whether or not
       the grant carried the fence. A completion may carry ``fence_clear``
       and ``fence_unreached`` together. The same holds for order.
     - Reference model test of two fenced doorbells before one grant. Bench
       run ``test=fence``.
   * - M2
     - A queue in flight earns no quantum. With completions slower than one
       lap of the engine, equal-weight queues with 4 KB messages send about
       seven times the bytes of queues with 64-byte messages (latency of 200
       model cycles).
     - medium
     - Fixed by the several-grants change: a queue with grants outstanding
       is visited and topped up, and every completion charges its bytes, so
       the shares follow the quanta at any completion time while the debt
       fits the 15-bit deficit of a grant-table entry.
     - Reference model test of shares against completion latency.

Review of the several-grants change
-----------------------------------

The change that lets a queue hold several grants and adds the release queues
(rows S1 and S5) was reviewed before its RTL by a reader who had only the
requirements and the changed specifications. The reader worked through
several grants with a fence, a core reset with grants outstanding, weight
changes, the rate-limited case at the worst pair of classes, one and two
backlogged queues, byte shares and grant-table exhaustion. The rows below
are the faults it showed and the fixes now in the specifications.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Queues 0 and 9 share bank 0 and are backlogged in classes 0 and 1.
       Their visits take one bank cycle a cycle and their charges another,
       so the bank, which takes one operation a cycle, throttles the two
       engines to about 500 grants per 1,000 cycles. A lone queue already
       fills its bank.
     - high
     - Most charges of a queue that holds a grant-table entry are applied to
       the entry in flops and skip the bank pipeline. A charge that carries
       a fence or order bit, would leave the queue with one grant, or would
       set a ready bit still takes the pipeline. Two backlogged queues of one
       bank still fill it with their visits, so each doorbell to that bank
       costs one grant; this is stated in the interface specification.
     - Bench run ``test=workload``, figures ``grant_rate_two_queues_permille``
       (queues in two banks and in one bank) and
       ``grant_rate_one_queue_permille``.
   * - G2
     - 40 backlogged queues, 20 a class, put 16 into bank 0, which had eight
       grant-table entries. Eight of them stay at one grant and three of their
       four visits find them in flight, so the link carries about 850 grants
       per 1,000 cycles. The sizing also left out the time from bank to link
       and a completion's wait at its bank.
     - high
     - Twelve entries a bank, 96 in all, sized from 158 grants outstanding at
       most (all latencies counted) and 79 queues needing an entry. A set
       with more than twelve such queues in one bank is not covered, which
       the specifications state. The full per-bank worst case (up to 79
       entries a bank) does not fit the frozen outline.
     - Bench run ``test=grants``: a backlogged set with ten queues in one
       bank keeps the class rates; a set with fourteen shows the stated
       loss.
   * - G3
     - A queue whose first empty completion clears S keeps its leaf bit set,
       so each visit for up to 143 cycles finds it with nothing to grant,
       and its class loses half its rate while a second queue is backlogged.
     - medium
     - A visit that finds A and S clear clears the ready bit. A not-empty
       completion that sets them again, and a ring that finds A clear with G
       at 0 or S clear, set it.
     - Bench run ``test=grants`` (a queue emptying beside a backlogged one
       of its class) and the reference model.
   * - G4
     - A queue of quantum 63 sending 62 small messages and one of 4 KB per
       grant, then fenced, is charged about -8,880 units by the completions
       still outstanding; a 14-bit deficit saturated at -8,192 and lost
       44 KB of debt.
     - medium
     - The deficit of an entry has 15 bits, holding -16,128 (127 completions
       of 127 units) and +8,001.
     - Reference model test of the deficit extremes; bench run
       ``test=share``.
   * - G5
     - A completion from before a core reset that arrives after its queue
       has been granted again with a fence is taken as the fenced grant's
       and lifts the fence early.
     - medium
     - Not fixed in the design: the completion word has no spare bit for an
       epoch below 8,128 bytes and 16 bits of byte count. The transmit
       contract already requires the transmit engine to discard grants
       issued before a core reset and send no completion for them; the
       interface specification now states what happens if it does.
     - Bench runs ``test=reset_sweep,reset`` and ``test=review`` (a stale completion with
       nothing outstanding is counted in ``CPL_STALE``).
   * - G6
     - The table of requests that meet said that queues of one bank change
       only timing, but the grant table of the bank decides whether a visit
       tops up a queue with one grant.
     - low
     - The row is split: queues of one bank share its grant table.
     - Interface specification, section Where requests meet.

The reader also named points that two engineers would have built
differently. Each is now settled in the specifications: the charge's wait of
up to 16 cycles at its bank is counted in the table sizing, the idle latency
also holds from the end of initialization, the only-ready flag ignores visits
from the release queue and needs that queue empty, a grant's order flag lets
the transmit engine send the first ordered WQE not yet sent, and the
rate-limited figure counts top-ups with completions no larger than the
quantum. The reader did not work through release-queue overflow when walker
steps align, nor the same-cycle hazards of the grant-table pipeline, which
the bank pipeline model checks.

Found by the models of the several-grants change
------------------------------------------------

The Murphi models and the reference model, brought up to the several-grants
specification before its RTL, showed these cases against the reviewed text.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M3
     - A queue holds two grants. The older one's completion reports more
       work and sets A, the younger one's reports the queue empty and clears
       S, but A stays set. The next visit grants on that A and sets S again,
       and the queue draws about 64 grants that find no work (queue protocol
       model, 22,458 states).
     - high
     - A not-empty completion sets S, and sets A only when it leaves no grant
       outstanding. S reads 0 whenever G is 0.
     - Murphi queue protocol model; reference model test of no empty grants
       after a fenced grant reports empty; bench run ``test=grants``.
   * - M4
     - A grant of queue 0 waits in the class 0 grant FIFO, a doorbell moves
       the queue to class 1 with a fence, and the class 1 engine grants it
       with the fence at once. The older grant reaches the transmit engine
       behind the fenced grant, so the rule that ignored fence_unreached
       while the fenced grant was outstanding no longer held (queue protocol
       model, 14,442 states, and random reference-model traffic).
     - high
     - A queue with F set is not eligible while it has grants outstanding;
       the completion that brings G to 0 sets its ready bit again. The
       fenced grant is then the only one outstanding, and the exception for
       fence_unreached is removed. A fence that finds grants outstanding
       waits one completion time, as with one grant per queue.
     - Murphi queue protocol model; reference model test of a class change
       with grants outstanding; bench run ``test=grants`` (doorbells of two
       classes back to back on one queue).
   * - M5
     - The interface limited a charge only by the deficit's floor, while the
       bank limits each charge to 127 units, so an overrun completion on a
       queue with an entry gave -924 in the interface and -27 in the bank.
     - low
     - The interface now takes the bank's rule.
     - Reference model test of an overrun charge on a queue with an entry.

Park queue review
-----------------

The change to eight park credits and eight-entry park queues was reviewed
against the requirements and the changed specification alone, before its
RTL, on three cases: a full park queue at a slot-time step, a core reset
with parks queued, and both classes of a shared leaf memory rate limited.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Six links to one bank wait in the link queue when a queue q is
       appended to slot s + 1 in the last cycle of slot s. The slot time
       steps and the drain start commits while the link of q still waits.
       Read as written, the walk sent the first unpark at once, read a stale
       link and lost the other queues of the slot.
     - high
     - The wheel already holds an unpark while a link for its bank waits in
       the link queue. The specification now states that rule in the walk
       (Timing wheel).
     - Bench run ``test=rate``, case link before drain: twelve queues of
       one bank whose paired parks queue links for it while nearly every
       append goes to the next slot to drain, each granted again within
       104 cycles. The testbench cannot see the link queue. Directed case
       ``link_before_drain`` holds the same traffic to a spacing of 95
       cycles derived from the specification. Neither case reaches an unpark
       whose own queue's link still waits, so the hold itself is not tested.
   * - P2
     - With ``RATE_SLOT`` of 1 and two classes rate limited at intervals of
       1 and 2 slots, no two parks of the classes go to one slot, so every
       append serves one park and drain starts take every other sequencer
       cycle. The interface claimed one grant a cycle for any pair of
       classes.
     - medium
     - The interface states the rate-limited rate that the block reaches
       and the least rate of parks that can't be paired. Its first
       statement of that limit, at most half a grant a cycle, was wrong,
       because held slots collect the parks of several appends.
     - Bench run ``test=rate,rate_codes`` prints
       ``grant_rate_two_rate_codes_permille`` at intervals of 1 and 2 slots
       (709) and checks at least half a grant a cycle. Bench run
       ``test=workload`` measures equal intervals.
   * - P3
     - A visit that waits at its bank holds the engine's one visit slot, so
       park credits can't cover that wait, although the depth derivation
       counted it. The return of a grant credit was not stated.
     - medium
     - The derivation counts only the park's wait for the sequencer, states
       when each credit returns, and says that a bank wait costs read slots
       whatever the credits.
     - Run bench-rate-3 (read slots lost for a park credit, by depth).
   * - P4
     - The credit timing put the leaf read and the find in different
       cycles, against the pipeline section, and gave no rounding for
       (8 + w) / 2.
     - low
     - The derivation names the read that tests the credit and rounds up:
       the next whole number at or above (7 + w) / 2.
     - Run bench-rate-3.
   * - P5
     - With all eight park queues full, a park could wait for a time that no
       rule bounded, and the order in which the sequencer takes the classes
       was not stated.
     - low
     - The sequencer takes the classes in round-robin order, so a park waits
       for at most seven other appends, each behind at most one drain
       start, while the link queue has room. A bound on link queue stalls is
       not stated.
     - Bench run ``test=rate``, case park wait: 64 queues of eight classes,
       each granted again within the bound that the round robin gives. The
       case does not fill all eight park queues at once, and a sequencer
       without the round robin passes it. Directed case
       ``park_round_robin`` rate-limits all eight classes at once and holds
       each to the share that the round robin guarantees. A sequencer with a
       fixed order passes it too, because the walks set the park rate, so
       the order of the classes is still not checked.
   * - P6
     - The handshake outputs come from flops, so after ``rst_n`` falls
       without a clock, ``db_ready``, ``cpl_ready`` or ``gnt_valid`` stays
       high until the first clock edge, and a transfer can complete at that
       edge while the logic behind the port is in reset.
     - low
     - Each handshake output is cut by the synchronized reset of its
       domain, which asserts without a clock: ``db_ready``, ``cpl_ready``
       and ``gnt_valid`` by the core reset, ``apb_pready`` by the APB reset.
     - Bench run ``test=reset_sweep,reset``, whose last case asserts
       ``rst_n`` between clock edges while a doorbell, a completion and a
       grant are offered, and ``presetn`` while ``apb_pready`` answers a
       read. Each output is checked low before the next edge, and no
       transfer may complete at it.

Charge wait review
------------------

The change to the bank crossbar's charge ages, made as the ECO of release
1.2, was reviewed three times against the requirements, the changed
specification and the patch alone, each time by a reader new to it. Each
reader worked a visit beside an aged charge of its queue, charges with
several grants outstanding, the freeing of an entry, a core reset with
charges queued, the wait bound and the starvation of visits, and checked the
timing-sensitive cases in a model of one bank built around the patched
ingress and crossbar. The first two readings found the faults below in the
earlier forms of the change, and the third found none in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - First form: the charges queued behind one that had waited 16 cycles
       kept its priority until the bank's queue was empty. Two backlogged
       queues fill a bank with visits while their completions arrive one a
       cycle by the grant table's fast path. One completion that needs the
       pipeline ages, and from then on every charge is taken by the crossbar
       ahead of visits, which also shuts the fast path, for about 140 cycles.
     - high
     - Each queued charge keeps its own count from the cycle it enters its
       bank's queue, so the charges behind it are aged only by their own
       wait.
     - Directed case ``charge_order``: six ``fence_clear`` completions
       behind a bank full of visits cost the two busy classes six grants,
       and a copy of the RTL with the first form lost 384. Bench test
       ``test=charge_wait`` and run ``test=class`` in both simulators pass
       with the final form. Directed case ``charge_own_count``: a charge's
       wait from its entry does not depend on its place in the queue, and a
       copy of the RTL whose last place stops counting fails it.
   * - C2
     - First form: a charge that leaves before 16 cycles, by the fast path
       or in a cycle without visits, starts the count again for the one
       behind it. Six single-grant completions that each leave at a count of
       15 hold a completion behind them for 92 cycles, in both release 1.1
       and the first form, so the 44-cycle bound stated then was false.
     - medium
     - The per-charge count of C1. The specification derives the bound
       again (52 cycles).
     - Bench test ``test=charge_wait``, which fails on release 1.1 in all
       24 rounds and passes with the final form.
   * - C3
     - The table sizing counted the queues that hold two grants. A queue
       keeps its entry until G returns to 0, and while in debt with work,
       so twelve queues that each went from one grant to two and back to one
       hold every entry of their bank.
     - low
     - The sizing text states when an entry is taken and kept. The
       behaviour is that of release 1.1 and is not changed.
     - Bench run ``test=grants`` (fourteen queues in one bank).
   * - C4
     - Second form: the charge behind a head took over the head's count
       plus one, so when a charge that needed the pipeline left at 16, the
       three behind it reached 16 at the head in turn and went through the
       crossbar, though the table could take them. One completion with
       ``order_unreached`` cost four visits instead of one.
     - medium
     - The count handed over is held to 12, so the table has four cycles to
       take the new head, longer than the three in which a charge of the same
       queue in the pipeline keeps it from the table.
     - Directed case ``charge_order``: each completion that needs the
       pipeline costs one grant. With the count handed over no longer held
       to 12, a copy of the RTL lost 24 grants for six such completions.
   * - C5
     - Second form: the wait bound of 67 cycles counted four cycles for
       every charge ahead, although a doorbell or APB source that has been
       taken needs 16 cycles to age again. Third reading: the lone-queue
       figure of 98 did not follow from the stated sum, which is odd.
     - low
     - The specification derives 52 cycles, 97 grants for a lone queue and
       194 outstanding.
     - Bench test ``test=charge_wait`` (the 52-cycle wait in its window)
       and the empty-grant check at 128-cycle completions.

Wheel review
------------

The timing wheel whose slot time never waits was reviewed twice against the
requirements and the changed specifications alone, before its RTL, each time
by a reader new to it. The readers worked a backlog of due slots with slots
of one cycle, every parked queue in one slot, a park at the wrap of the 512
slots, rate register writes during a drain, a core reset during a walk, a
link and an unpark for one bank, and deadlock with the banks at full load.
They found no fault in the wrap arithmetic of the admission rule, in the core
reset, in the order of links and unparks, or in the wait cycles between the
wheel, the banks and the engines. The rows below are the faults they showed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The text let only appends forward the sequencer's writes. With
       ``RATE_SLOT`` 1 and an interval of 1, an append to slot 101 at slot
       time 100 is followed by the drain start of slot 101 one cycle later,
       which would read the slot before the append's write and mark it
       empty over the queue, so the queue stays parked.
     - high
     - Forwarding serves the next operation on the same slot, drain starts
       included, as the design does for appends.
     - Bench run ``test=rate,rate_codes`` (``RATE_SLOT`` 1, interval 1, every
       queue granted again). The wheel's assertion that no append lands in
       a due slot not yet started is in the RTL, but the bench's build does
       not enable assertions.
   * - W2
     - The exit from the lapped state set the lag to 0, but with slots of
       one cycle the slot time advances in that cycle, so the new slot is
       due and the lag is one short. An append with an interval of 508 at a
       true lag of 5 would then land in a due slot and be released about one
       slot after it was parked.
     - high
     - The lag is set to 1 when the slot time advances in the cycle of the
       exit.
     - The Murphi model of the wheel (see Eulytite-SQS model checking).
   * - W3
     - The text gave no list for an append without a partner. If every such
       append used one list, a slot of 128 parks (``RATE_SLOT`` 128, one park
       a cycle) would take one walker 515 cycles, four walkers could not keep
       up, and releases would come one in four cycles.
     - medium
     - Appends alternate between the two lists, and a partner goes to the
       other list, as the wheel did before.
     - Bench run ``test=workload``, rate-limited part.
   * - W4
     - A park whose interval k exceeds 512 - L waits at the head of its
       class's park queue, and the later parks of the class wait behind it.
       With ``RATE_SLOT`` 1 and another class keeping the lag at 5, eight
       parks of interval 508 hold all park credits of their engine, and a
       backlogged queue of that class without a rate limit gets no grant
       while the lag stays up.
     - medium
     - Fixed in release 2.2 (metal-only ECO): a slot period that ends while
       the oldest park of a class is not admitted passes without an
       advance, so the lag only falls until the park is admitted, within
       the bound of the specification's Slot time hold. No queue is
       released earlier than before.
     - Directed case ``long_park_hold`` (fails on release 2.1's wheel, the
       queue without a rate limit not granted for 5,972 cycles). Model test
       ``test_blocked_park_holds_the_slot_time``.
   * - W5
     - The stated example of a lap, every parked queue in one slot, can't
       lap: it keeps one walker busy, the other three take later slots, and
       empty slots are skipped. The text also gave no upper bound on a
       release's delay past its slot.
     - low
     - The example is replaced by one that laps (five slots of about 250
       parks at ``RATE_SLOT`` 2,048, then ``RATE_SLOT`` written to 1), and
       the text states that no upper bound is given.
     - The Murphi model of the wheel checks the lapped state and its exit.
       No bench case reaches a lap.
   * - W6
     - A ``RATE_SLOT`` write during traffic changes the wait of queues
       already parked: at ``RATE_SLOT`` 64 and an interval of 50, a write to
       1 after 25 slots releases the queue after about 1,625 cycles, neither
       the old 3,200 nor the new 50, against the interface's "either the old
       or the new value".
     - low
     - The interface states that a parked queue keeps its slot and that the
       periods after the write take the new length.
     - No bench case.
   * - W7
     - The interface said that due slots drain in slot order, while the
       walks of consecutive slots overlap, so a checker built from it would
       flag a queue of slot 101 released before the last of slot 100.
     - low
     - The interface says that due slots start to drain in slot order and
       that walks overlap.
     - Text only.
   * - W8
     - The 52-cycle bound on a completion's wait counts only the doorbell
       and APB sources ahead of the charges once they have aged. When the
       eight cursors walk lists whose queues lie in one bank, wheel
       operations can take every cycle of that bank, the visits of up to
       eight engines age to 16 cycles and join the round robin with the
       charges, and a completion can wait longer than 52 cycles.
     - medium
     - Closed without a change: the case gives 52 cycles. Only the
       doorbell, completion, wheel and APB sources count their waits, and
       visits do not, so no visit joins the aged round robin. The wheel
       source's count starts again each time it is taken, and it is taken
       in every cycle that no aged source claims, so it can't reach 16
       while it has an operation every cycle. Only the doorbell and APB
       sources can go ahead of an aged charge, as the bound assumes.
     - Reading of the crossbar's arbitration. No bench case.

Slot time hold review
---------------------

The slot time hold of release 2.2 was read against the requirements and the
changed specification by a reader who had no part in it, with runs of the
reference model and of the wheel alone in a scratch testbench. The reader
worked the W4 case at ``RATE_SLOT`` 1, a long interval written during a
drain, a core reset during a walk, a park at the wrap of the 512 slots, the
lapped state, a ``RATE_SLOT`` write during a hold, deadlock, the clock gate
and combinational loops, and found no early release, no deadlock and no
fault in the RTL. Writing the directed case ``long_park_hold`` from the text
showed two more faults in it. The rows below are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The text said that with slots of one cycle a blocked park waits for
       one drain start. A park of interval 508 that arrives while the hold
       keeps the lag at 460 for classes of interval 50 waits for D = 457
       due slots, 546 to 561 cycles in a run of the wheel alone.
     - low
     - The text gives the wait as about two cycles for each due slot that
       must start first.
     - Text only.
   * - H2
     - The bound of 68,093 cycles took 16 cycles for each walk step, but
       the wheel's output register serves cursors in a fixed order, an
       unpark waits for every link of its bank in the link queue of eight,
       and a park that is admitted can be blocked again when another class
       is appended first. Runs of the wheel alone saw one unpark wait 642
       cycles and one park wait 784.
     - low
     - The bound now counts every bank operation, step and renewed block
       that the wait can contain, 266,600 cycles.
     - Text only. The bound is derived, not measured.
   * - H3
     - D = L - 511 + k does not hold during a lap, where the wheel admits
       nothing until every occupied slot has started.
     - low
     - The text gives D up to 512 for a park that arrives during a lap.
     - Text only. No run reaches a lap.
   * - H4
     - The text cited run bench-rate-4 for the current wheel's rate at
       ``RATE_SLOT`` 1, which was measured without the hold. Runs of the
       wheel alone at intervals of 1 and 2 slots released 41,699 queues in
       50,000 cycles with the hold against 48,219 without.
     - low
     - The interface gives release 2.1's figure and release 2.2's, 528
       and 518 per mille.
     - Bench run ``test=rate,rate_codes`` in run release-2.2.
   * - H5
     - The text said that a queue without a rate limit waits only within
       the bound, which covers the park but not the engine's search back to
       the queue and the grant's path to the link (74 cycles in the
       directed case's derivation).
     - low
     - The text adds those cycles.
     - Directed case ``long_park_hold``.

Engine review
-------------

The engine changes of release 2.0 (release-queue takes in every cycle, a
visit queue of three, pairs within a class, eight grant credits and the
crowding rule) and the new bounds on a doorbell's wait were reviewed once
against the requirements and the changed specifications alone, after the
RTL, by a reader new to them. The reader found no fault in the order of
results, in the pairing within a class, or in deadlock with every grant
FIFO full. The rows below are the faults it showed. Every fix is to the
text: the RTL already issued only with a credit beyond the find in flight,
and kept four credits back while crowded.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Two places said an engine issues while it holds one credit of each,
       which with a take every cycle and ``gnt_ready`` low would take a
       ninth credit for an eight-entry FIFO.
     - medium
     - The text states the one rule: a credit beyond the find in flight.
     - Bench run ``test=backpressure`` (``gnt_ready`` driven at random).
       The grant FIFO's room assertion is in the RTL, but the bench's build
       does not enable assertions.
   * - E2
     - The park credit sizing left out the find in flight: eight credits
       cover waits of eight cycles at one read every two cycles and none at
       a take every cycle, not nine and one.
     - low
     - The sizing says (8 + w) / 2 and 8 + w.
     - Text only.
   * - E3
     - The crowding rule said an engine stops at more than four grants held,
       which allows a fifth, and left out the find issued in the cycle
       before the registered signal rose.
     - low
     - The text states the RTL's rule (four credits kept beyond the finds in
       flight) and the one-cycle delay.
     - No bench case.
   * - E4
     - The flag windows of 207 and 175 cycles count rounds of the link, which
       stop while ``gnt_ready`` is low.
     - low
     - The windows count cycles with ``gnt_ready`` high, as the bench's
       adjusted cycle count does.
     - The bench's flag checks (adjusted cycles).
   * - E5
     - The 97-grant bound for a lone queue leaves out the wait in the grant
       FIFO, which eight credits make longer: with two classes sharing the
       link and eight grants ahead, a queue holds about 104.
     - medium
     - The interface states the added half grant for each cycle of FIFO
       wait. G still stops at 127.
     - No bench case checks a lone queue beside another backlogged class.
   * - E6
     - The only-ready flag is judged when the engine finds the queue, and the
       visit can wait in the visit queue and at its bank while a release
       arrives, so a queue in debt can be granted although another queue of
       its class has become ready.
     - low
     - The interface says the flag is judged at the find. The single spare
       register of release 1.2 had the same window, one entry shorter.
     - No bench case.
   * - E7
     - The text said a visit that waits one or two cycles at its bank costs
       no read slot, which holds for leaf reads but not for takes in every
       cycle.
     - low
     - The text says so.
     - Text only.
