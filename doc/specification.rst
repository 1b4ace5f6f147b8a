Eulytite-SQS design specification
=================================

Eulytite-SQS is the send queue scheduler of one port of the 400G RDMA NIC. It
is one flat block in ASAP7, closed at 900 MHz (1.111 ns) at the slow corner
(SS, 0.63 V, 100 C), with hold also closed at the fast corner. Doorbells mark
send queues ready, one engine per traffic class picks ready queues by weighted
deficit round robin, and grants go to the WQE fetch engine. Completions from
the transmit engine charge the bytes sent, report empty queues and clear
fences. Rate-limited queues wait in a 512-slot timing wheel.

What is seen at the ports and registers is specified in the interface
specification (Eulytite-SQS interface). This document describes how the block
is built: its units, memories, pipelines, clocks, resets and test structures.
The floorplan is in Eulytite-SQS floorplan, and the Murphi models of the
protocol and the bank pipeline in Eulytite-SQS model checking.

Block diagram
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``db_ingress``
     - 1
     - two-entry skid buffer, format check, early ready-bit write, ring
       operations queued by bank
   * - ``cpl_ingress``
     - 1
     - two-entry skid buffer, format check, charge operations queued by bank
   * - ``ready_map``
     - 4
     - one leaf memory for two classes, its write and release arbiters, the
       two 64-bit summaries
   * - ``class_engine``
     - 8
     - summary and leaf search after the round-robin pointer, release queue,
       visit issue, grant and park credits
   * - ``bank_xbar``
     - 1
     - operations of the engines, ingress units, wheel and register file to
       the eight banks, and results back
   * - ``queue_bank``
     - 8
     - one flags and one links memory, the read-modify-write pipeline with
       forwarding, deficit add and sign test, grant table with its charge
       port, ready-bit update queue
   * - ``timing_wheel``
     - 1
     - slot time base, park queues, append sequencer, link queue, four drain
       walkers of two cursors, heads and tails memories
   * - ``grant_arb``
     - 1
     - a grant FIFO for each class, round-robin arbiter, output register
   * - ``apb_bridge``
     - 1
     - APB completer in ``pclk``, request and acknowledge crossing
   * - ``apb_regs``
     - 1
     - core-side register file, counters, configuration and queue operations
   * - ``init_seq``
     - 1
     - clears every memory word after a core reset
   * - wrappers
     -
     - ``sqs_sram_128x64`` (memory), ``sqs_clock_gate`` (ICG cell),
       ``sqs_sync2`` (two-flop synchronizer), ``sqs_reset_sync``

Types, sizes and the bank hash are in the package ``sqs_pkg``.

Queue state and memories
------------------------

The state of a queue is 32 bits: a 16-bit flags lane and a 16-bit links lane.
Both memories of a bank hold four lanes in each 64-bit word.

.. list-table::
   :header-rows: 1

   * - lane
     - bits
     - fields
   * - flags
     - [6:0] D, [9:7] C, [10] I, [11] P, [12] A, [13] F, [14] B, [15] O
     - deficit (signed), class, in flight, parked, work pending, fence
       pending, fence blocked, order pending
   * - links
     - [11:0] N, [13:12] W, [15:14] T
     - next queue in the wheel slot, weight code, rate code

While a queue holds a grant-table entry (see Grant table), the entry holds
its grant count, A and deficit, and the lane's I, A and D fields are
rewritten only when the entry is freed. A read through ``QUEUE_STATE`` shows
I, A and D taken from the entry.

Queue q lives in bank h(q), word q[11:5], lane q[4:3], where h(q) is the
XOR of the four 3-bit groups of q. Within a bank the word and lane give
q[11:3], and h(q) then gives q[2:0], so every queue has one place. Queues
allocated with a stride of 8 differ in q[11:3] and so spread over all banks.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - content
   * - ready leaves
     - 4
     - classes 2m and 2m + 1 in macro m, words 0 to 63 and 64 to 127; word
       q[11:6], bit q[5:0]
   * - flags banks
     - 8
     - flags lanes
   * - links banks
     - 8
     - links lanes
   * - wheel heads, tails
     - 1 + 1
     - front of the first (heads) and the second (tails) list of slot s, in
       word s[8:2], lane s[1:0]: [12] valid, [11:0] queue

All macros are ``fakeregfile_128x64``: 128 words of 64 bits, a read port on
``rclk`` with ``ren_in`` and a write port on ``wclk`` with a bit mask, both on
the ungated core clock. Read data appear 218 ps after ``rclk`` in the typical
view. A read and a write of one word at the same edge return the old word,
so every unit that can read a word in the cycle it is written forwards the
new value itself.

Bank operations
---------------

Every change to a queue is an operation at its bank. Each bank runs one
in-order read-modify-write pipeline over both of its macros.

.. list-table::
   :header-rows: 1

   * - operation
     - source
     - effect
   * - ring
     - ``db_ingress``
     - A = 1, C = class, F and O set if flagged; a ready-bit set in the new
       class if the queue was idle (A and I clear) or its class changed
   * - visit
     - ``class_engine``
     - below
   * - charge
     - ``cpl_ingress``
     - below
   * - unpark
     - ``timing_wheel``
     - P = 0, N returned to the walker, a release in class C if A is set or
       G is not 0, and B is clear (see Release queues)
   * - link
     - ``timing_wheel``
     - N = the next queue in the slot's list, or the queue itself at the end
       of the list
   * - config
     - ``apb_regs``
     - W and T written, both lanes returned
   * - read
     - ``apb_regs``
     - both lanes returned

