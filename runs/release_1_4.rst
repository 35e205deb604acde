Release 1.4 run
===============

Runs: a clean clone of the release commit 7542ca7 with an empty build
folder and the locked files beside it from the start, then ``make signoff``
and ``make all``, and ``signoff run --release`` on ``signoff/slice.toml``
and ``signoff/cluster.toml`` in turn, each with its own output folder, on
the same build. The gate group report, the pictures and the density of the
layout without fill followed on the same build. Later commits change only
documents, records, pictures and the digests in ``eco/``.

==================================== ========== =================
Step                                 Time       Result
==================================== ========== =================
``make slice-views``                 99 s       passed
``make signoff-slice``               402 s      passed
``make cluster-gds``                 125 s      passed
``make signoff-cluster``             883 s      passed
``make flat-timing``                 9 s        passed
``make ir-sum``                      3 s        passed
``make checks-slice``                3 s        passed
``make checks-cluster``              6 s        passed
``make idle-power``                  39 s       passed
``make check-floorplan``             1 s        passed
``make check-cluster-floorplan``     1 s        passed
``make antenna-strict``              578 s      passed
``make density``                     72 s       passed
``make fill-timing``                 70 s       passed
``make fill-power``                  69 s       passed
``make fill-count-check``            3 s        passed
``make fill-seams``                  85 s       passed
``make fill-seams-fault``            88 s       passed
``make signoff`` in all              2,537 s    every step passed
``make all``                         156 s     passed
slice ``--release``                  394 s      passed
cluster ``--release``                897 s      passed
==================================== ========== =================

``make slice-views`` and ``make cluster-gds`` include each level's fill
stage, and the cluster's sign-off took 883 s, against 410 s in 1.3, mostly
for the kit's density rules on the merged GDS.

Verdicts::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels      (--release)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen            (--release)

Goals
-----

From the whole runs::

  slice    power_mw 9.5547 (at most 10.5)
  slice    clock_power_mw 2.6076 (at most 3.5)
  slice    clock_arrival_clk_core_func_slow_1p08V_125C_ns 1.0742 (at most 1.3)
  slice    port_skew_ns 0.037554 (at most 0.058)
  slice    setup_slack_ns 0.77423 (at least 0.764)
  slice    die_area_um2 9.5009e+05 (at most 9.501e+05)
  cluster  power_mw 90.301 (at most 94.5)
  cluster  own_logic_power_mw 11.149 (at most 11.5)
  cluster  clock_arrival_clk_core_func_slow_1p08V_125C_ns 2.4118 (at most 2.45)
  cluster  setup_slack_ns 1.2517 (at least 0.435)
  cluster  bench_pixels_per_cycle 32 (at least 31.9)
  cluster  die_area_um2 5.2997e+06 (at most 5.2997e+06)

The decap cells changed the rows and the detailed routes, and the worst
paths, the clock arrivals and skews, the slack figures and the clock
network power came out as in 1.3 to the picosecond and the microwatt. Power
rose by the decap cells' leakage: the slice by 0.025 mW, the cluster's own
logic by 0.037 mW and the cluster by 0.137 mW.

Density
-------

The density measurement on the filled GDS of both levels (``make
density``), and on copies of the same GDS with every fill shape taken out,
so the decap cells alone (``build/measure_bare``), global and over the
kit's windows::

  layer        slice, no fill   slice, fill        cluster, no fill          cluster, fill
  Activ        38.1             39.8 (38.9-40.7)   35.6 (30.1-40.2)          40.4 (32.1-43.2)
  GatPoly      26.9             26.9               25.4                      25.4 (19.8-28.8)
  Metal1       40.4             42.3 (41.2-42.9)   37.6 (31.1-41.7)          42.7 (33.1-45.1)
  Metal2       15.5             41.6 (37.5-45.3)   14.1 (10.2-20.4, 31 low)  42.6 (26.3-47.2)
  Metal3       17.2             44.4 (40.3-47.9)   15.8 (11.5-22.6, 31 low)  44.7 (27.9-50.3)
  Metal4       18.6             45.6 (41.0-46.0)   18.0 (12.0-24.9, 31 low)  44.3 (29.1-51.5)
  Metal5       14.3             46.5 (44.1-49.7)   11.1 (3.3-19.8, 31 low)   44.4 (26.0-50.9)
  TopMetal1     5.8             35.2 (31.1-36.6)    8.4 (5.1-14.8)           36.5 (26.6-41.3)
  TopMetal2    none             none               25.8 (24.0-28.0)          52.6 (42.4-56.9)

