Switchover with routed delays
=============================

The switchover test had only run without delays, and the delay part was left
to the static duty-cycle report. This run answers whether the simulator can
take the routed delays, and measures the clk_core phases with them at the
slow and the fast corner.

The netlist is the routed netlist of the second whole sign-off run (``006``),
and the parasitics are the ones that run extracted. ``make switchover-sdf``
wrote one SDF a corner with OpenSTA (``tests/switchover/write_sdf.tcl``): the
kit's cell Liberty at 1.08 V 125 C or 1.32 V -40 C, the SRAM Liberty at
1.08 V 125 C or 1.32 V -55 C, the netlist, the corner's SPEF, then
``write_sdf``. The 355 drivers without parasitics are unconnected SRAM data
outputs and the input ports ``haddr[1:0]`` and ``htrans[0]``, which have no
wire.

The simulator takes the SDF
---------------------------

The kit's cell models have specify blocks with zero path delays and timing
checks, and the simulator replaced them with the SDF's values. On the whole
routed netlist at the slow corner::

    DELAYS max values of .../cssrx_slow.sdf on switchover_tb.dut: cells 114890/114890 matched,
    0 not found; cell paths 475994 of 475994; wires 296936 of 297109, 0 unresolved; timing
    checks 227168 of 239992; instances fully annotated 114878 of 114889; parse errors 0

The timing checks that were not applied are the 12,824 low-phase width checks
of flop clocks, which the cell models do not have. The SDF's values keep 1 ps
resolution in the run, although the cell models declare 10 ps. Since this
simulator took the delays, Icarus Verilog and Verilator were not tried.

The whole netlist with delays is too slow for the full run. The wrong-order
run (159 us of operation) took 375 s on one core with the slow SDF, against
47 s without delays on the same netlist. At that pace the 7.02 ms of the full
run would take at least four and a half hours a corner, and the full run is
busier than the wrong-order run (without delays it simulates a third as many
microseconds a second). We therefore ran the mode changes on the clock path
with delays, and the full run with samples, records and payload stays without
delays.

What was simulated
------------------

``make switchover-clock-path`` cut the clk_core path out of the routed
netlist, 2443 cells with their own names and their own SDF entries:

* 95 cells ahead of the tree: the test muxes of both core inputs, the
  glitch-free mux with its output stage, its four enable flops and their
  select logic from ``mode_data``, and the 77 buffers and inverters between
  them and the ports ``clk_core_rng``, ``clk_core_dat``, ``tck``,
  ``test_mode`` and ``mode_data``,
* all 2304 buffers, inverters and clock gates of the clk_core tree, with the
  10 gates enabled,
* the cells of the observed leaves: 62 of the 12,080 leaf pins, which are the
  19 SRAM clock pins and 10 clock gates on the tree and 33 flops from the
  shallowest to the deepest branch. The other inputs of the 11 SRAMs and 33
  flops are held constant (469 pins in all, with the gates' enables).

The bench made 1000 mode changes at each corner (seed 1), five times the full
run, by its rules: before every change each core input slips by up to one
period at random, ``mode_data`` moves 0 to 15.4 ns later, and it stays 1 to
3 us. In the last 500 ns before each change the mux output had to run at the
selected input's rate, which all 1001 checks at each corner did. The slow
corner used the SDF's max values and the fast corner its min values.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slow, max
     - fast, min
     - no delays (full run)
   * - mode changes
     - 1000
     - 1000
     - 200
   * - shortest high / low phase at the mux output (ns)
     - 3.850 / 3.842
     - 3.849 / 3.843
     - 3.846 / 3.846
   * - shortest high phase at a leaf (ns)
     - 3.809
     - 3.850
     - 3.846
   * - shortest low phase at a leaf (ns)
     - **3.757**
     - 3.801
     - 3.846
   * - leaves with a phase under 3.8 ns
     - **13 of 62**
     - 0
     - 0
   * - longest low phase, in a hand-over (ns)
     - 54.5
     - 52.9
     - 48.0
   * - unknown clk_core
     - 0
     - 0
     - 0
   * - timing check violations
     - 22, at the mux's two synchronizer flops
     - 7, at the same flops
     - not checked
   * - run time on one core
     - 154 s
     - 129 s
     - 1129 s

The hand-over never shortened a phase. The shortest phases at each point are
the steady ones of ranging mode, and the longest low phase is the hand-over
gap. At the mux output the error is 4 ps at both corners, within the 5.4 ps
that the static duty-cycle report gives for the ranging side.

At the slow corner the tree itself shortens the low phase. At the leaf
``u_derotator.yq_sin_low_3[16]`` the low phase is 3.757 ns, and OpenSTA's
``report_arrival`` on the same netlist and SPEF gives the fall 92 ps later than
the rise there (3.754 ns), against 3 ps at the mux output::

    u_clocks.u_core_mux.u_nand_out/Y             (clk_core_rng ^) r 0.5115   (clk_core_rng v) f 4.3609
    u_derotator.yq_sin_low_3[16]$_DFF_PP0_/CLK   (clk_core_rng ^) r 2.5724   (clk_core_rng v) f 6.5107

The 13 leaves under 3.8 ns include the clock pins of ``acc_ref2``,
``acc_ref3``, ``ref_table``, ``sb_pong_even`` and ``sb_pong_odd``. The plan
leaves 46 ps between 3.846 ns and 3.8 ns, of which the mux may take 30 ps, so
the tree's 92 ps misses the switchover limit at the slow corner. At the fast
corner the shortest leaf phase is 3.801 ns. A third run by hand with an SDF of
the typical corner (1.20 V 25 C, max values) gave 3.846 ns at the mux output
and 3.772 ns at the same leaf, with 14 of the 62 leaves under 3.8 ns, so the
shortfall is not confined to the slow corner.

The wrong-order run of the whole netlist with the slow SDF shows the same
leaf figures at the same flops (3.757 ns low, 3.809 ns high), so the clock
path behaves as it does in the whole netlist. That run raised
STATUS.OVERRUN as it must, and failed only on the leaf phases.

What was not simulated
----------------------

* Samples, records and payload words with delays. They were compared only in
  the full run without delays, on the synthesized netlist with the present
  bench: 200 mode changes, 7 core resets, 322,250 samples with CAP_COUNT and
  CAP_CRC equal to the bench and the model, and all 1,056 records and 256
  payload words equal to the model.
* Core resets with delays. The clock path has no reset, and the glitch-free
  mux has none either.
* The other 12,018 leaves, and the clock gates' own enables.
* The data-mode side at 65 MHz, whose phases are 7.69 ns.

The timing check violations of the whole-netlist run are start-up events in
the first 10 ns, synchronizer first stages, SCD pins of flops behind a lockup
latch (the cell models check SCD even with SCE low), four setup checks on the
derotator's first stage, whose inputs come from the front-end FIFO's entries
written on ``clk_adc``, and three recovery checks at the release of
``hresetn``, which the bench drives 1 ns after the ``hclk`` edge.
