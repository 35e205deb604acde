Release 1.2 ECO run
===================

The ECO of release 1.2 makes ``line_sync_dist`` start a line only where
``line_sync`` rose (specification, Line timing). It rewires three spare
cells of the routed 1.1 cluster and changes no cell and no layer above
Metal5. The figures below come from ``make cluster-eco`` in the release run
(Release 1.2 run), on a base that ``make`` rebuilt from the 1.1 sources.
An earlier build of the same ECO script on a rebuilt base gave the same
figures to the last digit.

Base
----

The base check compared the rebuilt cluster and slice GDS and the cluster's
placement with the digests of the 1.1 release run (``eco/base_digests.json``)
before anything was changed::

  cluster  placement equal (54201 components)
  PASS base equals the released digests (20 base layers, 56 back end layers, 1 placement)

The ECO sign-off's planted fault moves one tie cell of the base by one site
(480 nm) and expects the base check to stop with ``placement differs``.

Cells and taps
--------------

The spare group nearest the ``middle`` stage is group 3, 261.5 um away. The
ECO script tried the ten ungated ``clk_core`` leaves with fewer than 8 sinks
and within 400 um whose arrival at the fast corner is nearest that of
``middle``, connected each in turn, and timed hold at the new register's data, the last
stages and the scan data. It takes the nearest leaf whose worst figure is
within 0.02 ns of the best. The ten worst figures lay between 0.104 and
0.113 ns, so the nearest leaf was taken. Its 0.110 ns is above the 0.1 ns at
which the script puts a spare buffer on the data, so no buffer was used::

  leaf                       sinks  distance um  arrival ns  hold D  last stages  scan data
  clknet_leaf_61_clk_core        5        199.6       1.160   0.110        0.375      0.118
  clknet_leaf_63_clk_core        5        238.3       1.161   0.109        0.375      0.118
  clknet_leaf_58_clk_core        6        232.8       1.162   0.108        0.375      0.120

============================= ===================== =======================================
Cell                          Master                Use
============================= ===================== =======================================
``spare_3_flop_1``            ``sg13g2_sdfrbp_1``   ``previous``, at (401.3, 1315.4) um
``spare_3_inv_1``             ``sg13g2_inv_1``      ``~previous``
``spare_3_nor2_1``            ``sg13g2_nor2_1``     ``middle & ~previous``, into ``rebuffer2313``
============================= ===================== =======================================

=========== ============================ ==================== ===========
Pin         Net                          Driver               Loads after
=========== ============================ ==================== ===========
``CLK``     ``clknet_leaf_61_clk_core``  the leaf's buffer    5
``RESET_B`` ``net3160``                  ``rebuffer3160``     2
``SCE``     ``net3069``                  ``rebuffer3069``     3
=========== ============================ ==================== ===========

The leaf's driver stands 199.6 um from the flop, so the new sink has the
slowest clock edge of the cluster: 95.9 ps at the typical corner in the ECO's
sign-off run, against a limit of 150 ps and 65.0 ps for the worst sink of
1.1. It was the nearest of the ten candidates. Leaves outside the ten,
whose arrival lay further from that of ``middle``, were not tried.

``spare_3_flop_1`` follows ``middle`` in scan chain 8, which grows from 423
to 424 flops. Chains 9 and 10 keep 423 and chain 11 keeps 421, as the ECO's
own stitch report gives them.

Routing
-------

Ten nets lost their wires and were routed again by incremental global and
detailed routing: the three new nets (``previous``, ``middle_low`` and
``line_start``), ``middle``, the clock leaf, the reset and scan enable nets,
and three tie nets of the group. Detailed routing ended with 0 violations
and the antenna check with 0 net and 0 pin violations. The comparison of the
base and ECO DEF found no component added, removed, moved or resized, no
special net changed, and no wiring changed on any other net, the eight
serial lanes on TopMetal2 included, so the router moved no net beyond the
ten.

========= ============ ========== =========
Layer     Added wire   Cut        Added vias
========= ============ ========== =========
Metal2    124.7 um     Via1       1
Metal3    92.9 um      Via2       11
Metal4    623.3 um     Via3       10
Metal5    97.5 um      Via4       4
========= ============ ========== =========

The ECO's route and detailed route took under 2 s, its final report and GDS
about a minute.

Masks
-----

The GDS layers whose shapes differ from the released 1.1 cluster GDS, from
``scripts/layout_digest.py masks``. Shapes count drawn polygons and paths,
and instances count via and cell placements in the top cell, added and
removed::

  layer           shapes   instances
  Metal1.drawing  +0/-0    +5/-4
  Via1.drawing    +0/-0    +5/-4
  Metal2.drawing  +35/-25  +25/-13
  Via2.drawing    +0/-0    +20/-9
  Metal3.drawing  +24/-8   +33/-12
  Via3.drawing    +0/-0    +13/-3
  Metal4.drawing  +18/-7   +21/-7
  Via4.drawing    +0/-0    +8/-4
  Metal5.drawing  +4/-2    +8/-4

Nine masks change, Metal1 to Metal5 and Via1 to Via4. On Metal1 and Via1
only the via cells at pins change. No base layer, and no layer of
TopMetal1, TopVia1, TopMetal2 or TopVia2, changes, and the slice GDS is that
of 1.1.

New paths
---------

Slack of the worst path of each kind through the new cells, on the ECO
sign-off run's extraction, from ``eco/new_paths.tcl``, in ns:

================================= ========== ========== ========= =========
Path                              Setup slow Setup fast Hold slow Hold fast
================================= ========== ========== ========= =========
``middle`` into ``previous``      7.169      7.852      0.515     0.158
scan data into ``previous``       7.169      7.852      0.511     0.156
reset of ``previous``             6.897      7.720      0.873     0.313
out of ``previous``               5.402      7.271      0.646     0.207
through ``spare_3_nor2_1``        5.293      7.225      1.719     0.559
================================= ========== ========== ========= =========

These are the functional mode's figures. In the shift mode the same hold
figures hold and setup has more than 46 ns. The hold path out of
``previous`` ends at the scan data pin of the flop that follows it in chain
8, ``u_link_tx.g_port[1].data_odd``.

Pictures
--------

``cluster_eco.png`` shows the whole cluster with the ECO's cells and the
ten rerouted nets marked, and ``cluster_eco_detail.png`` the part of the top
region that they cross. Both are written by ``make eco-pictures`` from the
ECO's DEF.
