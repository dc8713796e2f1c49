Curlew-CSSRX implementation plan
================================

Curlew-CSSRX is the chirp spread-spectrum ranging receiver of an 802.15.4a
locating chip. It is one flat block, ``cssrx``, in IHP SG13G2, with about
100,000 cells and eleven SRAMs. Samples enter from the analog front end on the
west edge, pass a sample FIFO and a frequency-offset derotator, are captured
symbol by symbol into ping-pong buffers, and are correlated in a bank of
complex multiply-accumulate lanes against four subchirp references. The
correlations feed acquisition over the preamble and, once the symbol timing
is known, DQPSK demodulation and arrival-time measurement. Records and payload
leave on the east edge through AHB-Lite and a payload stream. A 96-bit
transmit bus crosses the block from north to south on its own clock.

The ports and registers are specified in ``interface.rst``. This document is
the specification of the function and the plan of the implementation. The
arithmetic below is bit-exact: the reference model in ``model/`` implements
it, and the RTL must match it.

Signal and symbol format
------------------------

The air signal is the same in both modes. A symbol consists of four subchirp
slots. In ranging the front end samples at 64 MHz, so a slot is 96 samples
and a symbol 384. In data mode it samples at 32 MHz, so a slot is 48 samples
and a symbol 192. We write ``SL`` for the slot length and ``SYM`` for the
symbol length in samples of the symbol's mode.

Slot *r* of every symbol carries subchirp *r*, an 80-sample chirp (40 samples
in data mode) followed by a guard. Subchirps 0 and 2 are up-chirps, 1 and 3
down-chirps. Each subchirp carries a phase that changes from one symbol to the
next by 0, 90, 180 or 270 degrees (DQPSK), one dibit per slot, so a symbol
carries one byte. A frame is a preamble of identical symbols, one
start-of-frame symbol whose byte is ``SFD_PATTERN``, and ``4 x PAYLOAD_WORDS``
payload symbols.

Core clock and sample budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock is 130 MHz in ranging and 65 MHz in data mode, so there are
2.03 core cycles per sample in both modes: 195 core cycles per slot in
ranging and 97.5 in data mode. The bank works in two passes per slot of 80
cycles (40 in data mode), 160 of 195 cycles, so it is 82% busy in both modes.

Derotator
---------

The derotator takes one sample per cycle. It keeps a 24-bit phase ``phi``,
cleared to zero while RX_EN is low and when the FIFO is cleared. For each
sample ``x = (xi, xq)`` with rate bit ``rate`` it outputs

.. code-block:: text

   idx = phi[23:14]
   c   = COS(idx),  s = SIN(idx)
   yi  = sat12((xi*c + xq*s + 1024) >>> 11)
   yq  = sat12((xq*c - xi*s + 1024) >>> 11)
   phi = (phi + (rate ? 2*step : step)) mod 2^24

where ``step`` is FREQ_STEP, ``>>>`` is an arithmetic shift, and ``sat12``
limits to -2048 to 2047. The table is defined from a quarter wave:
``Q[j] = round(2047 * sin(2*pi*j/1024))`` for *j* = 0 to 256 (ties never
occur), ``SIN(i) = Q[i]`` for *i* up to 256, ``Q[512-i]`` up to 512,
``-Q[i-512]`` up to 768 and ``-Q[1024-i]`` above, and
``COS(i) = SIN((i+256) mod 1024)``. The phase accumulator updates in one
cycle; the multiply that follows is pipelined.

Capture
-------

Capture writes each symbol into one of two buffers, ping and pong, in turn,
starting with ping after RX_EN rises or the FIFO is cleared. Each buffer is a
pair of SRAMs: sample *n* of the buffer goes to the even SRAM if *n* is even
and to the odd one otherwise, at address ``n >> 1``, as the word
``{8'b0, yq, yi}``.

Symbol time is kept in a position counter in units of 1/64 MHz. Each sample
advances it by 1, or by 2 when its rate bit is set. A symbol ends with the
sample that takes its position to 384 or beyond, and the excess carries into
the next symbol, so symbol boundaries stay on a grid of 384 positions. Its mode is the rate bit of
its first sample, and it is marked switched if any of its samples has the
other rate bit. A separate free-running 32-bit counter of positions since
RX_EN rose gives the start time of each symbol (record word 1).

After a symbol ends, its buffer also receives the next symbol's first ``OV``
samples, where ``OV`` is 79 for a ranging symbol and 39 for a data symbol
(taps minus one). These samples are written to both buffers in the same cycle,
at indices ``N + k`` of the old buffer (``N`` being the old symbol's sample
count) and ``k`` of the new one. Once the last of them is written, capture
hands the old buffer to the bank with the symbol's index (symbols since the
last flush, modulo 256), mode, switched flag, aligned flag and start time.

