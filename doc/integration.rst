Integration notes
=================

``cssrx`` is a hard block of 2684.16 x 2063.88 um with five functional
clocks, a scan clock, four resets and one supply. This page lists what the chip
around it must provide and what the hand-off views contain. Ports and
registers are described in the interface specification (Curlew-CSSRX
interface). Figures come from the release 1.8 layout (run ``022``) unless
another run is named. The block keeps the outline, pins and pin order of
release 1.1, which the sign-off's frozen check holds, and its LEF abstract
differs from those of releases 1.1 to 1.6 only in the per-pin antenna figures
(runs ``016`` to ``022``), so the chip takes it without a change to its
floorplan or its supply connections.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - clock
     - ranging
     - data
     - notes
   * - ``clk_core_rng``
     - 130 MHz
     - 130 MHz
     - must run whenever ``mode_data`` is low or changing
   * - ``clk_core_dat``
     - 65 MHz
     - 65 MHz
     - must run whenever ``mode_data`` is high or changing
   * - ``clk_adc``
     - 64 MHz
     - 32 MHz
     - from the front end, with the samples
   * - ``hclk``
     - 50 MHz
     - 50 MHz
     - fabric clock
   * - ``clk_tx``
     - 64 MHz
     - 64 MHz
     - transmitter clock, used only by the pass-through pipeline
   * - ``tck``
     - stopped
     - stopped
     - 25 MHz scan shift clock; with ``test_mode`` high it drives every root

All clocks are asynchronous to each other. ``clk_core`` is made inside the
block by a glitch-free mux of the two core inputs. The mux has no reset: it
settles from any state within three cycles of each input once ``mode_data``
is steady, so both inputs must run for a few cycles after power-up before a
core reset is released.

Changing rate
-------------

The front end samples the same air signal in both modes; the rate bit
``adc_rate`` travels with each sample, so symbol timing survives a change in
mid-symbol. The core still needs at least 1.67 cycles per sample, so the two
clocks must change in this order:

#. Into data mode: switch the front end to 32 MHz (``clk_adc`` and
   ``adc_rate``), then raise ``mode_data`` no sooner than 16 us later. The
   symbol in flight is still a ranging symbol and needs 640 bank cycles,
   which only the 130 MHz clock gives in time.
#. Into ranging mode: lower ``mode_data``, wait until ``STATUS.CORE_RATE``
   reads 0, then switch the front end to 64 MHz.

While the mux hands over, ``clk_core`` stops for up to three cycles of each
input; the 16-entry FIFO absorbs the gap. A wrong order sets
``STATUS.OVERRUN``.

Resets
------

``rst_adc_n``, ``rst_core_n``, ``hresetn`` and ``rst_tx_n`` are independent
and may be asserted at any time. ``rst_adc_n``, ``rst_core_n`` and
``rst_tx_n`` are synchronized inside the block to their own clocks, which
must run for two cycles after the release. ``hresetn`` must be released in
step with ``hclk``, as AMBA requires; it is timed like the other fabric
inputs (10 ns from the clock), so that a transfer in the first cycle after
the release is served. A reset of one
domain leaves the others running; the interface specification gives the
outcome of each, and a payload frame cut by a reset always ends with
``pay_last`` and sets IRQ_STATUS.PAY_CUT.

Release 1.3 changes what software sees of a frame whose last word meets a full
payload buffer. Release 1.2 dropped that word and the frame ran on into the
next one without ``pay_last``. Release 1.3 closes it with a word of zero with
``pay_last`` and sets IRQ_STATUS.PAY_CUT when that word is taken, as for a
frame that ended early, so the chip's software must treat PAY_CUT and the zero
word the same way in both cases. PAY_DROPS counts as before.

Release 1.5 changes when a FRAME_CFG write takes effect. Earlier releases
applied SFD_PATTERN, SFD_WAIT and PAYLOAD_WORDS when a frame's tracking
began, so a write while the frame was being acquired could cut it short.
Release 1.5 takes them with ACQ_THRESHOLD and ACQ_ROUNDS when an acquisition
starts, so software may rewrite FRAME_CFG at any time and the new values
apply from the next acquisition.

Outline and pins
----------------