The decap cells alone bring the cluster's Activ to 35.6%, 0.6 points over
the minimum, and the fill to 40.4%. With the fill no window of the cluster
lies under a minimum or over a maximum.

The cluster's sign-off run judged the kit's density rules on the merged GDS
with no marker; its deck gave the cluster Activ 40.38%, GatPoly 25.36%,
Metal1 42.66%, Metal2 to Metal5 42.59 to 44.75%, TopMetal1 36.49% and
TopMetal2 52.57%, as the measurement does.

Timing and power with the fill
------------------------------

``make fill-parasitics`` first extracted each level's database without fill
and matched sign-off's extraction net by net, then added 99,032 fill
shapes to the slice's database and 182,678 to the cluster's, each count
equal to its GDS's, and extracted them as grounded metal::

  slice    10388 nets, 96.7074 pF of wire at slow against sign-off's 85.2540 pF (+13.43%)
  cluster   7272 nets, 181.1917 pF of wire at slow against sign-off's 163.7754 pF (+10.63%)

==================================================== ========== ==========
Figure, slow unless named                            Without    With fill
==================================================== ========== ==========
Slice mean arrival at its 51 port registers          1.0489 ns  1.0507 ns
Slice mean arrival at its 1,700 clock sinks          1.0743 ns  1.0768 ns
Slice port skew                                      0.0372 ns  0.0382 ns
Cluster mean arrival at its 306 port registers       2.3767 ns  2.3784 ns
Cluster mean arrival at its 1,312 clock sinks        2.4119 ns  2.4135 ns
Setup, slice alone                                   +0.774 ns  +0.693 ns
Setup, cluster alone                                 +1.252 ns  +1.248 ns
Setup, flat                                          +0.773 ns  +0.693 ns
Hold at fast, slice alone and flat                   +0.051 ns  +0.103 ns
Hold at fast, cluster alone (rx_clk)                 +0.065 ns  +0.080 ns
Receiver hold with a 0.8 ns launch                   +0.446 ns  +0.446 ns
Shift mode setup, flat                               +37.02 ns  +36.73 ns
==================================================== ========== ==========

Every figure of flat timing on both clocks, in both modes and at both
corners, is met on both extractions. The extraction without fill reads
sign-off's parasitics, so its figures are sign-off's. The port-register
arrivals are measured by the fill timing run, sign-off's arrival figure is
the mean over all the clock sinks.

Power on the workload, typical corner. The fill run's figure without fill
lies under sign-off's by the decap and fill cells' leakage, which its
netlist leaves out (slice 9.530 against 9.555 mW), so each figure with fill
is sign-off's plus the change that the fill makes::

  slice               9.586 mW here with fill, 9.530 mW without, 9.555 mW at sign-off, so 9.611 mW with fill
  cluster own logic  11.415 mW here with fill, 11.113 mW without, 11.149 mW at sign-off, so 11.451 mW with fill
  cluster            90.694 mW here with fill, 90.165 mW without, 90.301 mW at sign-off, so 90.829 mW with fill

The dose bus (1,096 nets of both stages, the ports and the buffers) gained
12.5% of wire capacitance, 49.10 to 55.26 pF, and 0.261 mW; the links to
the four slices gained 3.8 to 8.1% and 0.003 mW together. The cluster's own
logic keeps 0.049 mW of its 11.5 mW target.

Seams
-----

``make fill-seams`` ran the kit's rules flat on 36 strips, 0.731 mm2,
which held slice and cluster fill on every layer (Metal2: 9,216 of the
slice's and 21,190 of the cluster's shapes)::

  PASS fill seams: 10 decks clean on 36 strips, fill of both levels in every strip

``make fill-seams-fault`` moved a slice Metal2 fill shape onto the outline
of ``u_slice0``, 0.42 um from the cluster's fill, and the check failed as it
must::

  PASS fill seams check fails on the planted fault: M2Fil.a2 at 1258.80,1034.40

``make fill-count-check`` extracted the slice with its fill left out of the
database, and the count failed on every metal layer::

  Metal2             23332                 0  differs
  PASS fill-count-check: a database without its fill fails the shape count

The project's own checks
------------------------