Each operation first looks up its queue in the bank's grant table (below).
When the queue holds an entry, the entry's count G, work-expected bit S,
work-pending bit A and 15-bit deficit take the place of I, A and D in the
flags lane. Otherwise G is 1 when I is set and 0 when it is clear, S is 1
when I is set, and A and D are the lane's fields.

A visit by the engine of class e, with the only-ready flag L and the source
flag R (the visit came from the class's release queue rather than the leaf
search). L is set only for a visit from the leaf search, when the engine's
summary has exactly one bit set, the leaf word read has exactly one bit set
in its class and the class's release queue is empty:

1. If C is not e, or P is set, or A is clear and G is 0: a ready-bit clear in
   class e, nothing else.
2. Else if B is set: a ready-bit clear in class e.
3. Else if A and S are both clear, or F is set and G is not 0: a ready-bit
   clear in class e. The not-empty completion that sets A or S again, or the
   completion that brings G to 0 with F set, sets the bit.
4. Else if G is 127, or G is 1 with no entry held and none free: no change.
5. Else the queue is eligible. D' = D + quantum(W), limited to 63 when G is
   0 and to 16,383 otherwise. It is granted if D' > 0, or if D' <= 0, L is
   set, G is 0 and T = 0. The budget is D' for a grant with G = 0 and D'
   positive, and quantum(W) for every other grant. A grant increments G,
   sets S if A was set, clears A, F and O, sets B to the old F and carries
   the old F and O. A grant that takes G from 1 to 2 allocates a free entry
   with the new G, S and D'. If T is not 0, P is set, the queue is parked
   with its rate code and a ready-bit clear in class e is emitted. D = D'.
   An entry left with G = 0 and D' of -64 or more is freed as in case 3 of
   the charge.

A ring sets the queue's ready bit in its new class when the class changed,
or when A is clear and either G is 0 or S is clear, because the bit may have
been cleared by case 1 or 3 of a visit.

For a visit from the release queue (R set) the ready-bit updates change,
because the queue's leaf bit is clear: the clears of cases 1, 2, 3 and 5 are
not emitted, and in case 4, and in case 5 when the queue is not parked, a
ready-bit set in class e is emitted so that the leaf search visits the queue
again.

A charge with units u = ceil(bytes / 64), saturated to 127:

1. If G is 0 and B is clear, the charge is stale: no change, one pulse on
   ``stale``.
2. Else D = D - u, saturating at -64 without an entry and at -16,384 with one,
   and G = G - 1 unless G is 0. fence_clear clears B. fence_unreached then
   sets F and clears B. order_unreached sets O. A not-empty charge sets S
   when the new G is not 0 and A when it is 0, and an empty one clears S. If G is now 0 and A is clear,
   D = min(D, 0).
3. If the new G is 0 and the queue holds an entry, the entry is freed when D
   is at least -64 or A is clear, and D, limited to -64 to 63, I = 0 and the
   other fields are written to the flags lane.
4. If B went from 1 to 0, A is set and P is clear, a ready-bit set in class
   C, because a visit may have cleared the bit while the queue was blocked.
   A not-empty charge that finds A and S both clear, with B and P clear and
   G not 0 before it, also emits a ready-bit set in class C (case 3 of the
   visit), and so does a charge that brings G from 1 to 0 with F set and B
   and P clear. Otherwise no ready-bit update.

Most charges of a queue that holds an entry skip the pipeline (see Grant
table), so that a backlogged queue costs its bank only its visits.

In steady state with backlogged queues no ready bit is written: a completion
of a queue with more work leaves its bit set, and a granted visit of a queue
that is not rate limited leaves it alone. A rate-limited queue that is
released to its class's release queue is visited from there, so its leaf
bit is neither cleared when it parks nor set when it is released. The ready bitmaps are hints. They may hold a stale set
bit, which the next visit clears, but they never miss an eligible queue.

Grant table
-----------

A queue can hold several grants, and the count and the wider deficit that
this needs do not fit the 32 bits of memory state. They are kept in flops,
in a grant table of twelve entries in each bank.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - entry in use
   * - queue
     - 9
     - q[11:3], the queue within the bank
   * - G
     - 7
     - grants outstanding, 0 to 127
   * - S
     - 1
     - work expected
   * - A
     - 1
     - work pending, in place of the lane's A
   * - B, P
     - 2
     - copies of the lane's B and P, written by every operation that writes
       them
   * - D
     - 15
     - deficit, signed

The table is sized from the grant rate and the completion time. The grant
link carries at most one grant a cycle. A grant takes 2 cycles from its bank
to the link, the transmit engine answers within 128 cycles, a completion
takes 12 cycles to its bank and waits there at most 52 more (see Rules that
keep wakeups and queues from being lost), so at most 194 grants are
outstanding and a lone queue, granted every two cycles, holds at most 97.
G has seven bits and stops at 127. A queue takes an entry at its second
grant and keeps it until G returns to 0, and past that while it has work
pending and a deficit below -64, so the entries in use count the queues
that have held two grants since their last idle point, not only those that
hold two now. The table was sized when a completion's wait was taken as 16
cycles (158 grants outstanding, at most 79 queues holding an entry at once,
ten in each bank on average). At the longest wait up to 97 queues can hold
two grants, about twelve a bank on average, so twelve entries a bank cover
the usual waits but leave no room at that worst case. A set of queues that
puts more than twelve queues needing an entry into one bank is not covered:
each queue beyond the twelfth holds one grant in the flags lane and is
granted again when its grant completes or an entry frees, so a class with
few backlogged queues in
such a set gives less than one grant every two cycles.

