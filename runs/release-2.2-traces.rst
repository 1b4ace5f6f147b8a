release-2.2-traces: random seeds that fail on release 2.1
=========================================================

The bench's random tests were swept over more seeds than the sign-off runs,
on the sources of release 2.1 (RTL frozen at commit 60be1df, release commit
93706f0). The branch's ``rtl/``, ``models/``, ``tb/sqs_tb.sv`` and
``design.json`` equal the release commit's. Every failing seed was then
traced with a monitor bound into a copy of the bench. No seed shows a fault
of the block (kind a). A failure of kind (b) comes from a bench limit that is
shorter than a bound that the specification derives and the block meets. In
a failure of kind (c) the bench's expectation is wrong and the block keeps
the rules. No RTL change follows, and ``tb/sqs_tb.sv`` was left as it is.

Sweep
-----

``tb/run_sweep.sh`` (``make bench-sweep``) runs ``+test=mixed`` with seeds 1
to 100 and ``+test=apb`` and ``+test=backpressure`` with seeds 1 to 20 on the
bench binary that ``tb/run_bench.sh`` builds, two at a time. On release 2.1
the 140 runs took 445 s on two cores, and the sweep printed (shortened)::

   running 140 runs, 2 at a time, logs in build/tb/sweep/sources/logs
   mixed 1              FAIL     5.5 s  ERROR cycle 20044: queue 3356: QUEUE_STATE 00008180 order-pending bit wrong
   mixed 2              pass     8.6 s
   ...
   backpressure 20      pass     5.4 s
   sweep: 445 s
   failing runs:
       apb 1
       mixed 1
       mixed 7
       ...
       mixed 100
   122 passed, 18 failed

It exited with status 1.

Of the 40 runs of ``+test=apb`` and ``+test=backpressure`` only
``+test=apb`` seed 1 fails, and 83 of the 100 seeds of ``+test=mixed`` pass,
among them the seeds that the sign-off runs. An earlier sweep of the same
sources gave the same verdict and the same first error in every run.

=========  ===========================================================  ====  ==========================================
run        first error                                                  kind  cause
=========  ===========================================================  ====  ==========================================
mixed 1    ``QUEUE_STATE`` order-pending bit wrong (queue 3356)         c     two ``order_unreached`` events merged
mixed 7    fence pending for 66 cycles (queue 1647)                     b     flag window, ring late at a busy bank
mixed 10   fence pending for 69 cycles (queue 3321)                     b     flag window
mixed 26   did not drain in 12000 cycles (queue 2665)                   b     drain bound shorter than the queue's rate
mixed 32   order pending for 66 cycles (queue 1882)                     b     flag window
mixed 33   did not drain in 12000 cycles (queue 580)                    b     drain bound
mixed 37   did not drain in 12000 cycles (queue 2821)                   b     drain bound
mixed 42   fence pending for 65 cycles (queue 3921)                     b     flag window
mixed 45   fence 73 cycles (queue 3606), order 66 (queue 298)           b     flag window
mixed 51   order pending for 67 cycles (queue 2949)                     b     flag window, then 16 cycles in the FIFO
mixed 55   fence pending for 66 cycles (queues 2140 and 2351)           b     flag window
mixed 56   fence 71 cycles (queue 2991), fence and order 68 (1891)      b     flag window
mixed 66   ``QUEUE_STATE`` order-pending bit wrong (queue 450)          c     two ``order_unreached`` events merged
mixed 69   fence and order 67 cycles (queue 1789), order 67 (1976)      b     flag window
mixed 71   order pending for 65 cycles (queue 384)                      b     flag window
mixed 92   ``QUEUE_STATE`` order-pending bit wrong (queue 4024)         c     two ``order_unreached`` events merged
mixed 100  fence pending for 76 cycles (queue 154), 65 (queue 3168)     b     flag window
apb 1      budget 11 does not follow from deficit -32 with quantum 13   c     ``QUANTUM`` write between two top-ups
=========  ===========================================================  ====  ==========================================

That is 14 runs of kind (b) (eleven flag windows and three drains) and four
of kind (c). Where a run has several errors, every failing grant was traced
and has the same cause.

Flag window
-----------