============================= ==============================================
Check                         Result
============================= ==============================================
flat timing                   setup +0.773 ns at slow (clk_core, in a
                              slice), hold +0.051 ns at fast; receiver hold
                              at slow with a 0.8 ns launch +0.446 ns
summed IR drop                VDD 0.288% (0.051% + 0.237%), VSS 0.320%,
                              VDDA 0.072%; VDD 75 mA over 16 west feeds
scan shift                    12 chains: 8 of 850, 423, 423, 423, 422;
                              the slice's 2 of 850
reset check                   every control output 0 or 1 at both levels
idle power                    slice 5.863 mW, cluster's own logic 7.329 mW
floorplan checks              all items pass at both levels
strict antenna run            0 markers, on the filled cluster GDS
layer density                 within the kit's rules on every layer of
                              the cluster, above
fill timing and power         every figure met, above
fill seams                    0 markers, and the planted fault found
============================= ==============================================

``make all`` wrote the hand-off set of 29 files and the budget table, and
its checks passed. Each view was compared with flat timing on the
extraction that it was written from::

  cluster slow: 650 boundary figures, largest difference -0.009 ns (setup dose_in[40]), against the fill extraction
  cluster fast: 650 boundary figures, largest difference +0.016 ns (hold scan_in[7]), against sign-off's
  slice slow: 104 boundary figures, largest difference +0.006 ns (hold link_data[27]), against the fill extraction
  slice fast: 104 boundary figures, largest difference -0.009 ns (setup link_data[18]), against sign-off's

and the abstracts against their filled GDS and the trial read of the set
passed. The budget table's introduction of this run still said that flat
timing reads the sign-off extraction; a later commit gives the fill
extraction there, and its figures are those of the fill extraction.

Gate groups
-----------

``make gate-groups`` ran on this build, with the trial without gates of
1.3 (built from 1.3's sources, whose RTL and synthesis 1.4 keeps)::

  slice    free registers on clk_core: 674, 4.98 uW each; 104 enables save, 0 cost more than they save
  cluster  free registers on clk_core: 720, 6.61 uW each; on rx_clk: 379, 2.73 uW each
  cluster  23 enables save, 0 cost more than they save

1.3's record gave 21 cluster enables, the smallest saving 38.2 uW. This run
lists 23, with two rows of 6 read pointer registers of queues 0 and 2 that
save 15.6 and 16.1 uW; why 1.3's list lacked them was not looked into.

The next change's base
----------------------

In the clone, before the new digests were written, the base check of the
filled layout against 1.3's digests with every fill datatype left out
(``make eco-base-check-under-fill``) failed, as a full-layer release must::

  FAIL base differs from the released digests (20 base layers, 56 back end layers, 1 placement, 15 layers left out): cluster 1/0 Activ.drawing (base), cluster 5/0 GatPoly.drawing (base), cluster 6/0 Cont.drawing (base), ...
  cluster  placement differs: 59703 components (released 54511)

``make eco-base-digests`` then wrote ``eco/base_digests.json`` from the
filled GDS of both levels and the cluster's DEF (91 layers of 2 GDS, the
Activ and GatPoly fill among the 22 base layers, the metal fill among the
69 back-end layers), naming this run and commit 7542ca7. The check passed
on this build, and failed on a copy with one Activ fill shape moved by one
site::

  PASS base equals the released digests (22 base layers, 69 back end layers, 1 placement)
  moved 1/22 shape (1.1,1.1;6.1,6.1) of lid_cluster by 0.48,0 um
  cluster  1/22    Activ.filler         base     differs: 16193 shapes (released 16193)
  PASS base check finds the planted change (22 base layers, 69 back end layers, 1 placement): cluster 1/22 Activ.filler (base) differs, the rest is equal

Pictures
--------

``make slice-picture cluster-picture spare-pictures fill-pictures`` on this
build drew ``cluster_layout.png``, ``slice_layout.png``,
``cluster_spares.png``, ``slice_spares.png``, ``cluster_fill_corner.png``
and ``slice_fill_corner.png`` of this folder. The fill pictures draw drawn
shapes in full colour and fill in light colour: the cluster's where the
slices meet the horizontal channel and the top region (Metal3 and Metal4),
the slice's north-west corner with its pins (Metal2 and Activ).

What was not run
----------------

The mask comparison (``make eco-masks``) has no changed GDS to compare
until a metal-only change is made. The fill extraction takes every fill
shape as grounded; floating fill, as it is on the chip, was not extracted.