Each buffer has five regions: slot *s* occupies samples ``s*SL`` to
``s*SL + SL - 1`` for *s* = 0 to 3, and region 4 everything above. At the
hand-over all five regions become busy. The bank frees region *s* when it
has finished slot *s*, and region 4 together with region 3. A capture write
into a busy region sets the sticky OVERRUN flag. The write still happens.

When acquisition asks for a skip of ``D`` positions after symbol *i*,
capture finishes symbol *i*, then takes samples for ``D`` positions without
storing them, and starts symbol *i+1* after that, marking it aligned. A
request that arrives after symbol *i* has ended applies at the end of the
symbol in progress; the timing below never lets that happen. The skip counts
on the same grid as the symbols, so the excess of symbol *i*'s last sample
counts towards the ``D`` positions and the excess of the skip's last sample
carries into symbol *i+1*. Every sample taken is still counted and enters the
CRC.

Matched-filter bank
-------------------

The bank has ``NUM_LANES`` lanes (40, chosen at trial synthesis; multiples
of 8 from 16 to 40 are supported) and ``NH = NUM_LANES/2`` timing hypotheses. The reference
table holds tap *k* of all four references in word *k*: reference *r* has its
real part in bits ``12r+5:12r`` and its imaginary part in ``12r+11:12r+6``.

When the bank starts a symbol it shows acquisition the symbol's index and
mode and takes from it, in the same cycle, a window start ``w`` and a tag. For each slot *s* and pass *p* it computes, for references
``2p`` (lanes 0 to NH-1) and ``2p+1`` (lanes NH to NUM_LANES-1) and for each
hypothesis *h* from 0 to NH-1,

.. code-block:: text

   C[r][s][h] = sum over k = 0 .. K-1 of
                x[s*SL + w + h + k] * conj(ref_r[k * T])

with ``K = 80, T = 1`` for a ranging symbol and ``K = 40, T = 2`` for a data
symbol. With ``x = (xi, xq)`` and ``ref = (cr, ci)`` each term is
``(xi*cr + xq*ci, xq*cr - xi*ci)``. The sums are exact in 26 bits. The lanes
receive the samples through a register chain, one hop per lane, and a preload
chain filled during the previous pass, so every pass takes exactly ``K``
cycles and the passes of a symbol run back to back.

The results leave as a stream, slot by slot, pass by pass, lane by lane, each
with its slot, reference, hypothesis and the symbol's tag, mode, flags, window
and start time. The bank counts the cycles it spends on each slot (the
accumulating cycles of both passes) and keeps the largest count in
SLOT_CYCLES: 160 in ranging and 80 in data mode.

Magnitude
---------

Acquisition and tracking both use ``mag(C) = max(|re|, |im|) +
(min(|re|, |im|) >> 1)``.

Acquisition
-----------

Roles are given to symbols by their index, so that the outcome does not
depend on cycle timing. Acquisition runs over ``NA = ACQ_ROUNDS x NW``
symbols starting at index ``i0``, where ``NW = ceil(SL/NH)`` window
positions cover a slot (5 in ranging and 3 in data mode at 40 lanes). After a
flush (RX_EN low, or the FIFO cleared by a reset) ``i0`` is 0. After a failed
search, or after tracking ends at symbol *k*, ``i0`` is the index of that
last symbol plus 2. The mode of acquisition is the mode of symbol ``i0``; an
acquisition symbol of the other mode restarts acquisition with ``i0`` at its
own index. Acquisition symbol *j* (index ``i0 + j``) gets the window
``w = (j mod NW) * NH``; every other symbol gets window 0. Each result with ``w + h < SL`` adds its magnitude to word
``t = s*SL + w + h`` of accumulator *r*, with saturation at 2^32 - 1; during
the first round (``j < NW``) it is written instead of added, which clears old
content. A result whose mode differs from the acquisition's mode restarts
acquisition.

