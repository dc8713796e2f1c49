First placement at full size
============================

The 40-lane netlist (104,978 cells, 13,451 registers, 11 SRAMs) was placed on
the plan's die of 2790.24 x 2154.60 um (6.01 mm2, 1.295:1) with the committed
floorplan, scan swap and stitch, at 8 threads in about 2 minutes 20 seconds.

The first runs placed only registers inside the lane and symbol-stage
regions, because synthesis gives most gates top-level names. The logic then
landed outside its region (WNS -0.795 ns, TNS -35.9 ns). Gates now join a
region when they feed only that region's registers, and a hook before
legalization releases or adopts cells that repair left outside their region.
Widening the symbol-stage strip to all the room east of the lanes cleared its
density but dragged cells off the SRAMs (WNS -1.376 ns), so global placement
now stops at 5% overflow instead.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
   * - 1
     - regions by name only
     - -0.795
     - -35.9
   * - 2
     - gates join a region by their input cone
     - -1.314
     - -124.5
   * - 3
     - region membership fixed before legalizing
     - +0.119
     - 0
   * - 4
     - symbol strip over all the room east of the lanes
     - -1.376
     - -6.2
   * - 5
     - global placement stops at 5% overflow
     - +0.224
     - 0

From the report of run 5 (ranging, slow corner, ideal clocks)::

    worst slack max 0.224
    tns max 0.000
    clk_core       acc_ref0.b_q[31]$_DFF_P_/D                     0.224
    clk_core       u_bank.info_tag[5]$_DFFE_PP0P_/RESET_B         0.457
    hclk           hrdata[7]                                      3.446

The eight 512x32 SRAM read paths are the worst endpoints, at +0.224 to
+0.228 ns, with 6.903 ns of clock-to-output and the capture register at the
pins. ref_table's read path has +1.595 ns, records and payload (on hclk)
+12.2 and +13.5 ns. Utilization is 56.6% (1.822 mm2 of cells and 1.523 mm2 of
SRAM over a 5.906 mm2 core); the tree and repair should bring it near 62%.

Not yet good: a trial global route puts about 31% of the die over capacity,
mostly in the middle of the lane array and in the channel between records and
payload (worst 225%), with Metal4 at 90%. Hold is -0.602 ns with ideal
clocks, only into SRAM data inputs, and is left to hold repair after the
tree. The plan's Metal5 stripes over the standard cells failed in the grid
builder, so Metal5 runs only over the SRAMs for now.