In eleven seeds a grant without the fence or order flag was presented 65 to
76 cycles after the doorbell that set the flag, and the bench allows 64::

   ERROR cycle 10240: queue 3321 grant 00040cf9: grant while a fence has been pending for 69 cycles with 30 grants outstanding
   ERROR cycle 13819: queue 1882 grant 001bb75a: order pending for 66 cycles not carried

In each of the 18 failing grants the flagged ring waited at a bank whose
cycles were all taken by visits, behind 5 to 31 other ring, charge and wheel
operations of that bank. The failing grant came from a visit that the bank
took before the ring, and no grant without the flag came from a visit after
it. A visit that comes first sees the older state (Eulytite-SQS interface,
section Where requests meet). Every flag was set by a doorbell. Only seed
100's first error has a stalled grant link in its window.

Seed 10, bank 3, with the visit lines left out (the FIFO column gives the
grants waiting in classes 0 to 7)::

   [10170] doorbell link queue 3321 data 00008cf9
   [10170] bank 3 took charge 3769      | ring head 3321   age 9  | fifo 32000312 crowded
   [10177] bank 3 took ring 3321 0000   | ring head 3321   age 16 | fifo 21000222 crowded
   [10192] bank 3 took unpark 1403      | ring head 3321   age 14 | fifo 21000223 crowded
   [10194] bank 3 took ring 3321 0000   | ring head 3321   age 16 | fifo 22000123 crowded
   [10209] bank 3 took link 1403        | ring head 3321   age 14 | fifo 12000312 crowded
   [10211] bank 3 took ring 3321 0000   | ring head 3321   age 16 | fifo 21000223 crowded
   [10224] bank 3 took ring 1403 000c   | ring head 1403 F age 12 | fifo 03001222 crowded
   [10225] bank 3 took visit 3321       | ring head 3321 F age 0  | fifo 12001222 crowded
   [10239] grant of queue 3321 loaded in class 0, visit taken at 10225, fence 0 order 0
   [10240] grant 00040cf9 queue 3321
   [10241] bank 3 took ring 3321 0008   | ring head 3321 F age 16 | fifo 11001232 crowded

The fenced ring reached the bank at cycle 10241, 71 cycles after its
doorbell and one cycle after the grant of the earlier visit was presented.
With 30 grants outstanding, the fence itself was carried only when they had
all completed, at cycle 11165.

The bound is derived in Eulytite-SQS design specification, section Rules
that keep wakeups and queues from being lost, and was checked against the
RTL:

=======  ===============================================================
cycles   step
=======  ===============================================================
1        doorbell to the ingress register
7 x 20   six rings of the bank ahead (ingress register, two-entry skid
         buffer, four-entry bank queue) and its own, each 16 cycles to
         age, up to 3 in the round robin of aged sources, 1 to the next
         head
2        visit taken in the cycle before the ring, to its result
4n       grant FIFO behind at most three grants while ``grant_crowded``
         is high, one round of the n waiting classes each, and the
         output register
=======  ===============================================================

That gives 143 + 4n, 175 cycles with eight classes. While two classes or
fewer have grants waiting, ``grant_crowded`` is low and an engine can hold
all eight credits, so a grant can wait behind seven and the bound is
143 + 8n (159 at n = 2, 207 with eight classes, which the specification also
states). The traced windows stay far inside both. The longest is 76 cycles
by the bench's count (seed 100, n = 4, bound 159), and the longest wait of a
ring at its bank is 115 cycles (seed 45, queue 298), inside the 141 cycles
that the specification allows. The bench's 64 cycles are not derived from the
specification, so these failures are of kind (b).

Order-pending bit after two ``order_unreached`` events
-------------------------------------------------------

Seeds 1, 66 and 92 read ``QUEUE_STATE`` of a quiet queue more than 3,000
cycles after its last event::

   ERROR cycle 20044: queue 3356: QUEUE_STATE 00008180 order-pending bit wrong

