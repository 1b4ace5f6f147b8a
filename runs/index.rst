Eulytite-SQS runs
=================

Each run that decided something has a record beside this table. Slack is at
SS with the constraints of the functional mode, in ps. Until the clock tree
exists, clocks are ideal and hold is only indicative.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC count
     - cell area (um2)
   * - synth-1
     - RTL of 03:57
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,330 with macros
   * - place-1
     - RTL of 04:11
     - detailed placement
     - 0 (+131.3)
     - 0
     - +10.1
     - not routed
     - not routed
     - 13,362 with macros
   * - place-2
     - a68cf50
     - detailed placement
     - 0 (+86.2)
     - 0
     - +6.2
     - 14 edges in a trial global route
     - not routed
     - 13,400 with macros

Records
-------

- synth-1: first full synthesis and the choice of ``NUM_CLASSES``.
- place-1 and place-2: first placements on the designed floorplan.
