Metal and Activ fill for the density rules
==========================================

The kit's density rules failed on the routed GDS of run ``006`` (the layout
of commit 53ecf93), which had no fill at all. Every metal was under its
global minimum of 35%, TopMetal1 and TopMetal2 were under 25%, Activ was
just under 35%, and most 800 x 800 um windows were under 25% on Metal2 to
Metal5. ``make final`` now adds fill tiles to the top cell of the GDS, and
on the same layout every density rule passes.

Before fill
-----------

The density rules alone, with three threads, on a copy of the GDS::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=build/cssrx/final/cssrx.gds --topcell=cssrx --density_only --density_thr=3

It took 20.6 minutes and ended with::

    KLayout DRC Check Failed: Violations were detected in the layout.
    Violated rules are : {'M5Fil.h', 'M2.j', 'M3.j', 'M3Fil.h', 'TM2.c', 'TM1.c', 'M2Fil.h',
      'M1Fil.h', 'M4Fil.h', 'M4.j', 'AFil.g', 'M1.j', 'M5.j'}

Of the 30 windows, 6 were under 25% on Metal1, 30 on Metal2, 25 on Metal3,
27 on Metal4 and 30 on Metal5. The emptiest was Metal3 at 5.1% in the
window from (0, 800) to (800, 1600), the open west side between the SRAM
columns. GatPoly was at 23.71% against its minimum of 15%, so it needs no
fill.

The fill
--------

``flow/fill.py`` reads the GDS in KLayout, works out for each layer where a
tile may go, and places tiles there with ``fill_region``. The largest tile
goes first and smaller ones fill what it left, down to the kit's minimum
width of 1 um. The tiles are then copied as plain shapes into the top cell
on datatype 22, and the tile cells are deleted, so the GDS gains no cell
and no instance. Every existing shape stays as it was, which the sign-off's
drc confirms when it holds the GDS to the database.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - layer
     - tiles (um)
     - to drawn shapes
     - between tiles
     - kept out of
   * - Activ
     - 4.8, 2.4, 1.2 square
     - 0.42 to Activ, 1.1 to Cont and GatPoly, 1.0 to NWell
     - 0.42
     - every cell outline, the SRAMs plus 1 um, 1 um at the die edge
   * - Metal1 to Metal4
     - 4.8 to 1.0, nine shapes
     - 0.42
     - 0.42
     - the SRAMs plus 1 um, 1 um at the die edge
   * - Metal5
     - 4.8 to 1.0, nine shapes
     - 0.42
     - 1.5
     - 1 um at the die edge
   * - TopMetal1, TopMetal2
     - 6.0 square
     - 3.0
     - 3.0, and 4.0 on TopMetal2
     - 3 um at the die edge

Activ fill can only go where no cell stands, since the rows are filled with
filler cells. That leaves the 10 um margin around the core and the halos
beside the SRAMs, about 0.23 mm2 in all, which was enough to take Activ
from 34.69% to 36.47%. Metal1 to Metal4 are kept off the SRAMs, which use
those layers themselves. Metal5 and the top metals are filled over them,
since the SRAMs have nothing there. With 0.42 um between Metal5 tiles, the
open area over the SRAMs took Metal5 to 56%, close to the 60% maximum, so
those tiles stand 1.5 um apart. TopMetal2 held nothing before. The block is
now covered with TopMetal2 tiles at 36%, and a chip top that routes over the
block on TopMetal2 will have to take them out where it crosses.

The step runs as part of ``make final``::

    klayout -b -r flow/fill.py -rd gds_in=build/cssrx/final/cssrx_nofill.gds \
      -rd gds_out=build/cssrx/final/cssrx.gds

The fill took 896 s on one thread, while the machine was busy with other jobs
(a load of about 22 on 15 cores). Metal1 and Metal2 took most of it, 260 s
and 360 s, because their drawn shapes (2.4 million on Metal1) are merged
and sized over the whole die. It adds 1.14 million tiles, and the GDS grows
from 143 MB to 216 MB.

