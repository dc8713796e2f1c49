First whole sign-off run
========================

``signoff run signoff/cssrx.toml`` ran on the layout built by ``make synth
final`` from the frozen RTL (commit 1d2d2fd) with the flow of commit d8b8db7,
in about 42 minutes at 8 cores. 27 checks passed; gatesim, slack and record failed::

    PASS  size         note: the design has 99373 of the 200000 cells planned
    PASS  bench, coverage, mutants, equiv, structure, crossings, placement, macros, grid,
          routing (0 router violations), antenna, power (122.6 mW), ir (0.057%),
          drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained,
          exceptions, goals (bench_slot_cycles 160)
    FAIL  slack  removal/shift/typ_1p20V_25C: -0.024052 ns, rst_core_n to u_clocks.u_rst_core.stage1_q/RESET_B
                 removal/shift/fast_1p32V_m40C: -0.041425 ns, rst_core_n to u_clocks.u_rst_core.stage2_q/RESET_B
    FAIL  gatesim  final/test=*: ERROR scan_out is 6a in functional mode (all 12 runs, all four starts)
    ERROR record   runs/signoff.csv has no row for cssrx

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
     - +0.332
     - +2.017
     - +2.552
     - +0.310
     - +0.187
     - +0.108
   * - data
     - +4.281
     - +5.377
     - +6.016
     - +0.310
     - +0.187
     - +0.108
   * - shift
     - +0.744
     - +1.559
     - +1.987
     - +0.005
     - -0.024
     - -0.041

Other figures: die 2790.24 x 2154.60 um (6.01 mm2), core 5.906 mm2, cell area
1.843 mm2 (no taps on this kit) and 1.523 mm2 of SRAM, utilization 57.0%,
wire 7.13 m, clock latency 2.75 ns and skew 0.30 ns by the command's own
measure.

Slack. In scan shift the tester drives the resets against tck, and the reset
port's short path into the core synchronizer, clocked through about 2.4 ns of
tree, missed removal. The flow's merged constraints cut hold from the resets,
so repair never saw it. The flow constraints now give the resets their early
arrival against tck; on a layout rebuilt with that change (commit 53ecf93) the slack check passes all 81 items, worst hold +0.101 ns in shift at
the fast corner and worst setup +0.319 ns in ranging at the slow corner.

Gate simulation. Every run stopped at 374 ns because the bench required
``scan_out`` to read 0 in functional mode, which the RTL's tie-off gives but
the specification does not state; on the stitched netlist it shows the last
flop of each chain. The bench now requires only that it is known after
reset, and the stitch ends every chain on a reset flop. Not yet rerun on a
routed netlist.

Record. The run was made without ``--record``; ``make signoff`` now records.

Own scripts on the same layout: ``make clock-report`` gives clk_core 2.54 ns
of insertion and 0.44 ns of skew in ranging (2.62 ns in data mode), clk_adc
1.22 ns and 0.06 ns; the SRAM clock pins arrive 0.23 to 0.36 ns ahead of the
flops around them. ``make duty-report`` gives at most 9.1 ps of duty-cycle
error, the shortest clk_core phase 3.837 ns. ``make sram-paths``: the
tightest read path has +0.324 ns. ``make switchover`` on the routed netlist:
200 mode changes, 7 core resets, 322,250 samples, 1,056 of 1,056 records
equal to the model, no clk_core phase under 3.8 ns. ``make scan-shift`` and
``make xcheck`` failed on this layout (the trace stopped at repair inverters;
``scan_out`` unknown after reset); both pass on a layout rebuilt with the
fixes of commit c0bfc6e (chains of 1661 and 1662 flops, no unknown
``scan_out``).