After the last acquisition symbol, the search reads words 0 to ``SYM-1`` of
all four accumulators and finds the largest value ``V``, the first in the
order of *t* and then *r*. If ``V`` is at least ACQ_THRESHOLD, the peak
``(r*, t*)`` is recorded in ACQ_PEAK and the symbol start within the capture
frame is ``T = (t* - r* x SL) mod SYM``. To put the next symbols' subchirps at
hypothesis ``G = NH/2``, acquisition asks capture to skip
``D = ((T - G) mod SYM) x u`` positions, with ``u`` = 1 in ranging and 2 in
data mode, after symbol ``i_last + 2``, where ``i_last`` is the last
acquisition symbol. Symbols from ``i_last + 3`` on are tagged for tracking.
Otherwise RX_FAILS counts a failure and acquisition starts again. Every
symbol that is neither acquired nor tracked is tagged to be ignored.

The search ends about 1,100 core cycles after the bank starts symbol
``i_last`` in ranging (560 in data mode), well before capture ends symbol
``i_last + 2`` (about 1,400 and 700 cycles). Tracking reports its end about
80 cycles after the last result of its symbol, long before the bank starts
the symbol after next. Whether the symbol right after the end is tagged for
tracking or ignored depends on timing, and makes no difference, because
tracking only starts again on an aligned symbol.

Tracking
--------

Tracking starts with the first symbol tagged for tracking that capture marked
aligned. That symbol is the phase reference. For each slot *s*, tracking
takes the results of reference *s* and computes:

.. code-block:: text

   m[h]  = mag(C[s][s][h]),  h = 0 .. NH-1
   hp    = first h with the largest m[h]
   hc    = min(max(hp, 1), NH-2)
   a, b, c = m[hc-1], m[hc], m[hc+1]
   den   = 2*(2*b - a - c),  num = c - a
   frac  = 0 if den <= 0, else sign(num) * min(64, floor(|num| * 128 / den))
   t_s   = hc*128 + frac
   z_s   = (C[s][s][hp].re >>> 10, C[s][s][hp].im >>> 10)

The symbol's arrival time is ``(t_0 + t_1 + t_2 + t_3) >>> 2`` and its
up-minus-down offset ``(t_0 + t_2) - (t_1 + t_3)``, both kept in 16 bits.
A frequency offset moves the up-chirp and down-chirp peaks in opposite
directions, so the mean cancels that delay-Doppler coupling and the offset
measures it.

From the second tracked symbol on, each slot's dibit follows from
``d = z_s x conj(z_s of the previous symbol)``: if ``|d.re| >= |d.im|`` the
dibit is 0 when ``d.re >= 0`` and 3 otherwise; else it is 1 when
``d.im >= 0`` and 2 otherwise. The byte is ``dibit_0 | dibit_1 << 2 |
dibit_2 << 4 | dibit_3 << 6``. The phase reference symbol has byte 0.

Tracking searches the bytes of up to SFD_WAIT symbols after the phase
reference for SFD_PATTERN. If it does not appear, RX_FAILS counts a timeout and
acquisition starts again. After it, the next ``4 x PAYLOAD_WORDS`` bytes are
payload; the last payload word sets FRAME_DONE and acquisition starts again.
Every tracked symbol writes a record as ``interface.rst`` gives.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 50 16

   * - unit
     - clock
     - function
     - cells (estimate)
   * - ``adc_fifo``
     - clk_adc, clk_core
     - Gray-pointer asynchronous FIFO, 16 x 25 bits in flops, sides reset
       separately, overflow count
     - 1,500
   * - ``derotator``
     - clk_core
     - single-cycle phase accumulator, quarter-wave table, pipelined complex
       multiply
     - 4,000
   * - ``capture``
     - clk_core
     - symbol framing by position, ping-pong buffers with overlap, regions,
       count and CRC, skip
     - 1,500
   * - ``window_feed``
     - clk_core
     - reads the stable buffer into the sample chain and the preload chain
     - 1,000
   * - ``coef_feed``
     - clk_core
     - reads the reference table and sends two references down a pipelined
       tree, one register stage per lane group
     - 1,500
   * - ``mf_lane`` x NUM_LANES
     - clk_core, gated per group
     - 12 x 6-bit complex multiply, 26-bit accumulators, sample, preload and
       result registers
     - 1,875 each
   * - ``mf_bank``
     - clk_core
     - pass sequencing, group clock gates, result stream, busy count
     - 2,000
   * - ``acquisition``
     - clk_core
     - magnitudes, accumulator read-modify-write, search, alignment
     - 5,000
   * - ``symbol_stage``
     - clk_core
     - peak, interpolation with a sequential divider, DQPSK, records and
       payload writers
     - 8,000
   * - ``hclk_side``
     - hclk, clk_core
     - AHB-Lite slave, registers, configuration and status handshake, record
       window, payload stream
     - 5,500
   * - ``tx_pipe``
     - clk_tx
     - two register stages of 96 bits
     - 300
   * - ``clock_ctrl``
     - all
     - test clock muxes, glitch-free mux, reset synchronizers
     - 200