The die is 2684.16 x 2063.88 um (5.540 mm2, 1.30:1) and the core sits
10.08 um inside it on the west and east edges and 11.34 um on the south and
north, which leaves room for the pins. Every signal pin lies on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - edge
     - ports
     - layer
     - position (um)
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_rate``,
       ``adc_i[11:0]``, ``adc_q[11:0]``
     - Metal3
     - y 1060.9 to 1129.0, beside the front end
   * - south
     - ``clk_core_rng``, ``clk_core_dat``, ``rst_core_n``, ``mode_data``
     - Metal2
     - x 1279.2 to 1293.6
   * - south
     - ``tx_dout[95:0]``, alternately on two layers
     - Metal2, Metal4
     - x 1319.5 to 1365.1, under the transmit corridor
   * - south
     - ``tck``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - Metal2
     - x 1385.8 to 1420.3
   * - north
     - ``clk_tx``, ``tx_din[95:0]`` (Metal2 and Metal4), ``rst_tx_n``
       (Metal4)
     - Metal2, Metal4
     - x 1318.6 to 1365.1, above the transmit corridor
   * - east
     - ``hclk``, ``hresetn``, AHB-Lite, ``irq``, payload stream
     - Metal3
     - y 756.0 to 916.0, beside the fabric logic

The transmit bus crosses the block in a corridor at its centre line, so the
transmitter should sit to the north and its load to the south.

Supply, keep-outs and fill
--------------------------

``VDD`` and ``VSS`` are TopMetal1 stripes across the whole height of the
block, 4 um wide at a pitch of 75.6 um, the first 9.0 um from the core's west
edge (36 of ``VDD`` and 37 of ``VSS`` in the LEF abstract). The chip's grid
lands on them from TopMetal2. Inside the block, Metal1 rails run up to
TopMetal1 directly and the SRAMs have their own Metal5 stripes.

The block is signed off for a chip grid of TopMetal2 straps across it, along
x, 10 um wide, alternating ``VDD`` and ``VSS`` 100 um apart, so that each net
has a strap every 200 um. A strap has a via array only where it crosses a
TopMetal1 stripe of its own net, so each stripe is fed every 200 um. The
sign-off's static drop check takes those crossings as its feed points
(``signoff/cssrx.feeds.toml``, written by ``make feed-points``). Where the
straps fall on the block is not known, so ``make feed-offsets`` moves the grid
through eight offsets of 25 um within one 200 um pitch, at the ranging
workload's power over the frame's stream. The table below was measured on the
release 1.8 layout (run ``022``), with the figures of release 1.7, and
its sign-off at the 150 um offset reads 0.0565% on ``VDD`` and 0.0679% on
``VSS``.

The offset is that of the first ``VDD`` strap above the die's lower edge:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - offset (um)
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - 0
     - 0.0543
     - 0.0665
   * - 25
     - 0.0540
     - 0.0693
   * - 50
     - 0.0537
     - 0.0705
   * - 75
     - 0.0563
     - 0.0709
   * - 100
     - 0.0568
     - 0.0708
   * - 125
     - 0.0569
     - 0.0699
   * - 150
     - 0.0565
     - 0.0679
   * - 175
     - 0.0549
     - 0.0683

The worst ``VSS`` figure comes at offset 75 um and the worst ``VDD`` figure
at 125 um. The sign-off feeds the rails at 150 um, the worst offset of
release 1.2.

Drops of the levels add. Of the chip's budget of 3% per rail the block took
at most 0.0569% on ``VDD`` and 0.0709% on ``VSS``, and the chip's grid down
to the crossings may take the rest. A grid with a wider pitch feeds each
stripe over longer spans and must be checked again with its own points.

The abstract obstructs Metal1 to TopMetal1 over the whole block, so the chip
may route over it on TopMetal2 only. The GDS carries fill on every layer
(datatype 22), TopMetal2 included, so that the block meets the kit's density
rules on its own. A chip route or strap on TopMetal2 over the block must take
out the TopMetal2 fill tiles under it and keep their spacing, and chip-level
fill should leave the block's area alone.

Clock latencies
---------------

