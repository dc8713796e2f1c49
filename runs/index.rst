Runs
====

One row per run that decided something. Slack figures are in ns at the slow
corner in ranging mode; hold at the fast corner once clocks are built. The
record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 8 12 12

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - commit
   * - ``001-trial-synthesis``
     - synthesis
     - (estimate +0.25)
     -
     -
     -
     -
     - 1.531
     - d90371d
   * - ``002-placement``
     - placement
     - +0.224
     - 0
     - -0.602 (ideal clocks)
     - 31% of the die over capacity (trial global route)
     -
     - 1.822
     - bbc5a1b
   * - ``003-switchover-synth``
     - synthesized netlist
     -
     -
     -
     -
     -
     -
     - c026afb