At 32 lanes that is about 92,000 cells before synthesis keeps the equal
registers of the coefficient tree. The figure held to the plan's 100,000 is
the synthesized cell count without buffers and ties.

The capture-then-slide scheme (the whole symbol is in the buffer before
correlation starts, and the lanes slide over a stable buffer) follows the
radar FPGA commit history, "pre-collect chirp + slide segments"; the separate
reset of each FIFO side follows the same history, "Fix CDC reset domain bug".

Memories
--------

Every SRAM sits behind a wrapper that registers its read data at once, ties
the delay inputs high and the test inputs off. On two-port macros port A
writes and port B reads.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - instances
     - macro
     - use
   * - ``sb_ping_even``, ``sb_ping_odd``, ``sb_pong_even``, ``sb_pong_odd``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - sample buffers, clk_core
   * - ``acc_ref0`` to ``acc_ref3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - preamble accumulators, clk_core
   * - ``ref_table``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - references, clk_core; fabric writes through a handshake
   * - ``records``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - record ring, written on clk_core, read on hclk
   * - ``payload``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - payload buffer, written on clk_core, read on hclk

The 512x32 macro is 685.49 x 219.77 um, the 256x32 702.83 x 136.97 um and the
256x48 596.48 x 118.78 um, 1.523 mm2 together. All their signal pins lie on
one long edge, on Metal2.

Clocking
--------

Every clock input passes a test clock mux (``test_mode ? tck : clk``) before
anything it clocks. ``clk_core`` comes from a glitch-free mux of the two
test-muxed core inputs. Each input has a two-flop enable chain on its falling
edge; the chain of one input waits for the other's enable to fall, so an
enable only ever changes while its clock is low. The mux has no reset and its
flops are not scanned, so a core reset never cuts a clock phase. In test mode
its select is held on the ranging input, so ``clk_core`` runs on ``tck``
whatever ``mode_data`` does. The test muxes and the mux output stage are pairs
of NAND2 gates, so that rise and fall delays cancel: a 130 MHz phase is 3.846
ns and the switchover limit 3.8 ns, which leaves 46 ps, of which the
duty-cycle error from the clock port to the mux output may take 30 ps at any
corner.
The delays cancel only while both cells of a pair are the same master with
similar loads, so the layout sizes the cells of each mux together after every
repair, and any other load on a test mux output ahead of the glitch-free mux
is kept at its weakest master.

The tree below the mux shifts the falling edge against the rising one at each
sink by the sum of its stages, and the rest of the 46 ps is its share. At the
slow corner the inverter pair at the root delays the fall by about 25 ps, each
buffer of size 8 or 16 by a few ps, and a buffer of size 4 brings it forward
by about 27 ps. Every leaf buffer of ``clk_core`` is therefore a buf_4, which
keeps the sinks' phases within 3.809 to 3.883 ns at the slow corner (release
1.1, ``make sink-phase`` with the sign-off's extraction). Release 1.0 had
buffers of other sizes at 78 leaves, whose sinks lost up to 60 ps of the low
phase (``runs/013-release-1.1-eco.rst``).

The clk_core tree of releases 1.2 and 1.3 spread its sinks over 0.596 ns in
both modes, of the 0.6 ns allowed. The earliest sinks were the clock pins of
``acc_ref0`` (A and B) and ``acc_ref1``, each on a buf_4 leaf, since every
SRAM clock pin was built 0.3 ns ahead of the flops around it for the read path
(see Timing budgets). The latest were the lane groups. Each group's clock gate
hangs on a buf_16 leaf shared by four to seven gates across a lane band, with
200 to 230 fF of wire and pins. Those leaves had 100 to 130 ps of slew in the
tree stage's estimate and 135.6 ps at the slow corner with the sign-off's
extraction, and the gate and its own tree follow them.

