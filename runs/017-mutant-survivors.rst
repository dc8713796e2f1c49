Mutant survivors of release 1.2, and a prover for the ECO
==========================================================

Release 1.2 caught 27 of 30 and 15 of 20 mutants with the design's own bench,
and 16 of 20 with the extra bench, against 28 and 18 in release 1.1. Its
mutants check tried no survivor for equivalence, because the sign-off's prover
could not model the sample FIFO's entries. This run finds the construct that
stops it, writes the FIFO read in a form that the prover models without a
change to the synthesized netlist (``eco/20-fifo-entries.patch``), adds a gate
check to the extra bench that kills capture's reset flag mutant, and brings
the property proof of the slot finisher mutant back. Each survivor is named
by its unit and change, since the numbers move with the RTL text.

What stops the prover
---------------------

The mutants check of release 1.2 (``signoff run signoff/cssrx.toml --only
mutants``) left two lines in its ``mutants/proofs`` folder. Yosys, mapping the
design's memories to registers before it hands the model to ABC, wrote::

    Not mapping memory \u_adc_fifo.entry_q in module \proof (write clock 1 is incompatible with other clocks).

and ABC, reading the result, stopped at the cell that was left::

    Line 481293: Cannot find the model for subcircuit $mem_v2.

The follower, which judges power-saving enables, runs the same mapping and
stopped with "the design has a cell that cannot be modelled, $mem_v2".

``rtl/adc_fifo.v`` declares the entries as an unpacked array and writes each
one in a process of its own, clocked by that entry's gate. The sign-off reads
the RTL with the SystemVerilog front end of Yosys, which takes a variable with
an unpacked dimension for a memory unless it is used as a whole somewhere, so
the array becomes one memory with 16 write ports, each on a different clock.
Yosys maps a memory to registers only when all its write ports share one
clock. Small modules of four entries read through the sign-off's own front end
and the same mapping showed which forms stay a memory:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - form of the entries
     - after mapping
   * - unpacked array, one clock for every entry
     - registers
   * - unpacked array, a gated clock per entry (release 1.2)
     - ``$mem_v2``
   * - the same, read by constant indices in a loop instead of by address
     - ``$mem_v2``
   * - the same, written by a range or in two parts, or in ``always_ff``
     - ``$mem_v2``
   * - the same, each entry read by a continuous assignment of its own
     - ``$mem_v2``
   * - the same, with the ``mem2reg`` attribute
     - ``$mem_v2`` (the front end ignores it)
   * - packed array ``[15:0][24:0]``
     - registers
   * - a register in each generate block
     - registers
   * - unpacked array, read through a copy of the whole array
     - registers

So the construct is a memory whose writes sit behind different clocks, and
any whole-array access of the variable turns it back into plain registers.
Synthesis names the registers after the form, and the layout ECO needs the
names of release 1.2. The packed array gives ``u_adc_fifo.entry_q[N]`` with
N from 0 to 399, and a register in each generate block gives
``u_adc_fifo.g_entry[E].word_q[B]``. The copy keeps ``u_adc_fifo.entry_q[E][B]``.

The FIFO entries of the ECO
---------------------------

``eco/20-fifo-entries.patch`` changes only the read of ``rtl/adc_fifo.v``::

    wire [24:0] entry_view [0:15];

    assign entry_view               = entry_q;
    assign {out_rate, out_q, out_i} = entry_view[rd_bin_q[3:0]];

The writes and the 16 entry gates are as before. Synthesis of ``rtl/`` with
this patch alone wrote a netlist that is byte for byte that of release 1.2,
and ``make equivalence-synth`` proved release 1.2's synthesized netlist equal
to ``rtl/`` with the patch (exit 0, with registers free).
``make eco-synth`` on the patched copy (both ECO patches) wrote a register
list whose source and instance columns equal those of release 1.2, 13,712
rows, with the same detail for every FIFO row ("behind the clock gate
``u_adc_fifo.g_entry[E].u_cg.u_cell``"). The 94 kit cells that the RTL places
(71 ``sg13g2_slgcp_1``, 18 ``sg13g2_nand2_2``, 5 ``sg13g2_inv_2``) have the
same instance names in both netlists, and synthesis proved each of its steps
from the design as read to the netlist.

In the mutants check of ``signoff/cssrx_eco.toml`` the prover built its model,
and the survivors were tried.

Gates that close
----------------

The watch of the extra bench (``tb/cssrx_watch.sv``) held every gate to one
rule: no gated edge after a cycle with the enable and ``scan_en`` low. It
passed with capture's ``in_reset_q`` held at 1, since that only keeps
capture's two gates open. The watch now also checks that gates close where
their registers hold:

* Every gate but the FIFO's entry gates must be seen closed (enable and
  ``scan_en`` low at a falling clock edge, every port reset released) at
  least once in each run. Their enables are made of event strobes (a sample,
  a hand-over, a load, a completing slot) that all fall while the unit waits,
  after a reset, between samples or between frames.
* An entry gate is open while the write pointer is on its entry, whether a
  sample comes or not, so entry 0 stays open through a run without samples.
  For these the rule is that at most one of the 16 is open in a cycle.

Both work from the cell's pins and its place, so they run on the flat
netlist of the mutant runs as well. On the RTL all twelve runs of the extra
bench passed, with the 55 gates of the first rule closed at least 493 cycles
in every run (the configuration shadow gate in ``ahb``).

With ``in_reset_q`` replaced by 1 in both enables of a copy of ``rtl/``
(``capture.v`` lines 87 and 88), every one of the twelve runs ended with
``BENCH FAIL``, for example ``ahb``::

    [13154.216 ns] ERROR clock gate cssrx_tb.dut.u_capture.u_cg_sample.u_cell was never closed with the port resets released
    [13154.216 ns] ERROR clock gate cssrx_tb.dut.u_capture.u_cg_symbol.u_cell was never closed with the port resets released

