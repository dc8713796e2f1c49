Design review
=============

The plan was reviewed before any design work by engineers who had no part in
it and got only the requirements and the plan. Each finding below was shown
with a concrete failing case, and the plan was fixed. A second review of the
plan added the cases marked R2, and a review of the plan for the power work
after release 1.1 the cases marked P. R3 marks the change of release 1.3. The last column names the bench run, script or
flow report that covers the finding; ``tb`` runs are those of
``tb/cssrx_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Samples entered the lane chain at one end only, so each pass needed
       ``NUM_HYP - 1`` priming cycles: 190 cycles per slot at 32 lanes
       against a 195-cycle slot, and 198 at 40 lanes, so capture overran.
     - high
     - A preload register in every lane on its own one-hop chain, filled
       during the running pass from the second buffer read stream and copied
       in at the pass boundary. Every pass is exactly 80 cycles.
     - tb ``workload``: ``FIGURE slot_cycles`` (limit 160) and back-to-back
       symbols with STATUS.OVERRUN clear
   * - 2
     - With ``NUM_HYP - 1`` samples of overlap, the last timing offsets of
       slot 3 read up to sample 462 of a buffer filled only to 398, so a
       peak in the last 64 offsets of the symbol was lost.
     - high
     - 79 samples of overlap (taps minus one, 39 in data mode), written into
       both buffers, and buffers handed back slot by slot.
     - tb ``late_offset``: detection at reference 3, offset 320 to 383,
       against the model
   * - 3
     - Into data mode, clk_core drops to 65 MHz while clk_adc is still at
       64 MHz; the bank falls behind by 3.4 us per symbol and capture
       overwrites samples still being read, while the FIFO, count and CRC
       all stay correct.
     - high
     - A stated order of the two rate changes (``interface.rst``, Front
       end), a sticky OVERRUN flag for a write into a busy buffer region,
       and the records checked against the model.
     - tb ``rate_switch`` (order kept, no overrun, records against the
       model) and ``wrong_order`` (OVERRUN must rise)
   * - 4
     - A mux2 test mux and an AND-OR glitch-free mux have rise and fall
       delays 50 to 90 ps apart at the slow corner, so every low phase of
       the 130 MHz clock is 3.76 to 3.80 ns even without a mode change.
     - high
     - Test muxes and the mux output stage from matched NAND2 pairs, with a
       budget of 30 ps of duty-cycle error at every corner.
     - ``make duty-report`` on the routed layout (at most 23.0 ps at the
       slow, typical and fast corners, run ``013``), ``make sink-phase``
       over every sink of the tree (3.809 ns at the shortest), and the
       switchover tests' phase checks (``make switchover``, ``make
       switchover-clock-path``)
   * - 5
     - With both FIFO pointers at 20, a reset of the write side alone makes
       the read side see 12 entries and read old samples; a fabric reset
       alone replays delivered payload words.
     - high
     - Each side of every shared buffer is reset by its own synchronized
       reset and cleared synchronously by the other's through a four-phase
       handshake, so both pointers always clear together.
     - tb ``reset_adc``, ``reset_core``, ``reset_hclk``: samples, records and
       payload words counted for loss and duplication, with an access in the
       first cycle after each reset
   * - 6
     - Data mode kept 96 samples per slot, so the 80-tap references spanned
       two subchirps, and the ranging phase step left 1.85 rad of offset
       per symbol at 49 kHz.
     - medium
     - 48 samples per slot and 192 per symbol in data mode, every other
       reference tap, and the phase step doubled per data-rate sample.
     - tb ``data_mode`` and ``workload``, both with a 49 kHz carrier offset,
       against the model
   * - 7
     - An asynchronous clear of the glitch-free mux flops 0.2 ns after a
       rising edge ended the high phase after 0.65 ns on all SRAM clock
       pins.
     - medium
     - No reset in the mux; it settles from any state within three cycles of
       each input, and clk_core runs through a core reset.
     - core reset pulses at random phase in the switchover test with the
       phase check (``make switchover``); tb ``reset_core``
   * - 8
     - The east macro column left 0.48 mm2 for 0.41 mm2 of cells, 70 to 86%
       local density.
     - medium
     - symbol_stage and most of acquisition in a strip of the centre next to
       the east column.
     - placement density map and ``flow/check_floorplan.tcl`` at placement
   * - 9
     - The reference table's 266 signal pins faced the pinless edge of the
       macro below, with no channel for 48 capture flops and 104 nets.
     - medium
     - ref_table mirrored (MX), pins facing north into the front-end logic,
       with its own channel.
     - ``flow/check_floorplan.tcl`` (orientation and pin side) and the
       reference read path in the placed timing report
   * - 10
     - The SRAM read budget left out the capture flop's setup: 0.14 to
       0.17 ns remain, not 0.3. A ripple 26-bit accumulator needs 6.5 ns of
       a 6.4 ns stage.
     - low
     - Macro clock pins clocked about 0.3 ns ahead of the flops around them;
       prefix adders in the lanes.
     - ``make sram-paths`` on the placed and routed layouts, and ``make
       clock-report``, which gives each macro's clock arrival against the flops
       around it
   * - 11
     - Overlap samples went into two buffers, so a count and CRC of what
       capture wrote could not match the samples sent.
     - low
     - Count and CRC each sample once, as it is taken in.
     - tb ``workload`` (CAP_COUNT and CAP_CRC against the bench's own CRC) and
       the switchover test
   * - R2-1
     - clk_adc drops to 32 MHz after sample 340 of a ranging symbol; with
       the mode applied only at the next symbol boundary, every later symbol
       starts 22 samples late and the peak leaves the window.
     - high
     - A rate bit travels with every sample (``adc_rate``), and capture
       advances symbol time and the derotator its phase by that bit, so
       only the symbol in flight is affected and it is marked.
     - tb ``rate_switch`` against the model
   * - R2-2
     - A reset of one domain asynchronously cleared FIFO and ring flops that
       the other, running domain was sampling, so its address, count and CRC
       could disagree or go metastable.
     - high
     - The other domain's reset reaches a running domain only as a
       synchronous clear through a synchronizer, and the side in reset holds
       until that clear is acknowledged (``xdom_clear``).
     - sign-off crossing check on the netlist, and tb reset runs
   * - R2-3
     - The last ranging symbol was correlated at 65 MHz: with ``mode_data``
       rising as soon as the front end slowed, the bank fell behind capture.
     - high
     - The rate change into data mode waits 16 us after ``clk_adc`` drops,
       so the core finishes the ranging symbols at 130 MHz first.
     - tb ``tight_order``: the last ranging symbol's 79 overlap samples come
       at 32 MHz and ``mode_data`` rises exactly 16 us after the drop;
       STATUS.OVERRUN stays clear and records match the model. tb
       ``wrong_order`` sets STATUS.OVERRUN
   * - R2-4
     - ``rst_core_n`` alone withdrew a payload word on offer with
       ``pay_ready`` low, and the receiver on ``hclk`` joined the next frame
       to the fragment. ``hresetn`` alone let the core write the tail of the
       interrupted frame as if it were a frame. A flush in mid-payload left
       a frame with no ``pay_last``.
     - high
     - The word on offer is held until taken. A frame cut by a core reset or
       a flush is closed with ``pay_last`` (on the word on offer or on a
       closing word of zero) and marked by IRQ_STATUS.PAY_CUT. After its
       pointer is cleared, the core discards the rest of the frame, and the
       record writer abandons the record in progress.
     - tb ``core_reset_stream``, ``reset_core``, ``fabric_reset_record`` and
       ``reset_adc``, each with an access in the first cycle after the reset
       ends, against the model
   * - R2-5
     - ``mode_data`` toggling during scan shift stopped ``clk_core`` for
       several ``tck`` cycles while the other roots kept shifting.
     - medium
     - The core clock select is ``mode_data`` gated by ``test_mode``, so it
       is constant in test mode, and the tester waits 8 ``tck`` cycles after
       ``test_mode`` rises before shifting.
     - ``make scan-shift`` with ``mode_data`` toggling at random during
       shift, and ``make mode-constants`` (the select reads 0 in shift mode)
   * - R3-1
     - With the payload buffer full at a frame's last word, that word, which
       carried the last flag, was dropped, and the stream joined the frame's
       kept words to the next frame.
     - high
     - The core writes a closing word of zero with the last and cut flags in
       its place, which waits for space as a closing word does. A frame with
       no word kept writes none.
     - tb ``payload_fill``, followed by case ``payload_last``: the last word
       dropped in frames of 20 and of 4 words and the only word of a frame of
       one, the closing word waiting through the next frame's words, RX_EN
       cleared, ``mode_data`` changed to the data clock and back, ``rst_adc_n``
       and ``rst_core_n``, and ``hresetn`` with the stream's closing word on
       offer; the stream and PAY_DROPS against the model, PAY_CUT word by word,
       and in every run each frame's single ``pay_last``
   * - P1
     - The watch failed every run when the number of bound clock gates was
       not ten, so a new clock gate would fail the extra bench, the mutants
       and coverage, and a bench locked in that state forbids any new gate.
     - medium
     - Each lane group must have its own gate at its place in the hierarchy,
       and every other gate is held to the same rule (no gated edge after a
       cycle with its enable and ``scan_en`` low), whatever their number.
     - extra bench: kills mutant 25, fails on a copy with an added gate whose
       test enable is tied high, passes with that gate working, fails with a
       lane group's gate removed or merged (run ``015``)
   * - P2
     - Whole-run or fixed-time power windows do not compare the modes: the
       ``data_mode`` run adds a peak sweep, its symbols are half as long, and
       fixed times move with clock phases and RTL changes.
     - medium
     - The ``workload`` and ``data_mode`` runs print the times of the first
       sample, the first start-of-frame sample and the last sample of the
       frame's stream, and the power checks take them as their window.
     - power of both modes over the stream and the shared part, each with
       its window length (run ``015``)
   * - P3
     - The whole-run power includes reset, setup, a tail and record service,
       so stopping clocks there or making the run longer lowers the figure
       without any saving in reception.
     - medium
     - Power and energy are judged over the frame window with the run's
       length held, and savings outside it are reported on their own line.
     - the recovery plan of run ``015``
   * - P4
     - A gate above the lane-group gates puts lane flops behind two clock
       gates, each bringing the falling edge about 32 ps forward, and the
       lane flops keep 9 ps of phase.
     - high
     - At most one clock gate on any sink's clock path; a new gate's lag is
       made up in the leaves behind it and checked before routing.
     - the recovery plan of run ``015``; ``make sink-phase`` after the
       clock tree and after routing of release 1.2 (run ``016``)
   * - P5
     - A TopMetal2 strap has vias only where it crosses a stripe of its own
       net, so with alternating straps each stripe is fed at every second
       strap, and one offset against the chip's grid can miss the worst case.
     - medium
     - Feed points only at same-net crossings, the worst of eight offsets
       within one strap pitch, at the workload's power over the window.
     - ``make feed-offsets`` and the sign-off's ``ir`` at the worst offset
       (run ``015``)
   * - P8
     - The timer prices an SRAM access from its Liberty conditions with each
       enable's duty independent, but MEN and REN (or WEN) are one net in
       the wrappers, so a port enabled a fraction d of its cycles is charged
       about d squared of its access energy.
     - medium
     - The power report gives each macro's access power from the enable
       duties and the Liberty energies, marked as an estimate, and the SRAM
       rows of the power analysis use it.
     - ``make power-report``, SRAM access estimate (run ``015``)
   * - P6
     - The LEF abstract holds per-pin antenna figures from the routed wires,
       so a new layout cannot keep it byte-equal to that of release 1.1.
     - medium
     - Only the antenna lines may change. Ports, pins, pin order and outline
       are held to release 1.1 by the frozen check against the frame of the
       1.1 layout, and the supply-pin shapes by a plain comparison.
     - frozen check against ``signoff/cssrx_1.1_frame.def`` and the LEF
       comparison without antenna lines (run ``016``)
   * - P7
     - Once every leaf is a buf_4, a new clock gate fed from a leaf puts its
       flops 47 to 114 ps early on the falling edge, and placement has no
       tree to show it.
     - high
     - New gates hang on the same tree level as the lane group gates, and
       the flow sizes the tree's buffers and first inverters for the phases,
       with 20 ps of lag ahead of each gate, after the tree and again after
       routing. Gates on banks of 16 flops or fewer, whose branches are too
       short to give the lag back, are left out.
     - ``make sink-phase`` after the clock tree and after routing (run
       ``016``)
   * - P9
     - New gates use the clock-gate wrapper, where a mutant of the test
       enable survives at a release, and a locked bench cannot get a better
       test.
     - medium
     - The new gates' mutants are listed with their outcome, and a survivor
       stands in ``signoff/pending`` with what it changes and why no bench
       run sees it.
     - mutants of release 1.2 (run ``016``)
   * - P10
     - Last pass of a slot in data mode, with the next symbol's first pass
       back to back. Passes are 40 taps, so the next ``pass_end`` comes at
       P+40 and loads the west lanes at the end of P+42 and the east lanes at
       the end of P+43. The last west read is at P+22 and the read of lane 39
       at P+42, so no register is loaded before its read. The east half has
       one cycle of margin, as the chain had.
     - none
     - None needed. A pass is never shorter than 40 taps, and a waiting
       reference write or the parity rule only delays a launch. A shorter
       pass would need the margin checked again.
     - tb ``data_mode`` and ``workload`` (records against the model,
       ``FIGURE slot_cycles`` 160)
   * - P11
     - Flush in mid-drain. The flush clears ``out_active``, both stages of
       the result pipeline and ``res_valid`` in its own cycle, so no result of
       the cut pass leaves. A result load already in the group registers
       still lands one or two cycles later, and a result in the last stage may
       still load the output register, but ``res_valid`` stays low, so neither
       unit takes it. The next read follows the next pass's own load, at least
       a lead and a pass later.
     - none
     - None needed.
     - tb ``fifo_overflow`` (one flush during a drain), ``reset_adc`` and
       ``reset_hclk`` (a flush during a lead)
   * - P12
     - Mode switch between symbols. A ranging pass is followed by a data pass
       when the next symbol is in the other mode, and the launch at tap 59 of
       the 80-tap pass puts the data pass's ``pass_end`` 40 cycles after the
       ranging one, the case of P10. The result registers hold their sums
       without clock edges, so a clock change in mid-drain has nothing to
       drain.
     - none
     - None needed.
     - tb ``rate_switch`` and ``tight_order`` (three mode changes with passes
       40 cycles apart), ``make switchover`` on the netlist (to be run on the
       new layout)
   * - P13
     - Scan shift. ``scan_en`` opens every gate, so the result registers, the
       new register of the top east lane and the output register shift on the
       chains. Their functional inputs are the accumulators and the select,
       with no load multiplexer, so a capture cycle loads them only if the
       shifted enable flops allow it. The lanes gain 52 scan flops and the
       bank's enables lose 12 and gain 6, so the eight chains no longer have
       1,698 and 1,699 flops.
     - medium
     - None in the RTL. The chains are stitched by the layout, and ``make
       scan-shift`` must run on the new netlist.
     - ``make scan-shift`` (not run, needs the new layout)
   * - P14
     - ``rst_core_n`` in mid-pass. The reset clears the sequencer, the result
       load and preload enables and the result pipeline. The result, preload
       and output registers have no reset and keep their contents. The first
       read after the reset comes after the first pass's own load. After
       power-up the output register is unknown until the first result that a
       unit takes, and no unit loads it before then.
     - low
     - None needed. The netlist's unknown check must be run again, since the
       output no longer follows lane 0 every cycle.
     - tb ``reset_core`` (one reset during a pass) and ``core_reset_stream``,
       ``make xcheck`` on the new netlist (not run)
   * - P15
     - The select gathers 40 buses of 52 bits from both lane bands, where the
       chain needed one bus across the transmit corridor, and its low index
       bit changes in every result cycle and drives about 1,000 select inputs.
       Placement may spread the tree and load the corridor, and the select
       may cost more power than the 0.5 mW estimated for it.
     - medium
     - None yet. Synthesis builds the select as one tree of multiplexers
       (96,246 logic cells at d0ab075, 2,215 fewer than release 1.3). If the
       layout shows congestion or a long path, a select register in each half
       (52 flops a side, one more cycle in the result pipeline) brings the
       crossing back to one bus.
     - routing, congestion and slack of the new layout, and its power over
       the stream (not run)
   * - P16
     - The output register holds through results that neither unit takes.
       The rule (acquisition takes the results of write and add symbols, the
       symbol stage those of a tracked symbol whose reference is the slot's
       own) is written again in the bank, so a later change of what a unit
       takes can read held sums with no check in the bank failing. A mutant
       that loads more results than the rule changes nothing at the ports
       and survives every bench run.
     - medium
     - The rule stands beside the gate with its reason. A unit that reads a
       held result gives records or payload that differ from the model.
     - every tb run against the model; such survivors are listed with the
       mutant results
   * - P17
     - A twin buffer on a clock-gate leaf moves that gate's branch forward,
       and the gate's flops could lose part of a phase on the falling edge,
       as the leaves of P7 did.
     - medium
     - A twin is the same master as the leaf it copies, so the branch keeps
       its falling-edge shift, and the balance step sizes the tree after the
       split, at the tree stage and again after routing.
     - ``make sink-phase`` at three corners with the sign-off's extraction,
       and ``make duty-report`` (run ``018``)
   * - P18
     - The twin loads the level above with one more buffer input, and every
       branch below that buffer arrives later, which could undo the gain in
       skew.
     - low
     - Only leaves that drive clock gates and have more than 85 ps of slew
       are split, a few a layout, and the upper levels stay as built.
     - ``make clock-report`` in both modes (run ``018``)
   * - P19
     - The SRAM clock pins keep their 0.3 ns lead while the lane groups come
       forward, so the SRAM read paths lose no margin, but a tree that brings
       every branch forward would take the early SRAM pins with it and leave
       the skew where it was.
     - low
     - The SRAM leaves that run more than 0.57 ns ahead of the latest sink
       after routing are made one size smaller, and the ECO stage on the
       routed layout delays each SRAM clock net still over 0.50 ns ahead (on
       the sign-off's slow basis) by a buffer beside its pins, as long as its
       read paths keep 0.23 ns; in practice only the write ports move.
     - ``make sram-paths`` and ``make clock-report`` (runs ``021`` and ``022``)
