Second whole sign-off run
=========================

``make signoff`` (``signoff run signoff/cssrx.toml --record``) ran on the
layout of the flow at commit 53ecf93 (frozen RTL 1d2d2fd), with the shift
removal repaired in the flow constraints and every scan chain ending on a
reset flop. Every check of the design passed; the run still printed FAIL,
because the two pending rows of the first run now had nothing under them::

    PASS  slack        81 of 81 items passed
    PASS  gatesim      24 of 25 items passed
            fail pending/final/*: nothing fails under the pending row cssrx:gatesim:final/*: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row cssrx:record: remove the row
    SIGNOFF FAIL cssrx (not signed off): 28 passed; failed: gatesim, record

Both rows are removed. The figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ranging
     - +0.333
     - +1.839
     - +2.434
     - +0.207
     - +0.187
     - +0.108
   * - data
     - +4.042
     - +5.221
     - +5.910
     - +0.207
     - +0.187
     - +0.108
   * - shift
     - +0.938
     - +1.671
     - +2.051
     - +0.135
     - +0.067
     - +0.032

Cell area 1.847 mm2 and 1.523 mm2 of SRAM on a 5.906 mm2 core (57.1%),
power 124.4 mW, static drop 0.109%, wire 7.05 m, 0 router violations, DRC and
LVS clean, mutants 27 of 30 and 19 of 20.

Own scripts on the same layout: ``make clock-report``: clk_core 2.63 ns of
insertion in ranging and 2.71 ns in data mode, skew 0.44 ns; clk_adc 1.20 ns
and 0.02 ns. ``make sram-paths``: tightest read path +0.333 ns. ``make
scan-shift``: every chain flushed (1661 and 1662 flops). ``make xcheck``: no
unknown control output or ``scan_out`` after each reset. ``make
switchover``: 200 mode changes, 7 core resets, 322,250 samples, 1,056 of
1,056 records and 256 of 256 payload words equal to the model, no clk_core
phase under 3.8 ns. ``make duty-report`` misses: 31.7 ps from clk_core_dat
at the slow corner against 30 ps (clk_core_rng at most 5.4 ps). On the
first run's layout the same side had 7.7 ps; repair now sized the cells of
its NAND pairs unequally. Holding the cells at their RTL size slowed the
clock roots (``005``), so the next run sizes each pair together.