A completion with ``order_unreached`` sets O, and only a grant clears it
(Eulytite-SQS interface, section Events and their effect). In each seed a
backlogged queue got two such completions a few tens of cycles apart. The
first set O, and the next visit carried it on a grant that reached the link
just after the second completion had moved. The second charge reached the
bank after that visit and set O again. The grants after it came from visits
made before that charge, and the empty completion that followed cleared S,
so no later grant carried O. The block's O is the state that the rules
leave. The bench keeps one order-owed count a queue, set by the second
completion while it was still set from the first and cleared by the next
grant with order, so it merged the two events into one. Its grant check
allows for such a pair, but its quiet-state check does not. Seed 1, queue
3356 (``bank`` lines are the bank's modify stage with the state read and
the O written, ``bench`` lines the bench's deficit range and order count)::

   16412 link   completion 80000d1c                     (order_unreached)
   16412 bench  3356 deficit 4848 to 4848, order owed 1
   16416 bank   charge arg 0400  G  79 S 1 A 0 O 0 D 4924  -> O 1
   16423 bank   visit  arg 0003  G  78 S 1 A 0 O 1 D 4924  quantum 38  granted 1 budget 38 order 1  -> O 0
   16431 bank   visit  arg 0003  G  79 S 1 A 0 O 0 D 4962  quantum 38  granted 1 budget 38 order 0  -> O 0
   16434 link   completion 80000d1c                     (order_unreached)
   16436 link   grant 00533d1c                          (order, from the visit at 16423)
   16436 link   completion 1107ad1c                     (empty)
   16436 bench  3356 deficit 4896 to 4896, order owed 0
   16438 bank   charge arg 0400  G  80 S 1 A 0 O 0 D 5000  -> O 1
   16439 bank   charge arg 00c2  G  79 S 1 A 0 O 1 D 5000  -> O 1
   16441 bank   visit  arg 0003  G  78 S 0 A 0 O 1 D 4934  quantum 38  granted 0 budget 0 order 0  -> O 1
   16444 link   grant 00133d1c                          (from the visit at 16431)

=========  ===========================  =============================  ==============  =========
run        ``order_unreached`` moved    grant with order (its visit)   second charge   S cleared
=========  ===========================  =============================  ==============  =========
mixed 1    16412, 16434                 16436 (16423)                  16438           16439
mixed 66   17193, 17212                 17213 (17202)                  17215           17221
mixed 92   16473, 16480                 16488 (16480)                  16483           16485
=========  ===========================  =============================  ==============  =========

These are of kind (c). To pass, the quiet-state check must accept O set when
an ``order_unreached`` completion moved within the charge window before the
grant that cleared the bench's count.

Budget after a ``QUANTUM`` write
--------------------------------

``+test=apb`` seed 1 fails on the first grant after a ``QUANTUM`` write::

   ERROR cycle 20443: queue 131 grant 00058083: budget 11 does not follow from deficit -32 with quantum 13

During such a write a visit uses either the old or the new quantum
(Eulytite-SQS interface, section Where requests meet), and nothing ties the
visits between two events to one value. The write changed the quantum of
weight code 0 from 4 to 13. The completion at cycle 20364 left queue 131 at
D = -32. One visit added the old 4, the new quanta reached the bank at cycle
20372, and three visits added 13 each, so -32 + 4 + 3 x 13 = 11. The bench
tries each quantum alone from -32 and cannot reach 11::

   20344 bank   visit  arg 0000  G   0 S 0 A 1 O 0 D   -2  quantum  4  granted 1 budget 2 order 0  -> O 0 D 2
   20347 link   grant 00010083
   20364 link   completion 00872083                     (2,162 bytes, 34 units)
   20364 bench  131 deficit -32 to -32, order owed 0
   20367 bank   charge arg 0022  G   1 S 0 A 0 O 0 D    2  -> O 0        (D -32)
   20369 bank   visit  arg 0000  G   0 S 0 A 1 O 0 D  -32  quantum  4  granted 0 budget 0 order 0  -> O 0 D -28
   20372 bank   quanta 9f6244 -> 0a59cd (weight 0: 4 -> 13)
   20392 bank   visit  arg 0000  G   0 S 0 A 1 O 0 D  -28  quantum 13  granted 0 budget 0 order 0  -> O 0 D -15
   20404 apb    APB write 010 0225270d from cycle 20350
   20416 bank   visit  arg 0000  G   0 S 0 A 1 O 0 D  -15  quantum 13  granted 0 budget 0 order 0  -> O 0 D -2
   20440 bank   visit  arg 0000  G   0 S 0 A 1 O 0 D   -2  quantum 13  granted 1 budget 11 order 0  -> O 0 D 11
   20443 link   grant 00058083                          (budget 11)

This is of kind (c). To pass, a first grant in the window after the write
must be accepted with any budget that old top-ups followed by new ones can
reach from the known deficit.

Drain bound
-----------

Seeds 26, 33 and 37 end 12,000 cycles after the traffic stopped::

   ERROR cycle 26255: mixed_set traffic: traffic did not drain in 12000 cycles
   [26255]   queue 2665: grants 0 blocked 0 work 1 class 1 T 1 deficit -148 to -59 wqes 1

In each, one rate-limited queue with a small quantum Q on a long interval
was still paying off its debt. It gets one quantum at each park and is
granted only at a top-up that leaves its deficit positive, and each park
lasts k slots of ``RATE_SLOT`` = P cycles. A copy of the bench with a drain
wait of 200,000 cycles passes all three seeds, and its watch found every
top-up after the stop to add exactly Q, every grant at the first positive
result, and no release before its slot. Seed 26, queue 2665 (Q = 2, k = 6,
P = 16)::

   [19889] watch 2665: visit, granted, parked, budget 2, D 5 (entry, G 3)
   [19891] watch 2665: append at slot time 192 to slot 198, lag 0
   [19911] watch 2665: charge of 52 units on the entry
   [19949] watch 2665: charge in pipeline, D -89 (entry, G 1)
   [19963] watch 2665: charge in pipeline, D -148 (entry, G 0)
   [19980] watch 2665: unpark sent at slot time 198, lag 0
   [19989] watch 2665: visit, not granted, parked, budget 0, D -146 (entry, G 0)
   [19991] watch 2665: append at slot time 199 to slot 205, lag 0
   [20088] watch 2665: unpark sent at slot time 205, lag 0
   [20097] watch 2665: visit, not granted, parked, budget 0, D -144 (entry, G 0)
   ... 70 more top-ups of 2 units, 96 to 108 cycles apart ...
   [26255] ERROR (release bench): traffic did not drain in 12000 cycles
   [27105] watch 2665: visit, not granted, parked, budget 0, D 0 (lane, in flight 0)
   [27192] watch 2665: unpark sent at slot time 137, lag 0
   [27201] watch 2665: visit, granted, parked, budget 2, D 2 (lane, in flight 1)
   [27235] completion 10a16a69 queue 2665

A top-up appends the queue at slot time s to slot s + k, and the next one
can come only after its release, so n top-ups take at least
((n - 1) k - 1) P + 1 cycles, with nothing allowed for the loop from release
to the next park. The number of top-ups n follows from the rules (for seed
26, -103 + 129 x 2 - 153 = 2 at the 129th).

====  ==================  ======================  ===========================  ======================
seed  queue, Q, k, P      top-ups after the stop  least span by the slot rule  drained after the stop
====  ==================  ======================  ===========================  ======================
26    2665, 2, 6, 16      129                     12,273                       12,980
33    580, 3, 6, 9        192                     10,306                       12,627
37    2821, 1, 5, 14      265                     18,467                       22,384
====  ==================  ======================  ===========================  ======================

For seeds 26 and 37 no design that keeps the rules drains within 12,000
cycles. For seed 33 the rest of the span is the release-to-park loop, 11.7
cycles a top-up on average. All three are of kind (b).

A bound that the bench can compute when it draws its rate-limited queues is
12,000 cycles for the unlimited queues plus the largest T_q of the rated
ones, where L = 9 is the number of WQEs a queue can still hold at the stop:

   N = ceil((16,384 + 64 L) / Q) + 3 L + 127

   T_q = N ((k + 3) P + 48) + 194 L

The debt to repay is at most the deficit floor of 16,384 units, and each WQE
left adds at most 64. Every grant costs one more top-up, and a WQE can take
one grant to send it, one to stop at its fence and one at its order, while
up to 127 grants can find the queue empty. A top-up takes at most
(k + 3) P + 48 cycles, the allowance of the bench's slot-period sweep, and
each fenced WQE can block the queue for one grant lifetime of 194 cycles (2
to the link, 128 to the completion, 12 and 52 to the bank). The bound is
loose (1,671,474 cycles on seed 26, 762,978 on seed 33 and 2,751,986 on seed
37), but only a drain that really stalls waits that long. The bench patch
``tests/traces/drain/drain_bound.patch`` computes it.
``tests/traces/drain/sweep_bound.sh`` applies the patch to a copy and sweeps
the copy with ``tb/run_sweep.sh``. On this branch it printed
``125 passed, 15 failed`` in 467 s. Seeds 26, 33 and 37 pass, no run fails
the drain check, and the other 15 fail with the same first error as on the
release bench.

Repeating the traces
--------------------

The monitors and scripts are in ``tests/traces`` (flags, order_budget and
drain), each with one command that builds its copy under ``build/traces``
and runs its seeds (see the README there). The excerpts above come from the
first traces, made outside the repository with the same monitors. All three
were then repeated from the repository on two cores, and each gave the same
result:

- ``tests/traces/flags/run.sh`` (copy built in 316 s) printed a summary for
  each of the 18 failing grants equal to the first trace's and closed with
  ``18 of 18 failing grants traced within the bound``. Its windows count
  from the doorbell's own cycle, one more than the bench reports (77 for
  seed 100, queue 154). No mirror error was printed.
