Eulytite-SQS interface
======================

Eulytite-SQS schedules the send queues of one port of a 400G RDMA NIC.
The host interface rings doorbells, the scheduler grants queues to the WQE
fetch engine by weighted deficit round robin within each traffic class, and
the transmit engine reports what each grant sent through completions.
This document specifies everything that can be seen at the ports and
registers of the top module ``sqs``. A verification engineer should be able to
write a checking model from it alone.

Ports
-----

All links use a valid/ready handshake: a word moves in a ``clk`` cycle in
which both valid and ready are high. A sender that raises valid holds it and
the data until the word moves, unless a reset of the logic behind the link
intervenes (see Resets and initialization).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - description
   * - ``clk``
     - in
     - 
     - core clock, 1.111 ns (900 MHz)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``db_valid``, ``db_data[31:0]``
     - in
     - ``clk``
     - doorbell link from the host interface
   * - ``db_ready``
     - out
     - ``clk``
     - doorbell accepted
   * - ``cpl_valid``, ``cpl_data[31:0]``
     - in
     - ``clk``
     - completion link from the transmit engine
   * - ``cpl_ready``
     - out
     - ``clk``
     - completion accepted
   * - ``gnt_valid``, ``gnt_data[31:0]``
     - out
     - ``clk``
     - grant link to the WQE fetch engine
   * - ``gnt_ready``
     - in
     - ``clk``
     - grant taken
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - APB requester side
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB completer side
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 
     - scan chains: bits 7 to 0 on ``clk``, bit 8 on ``pclk``

``db_ready`` and ``cpl_ready`` come from flops, cut by the core reset as it
asserts. ``gnt_ready`` acts in the
same cycle: when ``gnt_valid`` is high and ``gnt_ready`` is high, the grant
moves and the next grant, if one is waiting, is presented in the following
cycle, so the link carries one grant per cycle.

The parameter ``NUM_CLASSES`` (4 to 8) sets the number of traffic classes.
The delivered block uses 8.

Link formats
------------

Doorbell (``db_data``)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - queue
     - send queue, 0 to 4095
   * - 14:12
     - class
     - traffic class of the queue from now on
   * - 15
     - fence
     - the WQEs posted with this doorbell include a fenced one
   * - 16
     - order
     - the WQEs posted with this doorbell include an ordered one
   * - 31:17
     - reserved
     - must be zero

A doorbell with a reserved bit set, or with a class of ``NUM_CLASSES`` or
above, is accepted and then dropped: it changes no queue and increments
``DB_DROPPED``.