After fill
----------

The same density command on the filled GDS, with two threads, took 13.3
minutes::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - layer
     - before
     - after
     - global limits
     - windows of 800 um (25% to 75%, Activ 25% to 65%)
   * - Activ
     - 34.69%
     - 36.47%
     - 35% to 55%
     - all pass
   * - GatPoly
     - 23.71%
     - 23.71%
     - 15% or more
     - no rule
   * - Metal1
     - 26.92%
     - 50.92%
     - 35% to 60%
     - 6 under 25% before, all pass after
   * - Metal2
     - 15.98%
     - 42.41%
     - 35% to 60%
     - 30 under before, all pass after
   * - Metal3
     - 18.37%
     - 44.96%
     - 35% to 60%
     - 25 under before, all pass after
   * - Metal4
     - 18.72%
     - 47.04%
     - 35% to 60%
     - 27 under before, all pass after
   * - Metal5
     - 11.16%
     - 42.88%
     - 35% to 60%
     - 30 under before, all pass after
   * - TopMetal1
     - 10.36%
     - 42.13%
     - 25% to 70%
     - no rule
   * - TopMetal2
     - 0%
     - 35.79%
     - 25% to 70%
     - no rule

Main rules on the fill
----------------------

Only the tables of the main deck that read fill layers can change when fill
is added. They are the Activ, Metal and TopMetal filler tables, which hold the
spacing of fill to drawn shapes and its largest width, and the grid and
angle tables. These ran on the whole filled die on one thread::

    run_drc.py --path=build/cssrx/final/cssrx.gds --topcell=cssrx --table=activfiller \
      --table=metalnfiller --table=topmetal1filler --table=topmetal2filler \
      --table=offgrid --table=angle --density_thr=1

All 422 rules of these tables ran, in 46 minutes, among them AFil.c1, AFil.c,
AFil.d, AFil.e, M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2, TM1Fil.c,
TM2Fil.c and the grid and angle rules of every fill layer. None of them
reported a marker. The run still failed, on one rule::

    Violated rules are : {'metal1_pin_Offgrid'}

Its 768 markers all lie inside the kit's SRAM RM_IHPSG13_1P_256x48_c2_bm_bist,
on Metal1 pin shapes of its own layout, which the fill does not touch (the
fill check found every shape outside the fill layers unchanged).

The whole main deck, without the extra rules and the density rules, ran on a
500 x 500 um window cut from the filled GDS with KLayout's ``Layout.clip``,
from (1800, 1000) to (2300, 1500).
It holds 15,137 cells, the west edge of an SRAM with its halo, and 676 Activ
tiles, 6,891 Metal1 tiles and 2,500 TopMetal2 tiles among the rest::

    run_drc.py --path=window.gds --topcell=cssrx_window --disable_extra_rules --no_density \
      --mp=2 --density_thr=1

It took 4.1 minutes and reported 935 markers of 23 rules (M1.a to M5.a,
Cnt.c, CntB.h1, pSD.c1, Gat.a, V1.a and others). Every marker lies within
2 um of the cut, where the clipped shapes become slivers. None lies further
inside, and none is of a fill rule.

A run of the whole main deck on the whole filled die, with ``--mp=2``, was
stopped unfinished after 33 minutes, and its result is not counted.

What was not checked
--------------------

* The kit's extra rules, which hold the fill's own width and spacing
  (AFil.a, AFil.b, M1Fil.a1 to M5Fil.b, TM1Fil.a, TM1Fil.b and the like),
  were not run. Each tile is at least 1 um (6 um on the top metals) and at
  most 4.8 um wide, and tiles are placed 0.42 um or more apart (3 um on the
  top metals), which meets them.
* The sign-off command's drc and lvs were not run on the filled GDS. A run
  of the whole DRC was going on at the same time on the unfilled GDS.
* The main deck was run in full only on one window. On the whole die only
  the tables that read fill layers ran.
