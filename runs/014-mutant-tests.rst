Tests for mutants 25 and 91, and a faster bench
===============================================

After the closing sign-off, two mutants that change nothing the bench could
see at the ports were still alive: 25, the test enable of the clock gate of
lane group 0 tied to 1 (24 in run ``010``, whose patch is now ``25.patch``),
and 91, ``session_end`` left out of the clear of the slot finisher. A mutants
run of commit a8532cb with four threads gave::

    PASS  mutants      2 of 2 items passed, 490 s
        note: survivor 12 (all): rtl/acquisition.v:483: u_acquisition.search_addr[8] stuck at 1 ...
        note: survivor 25 (all): rtl/clk_gate.v:9: u_bank.g_group[0].u_cg.test_enable stuck at 1 at pin SCE of u_bank.g_group[0].u_cg.u_cell
        note: survivor 91 (control): rtl/symbol_stage.v:265: u_symbol_stage.session_end stuck at 0 in 'flush || session_end' ...
        note: survivor 101 (control): rtl/capture.v:260: u_acquisition.flush stuck at 0 ...

with 28 of 30 caught in the first draw and 18 of 20 in the control draw.
Neither mutant was answered with an RTL change. 25 now has a test that kills
it, and 91 has a bench assertion and a proof that uses it.

Where the new checks run
------------------------

Both checks look inside the block, which the sign-off's design rules forbid
to the design's own bench (``bench/inside`` rejects ``dut.`` and ``bind``).
That bench also runs on the netlists, where no RTL module is left to bind
to. The checks are therefore in ``tb/cssrx_watch.sv``, which binds them into
the design, and the sign-off configuration repeats the twelve runs of
``design.json`` as an ``[[extra_bench]]`` that adds this file and defines
``CSSRX_WATCH``. With the define the bench fails unless all ten lane group
gates are watched, and, wherever the RTL hierarchy is present, unless the
slot finisher check is bound. Without it every run prints that the checks are
off, so a netlist run never passes them silently.

The sign-off's mutant runs simulate the flat netlist that Yosys writes, in
which only kit cells and macros remain instances. The clock gate check binds
to the cell ``sg13g2_slgcp_1`` and so works there as well. The finisher
check binds to ``symbol_stage`` and runs only where the hierarchy exists,
which is every coverage run of the extra bench. In the mutant runs the bench
says so in each log ("the design is flat here").

Lane group clock gates
----------------------

Every lane group gate samples its own enable (``clock_q`` at the cell's
``GATE`` pin) at the falling edge, where it is settled. A rising edge of the
gated clock after a cycle with that enable low and ``scan_en`` low is an
``$error``, which stops the run with exit status 1. On the RTL it never
fired. The workload alone saw 135,460 idle group cycles and 190,350 gated
edges.

With ``25.patch`` applied to a copy of ``rtl/`` in ``build/``, every one of
the twelve runs failed with exit status 1, eleven of them at 28 ns::

    [28000] %Error: cssrx_watch.sv:30: Assertion failed in cssrx_tb.dut.u_bank.g_group[0].u_cg.u_cell.u_gate_watch:
        gated clock rose after a cycle with its enable and scan_en low

In the sign-off's mutants check the extra bench's ``ahb`` run caught it::

    25,all,caught,cssrx_tb.test=ahb,rtl/clk_gate.v:9: u_bank.g_group[0].u_cg.test_enable stuck at 1 at pin SCE ...

Slot finisher spacing
---------------------

``cssrx_finisher_watch`` turns the argument of run ``010`` into two checks
on the RTL. Hand-overs to the slot finisher must come at least
NUM_LANES/2 = 20 cycles apart, and ``session_end`` must never meet a busy
finisher, a finisher load or a completing slot (the assertion
``session_end_alone``). Over the twelve coverage runs of the extra bench they
saw 6,734 hand-overs and 22 session ends. The closest hand-overs were exactly
20 cycles apart, in ``rate_switch`` with ``tight_order``.

Two scratch copies of the RTL in ``build/`` showed that each check fails. With
a second hand-over at hypothesis 9, the workload stopped at 111.492 us with
"hand-over 10 cycles after the last one, expected at least 20". With
``busy`` held one cycle longer after slot 3, it stopped at 230.057 us with
"session_end with busy 1, finisher_load 0, slot_complete 0". Both exited
with status 1.

Proof of mutant 91
------------------

The equivalence checker takes no assumption, and on the whole block it ended
without an answer in run ``010``, so this proof runs in SymbiYosys.
``make mutant-proofs`` (``tests/mutant_proofs.mk``) copies ``rtl/``, applies
``91.patch`` to a second copy, renames the patched module to
``symbol_stage_mutant`` and runs ``tests/cases/mutants/91.sby`` in SymbiYosys
with z3. The job builds a miter of the two copies in which every register of
both is an output, so that the induction compares whole states. Reset is low
in the first cycle and the unreset registers start at zero.
``91_finisher.sv`` is bound into the unmutated copy. It assumes
``session_end_alone`` and asserts the finisher's schedule (divider count and
flags for each step), which is proved along with the miter.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 10

   * - task
     - job
     - result
     - time
   * - ``proof``
     - miter with the assumption, k-induction, depth 20
     - PASS (base case and induction)
     - 34 s
   * - ``free``
     - the same without the assumption, bounded to 20 cycles
     - FAIL at step 18, as required
     - 18 s
   * - ``reach``
     - cover of ``session_end`` under the assumption
     - reached at step 17
     - 4 s