Completion (``cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - queue
     - send queue
   * - 27:12
     - bytes
     - bytes sent for the grant, 0 to 65,535
   * - 28
     - empty
     - the queue had no posted WQE left when the transmit engine stopped
   * - 29
     - fence_clear
     - the fenced WQE of the queue's last fenced grant has been released
   * - 30
     - fence_unreached
     - the transmit engine stopped at a fenced WQE that this grant could
       not send
   * - 31
     - order_unreached
     - the transmit engine stopped at an ordered WQE that this grant could
       not send

A completion is malformed, and is dropped and counted in ``CPL_DROPPED``, when
``empty`` is set with either unreached bit. A malformed completion counts in
``CPL_DROPPED`` alone, whatever the state of its queue. A well-formed
completion with more than 8,128 bytes (63 units of 64 bytes plus one 4 KB
message) breaks the transmit contract below. It increments ``CPL_OVERRUN``,
stale or not, and unless it is stale it is charged, with the deficit
saturating.

Grant (``gnt_data``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - queue
     - send queue granted
   * - 14:12
     - class
     - class of the engine that granted it
   * - 20:15
     - budget
     - byte budget in 64-byte units, 1 to 63
   * - 21
     - fence
     - the transmit engine must apply the queue's pending fence
   * - 22
     - order
     - the transmit engine must apply the queue's pending ordering
   * - 31:23
     - reserved
     - zero

Scheduling
----------

Each queue belongs to one class, set by its latest doorbell. Each class has
its own engine, which visits the queues marked ready in that class in
increasing queue order, wrapping from 4095 to 0, except that a visit whose
bank is busy can be passed by the class's later visits to other banks.
Grants of the classes meet at the grant port, where a round-robin arbiter
takes one class's oldest grant each cycle.

Each queue carries a deficit in 64-byte units. A visit to an eligible queue
adds the quantum of the queue's weight code to the deficit. If the deficit is
then positive, the queue is granted, and a queue that is alone in its class
with no grant outstanding is granted one quantum even in debt (see below).
The completion of each grant subtracts the bytes sent, rounded up to whole
units. Over time the bytes sent by the backlogged queues of one class follow
the ratio of their quanta, whatever the message sizes, because every unit
sent is charged and every visit that finds the queue eligible adds one
quantum.

A queue can hold several grants at once. After its first grant, a queue that
the transmit engine has not yet reported empty stays eligible while its
grants are outstanding, so one backlogged queue is granted at every visit of
its engine. The transmit engine answers the grants of one queue in the order
they were granted. The scheduler stops granting a queue on the first
completion that reports it empty, so at most the grants already outstanding
at that point find no work (the bound is given under Latency and throughput).
A doorbell that reaches the scheduler after the WQEs it posted were sent by
earlier grants starts the queue once more, and the grants made until the
completion of the first of them can find no work too.

Queue state
~~~~~~~~~~~

The state of every queue can be read through ``QUEUE_STATE`` and
``QUEUE_GRANTS``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - D
     - 15, signed
     - deficit in 64-byte units, -16,384 to 16,383; held between -64 and 63
       whenever G is 0 or 1 and the queue has no grant-table entry (see
       below)
   * - C
     - 3
     - class
   * - G
     - 7
     - grants outstanding, 0 to 127
   * - I
     - 1
     - in flight: G is not 0
   * - S
     - 1
     - work expected: no completion has reported the queue empty since its
       latest grant that was made on A or since its latest not-empty
       completion; always 0 while G is 0
   * - P
     - 1
     - parked in the timing wheel
   * - A
     - 1
     - work pending: a doorbell since the last grant, or a not-empty
       completion that left no grant outstanding
   * - F
     - 1
     - fence pending: to be carried by the next grant
   * - B
     - 1
     - fence blocked: the last fenced grant has not been cleared
   * - O
     - 1
     - order pending: to be carried by the next grant
   * - N
     - 12
     - next queue in the timing-wheel slot list; it keeps the last value
       linked, which means something only while the queue is parked and not
       last in its slot
   * - W
     - 2
     - weight code, selects the quantum
   * - T
     - 2
     - rate code, 0 for a queue that is not rate limited

After initialization every field of every queue is zero.

A queue with G of 2 or more, or with a deficit below -64, holds an entry of
the grant table of its bank. Each of the eight banks has twelve entries, and
queue q belongs to bank h(q), the XOR of the four 3-bit groups of q. A queue
whose bank has no free entry is not granted a second time until an entry
frees or its grant completes. An entry is freed when G returns to 0 and
either D is at least -64 or A is clear. D is then limited to the range -64
to 63, so credit above 63 is dropped and, for a queue that went idle, debt
below -64 is forgiven.

A queue is *eligible* in class c when C is c, P and B are clear, and either
A is set, or G is not 0 and S is set. It is not eligible while G is 127, nor
while G is 1, it holds no grant-table entry and its bank has none free, nor
while F is set and G is not 0. A grant with fence is therefore the only grant
of its queue outstanding, and no grant follows it until B is cleared, so its
grants reach the transmit engine in the order they were made even when a
class change put earlier grants in another class's queue at the grant port.

Events and their effect
~~~~~~~~~~~~~~~~~~~~~~~

The events below change a queue. The effects of events on one queue take
place one at a time, each seeing the result of the one before.

Doorbell (class c, fence, order):
  A is set and C becomes c. F is set if fence is set, and O if order is set.
  The queue will be visited in class c if it is eligible there.

Visit by the engine of class e:
  Nothing happens unless the queue is eligible in class e. For an eligible
  queue, D becomes D + quantum(W), limited to 63 when G is 0 and to 16,383
  otherwise. The queue is granted when D is now positive, or, for a queue
  with T = 0 and G = 0 that was the only queue marked ready in class e when
  its engine found it, when D is not positive. The budget is D (at most 63) for a grant with G = 0 and D
  positive, and quantum(W) for every other grant. A grant carries F and O,
  increments G, sets B if F was set, sets S if A was set, and clears A, F and
  O. A queue with T not 0 is parked after every visit to it while eligible,
  whether or not it was granted.

Completion (bytes, empty, fence_clear, fence_unreached, order_unreached):
  A completion for a queue with G = 0 and B clear is stale: it is dropped
  and counted in ``CPL_STALE``. Otherwise D becomes D - u, where u is
  ceil(bytes / 64) limited to 127, and D is limited to -64 if the queue holds
  no grant-table entry and to -16,384 if it does, and G is decremented unless it is 0. fence_clear clears B.
  fence_unreached then sets F and clears B. order_unreached sets O. A completion
  with empty clear sets S if G is now not 0 and A if G is now 0; one with
  empty set clears S. If G is now 0 and A is clear, D becomes min(D, 0), so that a
  queue that went idle keeps any debt but no credit.

Release from the timing wheel:
  P is cleared.

``QUEUE_CFG`` write:
  W and T take the written values.

A grant for a queue that was rung while it was in flight follows its
completion, since A stays set when the completion reports the queue empty.

The only-ready-queue rule keeps the idle latency below when a queue comes back
in debt. It does not apply to rate-limited queues, whose debt is always paid
from their quantum, one top-up for each interval, nor to a queue with a grant
outstanding, so a lone queue in debt gets at most one such grant at a time.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

In an idle scheduler, with ``gnt_ready`` high, ``gnt_valid`` rises no later
than 11 cycles after the cycle in which a doorbell for a queue with T = 0 and
no fence block moved on the doorbell link, whatever its deficit. The
requirement is 12. The scheduler is idle when no queue has work pending or a
grant outstanding, and no word has moved on the doorbell, completion or
grant link for 8,300 cycles, or since initialization ended, long enough for
every engine to clear the stale marks of its class.

An engine's leaf search visits at most once every two cycles, so a class
whose queues are not rate limited gives at most one grant every two cycles,
and two or more active classes fill the grant link, one grant per cycle.
Queues released by the timing wheel can be visited in every cycle. These rates hold for any number of backlogged queues,
including one queue in a class, while the transmit engine answers every grant
within 128 cycles of the cycle in which the grant moved and each completion
charges no more than its grant's budget (64-byte messages, for example). A
queue can then
hold up to 97 grants (one every two cycles over the 128 cycles, the block's
own 2 cycles from bank to grant link and 12 from completion link to bank, and
up to 52 cycles that a completion can wait for its bank behind the other
completions of that bank), below the limit of 127, while its grants do not
wait in its class's grant FIFO. Each cycle that a grant of the queue waits
there behind other grants, because the link serves other classes or
``gnt_ready`` is low, adds half a grant, so with eight grants ahead at two
cycles each a queue can hold about 104. With slower completions a queue
stops at 127 grants outstanding until one completes.

Two backlogged queues that share a bank take every cycle of that bank with
their visits, so each doorbell for that bank, and each completion that
carries a fence or order bit or leaves one of them with a single grant,
delays one visit and costs one grant. Queues that need a grant-table entry
(see Queue state) and number more than twelve in one bank hold one grant
each beyond the twelfth, which lowers the rate of their classes when they
are few in a class.

A queue that the transmit engine finds empty can still receive the grants
that were issued before its first empty completion arrived, at most 126
beyond the grant that emptied it (96 at a 128-cycle completion time). Each
such grant is answered with bytes = 0 and empty = 1 and costs only its own
class's turn at the grant link. A doorbell whose WQEs were all sent before it
reached the scheduler costs at most the same number of such grants again.

A queue with a fence pending gets one grant at a time, because it waits for
its grants outstanding before the grant that carries the fence and is
blocked from that grant until its completion. A fenced WQE posted behind a
backlog therefore takes one completion time for each grant needed to reach
it, with the budget of one quantum each.

With every queue of two active classes rate limited at one rate code, as
many queues in each bank, rates that add up to at least one top-up a cycle,
and completions that charge no more than the quantum, the grant link carries
one grant a cycle, also when the two classes share a leaf memory (1,000 per
mille in run release-2.3 with slots of 4 cycles and intervals of 50 slots,
in the testbench's workload and in each of 30 random sets of 240 queues of
classes 0 and 1).
Parks of classes with different intervals can't share an append, so each
append then serves one park, or two of one class. The wheel's sequencer
takes a drain start for each slot that holds queues, at most one in two
cycles while parks wait, and an append in each other cycle, so parks that
can't be paired are served at no less than half a park a cycle while the
drains keep up with the slot time (see Rate limiting). With ``RATE_SLOT`` 1
and two classes at intervals of 1 and 2 slots, every such park also costs a
drain start, and the grant link carries about 0.52 grants a cycle (0.524
in bench run ``test=rate,rate_codes`` of run release-2.3).

Rate limiting
-------------

A queue with T not 0 is rate limited: each top-up of its deficit parks it
for the interval of its rate code, so its long-term rate is one quantum for
each interval. The wheel has 512 slots. The slot time advances by one slot
every ``RATE_SLOT`` cycles (0 acts as 1), and holds only while a park can't
be admitted, as described below. A queue that the
wheel appends when the slot time is s returns at slot s + k (modulo 512),
where k is its code's interval from ``RATE_INTERVAL``, taken as 1 if it is 0
and as 508 if it is larger. The slot time of a park is read when the wheel
appends the queue, a few cycles after the visit. When the slot time reaches a
slot that holds queues, the slot is due, and it drains once one of the
wheel's four walkers is free: its queues are released one by one in any
order, two about every four cycles. Due slots start to drain in slot order,
and under load they lag behind the slot time, so a queue is released at or
after its slot, never before. Walks of consecutive slots overlap, so a queue
of a later slot can be released before the last queue of an earlier one.

The wheel admits an append only while its target lies less than one lap
ahead of the oldest due slot that has not started to drain, so a park never
lands in a slot whose earlier queues are still waiting. While the drains lag
by L slots, a park with an interval above 511 - L waits at the wheel, and the
later parks of its class wait behind it. The slot time then holds until the
drains have caught up far enough to admit the park, which takes at most
266,600 cycles, and about two cycles for each due slot that must start
first (see the design specification, Slot time hold). While
it holds, every slot lasts longer than ``RATE_SLOT`` cycles, so rate-limited
queues are released later, never earlier. Once its engine's eight park
credits are held by such parks, the class is not visited, its queues without
a rate limit included, until the park is admitted. If the slot time laps the
drains (all 512 slots due), no park is appended until every due slot has
drained. With ``RATE_SLOT`` of 0 or 1 and many rate-limited queues, the wheel
cannot start a drain every cycle and append as well, so the drains lag, the
slot time holds whenever a park can't be admitted, and the rate-limited
rates fall below their settings.

A released queue that has work or a grant in flight, and no fence block, is
visited again in its class.

Transmit engine contract
------------------------

The transmit engine must keep these rules. The scheduler's accounting and
fences are only correct when it does.

- For every grant it sends exactly one completion for the granted queue.
  Completions of one queue come in the order of its grants, in any order
  relative to completions of other queues.
- For the grant rates above it answers every grant within 128 cycles of the
  cycle in which the grant moved. Slower answers are correct but lower the
  rate of a class with few backlogged queues.
- It sends the queue's WQEs in order while the bytes sent for this grant are
  below 64 times the budget, so it stops at the first message that reaches
  the budget. A completion therefore reports at most the budget plus one
  message of at most 4 KB, 8,128 bytes in all.
- A grant that finds no WQE is answered with bytes = 0 and empty = 1.
- empty is set when the queue had no posted WQE left when it stopped.
- A grant with fence set may send the first fenced WQE not yet sent. The
  scheduler blocks the queue from that grant until a completion with
  fence_clear. fence_clear may come in the grant's own completion, or later
  in a completion with bytes = 0 sent while no grant is outstanding, whose
  empty bit reports the queue as usual.
- A grant with fence whose fenced WQE is already gone, because an earlier
  grant sent it, is answered with fence_clear.
- The transmit engine stops at a fenced WQE that the grant cannot send,
  because the grant carried no fence or its fenced WQE was already sent, and
  a grant with fence that ends before its fenced WQE because the budget ran
  out stops there too. It then sets fence_unreached, and the scheduler carries
  the fence again on a later grant. fence_unreached is only reported in a
  completion that leaves no fence held: while the fence of a sent WQE is
  still held, the transmit engine reports the next fenced WQE in the later
  completion that carries fence_clear. A completion may therefore carry both
  fence_clear, for the WQE the grant released, and fence_unreached, for the
  next one.
- A grant presented more than 143 + 8n cycles after a doorbell moved
  (143 + 4n while more than two classes have grants waiting) carries that
  doorbell's fence or order flag, unless an earlier grant carried it. Here n
  is the number of classes with grants waiting (207 and 175 cycles with
  eight classes; design specification, Rules that keep wakeups and queues
  from being lost). The doorbell can wait at a busy bank behind six
  others, and its grant then waits in its class's grant FIFO. Grants
  issued before the flag reached the scheduler carry no flag,
  and the transmit engine stops them at the fenced or ordered WQE and
  reports fence_unreached or order_unreached, so the wait delays that WQE
  but never lets it pass a fence or an order.
- order_unreached works in the same way for ordered WQEs and the order flag,
  without blocking. A grant with order lets the transmit engine send the
  first ordered WQE not yet sent, whichever doorbell posted it, and is served
  as a grant without order when there is none. This happens when grants
  issued before the order reached the scheduler stop at the ordered WQE and
  report order_unreached after a later grant has carried the order.
- At a core reset the transmit engine discards every grant issued before it
  and sends no completion for them. The scheduler drops a completion that
  finds its queue with no grant outstanding and no fence block, and counts
  it in ``CPL_STALE``. A completion from before the reset that arrived after
  its queue had been granted again would be taken as the new grant's, which
  this rule of the contract excludes.

Registers
---------

The APB port accesses 32-bit registers at word-aligned addresses. Every
access crosses into the core clock domain, so ``apb_pready`` stays low for
several ``pclk`` cycles. An access ends with ``apb_pslverr`` high, and no
effect, when the address is not in the table, is not word aligned, or the
core is in reset or still initializing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x5351_0100
     - block identification
   * - 0x004
     - ``STATUS``
     - read
     - 
     - [0] initialization done, [11:8] ``NUM_CLASSES``
   * - 0x010
     - ``QUANTUM``
     - read, write
     - 0x2010_0804
     - quantum of weight code 0 in [5:0], 1 in [13:8], 2 in [21:16], 3 in
       [29:24], in 64-byte units; 0 acts as 1
   * - 0x014
     - ``RATE_SLOT``
     - read, write
     - 0x0000_0040
     - [15:0] cycles per wheel slot; 0 acts as 1
   * - 0x018
     - ``RATE_INTERVAL``
     - read, write
     - 0x0100_2001
     - interval in slots of rate code 1 in [8:0], 2 in [18:10], 3 in [28:20]
   * - 0x020
     - ``QUEUE_SEL``
     - read, write
     - 0
     - [11:0] queue reached through ``QUEUE_CFG`` and ``QUEUE_STATE``
   * - 0x024
     - ``QUEUE_CFG``
     - read, write
     - 0
     - [1:0] W and [5:4] T of the selected queue
   * - 0x028
     - ``QUEUE_STATE``
     - read
     - 0
     - the selected queue: [6:0] D limited to -64 to 63, [9:7] C, [10] I,
       [11] P, [12] A, [13] F, [14] B, [15] O, [27:16] N, [29:28] W, [31:30] T
   * - 0x02C
     - ``QUEUE_GRANTS``
     - read
     - 0
     - the selected queue: [6:0] G, [8] S, [9] grant-table entry held,
       [30:16] D in full (15 bits, two's complement)
   * - 0x040
     - ``DB_DROPPED``
     - read, write clears
     - 0
     - malformed doorbells
   * - 0x044
     - ``CPL_DROPPED``
     - read, write clears
     - 0
     - malformed completions
   * - 0x048
     - ``CPL_STALE``
     - read, write clears
     - 0
     - completions that found no grant outstanding and no fence block
   * - 0x04C
     - ``CPL_OVERRUN``
     - read, write clears
     - 0
     - completions of more than 8,128 bytes
   * - 0x050
     - ``GRANTS``
     - read, write clears
     - 0
     - grants that moved on the grant link

Counters are 32 bits and wrap. Writing any value to a counter clears it.
Writing a read-only register has no effect and no error. Bits outside the
fields read as zero. The configuration
registers take effect for every later visit or park, and ``QUEUE_CFG`` writes
W and T of one queue as one event on that queue. A write has taken effect in
the core when its access ends.

Resets and initialization
-------------------------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. ``test_mode`` bypasses the synchronizers.

``db_ready``, ``cpl_ready`` and ``gnt_valid`` fall as soon as ``rst_n`` is
asserted, and ``apb_pready`` as soon as ``presetn`` is, without waiting for
a clock edge, so no transfer completes once a reset of its port's logic is
asserted.

``rst_n`` resets the core domain: every queue, the ready maps, the wheel, the
configuration registers and counters, and the core side of the APB crossing.
The APB side sees the core reset within three ``pclk`` cycles and ends any
access still waiting for the core with ``apb_pslverr``. An access that the
core answered before its reset ends normally, with the answer from before the
reset. After ``rst_n`` is released, the
block clears all 128 words of every memory in parallel. ``db_ready`` and
``cpl_ready`` stay low, ``gnt_valid`` stays low, and every register access,
``STATUS`` included, ends with ``apb_pslverr`` and read data 0 until that
ends, no later than 140 ``clk`` cycles after the release. ``rst_n`` must
stay low for at least 32 ``clk`` cycles and at least four ``pclk`` cycles, so
that the APB side sees it.

``presetn`` resets the APB side only. An access in progress is abandoned; if
it had already reached the core, a write may still take effect there, and a
read has no effect. Queue state, configuration and counters are kept.
``presetn`` must stay low for at least four ``pclk`` cycles, with ``clk``
running, so that the core side sees the abandoned request end. The first
access after its release may start in the next ``pclk`` cycle.

Both resets together reset everything, with the same minimum lengths.
``pclk`` may stop between accesses, but must run while ``rst_n`` or
``presetn`` is low.

Where requests meet
-------------------

The scheduler keeps the following outcomes. Where an order is free, any of
the listed outcomes is correct.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two doorbells for one queue
     - applied in link order
   * - two completions for one queue
     - applied in link order
   * - a doorbell and a completion for one queue, in the same or nearby cycles
     - the order is free; either order gives a state that the rules above
       allow, and the queue is granted again if it has work
   * - a visit and any other event on one queue
     - the order is free; a visit that comes first sees the older state
   * - ``QUEUE_CFG`` write and traffic on the same queue
     - the order is free; the new W and T apply from the next visit after the
       write took effect
   * - ``QUEUE_STATE`` or ``QUEUE_GRANTS`` read and traffic on the same queue
     - the read returns the state between two events; the two registers are
       read by separate accesses, so they can show different states
   * - ``QUEUE_CFG`` write while the queue has grants outstanding
     - each visit adds the quantum of the weight code in force when it
       happens, and each completion charges the bytes it reports, so no
       correction is owed to the grants already outstanding
   * - a doorbell with fence for a queue with grants outstanding
     - the queue waits until every grant outstanding has completed, and the
       next grant carries the fence; grants that reach the fenced WQE before
       it stop there and report fence_unreached, which only sets F again
   * - writes of ``QUANTUM``, ``RATE_SLOT`` or ``RATE_INTERVAL`` during traffic
     - a visit or park uses either the old or the new value; a queue already
       parked keeps its slot, and the slot periods after a ``RATE_SLOT``
       write take the new length
   * - a counter write and an event that counts in the same cycle
     - the counter reads 0 or 1 afterwards
   * - several queues parked into one wheel slot
     - all are released when the slot comes up; their order within the slot
       is free
   * - queues of one ready-map word
     - no effect on the outcome; only the timing changes
   * - queues of one bank
     - the grant table of the bank decides whether a queue with one grant
       outstanding can take a second one, and so whether its visit tops up
       the deficit; otherwise only the timing changes
