Flow constraints against the mode constraints
=============================================

In release 1.2 (run ``016``) the power recovery after the clock tree took back
every downsizing step. It judges by the worst slack of the flow constraints,
and there a path into a synchroniser of the sample FIFO's clear handshake read
-2.6 ns, while the sign-off's mode constraints showed +0.409 ns setup. This run
finds that path on the release 1.2 layout, names the cause, and adds a
corrected flow set that the 1.2 flow does not read, with a report that compares
it with the modes.

Path
----

The clock tree stage log gives the path. The setup repair started at
-4.334 ns and ended at -2.619 ns, from the clock pin of
``u_adc_fifo.u_xdom_clear.ack_b_q$_DFF_PP1_`` to the D pin of
``u_adc_fifo.u_xdom_clear.u_sync_ack_b.stage1_q$_DFF_PP0_``. The power
recovery then judged every step by that slack. The router's lines are in
``tools/logs/017-flow-constraints.txt``.

``ack_b_q`` is the core side's acknowledgement in ``rtl/xdom_clear.v`` (side B,
clk_core), and ``u_sync_ack_b`` is the first stage of its synchroniser on the
clk_adc side (side A). Between them lie three inverters and, since run ``016``,
the delay cell ``sync_delay48294``. No gate merges another signal there, so
this is not logic ahead of a synchroniser.

Timed on the release 1.2 database with the sign-off's parasitics, the path
launches on clk_core_dat, not on clk_core_rng::

    1015.410  clock clk_core_dat (rise edge)
    1018.616  data arrival time
    1015.625  clock clk_adc (rise edge)
      -0.469  clock uncertainty
    1015.994  data required time
      -2.622  slack (VIOLATED)

The two periods (15.385 and 15.625 ns) have no common period in reach, so the
timer takes the nearest edges, 0.215 ns apart. The lines of
``constraints/cssrx_flow.sdc`` that time the path are the two clocks (lines 7
and 12), the clk_adc setup uncertainty (line 13) and the derates (lines 36 to
39). No exception applies, because the crossing bounds at lines 91 to 94 name
clk_core_rng alone.

Cause
-----

clk_core_dat should never reach the core tree under the flow set. Line 33
holds the data-side enable of the glitch-free mux at 0 for that. The balance
step (``flow/clock_balance.tcl``, sourced by ``flow/cts_repair.tcl`` and
``flow/route_repair.tcl``) holds the same pin, with test_mode and scan_en, and
then calls ``unset_case_analysis`` on it. That drops the constraint's own hold,
and clk_core_dat then clocks 12,356 of the 13,701 register clock pins, against
2 otherwise. Every repair after it ran this way, and the SDC files written
after the clock tree (``4_cts.sdc`` to ``6_final.sdc``) no longer hold the
pin. The crossings of clk_core_dat with clk_adc and from hclk have no bound in
the flow set, so they are timed as synchronous paths. Setup reads -2.6 ns.
Hold from clk_adc into clk_core_dat is not cut either, and the hold repair of
the clock tree stage started at -0.89 ns into ``u_adc_fifo.u_sync_overflow``.
On the final layout five hold cells stand ahead of its
``stage1_q[1]``, whose hold slack at the fast corner is +0.068 ns from
clk_adc into clk_core_dat and +0.534 ns under tck, the only clock that times
this hop for hold in the modes.

Read once without the balance step, the flow set agrees with the modes
(+0.409 ns setup at slow). The sign-off was never affected, because it reads
only the mode constraints.

Fix
---

``constraints/cssrx_flow_eco.sdc`` sources ``cssrx_flow.sdc`` and adds one
line::

    set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_nand_out/B]

The pin takes the output of the data-side NAND, which rests high while its
enable is low, in ranging and in scan shift alike. No hook touches the pin, so
clk_core_dat stays out of the core tree after the balance step. The file is
read by the ECO stage and by the next layout (``FLOW_SDC=``). The 1.2 flow
still reads ``cssrx_flow.sdc``, so release 1.2 rebuilds unchanged. The flow
copies its SDC into the results folder before reading it, so the new file
finds ``cssrx_flow.sdc`` through ``CSSRX_FLOW_SDC`` when it is not beside it.

Check
-----

``make flow-constraint-report`` times each set on the layout at the slow and
fast corners. The flow set is timed after the same hold and release as the
balance step. Its figures must lie within 10 ps of the worse of ranging and
shift mode. The runs below read ``6_final.def`` of release 1.2::

    make flow-constraint-report REPORT_DEF=.../base/6_final.def \
      CONSTRAINT_SPEF_DIR=/var/cache/cssrx/r12_parasitics
    make flow-constraint-report REPORT_DEF=.../base/6_final.def \
      CONSTRAINT_SPEF_DIR=/var/cache/cssrx/r12_parasitics \
      COMPARE_FLOW_SDC=constraints/cssrx_flow.sdc

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - sign-off parasitics, ns
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - ranging mode
     - +0.409
     - +2.746
     - +0.225
     - +0.110
   * - shift mode
     - +16.150
     - +17.824
     - +0.233
     - +0.055
   * - ``cssrx_flow.sdc`` (release 1.2)
     - -2.622
     - -1.258
     - +0.119
     - +0.012
   * - ``cssrx_flow_eco.sdc``
     - +0.409
     - +2.746
     - +0.225
     - +0.059

The release 1.2 set fails on every figure and the make target exits 1. The
corrected set passes. With the flow's own extraction (``6_final.spef``) the
corrected set also passes, at +0.379 ns setup at slow and +0.058 ns hold at
fast, equal to the modes.

The 4 ps left at the fast corner's hold comes from the fabric inputs. Shift
mode times them from tck, and the flow set from hclk alone, so the flow never
sees ``haddr[11]`` into the B_REN pin of ``records`` at +0.055 ns. The
tolerance allows for it. The router itself, timing the clock tree database of
release 1.2 on its placement estimate, reads -2.600 ns after the hold and
release under the release 1.2 set and keeps +0.016 ns under the corrected one.
With the SDC that the clock tree stage wrote it reads -2.616 ns.

Open
----

The balance step still drops the constraint's hold on the enable pin. Keeping
an existing case analysis there would change the clock tree and routing
stages of release 1.2, so it is left for the next layout. The corrected set
has not yet been through a clock tree build, where the tree builder sees the
data-side NAND with a free enable. Data mode is not part of the flow set and is
not compared. On the same layout it reads +4.875 ns setup at slow and
+0.110 ns hold at fast, so it binds neither figure. The fabric inputs'
shift-mode hold stays unrepaired by the flow.