With the enable of entry 5 held open as well in another copy, ``workload``
stopped with exit status 1::

    [412000] %Error: cssrx_watch.sv:66: Assertion failed in cssrx_tb.dut.u_adc_fifo.g_entry[0].u_cg.u_cell.u_gate_watch: 2 entry gates of the sample FIFO are open in one cycle

In the sign-off's mutants check the extra bench's ``ahb`` run catches the
mutant in both configurations. The design's own bench is unchanged, apart
from three lines of the watch report that only the extra bench fills.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - unit, change
     - release 1.2 configuration
     - ECO configuration
   * - capture, ``in_reset_q`` held at 1
     - caught by the extra bench (gate never closed)
     - caught by the extra bench; the prover compares the gates' enable pins,
       and the follower gave no answer in its time
   * - coef_feed, bit 1 of ``write_ref`` held at 1 where no write is taken
     - survives: the reference table's byte mask changes only in cycles
       without a write, where the table ignores it
     - set aside by the sign-off's rule for a RAM's idle pins
   * - ref_write_bridge, request synchroniser's second stage without reset
     - survives: each core edge loads it with the first stage, which the
       reset clears, and after a core reset the bridge's core side stays in
       clear, which masks ``rw_valid``, until the reset handshake has taken
       several core edges, in test mode as well
     - proved equivalent
   * - symbol_stage, ``rec_start`` held at 0 in the record pointer's
       condition
     - survives: it differs only if a record starts in the last word cycle of
       the one before, and ``symbol_ready`` comes once in four slot
       completions, at least 80 cycles apart
     - proved equivalent
   * - capture, ``flush`` held at 0 in the clear of the skip request
     - survives: a skip length taken under flush is never used before the
       next request loads it (equivalent on its unit, commit 3e4649f)
     - proved equivalent
   * - mf_bank, ``done_pass`` without reset
     - survives: it is read only at ``pass_end``, five cycles after the last
       tap that loads it, and the reset clears that delay line
     - proved equivalent
   * - symbol_stage, ``session_end`` left out of the slot finisher's clear
     - survives
     - survives

The slot finisher mutant equals the original while hand-overs come at least
20 cycles apart (run ``014``). The extra bench asserts that spacing in every
run and the property proof below uses it, but the sign-off's prover has no
such assumption and no port test can reach the difference.

Property proof of the slot finisher mutant
------------------------------------------

``tests/cases/mutants/91.sby`` now reads ``rtl/clk_gate.v`` and
``91_gate_cell.sv``, a model of the kit's latch gate in which the latch takes
``GATE`` or ``SCE`` while the clock is low. After the miter is built,
``formalff -declockgate`` gives every register behind a gate the ungated
clock and the gate's latch as its enable (ten gates in each copy). Each step
of the proof is a rising edge, so the finisher facts hold the clock low
between steps and the latches are transparent there. ``make mutant-proofs``
on ``rtl/``:

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 10

   * - task
     - job
     - result
     - time
   * - ``proof``
     - miter with the spacing, k-induction, depth 20
     - PASS (induction at step 19)
     - 58 s
   * - ``free``
     - without the spacing, bounded
     - FAIL at step 18, as required
     - 62 s
   * - ``reach``
     - cover of ``session_end``
     - reached at step 17
     - 19 s

The same steps as in run ``014``. A first attempt with the clock free
(``multiclock on``, depth 40) had not passed step 15 of the base case after
four minutes and was stopped. ``eco/10-payload-last.patch`` changes the
payload writer of ``symbol_stage.v`` and not the lines of the mutant; the
proof on the patched copy (``build/eco/rtl``) gave PASS, FAIL and PASS in 73,
64 and 26 s.

Mutant figures
--------------

::

    signoff run signoff/cssrx.toml --only mutants -j 4 --out build/signoff/mut12
    make eco-source
    signoff run signoff/cssrx_eco.toml --only mutants -j 4 --out build/signoff/mut13

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - configuration
     - first draw
     - control draw
   * - release 1.2, ``cssrx.toml``
     - 28 of 30 (27 by the design's own bench)
     - 16 of 20 (15)
   * - ECO, ``cssrx_eco.toml``
     - 30 of 30 (29), one proved equivalent and one set aside
     - 19 of 20 (18), three proved equivalent

The runs took 488 s and 685 s. Both passed their items (``PASS mutants 2
of 2``), and the first printed, as in release 1.2::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model; see .../mutants/proofs/proof_model.log
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

In both configurations capture's ``in_reset_q`` mutant was caught by the
extra bench's ``ahb`` run. In the ECO configuration the same run also caught
a control mutant that holds ``store & ~skipping_q`` at 1 in capture's symbol
gate enable. The draw follows the RTL's text, and the ECO patches moved no
survivor of release 1.2 out of it.

The release 1.2 configuration misses 18 of 20, since its prover still stops
at the FIFO. Its four control survivors stand in ``signoff/pending``. The
rows of the three that the prover settles on the ECO copy begin with
``tool:``. With 28 of 30 the first draw meets its aim, so its two survivors
have no row. The ECO configuration meets both aims, with the slot finisher
mutant as its one survivor. The design bench's ``rtl_simulation_s`` was
38.0 s after the change (``--only design,bench -j 4``).

Open
----

* The slot finisher mutant survives in both configurations. A proof of the
  bank's result spacing for the whole block would settle it.
* The release 1.2 configuration proves no survivor equivalent, since its
  ``rtl/`` keeps the FIFO read that the prover cannot model.