The deficit of a queue with an entry grows by one quantum at each granted
visit and falls by the units of each completion, so it carries the budgets
of the grants still outstanding. Fifteen bits hold both extremes: 63 plus
126 quanta of 63 (8,001) and 127 completions of 127 units after a deficit of
one (-16,128). A queue that keeps sending messages larger than its quantum
keeps its debt in the entry while it has work, so its share follows its
weight, and loses the debt beyond -64 only when it goes idle.

The table is looked up in the address stage, in parallel with the macro
reads, and the hit and entry index are registered. The modify stage takes
G, S, A and D from the entry when the lookup hit and from the flags lane
otherwise, and the operation in the commit stage corrects the hit when it
allocated or freed the entry of the same queue. Entries are written at the
same edge as the commit register, so the next operation reads them directly.
The 15-bit add and compare on the entry's deficit starts from flops and
runs beside the 7-bit path from the macro, and only the last mux of the
modify stage lies on the macro's read path. A core reset clears the table.

A charge skips the pipeline and is applied to the entry directly when its
queue holds an entry with G of 2 or more, it carries none of fence_clear,
fence_unreached and order_unreached, no charge of the same queue is in the
address, modify or commit stage, and it would emit no ready-bit update (it
is empty, or A or S is set). It then decrements G, subtracts its units from
D, and sets S when not empty or clears S when empty. When an operation
in the modify stage writes the same entry in that cycle, the charge is
folded into that write as if it came just after the operation: G and D take
the operation's result less one grant and the charge's units, S takes the
charge's value and A the operation's. Charges of one queue thus
keep their link order, which the fence rules need. Every other charge enters the pipeline. A bank therefore spends one
pipeline cycle on each visit of a backlogged queue and almost none on its
completions, and one queue alone in a bank can be visited every two cycles
with room left for doorbells.

The completion ingress offers the charge at the head of each bank's queue to
the crossbar and to that bank's table at once. The table takes it when the
conditions above hold and the crossbar does not pass it to the bank in that
cycle, which the crossbar does only when no visit or wheel operation wants
the bank, so that the crossbar's choice never waits for the table's lookup. The charge would set no ready bit when it is empty, or when A, S, B
or P is set, and the entry's copies of B and P serve that test. Each entry
also keeps a copy of W, written by every operation that writes the links
lane, so the entry's deficit add takes its quantum from flops. Every
operation that hits an entry rewrites it, and an operation without a hit
writes the first free entry, which stays free unless the operation
allocates it. Each entry is clocked through its own gate, opened only for
these writes. The limit of 16,383 on a top-up is reached by a queue that
keeps grants outstanding while its completions charge less than its
quantum, for example zero-byte completions, so the bound of 8,001 given
above holds only for completions that charge at least the quantum.

Release queues
--------------

Each class has a release queue of four entries in flops. An unpark that
would set the queue's ready bit sends the queue to the release queue of its
class when it has room, and sets the ready bit as before when it is full.
The engine gives its read slot to the leaf search whenever the summary shows
work, and takes release-queue entries in the other cycle of each pair, and
in the read slot too while the summary is empty. Release-queue visits can
therefore follow each other in every cycle, while the leaf search keeps one
visit every two cycles. When credits run short, takes would get every
credit that returns outside the read slot, and queues whose release found
the release queue full would wait in the leaf for as long as releases keep
coming. After four read slots lost for want of credits, the engine therefore
takes nothing from the release queue until the leaf search has read. After
one lost slot, the leaf search took half of a class's visits at twice the
rate that the link carries, and the set and clear that each of its visits
costs at the leaf write port kept the update queues full (run release-2.3). A visit taken from the
release queue carries the flag R, and changes the ready-bit updates of its
result as given under Bank operations. A rate-limited queue that stays
backlogged therefore costs no leaf write after its first park, and the leaf
write port, which two classes share, no longer limits rate-limited traffic.
The ready map takes one release and one leaf write in the same cycle.

The ready map sorts the bank updates at the head of each bank's update
queue. A release whose class has room goes to its release queue through a
round-robin arbiter of its own, and every other update, a release to a full
queue included, writes the leaf through the usual arbiter, so the two go
from different banks in the same cycle. Room is judged from the release
queue's count, without the entry that the engine may take in that cycle. A
visit taken from the release queue follows one cycle later, as a leaf
search's would.

Found queues wait in a visit queue of three entries in the engine, each
with its bank. The crossbar tells the engines in every cycle which banks are
open to visits: a bank is open when it can accept an operation and no aged
source, wheel operation or ring wants it. The engine offers the oldest
entry whose bank is open, or its oldest entry when none is, so only one
visit of an engine waits at the crossbar at a time, visits to one bank keep
their order, and a bank that its update queue or the wheel keeps busy holds
up only the visits to it. An engine with other work leaves a bank to its
waiting ring, which shortens the time from a doorbell to its ring, while
the visits of a lone queue still go ahead of rings. An engine issues a leaf read or a release-queue
take only while the visit queue has room for it and for a queue found in the
same cycle, and only while it holds a grant credit and a park credit beyond
the ones such a find takes. A visit that waits one or two cycles at its bank
then costs no leaf read slot, although while takes come every cycle one
cycle of bank wait already costs a take. A release that finds its release
queue full sets a leaf bit, whose summary bit stays set after the visit
cleared the leaf bit until a read finds the word empty, so such releases
also cost leaf reads of empty words. The
early write of a doorbell is dropped while any bank update for its leaf
waits, a release included.

