Integration notes
=================

``cssrx`` is a hard block with five functional clocks, a scan clock, four
resets and no power domains. This page lists what the chip around it must
provide. Ports and registers are in ``interface.rst``.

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
domain leaves the others running; ``interface.rst`` gives the outcome of each.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - edge
     - ports
   * - west
     - front end: ``clk_adc``, ``rst_adc_n``, ``adc_*``
   * - north, centre
     - ``clk_tx``, ``rst_tx_n``, ``tx_din[95:0]``
   * - south, centre
     - ``tx_dout[95:0]``
   * - south, west of centre
     - ``clk_core_rng``, ``clk_core_dat``, ``rst_core_n``, ``mode_data``
   * - south, east of centre
     - ``tck``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - AHB-Lite, payload stream and ``irq``

The transmit bus crosses the block in a corridor at its centre line and
should be abutted by the transmitter to the north and its load to the south.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - budget
     - reference
   * - ``adc_*`` in, ranging
     - 6.2 ns max, 0.5 ns min
     - from the ``clk_adc`` pin
   * - ``adc_*`` in, data
     - 12.5 ns max, 0.5 ns min
     - from the ``clk_adc`` pin
   * - AHB-Lite and payload in and out
     - 10 ns of 20 ns
     - from the mean clock arrival at the block's port registers
   * - ``tx_din`` in, ``tx_dout`` out
     - 6.2 ns of 15.625 ns
     - from the ``clk_tx`` pin; the bus is exactly two cycles pin to pin

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is
signed off at the slow corner (1.08 V, 125 C) with 5% on-chip variation, hold
also at the fast corner. The ``clk_adc`` insertion delay inside the block
(under 2.7 ns) adds hold time that the front-end path must cover.

Power
-----

The supplies ``VDD`` and ``VSS`` come in on TopMetal1 pins over the whole
block; the chip's grid lands on them. The static drop inside the block stays
within 3% of the supply per rail at the workload's power; a chip-level budget
must add its own drop on top.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``tck`` with
``test_mode`` and ``scan_en`` high. In functional operation hold
``test_mode`` and ``scan_en`` low.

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
