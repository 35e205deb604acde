Release 1.4 fill
================

These runs chose the way to fill both levels and set the fill stage's
spaces. They ran on development builds: the measurement and the first fill
trial on release 1.3's released GDS, the rest on the decap layout of 1.4
built from the sources of 341b925 with the fill stage as it then stood. The
release run repeats the final settings (run record Release 1.4 run).

Measurement of 1.3
------------------

The density measurement, now with Activ and GatPoly, on 1.3's release GDS
gave the cluster 30.1% Activ against the kit's 35% (AFil.g), and Metal1 to
TopMetal1 below their minimum, as the plan's table of 1.3 shows. The kit's
own density deck on the same GDS flagged the same rules (AFil.g, M1.j to
M5.j, M1Fil.h to M5Fil.h and TM1.c), in 30 windows of the cluster on
Metal2 where the measurement counts 31, since the deck places its edge
windows a little differently, and at the slice also TM2.c, because the
slice holds no TopMetal2. It flagged no maximum.

Activ: fill alone falls short
-----------------------------

The first fill stage put Activ fill wherever the kit's rules allow it
outside the cell outlines of 1.3's layout::

  lid_slice    Activ   645 shapes,  1.0% of the die
  lid_cluster  Activ  6364 shapes,  2.6% of the die

With the slice's 32.4% and four slices in the cluster, the cluster comes to
30.1 + 2.6 + 4 x 1.0 x 0.950 / 5.300 = 33.4%, short of 35%. The rows cover
all of the slice but its SRAMs and a margin of a few microns, and 0.40 mm2
of the slice's 0.65 mm2 of rows were fill cells of 15.7 to 28.8% Activ.
The fix was decap cells in the row gaps before detailed routing
(``flow/common/decap.tcl``), 40.8 and 42.1% Activ. On the decap layout the
slice held 30,571 ``sg13g2_decap_8``, 1,948 ``sg13g2_decap_4``, 2,268
``sg13g2_fill_2`` and 2,539 ``sg13g2_fill_1`` in its gaps, and the first
measurement with fill gave the slice 39.1% and the cluster 39.0% Activ.
The new routing changed little: the slice's final report read +0.838 ns of
setup and +0.090 ns of hold (1.3: +0.849 and +0.080 ns), the cluster's
+1.260 and +0.093 ns.

First sign-off of the filled slice
----------------------------------

The first whole sign-off run of the filled slice failed in DRC and LVS::

  FAIL  lvs  9 of 10 items passed
        fail shorts: 404 shorts: VDD [DECAP_0_0/VDD (5.52, 5.67)] with VSS ...
  FAIL  drc  3 of 7 items passed
        fail rule/M2Fil.c: 2996 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
        fail rule/M3Fil.c: 1226 ...  M4Fil.c: 1302 ...  M5Fil.c: 426 ...

4,578 Metal2 fill shapes touched drawn Metal2, all of it in via cells of
the power grid. KLayout's packer placed a shape's footprint over a hole of
the free polygon it filled, so a fill shape could cover a via that the
free area had cut out. The stage now keeps only the shapes that overlap no
part of the area outside the free polygons. A run without fill, on the same
decap layout, passed LVS. After the fix no fill shape of either level lies
within 0.3 um of drawn metal, and the next whole runs gave::

  SIGNOFF PASS slice: 31 passed; not applicable: lock, frozen, levels
  SIGNOFF PASS cluster: 32 passed; not applicable: lock, frozen

the cluster's with the kit's density rules judged (``decks.density``), 0
markers.

Space between fill shapes
-------------------------

With the kit's pattern space of 1.2 um between fill shapes and clock
keep-outs of 1.5 and 1 um, the slice's Metal2 came to 15.5% drawn plus
17.4% fill, 32.9%, under M2.j, and the four slices hold 72% of the
cluster. At 0.6 um between shapes (the kit's rule is 0.42 um) and shapes
down to 1 x 2 um, the slice reached 43.3% on Metal2, but 63.2% on Metal5,
over M5.k's 60%, since Metal5 over the SRAMs came to 81.8%. Fill now stays
off the SRAMs on Metal5 too, and the slice's Metal5 came to 49.6%.

Clock keep-outs
---------------

The fill extraction (``scripts/fill_parasitics.py``) on the slice, with
each fill variant, gave the change of the clock nets' capacitance and of
the mean clock arrival at the 51 port registers at slow (1.0489 ns without
fill):

==================================== ============ ========== ==============
Keep-out, own layer and column, um    Clock nets   Arrival    Metal2 fill
==================================== ============ ========== ==============
1.5 and 1.0 on every clock net        +6.31%       not run    27.8% of die
tree 3 and 2, leaves 1.5 and 1        +3.81%       +8.0 ps    27.1%
tree 5 and 3, leaves 1.5 and 1        +2.26%       +1.8 ps    26.2%
tree 5 and 3, leaves 2.5 and 1.5      +1.62%       +1.4 ps    25.2%
5 and 3 on every clock net            +0.48%       +0.8 ps    23.1%
==================================== ============ ========== ==============

A leaf net is one that reaches a register's, a clock gate's or an SRAM's
clock pin. The arrival follows the tree, not the leaves. With 5 and 3 um on
every clock net the keep-out covered 60 to 69% of the logic in the
cluster's top region on Metal2 to Metal5, and the two west windows, which
also hold the empty receiver, came to 24.9% (Metal2) and 24.6% (Metal5),
under MnFil.h. The stage keeps 5 and 3 um from the tree and 1.5 and 1 um
from the leaves.

Links and dose bus
------------------

The window at x 0 to 800 um, y 800 to 1600 um, measured on Metal2, Metal3
and Metal5 with each keep-out of the links and the dose bus:

====================================== ======== ======== ========
Keep-out of links and dose bus          Metal2   Metal3   Metal5
====================================== ======== ======== ========
1.5 um own layer, 1 um every other      23.7%    24.4%    21.1%
1 um own layer alone                    26.9%    28.6%    27.3%
none                                    27.2%    28.8%    27.5%
====================================== ======== ======== ========

The dose bus's 128 wires of the middle stage run 1.8 mm on Metal4 spread
over about 150 um, so a column over them took 19% of that window. The stage
keeps 1 um on their own layer alone. The fill timing and power runs of the
release run judge what that leaves (run record Release 1.4 run).

What was not run
----------------

The trial of 1.5 and 1 um on every clock net ran before the fill stage's
fix above and was not timed again. The kit's filler script was not run,
since it fills only inside a seal ring.