The release queue adds no wait between the wheel and the banks. A bank never
waits for room in a release queue, because a full release queue turns the
release into a ready-bit set that the bank's update queue already holds
room for, so the wheel's freedom from deadlock with the banks is kept.

Rules that keep wakeups and queues from being lost
--------------------------------------------------

- Every ready-bit update of a bank operation leaves the bank in operation
  order through the bank's update FIFO, and reaches the leaf memory of its
  class in that order. A bank accepts an operation only if its update FIFO
  has room for every operation in its pipeline and the one being accepted, so
  the pipeline never stalls once an operation has entered.
- The doorbell ingress also writes the ready bit directly, in the cycle
  after the doorbell, to meet the idle latency. The ready map drops that
  early write when any bank update for the same leaf is waiting. The ring
  operation still emits the authoritative update, so a dropped or early write
  changes only latency.
- A summary bit is set when a set of a bit of its leaf word is written. It
  is cleared only when an engine read the leaf word as all zero and no set
  to that word was written at or after the edge of that read.
- At each bank, an operation that has waited 16 cycles goes first, then a
  wheel operation, then engine visits, then the other operations. Engines
  offer visits to banks with a ring waiting only when they have no other
  (see Release queues). The wheel
  goes ahead of visits because each release in a walk waits for the one
  before it. The engine's park credits cover the cycles that a visit waits
  (see Timing wheel). Visits ahead of the wheel, with a wheel operation
  going first once it has waited a cycle, and visits behind unparks only,
  were both tried with eight park credits on release 1.1's wheel and lowered
  the rate-limited rate, because the longer walks held its slot time more
  often (run bench-rate-3). The ingress
  units queue operations by bank, so a busy bank does not hold up the
  others.
- A doorbell's wait is counted from the cycle it reaches the head of its
  bank's queue. A charge's wait is counted from the cycle it enters its
  bank's queue, and each queued charge keeps its own count, so a charge that
  leaves, whether by the crossbar or straight to the grant table, no longer
  starts the count again for the ones behind it. Release 1.1 counted the
  charge at the head only, so a completion behind six others of its bank
  could wait more than 100 cycles, which broke the grant bound under Latency
  and throughput in the interface specification.
- The count that a new head takes over is held to 12, so the grant table
  has four cycles to take it before the crossbar puts it ahead of visits. A
  charge of the same queue just passed to the pipeline keeps the table from
  it for three of them. Without that limit, every charge queued behind one
  that needed the pipeline reached 16 at the head and took a visit's cycle.
- A completion therefore waits at most 52 cycles for its bank while the
  bank takes an operation every cycle. The crossbar takes the sources that
  have waited 16 cycles in round-robin order, and a doorbell or APB source
  starts its count again once taken. A completion that arrives while its
  bank's queue is full, with one completion of the same bank in the ingress
  register and one in the skid buffer ahead of it, has seven charges to wait
  for, its own included. The first is taken by 16 cycles after the
  arrival, and each of the others within five cycles of the one before (a
  count of 12 and four cycles to 16), because the charges that enter behind
  the four queued ones have waited more than 12 cycles by the time they
  reach the head. That gives 46 cycles. The wheel source can't reach 16
  while the bank takes an operation every cycle, because in any 16 cycles
  the doorbell and APB sources take at most one cycle each and the charge
  source at most four, so only those two go ahead of the charges, each at
  most once in 17 cycles, and they add at most six.
- A doorbell waits at most 140 cycles for its bank while the bank takes an
  operation every cycle. Only the doorbell, completion, wheel and APB sources
  count their waits, and engine visits do not. The doorbell ingress holds four
  ring operations for each bank behind its ingress register and its two-entry
  skid buffer, so a doorbell that has moved on the link finds at most six
  doorbells of its bank ahead of it. A doorbell's count starts when it reaches
  the head of its bank's queue and reaches 16 after 16 cycles. Only the
  completion, wheel and APB sources can have waited as long, and the crossbar
  takes aged sources in round-robin order, so the doorbell is taken within
  three more cycles. The doorbell behind it starts its own count in the next
  cycle, so each of the seven takes at most 20 cycles, and a doorbell that
  moves in cycle 0 is taken by its bank no later than cycle 141.
- A visit taken just before the ring still sees the older state. Its grant
  leaves the bank 2 cycles later and waits in its class's grant FIFO behind
  at most seven older grants, each taken within one round of the n classes
  with grants waiting. A grant presented more than 143 + 8n cycles after a
  doorbell (207 cycles with eight classes) has therefore seen its ring: it
  carries the doorbell's order flag, or its fence flag, unless an earlier
  grant carried the flag. The rounds count only cycles in which ``gnt_ready``
  is high. While more than two classes have grants waiting, an engine issues
  no read or take unless it keeps four credits beyond the ones its finds in
  flight take, so it holds at most four grants. The signal is registered, so
  once the grants queued before it rose have left, a grant waits behind at
  most three and the window is 143 + 4n cycles (175 with eight classes). In the directed
  case ``doorbell_wait``, a doorbell behind six others of a bank whose cycles
  are all taken by visits reached the grant link with its order flag 124
  cycles after it moved, with four grant credits an engine.
- Each engine has at most one visit waiting at the crossbar, and bank
  pipelines have a fixed length. The results of one engine's visits therefore
  return in order, at most one a cycle, so each class's grant FIFO and park
  queue take at most one entry a cycle.