The counterexample of ``free`` is the case that run ``010`` described. A
hand-over comes in every cycle, and a session ends in the cycle of a finisher
load, after which the original has ``busy`` low and the mutant high. yices
gave no answer to the induction step at depth 2 within 20 minutes, where z3
proves it at depth 1 in about a second.

The proof shows that the mutated unit is equal to the original for every
input sequence under which the assertion holds. The bench checks the
assertion in every run on the RTL, but nothing proves it for the block, and
the sign-off's own prover has no such assumption, so 91 stays a survivor
there.

Bench time
----------

A profile of ``late_offset`` put 2.4% of the time in the design's sequential
logic and over half in the simulator's work for each time step, which
evaluates the triggers and the clock logic and resumes the bench processes.
The six clocks start at random phases, so nearly every edge is a step of its
own.
The transmit checker and the payload sink added a step 2 ns after each
``clk_tx`` edge and 1 ns after each ``hclk`` fall. Three changes cut the
steps without touching a check:

- the transmit checker drives ``tx_din`` at the falling edge after its check,
  and the payload sink reads the stream at the falling edge where it drives
  ``pay_ready`` (17240f4),
- ``clk_tx`` starts in phase with ``clk_adc`` and ``tck`` with ``hclk``,
  two pairs that do not meet in the block outside test mode (39cdaae),
- ``clk_core_dat``, unused in ranging, stands still with ``clk_tx`` and
  ``tck`` while the payload buffer fills (f48c031).

The random draws that follow moved with the first two changes, so the
stimulus of every run differs a little from before. Each run checks what it
checked before.

The sign-off's figure ``rtl_simulation_s`` (processor seconds of all runs,
``--only bench -j 4``) was taken for commit a8532cb and for f48c031 in turn,
three times each, on a machine loaded to about 20 by other jobs:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - run (third pair)
     - a8532cb (s)
     - f48c031 (s)
   * - ``backpressure`` then ``payload_fill``
     - 7.85
     - 6.43
   * - ``fifo_overflow``
     - 4.16
     - 3.15
   * - ``reset_hclk`` then ``fabric_reset_record``
     - 3.33
     - 2.56
   * - ``data_mode``
     - 3.01
     - 2.64
   * - ``late_offset``
     - 2.73
     - 2.08
   * - ``reset_core`` then ``core_reset_stream``
     - 2.30
     - 1.77
   * - ``wrong_order``
     - 1.97
     - 1.52
   * - ``rate_switch`` then ``tight_order``
     - 1.76
     - 1.55
   * - ``reset_adc``
     - 0.99
     - 0.77
   * - ``workload``
     - 0.61
     - 0.48
   * - ``tx_bus``, ``ahb``
     - 0.09
     - 0.07
   * - all runs, third pair
     - 28.8
     - 23.0
   * - all runs, first and second pair
     - 28.6, 28.5
     - 24.8, 23.3

On an idle machine a8532cb took 28.4 s. The sum fell by about a fifth, so
the 42 s seen on a busy machine should now come to about 34 s, under the
budget of 40 s.

Functional sign-off
-------------------

``signoff run signoff/cssrx.toml --only lock,design,bench,coverage,mutants -j 6``
on f48c031::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 70 s
        note: lines: 99.0% by the design's own bench alone, which is what binds at a release
        note: branches: 98.4% by the design's own bench alone, which is what binds at a release
    PASS  bench        20 of 20 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 452 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: survivor 12 (all): rtl/acquisition.v:483: u_acquisition.search_addr[8] stuck at 1 ...
        note: survivor 91 (control): rtl/symbol_stage.v:265: u_symbol_stage.session_end stuck at 0 ...
        note: survivor 101 (control): rtl/capture.v:260: u_acquisition.flush stuck at 0 ...
    SIGNOFF PARTIAL cssrx (not signed off): 5 passed

The first draw now catches 29 of 30 (96.7%) and the control draw 18 of 20
(90%). The bench's ``rtl_simulation_s`` in this run was 24.5 s.

The changed bench also runs on the netlists. ``--only gatesim -j 6``, on
copies of the synthesized netlist and the final DEF of the main checkout's
build, passed all twelve runs from all four starts on both::

    PASS  gatesim      24 of 24 items passed, 1089 s

Every one of those runs printed that the lane group clock gate and slot
finisher checks are off.

Open
----

* 25 is caught only by the extra bench, which does not count at a release.
  The design's own bench alone still catches 28 of 30 and 18 of 20, above
  both bars.
* 91 survives in the sign-off. Its proof rests on the finisher spacing, which
  is asserted in every run but not proved for the block. A property proof of
  the bank's result spacing would close it.
* 12 (``11.patch``, equivalent on its unit in run ``010``) and 101 (equivalent
  on its unit, commit 3e4649f) survive as before. ``11.patch`` keeps its old
  number.
* ``make mutant-equivalence`` takes every numbered patch, 25 and 91 included,
  which ended without an answer on the whole block in run ``010``.
* The top Makefile needs ``include tests/mutant_proofs.mk`` for ``make
  mutant-proofs``, and ``runs/index.rst`` a row for this record.
