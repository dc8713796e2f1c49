Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL, at the slow corner with registers
kept, was run at several lane counts to set ``NUM_LANES``. The figure held to
the plan's 100,000 is the synthesized cell count without buffers and ties
(``logic_cells``).

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - logic cells
     - all cells
     - registers
     - cell area (mm2)
   * - 12
     - 48,945
     - 51,414
     - 8,012
     - 0.795
   * - 32
     - 84,657
     - 88,863
     - 11,897
     - 1.307
   * - 40
     - 96,589
     - 104,978
     - 13,451
     - 1.531

At 32 lanes the design came out 15% under the plan's estimate, mostly because
the symbol stage, acquisition and the fabric side are smaller than budgeted.
40 lanes, the top of the accepted range, comes nearest 100,000, so
``NUM_LANES`` is 40 (20 timing hypotheses, five window positions per ranging
slot and three per data slot). The model's cases were regenerated for 40
lanes. The macros add 1.523 mm2.

The run was made on the RTL of commit d90371d with ``make synth`` and
``NUM_LANES`` set on the command line.
