bench-rate-1: fully rate-limited traffic
========================================

The bench's workload run measures the case of the design review's row S5:
400 queues, all rate limited, one grant each 80 slots of 4 cycles, so that
the configured rates add up to 1.25 grants a cycle.

With the first wheel the figure was 254 grants per 1,000 cycles. A probe in
the wheel, the crossbar, the engines and the ready maps showed the walks
setting the rate: each walk step took 6.0 cycles, a fixed 5-cycle loop from
the walker through the bank and back plus about one cycle of waiting, and a
walker could not take its next slot until the tail's result had returned.
Wheel operations waited 0.64 cycles on average at a bank.

The fix lets a walker send each unpark in the cycle the previous one returns
its next queue, frees a walker once it has sent the tail's unpark, and lets
wheel operations win a bank ahead of engine visits. Walkers were then idle
60% of the time, with steps of 3.5 cycles.

.. list-table::
   :header-rows: 1

   * - bench
     - classes
     - grants per 1,000 cycles
   * - before the fix, bench of 13ec7a9
     - 0 and 1
     - 254
   * - after the fix (e8bbadd)
     - 0 and 1
     - 424
   * - after the fix, bench of 99b1230
     - 0 and 2
     - 533

After the fix, leaf memory 0 wrote 0.95 times a cycle with 3.7 bank updates
waiting on average, when classes 0 and 1 shared it: every rate-limited grant
costs a clear when its queue parks and a set when it is released. With
classes 0 and 2 in different leaf memories the figure rose to 533, below the
900 that two leaf write ports would allow; that remaining limit has not been
found. The other workload figures did not move (1,000, 500 and 10 cycles).