The tree of each clock starts at its port. The chip should balance its own
clocks against these insertion delays, which are the late arrivals at the slow
corner with the mode's derates:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - clock
     - insertion (ns)
     - skew (ns)
     - notes
   * - ``clk_core`` (ranging)
     - 2.655
     - 0.485
     - the SRAM clock pins are built 0.2 ns ahead of their flops; on the
       sign-off's slow extraction the tree reads 2.918 ns and 0.564 ns
   * - ``clk_core`` (data)
     - 2.571
     - 0.485
     - through the data-mode test mux; 2.819 ns on the sign-off's slow
       extraction
   * - ``clk_adc``
     - 1.242
     - 0.065
     - the front end's hold must cover the insertion
   * - ``hclk``
     - 2.281
     - 0.347
     - port budgets are taken from the mean arrival
   * - ``clk_tx``
     - 1.292
     - 0.080
     -
   * - ``tck`` (shift)
     - 4.638
     - 2.223
     - every root in test mode; port budgets from the mean arrival

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - interface
     - budget
     - reference
   * - ``adc_*`` in, ranging
     - 6.2 ns max, 0.5 ns min
     - from the ``clk_adc`` pin
   * - ``adc_*`` in, data
     - 12.5 ns max, 0.5 ns min
     - from the ``clk_adc`` pin
   * - AHB-Lite, payload stream, ``irq`` and ``hresetn``
     - 10 ns of 20 ns, 0 ns min
     - from the mean ``hclk`` arrival at the block's registers
   * - ``tx_din`` in, ``tx_dout`` out
     - 6.2 ns of 15.625 ns, 0 ns min
     - from the ``clk_tx`` pin; the bus is exactly two cycles pin to pin
   * - every port in shift
     - 16 ns of 40 ns, 0 ns min
     - from the mean ``tck`` arrival

Each input is driven by an ``sg13g2_buf_4`` and each output loads 20 fF.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is
signed off at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C)
corners with 5% on-chip variation. ``rst_core_n``, ``rst_adc_n``,
``rst_tx_n`` and ``mode_data`` are asynchronous and only bounded to the
period of the clock they reach.

Constraints and exceptions
--------------------------

``constraints/`` holds one SDC for each sign-off mode and one for the flow,
which times both functional clocks and ``tck`` together so that repair sees
every path. Each exception is listed here with its reason. Those inside one
clock name their proof.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mode
     - exception
     - reason
   * - ranging, data
     - ``set_case_analysis 0`` on ``test_mode``, ``scan_en``, ``scan_in``
     - the definition of functional operation; nothing samples ``scan_in``
       with ``scan_en`` low
   * - ranging
     - ``set_case_analysis 0`` on ``u_core_mux.u_nand_dat/B``
     - the data-side enable of the glitch-free mux is off once ``mode_data``
       has been low for two ``clk_core_dat`` cycles, so only ``clk_core``
       reaches the core tree
   * - data
     - ``set_case_analysis 0`` on ``u_core_mux.u_nand_rng/B``
     - the same for the ranging side with ``mode_data`` high
   * - ranging, data
     - ``set_disable_timing -from CLK -to SCD`` on the scan flops
     - inside one clock. With SCE at 0 the flop's next state is D alone, and
       ``make mode-constants`` reads every SCE pin of the layout at 0 under the
       mode's SDC
   * - ranging, data
     - ``set_max_delay 24`` to ``scan_out``
     - inside one clock. The port has no output delay in these modes and the
       chip reads it only in test mode, so the bound relaxes no sampled path
   * - ranging, data
     - ``set_max_delay`` of the faster period with ``-ignore_clock_latency``,
       and ``set_false_path -hold``, between ``clk_adc`` and ``clk_core``,
       ``clk_core`` and ``hclk``, ``clk_core_rng`` and ``clk_core_dat``, and
       from ``clk_core_dat`` to ``hclk``
     - synchronized crossings only (two-flop synchronizers, Gray pointers,
       handshakes), each listed with its scheme in the sign-off
       configuration and checked on the netlist
   * - ranging, data
     - ``set_max_delay`` from ``rst_core_n``, ``rst_adc_n``, ``rst_tx_n`` and
       ``mode_data``, ``set_false_path -hold`` from them
     - asynchronous inputs into reset synchronizers and the mux enable
       chains, bounded by the period they reach
   * - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - the definition of shift
   * - flow
     - ``set_clock_groups -logically_exclusive`` of ``tck`` and the
       functional clocks
     - each test mux passes one of them, never both
   * - flow
     - ``set_false_path`` from the functional clocks to every SCD pin
     - inside one clock. ``make mode-constants`` reads SCE at 0 in both
       functional modes and at 1 only in shift, where ``tck`` drives every
       root
   * - flow
     - the crossing bounds of the functional modes, and a minimum input delay
       against ``tck`` on the three synchronized resets
     - as in the functional modes; in shift the resets release on ``tck`` at
       the end of the core tree, so their hold is repaired

