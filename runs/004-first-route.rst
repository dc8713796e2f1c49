First clock trees and routing
=============================

The placed design of ``002-placement`` (netlist of 14:25, before the last
bank changes) was carried through clock tree synthesis, routing, fill and GDS
at 8 threads.

Congestion
----------

A first global route filled 72% of the routing resources, with 32% of the die
asking for more than detailed routing can fill::

    Metal2 76.07%  Metal3 67.84%  Metal4 91.57%  Metal5 59.09%  total 72.28%, overflow 315731
    GRT-9012: 32% of the die asks for more than detailed routing can fill, up to 227%

The nets longer than 800 um held 5.5 m of the 13.3 m of placed wire, most of
them scan hops and the buffers repair had put on them. The stitch script sorts
flops by band and then by x, but the sort is stable, so the last key became
the first: every chain ran along x and jumped across the whole die at every
hop. With the keys in the right order:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - global route usage
     - 72.3%
     - 27.0%
   * - Metal4 usage
     - 91.6%
     - 34.4%
   * - overflow (tracks)
     - 315,731
     - 498
   * - wire length after global route
     - 23.36 m
     - 9.18 m

The floorplan check now fails when the mean scan hop exceeds 100 um (24.5 um
now, 539 um before).

Clock tree
----------

The stock tree gave clk_core 3.4 to 5.3 ns of insertion and 1.9 ns of skew,
59 levels deep, and -0.227 ns at the gating check of the glitch-free mux. The
test clock muxes of the core inputs had been placed 800 um from the mux, and
the tree builder puts no buffer inside a placement region, so leaves for
symbol-stage flops landed 380 um away with 450 ps of slew and the whole tree
was balanced to them. The regions are now released before the tree (the
transmit corridor stays), each test mux is moved next to the pins it drives,
and the SRAM clock pins are built 0.3 ns early as real skew, with a skew
bound of 0.3 ns.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, ranging)
     - stock tree
     - committed flow
   * - clk_core flops, insertion
     - 3.39 to 5.29 ns
     - 2.46 to 2.54 ns
   * - clk_core SRAM clock pins
     - 3.60 to 4.88 ns
     - 2.16 to 2.22 ns
   * - clk_core skew with SRAMs
     - 1.9 ns
     - 0.38 ns
   * - largest register clock slew
     - 475 ps
     - 103 ps
   * - gating check at the mux
     - -0.227 ns
     - +1.236 ns

Routing
-------

The channel between records and payload was widened from 70 to 100 um, and
routing capacity is set per layer (0.5, 0.4, 0.15, 0.15 on Metal2 to Metal5)
just before global routing. 56 gcell edges stay up to 100 tracks over the
reduced capacity near the records and payload corners, where physical tracks
are free; detailed routing reached 0 violations in 5 iterations. Antenna
repair left 0 violations; fill uses filler cells only.

On that layout the sign-off command's slack check gave setup +0.356 ns and
hold +0.048 ns over all modes and corners, and placement, grid, antenna,
macros, routing (0 violations), power (115.6 mW) and IR drop (0.05%) passed
(``--only`` runs). The router's own extraction read two payload-stream
paths up to 0.45 ns faster than the sign-off extraction; the flow now repairs
with 0.5 ns of setup margin after routing for that reason. Shift-mode hold is
thin (+0.048 ns).

Not run on this layout: DRC, LVS, gate-level simulation and the equivalence
check. The layout of the frozen RTL is ``005``.
