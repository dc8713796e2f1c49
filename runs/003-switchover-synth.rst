Switchover on the synthesized netlist
=====================================

``make switchover`` ran the switchover test on the synthesized 40-lane
netlist in four-state simulation without delays, seeds 1 and 2, in 136 to
210 s each on one thread (7.0 ms simulated).

Each run changes mode 200 times at random phase while 322,250 samples
stream, in the order that the interface specification gives, with 7 core
reset pulses at random phase, 3 or 4 of them within 150 ns of a
``mode_data`` edge. Of about 804,500 high and as many low phases of clk_core
at the glitch-free mux output, the shortest is 3.846 ns, none is under
3.8 ns and none is unknown; the longest low phase, during a hand-over, is
48 ns. CAP_COUNT and CAP_CRC equal the bench's own count and the model's for
all 8 frames, and all 1,056 records and 256 payload words equal the model's,
in order. STATUS.OVERRUN and FIFO_OVERFLOWS stay 0. The run with the rates
changed in the wrong order raises OVERRUN, as it must.

A zero-delay run shows only logic glitches of the mux; the duty-cycle error
of the real cells is left to static timing. Core resets fall between frames,
with the stream drained, and rate changes fall on even positions of the
symbol grid, so a reset in mid-frame and the odd-position carry are not
covered by this run. The routed netlist has not been run yet.
