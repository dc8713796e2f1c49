Runs
====

One row per run that decided something. Slack figures are in ns at the slow
corner in ranging mode; hold at the fast corner once clocks are built. The
record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 8 12 12

   * - run
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (mm2)
     - commit
   * - ``001-trial-synthesis``
     - synthesis
     - (estimate +0.25)
     -
     -
     -
     -
     - 1.531
     - d90371d
   * - ``002-placement``
     - placement
     - +0.224
     - 0
     - -0.602 (ideal clocks)
     - 31% of the die over capacity (trial global route)
     -
     - 1.822
     - bbc5a1b
   * - ``003-switchover-synth``
     - synthesized netlist
     -
     -
     -
     -
     -
     -
     - c026afb
   * - ``004-first-route``
     - routed, GDS
     - +0.356
     - 0
     - +0.048
     - 56 edges up to 100 tracks over the reduced capacity, detailed routing clean
     - 0
     - 1.84
     - 42fc26f
   * - ``005-first-signoff``
     - whole sign-off
     - +0.332
     - 0
     - -0.041 (shift removal, since repaired)
     - as 004
     - 0 (router), DRC deck clean
     - 1.843
     - d8b8db7
   * - ``006-second-signoff``
     - whole sign-off
     - +0.333
     - 0
     - +0.032
     - as 004
     - 0 (router), DRC deck clean
     - 1.847
     - 53ecf93
   * - ``007-outline-62``
     - routed, GDS, at the 5.54 mm2 outline (61.58%)
     - +0.392
     - 0
     - +0.103
     - 10 tracks on 9 gcell edges over the reserved capacity, none short of tracks
     - 0 (router); DRC deck not run
     - 1.825
     - 196f62c
   * - ``008-duty-cycle``
     - routed, GDS (duty-cycle error)
     - +0.349
     - 0
     - +0.023
     - as 004
     - 0 (router)
     - 1.846
     - 8d199b4
   * - ``009-switchover-delays``
     - routed clock path with delays
     -
     -
     -
     -
     -
     -
     - e1a2fe4
   * - ``010-mutant-equivalence``
     - mutants 11, 24, 91 against the frozen RTL
     -
     -
     -
     -
     -
     -
     - b183431
   * - ``011-fill-density``
     - final GDS with fill
     -
     -
     -
     -
     - density rules pass (13 failed unfilled), no marker from the main deck's fill rules
     - 1.847
     - 8d4c033
   * - ``012-closing-signoff``
     - whole sign-off from a clean clone (SIGNOFF PASS)
     - +0.343
     - 0
     - +0.085
     - 161 tracks on 113 gcell edges over the reserved capacity, none short of tracks
     - 0 (router), DRC and LVS clean
     - 1.863
     - 120559a
   * - ``013-release-1.1-eco``
     - clock-tree ECO on the 1.0 layout, whole sign-off from a clean clone (SIGNOFF PASS)
     - +0.338
     - 0
     - +0.100
     - as 012; 145 nets rerouted by the ECO
     - 0 (router), DRC and LVS clean
     - 1.863
     - 324abb3
   * - ``014-mutant-tests``
     - bench checks for mutants 25 and 91, proof of 91, bench time
     -
     -
     -
     -
     -
     -
     - 2f4125b
   * - ``015-power-both-modes``
     - power of both modes over the frame, feed points, whole sign-off of the 1.1 layout again (SIGNOFF PASS)
     - +0.338
     - 0
     - +0.100
     - as 013
     - 0 (router), DRC and LVS clean
     - 1.863
     - 24ad12b
   * - ``016-release-1.2``
     - release 1.2: the power recovery on a new layout, whole sign-off
       (SIGNOFF PASS) and release run
     - +0.409
     - 0
     - +0.056 (shift)
     - 78 tracks on 75 edges against the reduced capacity at global route; detailed routing clean
     - 0 (router), DRC and LVS clean
     - 1.904
     - 7aeca09
   * - ``017-release-1.3``
     - release 1.3: the closing word of a frame that lost its last word, as an
       ECO on the release 1.2 database; the flow constraints' crossing path;
       mutant survivors; whole sign-off (SIGNOFF PASS) and release run
     - +0.409
     - 0
     - +0.091 (shift)
     - incremental route of 128 nets
     - 0 (router), DRC and LVS clean
     - 1.905
     - 67fac3e
   * - ``018-release-1.4``
     - release 1.4: the 1.3 patches folded in, the per-pass cuts of the
       matched filter, the flow's repairs on the mode constraints, split
       clock-gate leaves, SRAM pins 0.2 ns ahead, spare cells, the repair at
       the sign-off's corners; whole sign-off from a fresh clone (SIGNOFF
       PASS) and release run
     - +0.2296
     - 0
     - +0.0826
     - 0
     - 0 (router), DRC and LVS clean
     - 1.950
     - 7f9e976
   * - ``019-release-1.5``
     - release 1.5: FRAME_CFG taken when an acquisition starts, a status
       snapshot without reset, with its test and crossing entries; a new
       layout with the 1.4 flow, whole sign-off from a fresh clone (SIGNOFF
       PASS) and release run; clk_core skew 0.644 ns missed
     - +0.191
     - 0
     - +0.0712 (shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 1.949
     - 4977c31
   * - ``020-release-1.6``
     - release 1.6: an ECO stage on the routed layout sets the clk_core
       skew on the final wires (0.581 ns) and repairs at the sign-off's
       corners with the kit's via resistance; config_acquire cases for the
       write in RX_STATE 1; whole sign-off from a fresh clone (SIGNOFF PASS);
       the tree misses 3.0 and 0.6 ns on the sign-off's slow extraction
     - +0.2333
     - 0
     - +0.1276 (shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 1.992
     - c1eab36
   * - ``021-release-1.7``
     - release 1.7: the ECO stage judges and mends the clk_core tree on the
       sign-off's slow basis (2.918 ns, 0.565 ns there, against 3.081 and
       0.675 ns on 1.6); whole sign-off from a fresh clone (SIGNOFF PASS);
       make sink-phase 0.1 ps under its own 3.81 ns guard at 14 sinks
     - +0.2323
     - 0
     - +0.1251
     - 0
     - 0 (router), DRC and LVS clean
     - 1.998
     - dba65c1
   * - ``022-release-1.8``
     - release 1.8: the ECO stage reads every sink's phase on the flow's
       extraction and resizes three inverters below clock gates (make
       sink-phase 3.8155 ns, against 3.8099 ns on 1.7); whole sign-off from
       a fresh clone (SIGNOFF PASS); whole DRC with extra and density rules clean
     - +0.2323
     - 0
     - +0.1251
     - 0
     - 0 (router), DRC and LVS clean
     - 1.998
     - a2e152e

RTL freeze
----------

The RTL is frozen at commit 1d2d2fd, the RTL of the first whole sign-off run
(``005``). From there on an RTL change needs a reason from a report, a review
or a failing test, named in its commit.