The mode SDCs take the fabric and shift budgets from the register clock pin
nearest the mean clock arrival, which the sign-off's ``sdc.tcl`` finds on the
routed block. The hand-off copies name that pin instead, so they read without
it.

Switchover
----------

The core clock mux hands over between ``clk_core_rng`` and ``clk_core_dat``
without shortening a phase below 3.8 ns, at its output or at the sinks of the
tree below it. Two simulations of the routed netlist and a static report of
every sink show it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - whole netlist, zero delay
     - clock path, slow corner
     - clock path, fast corner
   * - mode changes at random phase
     - 200
     - 1,000
     - 1,000
   * - core resets at random phase
     - 7
     -
     -
   * - samples, records, payload words compared with the model
     - 322,250, 1,056, 256, all equal
     -
     -
   * - shortest phase at the mux output
     - 3.846 ns
     - 3.846 ns
     - 3.845 ns
   * - shortest phase at the 106 observed leaves
     -
     - 3.811 ns (a result register of lane 35)
     - 3.827 ns (``u_derotator`` phase register)

The whole run follows the rate-change order above, streams samples
throughout and checks the capture count, CRC, records and payload words
against the model. The clock-path run takes the test muxes, the glitch-free
mux with its select logic, the clk_core tree and 106 of its leaves out of the
routed netlist, with an SDF written from the sign-off's extraction, slow
corner at its max and fast corner at its min values. The whole netlist with
delays would take over four hours a corner (estimate of run ``009``).

``make sink-phase`` times every sink of the tree (register and SRAM clock
pins and the inputs of the clk_core clock gates) from their rise and fall
arrivals. With the flow's extraction the shortest phase is 3.8155 ns at the
slow corner, 3.8207 ns at the typical and 3.8337 ns at the fast one, and with
the sign-off's extraction 3.8145, 3.8219 and 3.8283 ns. No sink falls under the
specification's 3.8 ns or under the 3.81 ns that the report keeps. Each
non-inverting stage still delays the falling edge more than the rising one,
and an inverter resized for the tree's insertion shifts it too, so the ECO
stage reads every sink's phase on the flow's extraction after its last
repair and resizes an inverter below a clock gate whose sinks read short
(release 1.7 had 14 registers at 3.8099 ns, runs ``021`` and ``022``); a
later layout can still miss. The largest clock
slew at a sink at the slow corner is 105.1 ps with the flow's extraction and
127.5 ps with the sign-off's, at one clock gate. The static duty-cycle report
gives at most 12.1 ps of error from the clock ports to the mux output (4.9 ps
on ``clk_core_rng``). The
flow sizes the tree for these phases itself (``flow/clock_balance.tcl``);
release 1.1 reached 3.809 ns by a clock-tree ECO on the 1.0 layout.

Test
----

Eight scan chains of 1,707 or 1,708 flops (13,659 in all) run from ``scan_in[i]`` to ``scan_out[i]``
on ``tck`` with ``test_mode`` and ``scan_en`` high, at up to 25 MHz. A chain
passes from one clock tree to another only through a lockup latch. The
``tck`` insertion is 4.722 ns at the latest register (clock table above). In functional
operation hold ``test_mode`` and ``scan_en`` low.

With ``test_mode`` high every clock root is driven by ``tck``, and the core
clock mux is held on its ranging input, which then carries ``tck`` as well.
The tester enters test mode in this order:

