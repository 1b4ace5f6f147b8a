class-order: the order of one class's grants beside a rate-limited class
========================================================================

The interface said that each class's engine visits the queues marked ready
in that class in increasing queue order. Since release 2.3 the engine keeps
up to three found visits and offers the crossbar the oldest one whose bank
is open (design specification, Release queues). A visit whose bank is busy
with a wheel operation, an aged operation, a waiting ring or a full update
queue can therefore be passed by the class's later visits to other banks,
and the grants of the class then leave increasing queue order. This run
measured how often that happens, and whether the order that the
specification still promises, that visits to one bank keep theirs, holds.

Traffic and build
-----------------

The directed case ``class_order`` (tb/sqs_cases_tb.sv) was run on the
sources of 9e2ed9e, whose RTL is that of the release 2.3 and 2.4 layout
(385348d), and on the RTL of release 2.2 (2d1e7a0, unchanged since the
freeze of release 2.1 at 60be1df). Each set is drawn from its seed after a
core reset:

- Sixteen queues of class 0, two in each bank, with random weight codes and
  no rate limit, each rung once and kept backlogged with 64-byte WQEs. Each
  grant is answered 10 to 40 cycles after it moved.
- 160 queues of class 1, 20 in each bank, at rate code 1 (``RATE_SLOT`` 4,
  ``RATE_INTERVAL`` 0x0100_2032, so 50 slots of 4 cycles), each rung once
  with 60 WQEs of 64 bytes. They are parked and released throughout.

The window starts once every queue of class 0 has had three grants and
holds 1,000 grants of class 0. Each grant that does not name the next of the
sixteen queues in increasing order (wrapping) after the one before counts as
out of order. Within each bank the case requires the grants of class 0 to
name the bank's two queues in turn.

Seeds 1 to 8 ran one at a time (``+seed=N``), with ``NUM_CLASSES`` 8 and
with 4. The runs with 4 classes used a scratch copy of the bench whose only
change is ``sqs #(.NUM_CLASSES(4))`` at the instance, since the bench does
not pass the parameter. The bench was built with Verilator against each RTL
in a scratch folder.

Results
-------

Grants of class 0 out of increasing queue order, in 1,000:

.. list-table::
   :header-rows: 1

   * - seed
     - release 2.2 RTL, 8 classes
     - release 2.2 RTL, 4 classes
     - 385348d RTL, 8 classes
     - 385348d RTL, 4 classes
   * - 1
     - 0
     - 0
     - 12
     - 12
   * - 2
     - 0
     - 0
     - 6
     - 6
   * - 3
     - 0
     - 0
     - 9
     - 9
   * - 4
     - 0
     - 0
     - 6
     - 6
   * - 5
     - 0
     - 0
     - 15
     - 15
   * - 6
     - 0
     - 0
     - 12
     - 12
   * - 7
     - 0
     - 0
     - 12
     - 12
   * - 8
     - 0
     - 0
     - 18
     - 18

In all 32 runs the grants within each bank kept their order, the 1,000
grants took 1,999 to 2,012 cycles while class 1 took 999 to 1,012 grants, so
the grant link carried one grant a cycle, and no queue of class 0 had more
than one grant more than another at any time in the window. The runs with 4 classes
gave the same figures as those with 8, since classes 0 and 1 share leaf
memory 0 in both. A line from the log of seed 1 on the 385348d RTL::

   [25228] class order: seed 1, 1000 grants of class 0 in 2001 cycles, 12 out of increasing queue order, largest difference in grants between two queues 1, 1001 grants of class 1 in the window

With windows of 3,000 and 15,000 grants (``+window_grants``, about 6,000 and
30,000 cycles, 8 classes), the 385348d RTL gave 9 to 33 grants out of order a
set and the same count in both windows, and the release 2.2 RTL none. Class
1 sends its last WQE (2,400 grants in all) within the first 6,000 cycles, and
no grant left the order after that, so the passes came only while the
rate-limited class kept banks busy. The largest difference between two
queues stayed at 1.

``make test`` runs seeds 1 to 4 one after another in one run, with a core
reset before each, and gives 12, 0, 9 and 6 grants out of order. Seed 2
gives 0 there against 6 alone. The core reset does not restart the APB
clock, so the configuration writes, and the doorbells behind them, likely
meet the core clock at another phase. The difference was not traced
further.

Change
------

The interface's Scheduling section now says that a visit whose bank is busy
can be passed by the class's later visits to other banks. The RTL is
unchanged. ``class_order`` runs its first four seeds in ``make test``, and an
engine that offers its youngest open visit fails it in three of them (patch
``visit_youngest_open``).

Not run
-------

- No layout or sign-off run: the change is to a document and to the
  directed bench, and ``class_order`` is not in the sign-off's second bench.
- Classes other than 0 and 1, and other weights or rate codes, were not
  run. The out-of-order counts are reported and have no bound in the
  specification or in the case.
