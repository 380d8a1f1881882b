Runs
====

One row for each run that decided something. Slacks are at SS with placement parasitics and ideal
clocks unless the record says otherwise. Overflow, DRC and hold after the clock tree need routing,
which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - lane-place-01
     - lane, 10 mult., early RTL
     - detailed placement
     - -185.9
     - -140,510
     - before the tree
     - not routed
     - not run
     - 12,178
     - 99,814
   * - lane-pdn-01
     - lane, trial netlist
     - power grid
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - lane-ci-01, lane-ci-02
     - lane, CI variant
     - global placement
     - not timed
     - not timed
     - \-
     - not routed
     - not run
     - see record
     - 83,648 (synth.)
   * - lane-place-02
     - lane, 10 mult.
     - detailed placement
     - +1.8
     - 0
     - before the tree
     - not routed
     - not run
     - 12,373.9
     - 93,869
   * - lane-place-03
     - lane, 8 mult.
     - detailed placement
     - +0.5
     - 0
     - before the tree
     - not routed
     - not run
     - 10,706.2
     - 81,260
   * - top-place-01
     - top, trial lane views
     - detailed placement
     - -33.9
     - -33.9
     - before the tree
     - not routed
     - not run
     - see record
     - see record
   * - top-early-01
     - top
     - synthesis, early sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-place-02
     - top, lane views of lane-place-03
     - detailed placement
     - -44.8
     - -44.8
     - before the tree
     - not routed
     - not run
     - see record
     - see record