The SRAM clock pins are built 0.2 ns ahead of their flops, which keeps the
tree under 3.0 ns of insertion (see Timing budgets for the read paths), and
the lane groups are brought forward. After the tree is built, each leaf that
drives clock gates and has more than 85 ps of slew gets a twin of the same
buffer on the same input net. The loads are split at the median along the
longer side of their box, and each buffer moves to the centre of its own half.
The shorter leaf nets reach the gates earlier and with less slew. A twin is
the same master as the buffer it copies, so the branch keeps its falling-edge
shift, and the duty balance step runs after the split. The one tree serves
both modes, so the split moves the sinks of both in the same way; the two
modes differ only in the mux input, which the mux cells' sizing keeps within a
few ps. After routing, any tree buffer with more than 85 ps of slew on the
flow's extraction is made one size larger, since the sign-off's extraction
reads clock slew about 1.3 times higher, and the SRAM leaves that run more
than 0.57 ns ahead of the latest sink are made one size smaller. The last
repairs still move the latest sink, and the flow builds and balances the
tree on the platform's via resistance, a tenth of the technology LEF's, so an
ECO stage on the routed layout mends the tree on an extraction that reads as
the sign-off's slow one (the LEF's via resistance, capacitance 12% up). It
makes the inverter between ``clk_core_rng`` and the test mux one size larger,
which brings every sink forward alike; takes out the pad buffers that the
tree builder put ahead of some of the bank's clock gates, makes the inv_2
below each late gate an inv_4 (with the other inverters of the group at
inv_16 where the size alone would part rise and fall), and enlarges the
sub-branches that still come last; delays the SRAM write clocks (``payload``
and ``records`` A) that lead the latest sink by more than 0.50 ns; and makes
the leaves of the AHB side's synchronizers smaller where their registers keep
0.30 ns of setup. No change may part any sink's rise and fall by more than
35 ps on that extraction. The flow's nominal extraction reads that gap up
to 6 ps wider behind the bank's clock gates, so after its last timing repair
the stage reads every sink's phase on the flow's extraction as well, and
under a gate whose sinks read short it resizes one tree inverter below the
gate where that lifts their phase without moving them to the ends of the
tree's span. Every sink's phase is then checked at three corners with the
flow's and with the sign-off's extraction (``make sink-phase``).

Each domain has a reset synchronizer with asynchronous assertion and
synchronous release; in test mode the port reset passes directly. Shared
buffers (the FIFO, the record ring and the payload buffer) have the
handshake of ``interface.rst``, Resets, so that no flop of a running domain is
ever cleared asynchronously by another domain's reset.

Timing budgets
--------------

The hardest path is an SRAM read at 130 MHz. The period is 7.692 ns; setup
uncertainty takes 0.231 ns, the 512x32 macro's clock-to-output is about 6.6 ns at
the slow corner (6.96 ns with 5% derate), and a scan capture flop needs
0.31 to 0.37 ns of setup. That leaves 0.14 to 0.17 ns for wire and clock
skew, so the macros' clock pins are clocked 0.2 ns ahead of the flops around
them, and each wrapper's capture register is placed at the macro's pins. The
read paths keep +0.222 ns at the worst on the layout (run 019), under the
0.30 ns aimed at. The macros' address and data inputs have several
nanoseconds to spare, so the early clock costs nothing there.

A lane stage has 7.461 ns after uncertainty, less 0.43 ns of derated
clock-to-output and 0.31 ns of setup, so 6.4 ns of logic at the slow corner.
The 26-bit accumulators therefore use prefix adders.

Crossings are Gray pointers and synchronized handshakes only. Each is bounded
in the constraints with ``set_max_delay -ignore_clock_latency`` to the faster
clock's period and ``set_false_path -hold``.

Floorplan
---------

The die follows from the cell area. The routed layout of the frozen RTL
(run 006) holds 1.847 mm2 of standard cells without fill and 1.523 mm2 of
SRAM, so 62% utilization needs 5.435 mm2 of core. The die may cover at most
5.54 mm2 at 1.28 to 1.32:1, and the pins keep a margin of 10 um (21 sites,
3 rows) on every side. With the core on the site and row grid (0.48 um,
3.78 um), the largest core at 1.3:1 is 5550 sites by 540 rows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - core
     - 2664.00 x 2041.20 um, 5.438 mm2, at (10.08, 11.34) um
   * - die
     - 2684.16 x 2063.88 um, 5.5398 mm2, 1.3005:1
   * - utilization of the run 006 cells
     - 61.97%
   * - with the payload flag array (+1.5% of cells)
     - 62.5%

The outline cannot grow for the payload flag array, so its 0.028 mm2 is held
in the spare density of the symbol strip and the fabric channel, 40% and 47%
filled once placed. The routed layout with the array (run 012) holds 1.863 mm2 of
standard cells without fill, which gives 62.28%.

