Mutant equivalence
==================

The second whole sign-off run (``006``) left four mutants alive. Three of
them were thought to change nothing at the ports: 11, 24 and 91. Each is
reproduced as a patch of the frozen RTL (commit 1d2d2fd) in
``tests/cases/mutants`` and proved against the frozen RTL with ``make
mutant-equivalence``. The mutated copy of the unit named in the patch is
synthesized and proved against the word-level reference of the unmodified
RTL. Every proof starts from a reset held low for two ticks, holds
``scan_en`` and ``test_mode`` low, lists every clock of the unit and takes
``scan_out`` off both sides at the block level. A unit that is proved equal
for every input sequence after its reset is equal inside the block as well,
so a unit proof settles the block's ports. A unit that differs only says
that the block has to be proved instead. Only exit 0 counts as a proof.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 30 10

   * - mutant
     - change
     - unit
     - result
     - time
   * - 11
     - ``search_addr[8]`` set to 1 while ``search_read`` is low in
       ``ST_SEARCH`` (``acquisition.v:483``)
     - acquisition
     - **equivalent**, exit 0, 158 outputs
     - 7 s
   * - 24
     - test enable of the clock gate of lane group 0 tied to 1
       (``clk_gate.v:9``)
     - mf_bank
     - not equivalent, exit 1, ``res_re[8]``
     - 39 s
   * -
     -
     - cssrx
     - no answer, exit 2
     - 1284 s
   * - 91
     - ``session_end`` left out of the clear of ``busy``, ``step`` and
       ``slot_complete`` (``symbol_stage.v:264``)
     - symbol_stage
     - not equivalent, exit 1, ``rec_wr_data[0]``
     - 496 s
   * -
     -
     - cssrx
     - no answer, exit 2
     - 1533 s
   * - ``irq_enable_read``
     - bit 0 of IRQ_ENABLE reads back inverted (failing case)
     - ahb_regs
     - not equivalent, exit 1, ``hrdata[0]``
     - 2 s
   * -
     -
     - cssrx
     - not equivalent, exit 1, ``hrdata[0]``
     - 590 s

Mutant 11 is settled. Mutants 24 and 91 are not: the unit proofs find
differences that the block cannot produce, as explained below, and the proof
of the whole block ends without an answer. Both stay survivors.

Mutant 11
---------

``search_addr`` leaves the unit only through ``acc_rd_addr`` while
``search_read`` is high, and ``search_read`` rises only in ``ST_DRAIN``, in
the same cycle that clears ``search_addr``. ``read_offset`` copies
``search_addr`` every cycle, but its valid bit follows ``search_read``, so a
wrong offset never reaches ``best_offset``. The checker proves the unit
equal, with registers free to differ in encoding, from a reset of two ticks.

The first attempt took the whole block without naming a reset and gave no
answer after 832 s. The checker found no relation between the registers and
asked for the reset, which is why the resets are named and units are used.

Mutant 24
---------

With its test enable high, the gate of group 0 passes every clock edge, and
the lane registers behind it have no data enable. Lanes 0 to 3 therefore keep
shifting and accumulating while the bank is idle. The bank loads ``res_re``
and ``res_im`` from the bottom lane in every cycle, so the unit's ports differ
while ``res_valid`` is low. The counterexample shows exactly this, three
cycles after reset with ``res_valid`` low throughout.

The block reads these two buses only with a valid result. Acquisition takes
them under ``take``, which contains ``res_valid``, and the symbol stage uses
its copies and their magnitude only under ``t3_valid``. The lane state of
group 0 is overwritten once the clock resumes, before any result leaves. The
sample and preload chains of lanes 0 to 3 refill from lane 4 within four
cycles, the accumulators restart on ``first``, the result registers load on
``result_load``, and no result is captured until ``pass_end``. So we expect
the block's ports to be unchanged. This argument comes from reading the RTL.
The proof of the whole block gave no answer, because its search for a
relation between the registers ran out of time at 1283 s.

No test can be derived without a counterexample at the block, and by the
argument above there is none.

Mutant 91
---------

The slot finisher no longer clears ``busy``, ``step`` and ``slot_complete``
when a session ends. By the RTL, the unit differs when ``session_end``
meets a busy finisher or a finisher load, which free inputs can arrange.
The checker found a difference at ``rec_wr_data[0]`` after 951 frames. The
internal values in its trace do not follow one another cycle by cycle, so we
could not read the sequence of events from it. A first run with the reset
held for one tick ended the same way (exit 1, ``rec_wr_data[17]``, 546 s).

By the RTL, that meeting cannot happen inside the block. A load at cycle T starts the
divider at T+3, ``divide_done`` follows at T+10 and ``slot_complete`` at T+11,
when ``busy`` falls. ``symbol_ready`` and thus ``session_end`` come at T+12.
At that point ``busy`` is low and ``slot_complete`` is low, so the only
difference left is a new load at T+12. That load needs a hand-over at T+11,
12 cycles after the one that started the slot. The bank delivers one result
per cycle and a slot has 20 hypotheses, so hand-overs are at least
NUM_LANES/2 = 20 cycles apart. The parabola step relies on the same
spacing. This too is an argument from the RTL and not a proof. The proof of
the whole block gave no answer. It found no relation between the registers
and named ``u_symbol_stage.busy`` and ``u_symbol_stage.step`` as suspects,
the registers of the change.

No test at the ports can reach the difference if the spacing holds.

Failing case
------------

``irq_enable_read.patch`` inverts bit 0 of the IRQ_ENABLE read-back. It was
found not equivalent at ``hrdata[0]`` with a six-frame trace, both on its
unit and on the whole block. The block proof compared 165 outputs and 3,334
SRAM pins. So the check does fail on a real change, and the block-level job
can end in a difference and not only without an answer.

Commands
--------

All runs used two threads. The patch names the unit that ``make
mutant-equivalence`` proves. The unit runs of 24 and 91 override it::

    make mutant-equivalence MUTANTS="11 irq_enable_read 91 24"
    make mutant-equivalence MUTANTS=24 MUTANT_DIR=build/cssrx/mutants/units \
        MUTANT_UNIT="mf_bank, clocks clk, resets rst_n, held low scan_en"
    make mutant-equivalence MUTANTS=91 MUTANT_DIR=build/cssrx/mutants/units \
        MUTANT_UNIT="symbol_stage, clocks clk, resets rst_n"
    make mutant-equivalence MUTANTS=irq_enable_read MUTANT_DIR=build/cssrx/mutants/block \
        MUTANT_WALL_S=900 MUTANT_UNIT="cssrx, clocks clk_core_rng clk_core_dat clk_adc hclk \
        clk_tx tck, resets rst_core_n rst_adc_n hresetn rst_tx_n, held low scan_en test_mode"

Each run leaves its job, log and trace in ``build/cssrx/mutants/NAME/proof``.
The checker's verdict lines of these runs are kept in
``tools/mutant_equivalence.log``.
The target fails while 24 and 91 stay undecided.

Open
----

* Mutants 24 and 91 need a proof that can use the behaviour of the bank. This
  could be a unit of bank and symbol stage together, a longer budget, or a
  property proof of the result spacing combined with a unit proof under that
  assumption.
* Mutant 16 is not part of this run.