- ``tests/traces/order_budget/run.sh`` (279 s) ended every run with the
  traced error, and its logs equal the first trace's line for line but for
  the simulator's closing lines of wall time.
- ``tests/traces/drain/run.sh`` (292 s) gave 129, 192 and 265 top-ups after
  the stop, the last completion 12,980, 12,627 and 22,384 cycles after it,
  no broken top-up and no early release, and ``3 passed, 0 failed``.

Given a wrong quantum (3 instead of 2 on seed 26), ``drain_summary.py``
failed as it must::

   rule broken at 14258: deficit -103 before, watch 2665: visit, not granted,     parked, budget 0, D -101 (entry, G 0)
   ...
   top-ups that broke the rule (D + quantum, granted exactly when positive): 129
   releases before their slot: 0

It exited with status 1.

``make bench-sweep-fails`` shows the sweep failing on a bad input. It
copies the sources, gives the copy's bench a watchdog of 10,000 cycles, and
sweeps five runs that pass on release 2.1 (``+test=mixed`` 2, 4 and 5,
``+test=apb`` 3 and ``+test=backpressure`` 2). The copy got its own build,
and the sweep ended::

   backpressure 2       FAIL     2.1 s  ERROR cycle 10001: watchdog: run exceeded 10000 cycles
   ...
   0 passed, 5 failed
   the sweep failed on all 5 runs with the short watchdog, as it must