Macros stand in a column on each side, in pairs whose pin edges face a shared
channel of 80 um (the upper macro R0, the lower MX), so that the read data
capture registers sit within 30 um of the pins. Macros are never rotated,
since their pins are on Metal2. The west column holds the four sample buffers
and the reference table, which stands alone mirrored with its pins facing
north into the front-end band between it and sb_ping_odd. The front end
(FIFO, derotator, capture) and the feeds sit in that band, and the west pins
are centred on it. In the east column the accumulator pairs take the top and
bottom. Payload stands on acc_ref2, with one 10 um keep-out between their
plain edges, and records stands above payload. Their pins face one channel
that is half of the column's free height (318 um) and holds the fabric logic,
which reads both, with the east pins centred on it. The symbol stage writes
both from the west end of that channel. The other half is the band between
records and acc_ref1.

The transmit bus crosses at the centre line in a fence 60 um wide that holds
only its 192 flops and their hold buffers. The bus routes on Metal2 and Metal4
and the lane traffic across it on Metal3 and Metal5.

The lanes form a grid of lane groups of four lanes. Samples and results move
down the lane chain from the top lane of each half, and the results of the
east half continue into the top west lane. The east half is therefore stacked
upwards from its top lane, so that its chain ends at the top of the die, and
its last group (lanes 20 to 23) stands west of the corridor on top of the
west half. The chain then crosses the corridor once, at the top, between
neighbouring groups, and the feed (samples, preloads, reference and group
controls) crosses once through the corridor registers. With five groups on
each side, the east side would have kept only 53 um beside the lanes for the
symbol strip, which with the band below acc_ref1 would have been 75% filled,
while the west side had 0.5 mm2 more free area than the east. One group moved
west balances the two sides.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - region
     - place and size
     - filled before repair
     - filled once placed
   * - lane groups 5, 4 to 0 (top down)
     - west of the corridor, 596.2 x 340.2 um each
     - 59%
     - 57 to 59%
   * - lane groups 6 to 9 (top down)
     - east of the corridor, 397.4 x 510.3 um each
     - 59%
     - 56 to 57%
   * - symbol strip
     - 172.0 um east of the lanes, and the band below acc_ref1
     - 41%
     - 40%
   * - transmit corridor
     - 60 um at the centre line
     -
     - 10%

The west bands fill the room from the west column's keep-out to the
corridor, which sets the lane density. It may not pass 60% before repair,
which leaves the lanes at about 57% once placed. The east bands use the same
density. Symbol_stage and most of acquisition take the strip between the east
lanes and the east column, and the band below acc_ref1 beside the
accumulators that acquisition reads and writes. The glitch-free mux sits at
the die centre, just west of the corridor, as the root of the clk_core tree,
in a notch of the two west bands beside it. The west bands also leave a 20 um
routing gap beside sb_ping_odd and sb_pong_even, where the nets between the
front-end band and the ping and pong channels pass the macros.

Power grid
----------

Metal1 follow-pins and TopMetal1 vertical stripes (4 um at a 75.6 um
pitch), with the block's supply pins on TopMetal1 and no ring. The stripes
start 9 um into the core, which puts one on the keep-out beside each SRAM
column, where there are no rows and so no via stacks in the vertical routing
along the column. Each SRAM gets
Metal5 stripes (2 um at a 20 um pitch) across its Metal4 supply pins, joined
to TopMetal1. Signals route on Metal2 to Metal5.

The plan first had Metal5 stripes over the whole core. Metal5 runs parallel to
the Metal1 rails, so a rail joins a Metal5 stripe only where the stripe lies
on it, and every rail must then have its own stripe with a row of vias along
its whole length, which blocks far more Metal2 and Metal4 tracks than the via
stacks at each TopMetal1 crossing. The rails therefore go straight up to
TopMetal1. At 70 mW/mm2 and 1.2 V the estimate is about 13 mV on the stripes
fed from the block edges, well inside the 3% (36 mV) per rail.

Scan
----

Eight chains of balanced length are stitched by location after global
placement, clocked by ``tck`` through every root. A chain crosses clock trees
only through a lockup latch. Synchronizer first stages and the glitch-free
mux flops are not in chains. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the test enable on ``scan_en``.

Verification
------------

The reference model in ``model/`` generates the test cases in ``tests/cases/``
from this specification. The top-level testbench in ``tb/`` is written from
``interface.rst`` and this document; its workload streams a whole frame and
prints ``FIGURE slot_cycles N``, the largest busy-cycle count per slot, whose
limit is 160.