#. Start ``tck`` with ``scan_en`` low, then raise ``test_mode``.
#. Let at least 8 ``tck`` cycles pass before the first shift cycle.
#. Raise ``scan_en`` and shift, with ``test_mode`` held high through shift
   and capture.

The wait covers the handover of the glitch-free mux when ``mode_data`` was
high. Its enable chains run on falling edges, which are all ``tck`` edges in
test mode. The data side drops its enable at the second falling edge after
``test_mode`` rose, and the ranging side raises its own at the second falling
edge after that. ``clk_core`` misses two ``tck`` cycles in between and runs
steadily from the fourth falling edge. The other four cycles are margin for a
``test_mode`` edge that is asynchronous to ``tck`` and for enable flops left
in any state by the switch of the test muxes.

During shift all four reset ports must be held high. In test mode
``rst_adc_n``, ``rst_core_n`` and ``rst_tx_n`` bypass their synchronizers, and
``hresetn`` always acts directly, so a low reset clears the flops of its
domain and breaks every chain that passes through them. ``mode_data``, the
functional clock inputs and the other functional inputs may take any value,
because the test muxes block the functional clocks and ``mode_data`` does not
reach the core clock mux in test mode.

To leave test mode, lower ``scan_en`` and then ``test_mode`` with both core
clock inputs running, and assert every functional reset before normal
operation starts.

Hand-off views
--------------

``make handoff`` writes the views of the finished layout into
``build/handoff/`` and reads each one back with the open tools, as the chip's
integrator would. It starts from the final DEF and GDS and never reruns the
layout. The abstract, the models and the constraints of the release are also
committed in ``views/``, and the sign-off holds them equal to the ones just
built. The release record gives the checksums of the GDS, netlists and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - how it is made
   * - layout
     - ``cssrx.gds``
     - the final GDS, fill included
   * - abstract
     - ``cssrx.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final DEF
   * - timing models
     - ``cssrx_{ranging,data}_{slow,fast}.lib``
     - ``write_timing_model``, one session for each mode and corner, with that
       corner's Liberty and SPEF
   * - netlists
     - ``cssrx.v``, ``cssrx_pg.v``
     - ``write_verilog`` without filler cells, and with supply pins and every
       cell
   * - parasitics
     - ``cssrx_{slow,typ,fast}.spef``
     - one extraction with the platform's rules, capacitance scaled by 1.12
       (slow) and 0.88 (fast), as the sign-off extraction does
   * - constraints
     - ``sdc/cssrx_{ranging,data,shift}.sdc``
     - the committed mode files, with the reference pin of each mean clock
       arrival written out

The models are written from each mode's constraints without the
``set_driving_cell`` lines, because a driver on a clock port would be counted
into every arc. They carry setup and hold checks at the inputs and
clock-to-output arcs, and their clock-tree delays need propagated clocks at the
top. ``test_mode``, ``scan_en`` and ``scan_in`` are held by case analysis in
these modes, so they get no arcs, and neither do ``haddr[1:0]`` and
``htrans[0]``, which are unread. The 24 ns bound on ``scan_out`` is not in the
models, which time it as an ordinary output.

The read-back places the abstract and each model in a small top with the kit's
technology and cell LEFs and times through it; the LEF pins, Liberty pins and
netlist ports must agree. It then reads the netlist with the SPEF of all three
corners under each mode's constraints, and every net with a load must be
annotated. Any warning other than the timer's note about clocks without a
common period fails it, and ``make handoff-fails`` shows it failing on a
constraint that names a missing port.

Not checked
-----------

* The whole routed netlist was simulated with routed delays only for short
  runs. The 1,000 mode changes a corner with delays ran on the clock path
  alone (see Switchover).
* The release run leaves out the kit's extra DRC rules at this size and checks
  no density. Both ran on the final GDS in a separate configuration
  (``signoff/cssrx_fulldrc.toml``) and passed on the release 1.8 GDS (run
  ``022``), as on release 1.4's (run ``018``).
* No chip-level IR drop, electromigration or signal-integrity analysis was
  run; the block's own static drop is given above.
* The abstract and models were read back by the open tools only, not by a
  chip-level place and route.
