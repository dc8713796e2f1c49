Earlier ECOs
============

Releases 1.1 and 1.3 were ECOs on a routed layout. Every later release is
placed and routed anew from the RTL, so the layout needs none of the files
here, and neither the Makefile nor CI reads them. They are kept as the ECOs
were signed off. Each runs at the commit given below, where its files stand
at the paths in the last column and the Makefile has its targets.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - release
     - change
     - commit
     - files at that commit
   * - 1.1
     - clk_core low phase at the SRAM clock pins, closed by clock-tree cell
       changes on the release 1.0 layout (``make eco``, run 013)
     - 34e3ae0
     - ``eco/clock_phase.tcl`` (here ``release-1.1/``)
   * - 1.3
     - closing word of a frame whose last word meets a full payload buffer,
       and the FIFO entries, as patches of the RTL and a logic ECO on the
       release 1.2 layout (``make eco``, ``signoff/cssrx_eco.toml``, run 017)
     - 17d84e9
     - ``eco/*.patch``, ``eco/*.py``, ``eco/eco.mk``,
       ``eco/payload_last.tcl``, ``constraints/cssrx_flow_eco.sdc``,
       ``signoff/cssrx_eco.toml``, ``signoff/cssrx_eco.common.toml`` (here
       ``release-1.3/``)

To run one, check out its commit in a clone of its own, for example
``git checkout 17d84e9``, and build it there as that commit's README says.
