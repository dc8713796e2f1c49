Duty-cycle error of the data-mode clock input
=============================================

``make duty-report`` on the layout of ``006`` gave 31.7 ps of duty-cycle
error from ``clk_core_dat`` to the glitch-free mux output at the slow corner,
against 30 ps. The ``clk_core_rng`` side had 5.4 ps at most.

Cause
-----

The six NAND2 cells of the clk_core path were all ``sg13g2_nand2_2`` at
every stage of that layout, so unequal sizing by repair was not the cause.
The imbalance was in the loads. The output of the data-side test mux
(``u_tmux_dat.u_nand_out``) also clocks the enable flops of that input, and
the tree builder put an ``sg13g2_buf_16`` at the root of their tree. Its
16 fF input, next to the 5 fF of the glitch-free mux NAND, slowed the falling
output of the second NAND much more than its rising output, while the first
NAND of the pair drives a single 5 fF input. Arrivals at the slow corner,
rising edge against falling edge::

    u_tmux_dat.u_nand_out  A->Y  rise 0.1032 ns  fall 0.1402 ns  (slew 0.100 / 0.142 ns)
    u_tmux_rng.u_nand_out  A->Y  rise 0.0625 ns  fall 0.0812 ns  (slew 0.051 / 0.069 ns)
    clkbuf_0__000807_ sg13g2_buf_16   clkbuf_0__000808_ sg13g2_buf_2

That one stage gave 37 ps of the error on the data side, against 19 ps on the
ranging side. Trying the root at ``sg13g2_buf_2`` and ``sg13g2_buf_1`` on
the same layout gave 12.1 and 11.6 ps.

Fix
---

``flow/clock_mux_sizing.tcl`` runs after placement repair, after the repair
that follows the clock tree and after the routing repair. It gives every
NAND of a test mux and of the glitch-free mux the largest master that repair
chose for any of them, and it sets every load on the two core test mux
outputs, other than the glitch-free mux NAND, to the weakest master of its
kind. It stops with an error if any of the 18 mux NAND cells is missing. On
the routed block, resized cells are legalized and their nets routed again
incrementally.

On this layout the placement hook changed nothing. After the tree it set
both enable-tree roots to ``sg13g2_buf_1`` and the two ``sg13g2_nand2_1``
cells of the hclk and tx test muxes (``u_tmux_hclk.u_nand_clk``,
``u_tmux_tx.u_nand_tck``) to ``sg13g2_nand2_2``. The routing hook found
nothing to change. The incremental reroute was exercised on the layout of
``006``, where it rerouted 7 nets with 0 router violations and gave 10.2 ps.

Results
-------

The layout was rebuilt from the same netlist with the flow of commit 8d199b4
(``make final``, 4 threads). Duty-cycle error in ps (``make duty-report``, flow parasitics, limit
30 ps at every corner):

.. list-table::
   :header-rows: 1

   * - input
     - corner
     - ``006``
     - ``008``
   * - clk_core_rng
     - slow
     - +5.4
     - +4.3
   * - clk_core_rng
     - typical
     - +4.1
     - +3.5
   * - clk_core_rng
     - fast
     - +2.5
     - +2.0
   * - clk_core_dat
     - slow
     - **+31.7**
     - +7.7
   * - clk_core_dat
     - typical
     - +17.9
     - +4.5
   * - clk_core_dat
     - fast
     - +12.1
     - +2.8

The shortest clk_core phase in ranging mode is now 3.8417 ns (3.8406 ns
before). ``make clock-report`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``006``
     - ``008``
   * - clk_core insertion, ranging
     - 3.0 ns
     - 2.63 ns
     - 2.624 ns
   * - clk_core insertion, data
     - 3.0 ns
     - 2.71 ns
     - 2.649 ns
   * - clk_core skew
     - 0.6 ns
     - 0.44 ns
     - 0.441 ns
   * - clk_adc insertion
     - 2.7 ns
     - 1.20 ns
     - 1.201 ns
   * - clk_adc skew
     - 0.5 ns
     - 0.02 ns
     - 0.031 ns

``signoff run signoff/cssrx.toml --only slack -D build=build/cssrx -j 4``
passed 81 of 81 items::

    PASS  slack        81 of 81 items passed, 559 s
    figures: period_ns=7.692 setup_slack_ns=0.34856 hold_slack_ns=0.022923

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
     - +0.349
     - +1.848
     - +2.440
     - +0.229
     - +0.187
     - +0.108
   * - data
     - +4.093
     - +5.256
     - +5.935
     - +0.229
     - +0.187
     - +0.108
   * - shift
     - +0.841
     - +1.612
     - +2.012
     - +0.116
     - +0.058
     - +0.023

Detailed routing ended with 0 violations. Cells take 1.846 mm2 next to
1.523 mm2 of SRAM.

Other checks
------------

The repairs after the tree made other choices than in ``006`` (492 cells of
another size, 218 cells added and 248 gone, buffers and antenna diodes among
them), so the routed netlist was checked again. ``make equivalence``:
EQUIVALENT (exit 0). ``signoff run --only
macros,grid,routing,clocks,electrical`` passed the macros, grid, clocks and
electrical groups, and the routing check was stopped by the machine running
out of memory at 4 jobs::

    ERROR routing      5 of 6 items passed, 741 s
            error rules: openroad exited with -9

Run again alone at 1 job, it passed::

    PASS  routing      6 of 6 items passed, 1185 s

On the netlist written from the final DEF, ``make scan-shift`` flushed every
chain (1661 and 1662 flops) and ``make xcheck`` found no unknown control
output after each reset. ``make switchover`` passed with 200 mode changes,
7 core resets, 322,250 samples, 1,056 of 1,056 records and 256 of 256 payload
words equal to the model, and no clk_core phase under 3.8 ns.

No whole sign-off run was made, so the layout checks (DRC, LVS, antennas,
IR drop) and the gate-level simulations of the sign-off command are not
rerun on this layout.