In a first form of the case the watchdog was 20,000 cycles, and
``+test=backpressure`` seed 2, which ends at cycle 17,703, passed, so the
target reported ``4 of 5 runs failed on the watchdog`` and failed. A folder
without ``rtl/`` and a run list with an unreadable line each ended the sweep
with ``0 passed, 1 failed`` before any run.

Not traced or not checked
-------------------------

- The flag monitor's mirror check and the verdict line of
  ``flag_trace.py`` were not seen to fail on a bad input. The script was
  seen to stop with status 1 when given a cycle with no error
  (``no fence error for queue 3321 at cycle 10241``). The bank and bench
  watches of the order trace judge nothing.
- The flag-window derivation was checked by reading the RTL and by the
  observed windows, and was not proved.
- The loop from a release to the next park is not bounded by the
  specification. The drain bound's per-top-up term rests on the bench's
  48-cycle allowance, which two top-ups passed (258 cycles on seed 26 and
  240 on seed 33), and is not proved. The fence term takes the
  specification's 128-cycle completion time, which one completion of seed 26
  exceeded.
- The bench fixes for the kind (c) causes, the drain bound and a flag window
  of 143 + 8n are not in ``tb/sqs_tb.sv``, which is locked. The failing
  seeds stay out of the sign-off's run list, and the sweep fails until the
  bench is changed.
- Seeds beyond 100 of ``+test=mixed`` and 20 of the other two tests, and
  the other random tests, were not swept.