- An engine has eight grant credits and eight park credits, and issues a
  read or take only while it holds one of each beyond the ones its find in
  flight takes. The grant FIFO of each class has
  eight entries and the wheel's park queue of each class eight, so a bank
  never waits for room in either, and the wheel's unpark and link operations
  always progress.
- The wheel never appends to a due slot whose drain has not started. An
  append to slot s + k is admitted only while k + L is at most 512 (see Timing
  wheel, Lag and wrap).

Pipelines and latency
---------------------

An engine reads its leaf word, finds the first set bit at or after its
pointer and whether any follows, and in the same cycle searches the summary
for the next word. The next pointer is registered and drives the leaf read
in the following cycle, so the leaf search visits at most once every two
cycles. Release-queue takes need no leaf read and can come in every cycle.
The two engines of a leaf memory read it in alternate cycles, class 2m in
even cycles and class 2m + 1 in odd ones.

The only-ready flag of a visit is set when the engine's summary has exactly
one bit set, the leaf word read has exactly one bit set in its class and the
class's release queue is empty. A visit from the release queue never has it.

Latency from a doorbell accepted in cycle 0 to ``gnt_valid``, in an idle
scheduler:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - ingress register, early write request, ring operation queued
   * - 2
     - leaf written, summary set
   * - 3
     - summary search drives the leaf read address (4 when the read slot is
       the other engine's)
   * - 4
     - leaf read, leaf search, visit registered
   * - 5
     - visit crosses to its bank and enters its input register
   * - 6
     - flags and links read
   * - 7
     - deficit add, sign test and forwarding, result registered
   * - 8
     - grant FIFO bypass and arbiter, output register
   * - 9
     - ``gnt_valid`` high (10 outside the engine's read slot)

The budget allows up to 11 cycles: each unit may add at most one stage to
this table for timing. The bench measures the figure
``idle_doorbell_to_grant_cycles``.

Unit latencies, which the units keep so that the total holds:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - doorbell handshake
     - early write request and ring request presented from registers
     - 1
   * - early write request
     - summary bit visible to the engine
     - 2
   * - summary bit visible
     - visit request presented from a register
     - 2, or 3 outside the engine's read slot
   * - visit request presented, bank free
     - visit result presented from a register
     - 3
   * - visit result presented
     - ``gnt_valid`` high, grant link free
     - 1

The bank read-modify-write loop closes in one cycle: the macro's read data,
the lane and forwarding muxes, the quantum mux, the 7-bit add and the sign
test lie between the macro output and the result register. Forwarding covers
the two operations ahead in the pipeline, the one in the result stage and the
one whose write landed at the same edge as the read.

Throughput
----------

One engine's leaf search gives one grant every two cycles. Two engines fall into opposite
cycles after their first conflict, and each class FIFO absorbs the shift, so
the grant port carries one grant a cycle. Each grant costs two bank
operations, its visit and its charge, and one ring more for each doorbell,
which the hashed banks spread at about 0.4 operations a bank a cycle at full
rate.

A queue can hold several grants, so these rates hold with any number of
backlogged queues, down to one in a class, as long as the transmit engine
answers within 128 cycles and no bank holds more than twelve queues that
need a grant-table entry (see Grant table). Two backlogged queues in one
bank fill its pipeline with their visits, so each doorbell for that bank
costs one grant. With every queue of two classes rate limited, each grant
also costs a park, a release and a link, all of them bank operations and
none of them leaf writes. The slot time holds only while a park can't be
admitted (see Timing wheel, Slot time hold), and the workload of slots of 4
cycles and intervals of 50 slots does not reach a hold: the review's runs of
the wheel alone at that workload released the same queues with and without
it. A bank that the wheel or its update queue keeps busy holds up only the
visits to it (see Release queues), so with the queues spread evenly over the
banks two such classes fill the grant link, also when they share a leaf
memory (run release-2.3).

Timing wheel
------------

The wheel has 512 slots, each holding two lists of parked queues, and a slot
time s that advances by one slot every ``RATE_SLOT`` cycles (0 acts as 1).
The slot time skips its advances only while the oldest park of a class
can't be admitted (see Slot time hold). When it advances to a slot, that
slot is due. Due slots are drained in slot order by a pool of four walkers,
and a due slot that no walker has taken yet waits. The lag L counts the due
slots whose drain has not started. Under load the lag grows and shrinks, so
the spread of list lengths delays some releases by a few slots instead of
stretching every interval.

An occupancy bitmap of 512 flops has one bit for each slot that holds a list.
The bit is set when an append to the slot enters the sequencer and cleared
when the slot's drain start enters it. The drain pointer d is the oldest due
slot not started. Each cycle it either starts a drain, when the bit of d is
set, a walker is free and the sequencer takes a drain start, or skips empty
due slots, up to the end of d's memory word (four slots). An empty slot
therefore costs neither a sequencer cycle nor a walker, and the drain pointer
catches up with the slot time at up to four slots a cycle over empty slots.

Appends
~~~~~~~

A parked queue arrives at the wheel's park queue of its class. An append
takes the oldest park of one class and computes the target slot s + k, where
s is the slot time in the cycle of the append and k the interval of the
queue's rate code (0 taken as 1, more than 508 taken as 508). It is admitted
only while k + L is below 512, with L taken in the cycle before the append,
so that k + L is at most 512 even when the slot time advances in the cycle
of the append, and the target is never a due slot whose drain has not
started (see Lag and wrap). A class whose oldest park is not admitted is
passed over, and its park waits, with every later park of its class behind
it. The slot time then holds, so the lag falls until the park is admitted
(see Slot time hold).

The sequencer takes the parks of the eight classes in round-robin order, one
class an append, together with the oldest park of another class with the same
interval, which goes to the same slot, or, when no other class has one, with
the next park of the same class if that has the same rate code. One read of
the slot serves both, one for each list. The engine gets back both park
credits in the cycle after the append. Two classes' parks rarely wait
together, because their results come from different banks in different
cycles, so without pairs within a class most appends of the rate-limited
workload served one park. Appends alternate between the two lists, and a partner goes to
the other list. An append pushes each queue onto the front of its list, linked
to the old front or, in an empty list, to itself, so that a link to itself
marks the end of a list. Every pushed queue sends one link operation, to its
own bank. The sequencer forwards its own recent writes to the next operation
on the same slot, so appends and a drain start of one slot can follow each
other in consecutive cycles, and a drain start right after an append sees
the appended queue. Links wait in a queue of eight,
and the two oldest go to their banks in one cycle when the banks differ. An
append is admitted only while that queue has room for the links of every
append in the sequencer and two more.

Sequencer budget
~~~~~~~~~~~~~~~~

The heads and tails memories each have one read port and one write port. A
drain start or an append reads both memories at the target slot's word in one
cycle and writes each at most once three cycles later, so the sequencer takes
one operation a cycle. A drain start goes first, except in the cycle after
another drain start while an append can be admitted. Drain starts therefore
take at most every other cycle while parks wait, and appends at least every
other cycle, each serving up to two parks. Only slots that hold queues take a
drain start.

At the locked workload (slots of 4 cycles, two classes with intervals of 50
slots, about one park a cycle) the sequencer needs about one drain start in
four cycles and one append in two, well inside its budget. With slots of one
cycle, every slot holds about one park, so drain starts alone would need every
cycle. The sequencer then gives them every other cycle, and the lag grows by
about half a slot a cycle until k + L reaches 512 for the longest interval
among the waiting parks. From then on the slot time holds whenever such a
park is not admitted, so slots last longer than ``RATE_SLOT`` cycles and the
rate of every rate-limited queue falls. Slots of one cycle are meant for few
rate-limited queues.

Walkers
~~~~~~~

A drain start takes the lowest free walker, reads both fronts of the slot and
marks it empty in the same write. The walker's two cursors walk the two lists
at once. A cursor sends the front's unpark once the drain start has committed,
and each later unpark once the previous one has returned its link, so a step
takes four cycles, and its list ends when an unpark returns the queue itself.
A walker is free again when both cursors have seen the end of their lists.
Operations of the wheel reach each bank in the order the wheel issued them: an
unpark waits while a link for its bank is still in the link queue, so a link
always lands before the unpark that reads it.

The locked workload parks about one queue a cycle, so the walkers must release
one a cycle. A cursor releases one queue in four cycles, so four cursors kept
busy would do. A slot of the workload holds about four parks, two in each list
when the pairs keep the lists even, and a walker then takes about
3 + 2 x 4 = 11 cycles for it, so four walkers, each with a slot every 16
cycles, are about 70% busy. Eight cursors cover lists of uneven length.

Release order and intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drains start in slot order. A slot's two lists are walked at once, each from
its front, that is from the last queue pushed, and walks of consecutive slots
overlap, so a queue of a later slot can be released before the last queue of
an earlier one. A queue appended at slot time s to slot s + k is released
after the slot time has reached s + k, so never before its interval. It is
released later by the lag and the walk ahead of it in its list.

Lag and wrap
~~~~~~~~~~~~

The due slots whose drains have not started are the last L slots up to and
including s. An append goes to s + k with k at least 1, so it never lands in
a slot that is due. It could land, one lap on, in the memory word of a due
slot that has not started, which would merge it into that slot's lists and
release it a lap early, only if s + k - 512 is at least s - L + 1, that is if
k + L exceeds 512. The admission rule forbids that, with one slot to spare
for the register that holds its result, and since the oldest due slot only
moves forward, an admitted append stays clear of it until it commits. A slot whose drain has started is empty in the memory and owned by
its walker's cursors, so later appends to it form new lists for its next lap.

L is counted exactly up to 512. If the slot time advances while all 512 slots
are due and not started, the slot time has lapped the drains. The wheel then
admits no append and drains every slot in order from d until the occupancy
bitmap is empty. It then sets d to the slot after s, and L to 1 if the slot
time advances in that cycle (that slot is then due) or to 0 if it does not.
No queue is released early, because every list in the memory was appended
more than one interval before. A lap needs 512 slot periods in which no drain
starts, so every walker busy all that time. For example, with ``RATE_SLOT``
at 2,048, five consecutive slots filled with about 250 parks each and
``RATE_SLOT`` then written to 1, the four walkers stay busy for over 512
cycles and the wheel laps. A park that waits during a lap holds the slot
time, so the wheel leaves the lap before the slot time moves on. No upper
bound on a release's delay past its slot is stated: it is the lag plus the
walk ahead of the queue in its list.

Slot time hold
~~~~~~~~~~~~~~

The slot periods run on as before, every ``RATE_SLOT`` cycles, but a period
that ends while the oldest park of any class is not admitted passes without
an advance of the slot time. The lag then can't grow, and each drain start
or skipped slot lowers it, so a park with interval k is admitted once the
drains have started or skipped D = L - 511 + k due slots. D is at most 509,
and up to 512 when the park arrives during a lap, because the lapped wheel
admits nothing until every occupied slot has started. A queue is still
released only after the slot time has reached its slot, so the hold never
releases a queue early. It only stretches the slots during which it lasts,
by whole periods.

The hold ends as soon as every class's oldest park is admitted, one cycle
before the park can be appended. If the sequencer then appends another
class and the period ends, the slot time advances and the park is blocked
again until one more due slot has started. The round robin serves the
waiting classes in turn, so a park is blocked again at most seven times
before its class is appended.

A bound on the wait follows from counting the work that must be done while
it lasts, at most 4,096 queues (P) in the wheel's lists:

- Every due slot that the drain pointer passes costs at most two cycles of
  the sequencer, at most 520 slots with the seven renewed blocks.
- Each unpark and each link is one operation at its bank. The wheel's
  operations go ahead of visits, and at most six cycles in every 16 go to
  aged doorbell, completion and APB sources first. A queue can be released
  at most eight times more during the wait, by the slots that fall due
  while the park is blocked again, so there are at most 9P unparks and
  9P + 64 links, the 64 being the parks waiting at the start.
- Each unpark adds four cycles of the cursor's step on top of its bank
  cycle.

Counting every one of these cycles as if none overlapped, a park waits at
most 2 x 520 + 1.6 x (18P + 64) + 36P cycles, which is at most 266,600
cycles (296 us). The count covers the cursors that the wheel's output
register serves in a fixed order and the unparks that wait for links of
their bank, because both only move the order in which the operations take
their bank cycles. The waits that runs show are far shorter: 28 cycles in
the directed case ``long_park_hold`` and up to 784 cycles in the review's
runs of the wheel alone with three classes parking at ``RATE_SLOT`` 1 (design
review, Slot time hold review). A park that arrives while the lag is large
waits about two cycles for each of the D due slots, for example 546 to 561
cycles at a lag of 460 in those runs.

A class's engine stops visiting while its eight park credits are held by
such parks, so a backlogged queue of that class without a rate limit waits
for them within this bound, plus the cycles its engine takes to find it and
its grant takes to reach the link. Before the hold, that wait lasted for as
long as the lag stayed above 511 - k.

Rate registers and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``RATE_SLOT`` takes effect at once: the slot counter compares with
the new value, so the current period ends at the new length, or at the next
cycle when the counter has already passed it. Queues already parked keep
their slots, so a queue parked across the write waits the periods before the
write at the old length and the rest at the new one. A write of ``RATE_INTERVAL``
changes the target and the admission of appends from the next cycle. Queues
already in the wheel keep their slots. A core reset mid-walk clears the wheel
with the rest of the core: the slot time, lag, bitmap, park queues, links and
cursors reset, and the memories are cleared by the initialization sequence, so
no unpark from before the reset completes and no queue stays parked.

Park credits
~~~~~~~~~~~~

The park queue of a class has eight entries, one for each park credit of
its engine, and the depth is set by the time a credit takes to return. An
engine takes a grant credit and a park credit in the cycle it finds a queue,
and issues a leaf read only while it holds one of each beyond the find in
flight (see Release queues). The park
credit returns in the cycle after the sequencer takes the park, or with the
visit's result when the queue is not parked. The grant credit returns when
the grant leaves the grant FIFO, or with the result when the visit grants
nothing. Take a find in cycle 0 whose visit goes straight into its bank:
the result is presented in cycle 4 and pushed into the park queue, the
sequencer takes the park in cycle 5, and the credit counts again from
cycle 7. The leaf read and the find of a visit share a cycle, and an engine
reads at most every other cycle, so a credit is used at most once in every
seven cycles plus the wait w of its park for the sequencer. An engine
therefore needs the next whole number at or above (8 + w) / 2 park credits
to read at one visit every two cycles, and 8 + w to take release-queue
entries in every cycle, the one more for the find in flight. Eight cover
waits of up to eight cycles at the first rate and none at the second. Each class of the rate-limited workload
needs about 0.6 visits a cycle, between the two. In the rate-limited
workload of run bench-rate-3, four credits lost about 11% of the engines'
read slots and eight lost none.

A grant credit is held from the find until its grant leaves the grant FIFO
for the output register, and the credit counts again a cycle later. At the
rate-limited workload each class needs half the link. The grant arbiter
tells the engines when more than two classes have grants waiting, and each
engine then keeps four of its credits back, so that with many classes a grant
waits behind at most three others of its class as before. With four credits
each engine found about 0.47 queues a cycle, so a credit's loop from the find
through the bank, the FIFO and the output register took about 8.5 cycles,
and the link carried 938 and 829 per mille (run bench-rate-4). With eight the
link carried a grant every cycle and the FIFOs absorbed the waits. A rate-limited queue that stays backlogged costs one leaf write, its
first park, and then none: its later releases go through the release queue of
its class.

Clocks
------

``clk`` (1.111 ns) clocks the whole core, every macro and the core side of
the APB crossing. ``pclk`` (10 ns) clocks only the APB completer and its
synchronizers. The two clocks are asynchronous. Clock gates (``sqs_clock_gate``
around ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``) gate each engine,
each bank pipeline, the ready-map summaries, the wheel, the register file and
the counters. A gate only saves power: a gated register would have kept its
value in the cycles its gate is closed. Macro clock pins are never gated.

Resets
------

Every register uses a synchronous reset from the reset synchronizer of its
domain, because ASAP7 scan flops have no asynchronous reset. Only the
synchronizer flops clear asynchronously, and ``test_mode`` bypasses them:
each synchronizer's output is its second flop ORed with ``test_mode`` AND
the reset input. In test mode a low reset input has already cleared the
second flop, so this equals a multiplexer; unlike the multiplexer that
synthesis mapped with a consensus term, it leaves no combinational path from
the reset input to the synchronizer's output while ``test_mode`` is held low.
The assertion still reaches that output through the second flop's
asynchronous clear, and from there the synchronous resets of the domain's
registers and the enables of the clock gates that open in reset, without a
clock. This crossing is safe because every register it reaches is entering
reset and each reset stays low for its minimum length (interface
specification, Resets and initialization).
The handshake outputs ``db_ready``, ``cpl_ready`` and ``gnt_valid`` are
gated by the core synchronizer's output and by ``rst_n`` itself, and
``apb_pready`` by the APB synchronizer's output and ``presetn``, so each
falls when its reset asserts, before the first clock edge of the reset, over
a path from the reset input that does not pass through the reset tree.

After a core reset ``init_seq`` clears all 128 words of every macro in
parallel, one word a cycle, and ``core_ready`` rises the cycle after the last
write. Until then the ingress units hold their ready outputs low and the APB
crossing answers every access with an error.

The APB crossing is a four-phase request and acknowledge handshake with
two-flop synchronizers in both directions. Address, write data and direction
are held by the ``pclk`` side while the request is high, and read data and
error by the core side while the acknowledge is high; each is sampled only
after the synchronized handshake signal says it is stable. The ``pclk`` side
also synchronizes ``core_ready``: an access that starts, or is waiting, while
the core is not ready ends at once with ``apb_pslverr``. The core side
remembers when a request falls before it has answered, and then drops the
answer, so a request abandoned by ``presetn`` is never answered late.

Test
----

Scan is full: every flop but the reset synchronizers' is replaced by a scan
flop (SDFH, so chains invert) after the floorplan, and stitched by location
after the first global placement into eight core chains balanced within 5%
and one ``pclk`` chain. The scan ports are in the RTL, with ``scan_out``
driven low until the chains are stitched. Clock gates take ``scan_en`` as
their test enable.

Planned size
------------

The planned size is the netlist of the several-grants design at its RTL
freeze: 75,226 cells after synthesis, the 22 register files among them
(run release-1.1), against the estimate of about 50,000 cells. Cells were
neither added nor cut to meet the estimate. The outline is derived from this
netlist (see the floorplan document, section Core size). Release 2.3's RTL
synthesizes to 84,531 cells, which fill the kept outline to a starting
utilization of 57.0% instead of the 53% it was sized for (56.3% at release
2.1's 82,566 cells).

``make cells-by-unit`` counts the cells of each unit in a second synthesis
that keeps the units apart, about 3% more than the flat netlist, because
optimization then stops at the unit borders. The planned column holds the
estimate for each unit before scan and repair, which added up to about
40,000 cells. The next columns give the count at the several-grants freeze
(release 1.1), at release 2.1's freeze and at release 2.3, from which the
next outline is to be planned.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - planned
     - release 1.1
     - release 2.1
     - release 2.3
     - area at release 2.3 (um2)
   * - ``queue_bank``
     - 8
     - 6,000
     - 31,400
     - 32,096
     - 32,768
     - 4,528.1
   * - ``class_engine``
     - 8
     - 18,000
     - 15,038
     - 15,614
     - 16,958
     - 2,155.2
   * - ``timing_wheel``
     - 1
     - 2,500
     - 9,498
     - 13,274
     - 13,605
     - 1,811.2
   * - ``ready_map``
     - 4
     - 2,000
     - 5,644
     - 5,738
     - 5,532
     - 674.7
   * - ``grant_arb``
     - 1
     - 1,500
     - 2,952
     - 5,514
     - 5,513
     - 784.5
   * - ``bank_xbar``
     - 1
     - 4,000
     - 4,368
     - 4,410
     - 4,552
     - 534.0
   * - ``cpl_ingress``
     - 1
     - 900
     - 3,489
     - 4,158
     - 4,256
     - 587.4
   * - ``db_ingress``
     - 1
     - 900
     - 2,657
     - 2,681
     - 2,703
     - 365.2
   * - ``apb_regs`` and ``apb_bridge``
     - 1 each
     - 4,000
     - 1,840
     - 1,875
     - 1,854
     - 260.5
   * - ``init_seq`` and the top
     - 1
     - 300
     - 136
     - 85
     - 165
     - 16.5
   * - total
     -
     - 40,100
     - 77,022
     - 85,445
     - 87,906
     - 11,717.2

From release 1.1 to 2.1 the timing wheel and the grant arbiter grew most, by
about 3,800 and 2,600 cells, with the wheel and engine changes of release
2.0. From release 2.1 to 2.3 the engines grew by about 1,300 cells with the
offer by open bank, and the wheel by about 300 with the slot time hold. The paragraph below explains the growth over the plan at release 1.1.

Most of the growth lies in the queue banks. The grant table of twelve
entries a bank, each with G, S, A and a 15-bit deficit, is held in flops
with its search and charge paths, and adds about 25,000 cells over the
plan. The timing wheel grew by about 7,000 cells with its four walkers of
two cursors each, the link queue, the paired appends and the eight-entry
park queues. The ready maps, the two ingress units with their operation
queues by bank, and the grant arbiter grew by about 9,400 cells together.
The engines, which now hold the release queues, and the register block came
out below the plan.
