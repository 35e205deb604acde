Release 1.2 run
===============

Runs: a clean clone of the release commit 88c1b26 with an empty build
folder and the locked limits beside it, then ``make signoff``, ``make all``,
and ``signoff run --release`` on ``signoff/slice.toml``,
``signoff/cluster.toml`` and ``signoff/cluster_eco.toml`` in turn, each with
its own output folder, on the same build. Nothing else ran on the machine's
15 cores. Later commits change only documents, records and pictures.

==================================== ========== =================
Step                                 Time       Result
==================================== ========== =================
``make slice-views``                 67 s       passed
``make signoff-slice``               331 s      passed
``make cluster-gds``                 62 s       passed
``make signoff-cluster``             463 s      passed
``make cluster-eco``                 84 s       passed
``make signoff-cluster-eco``         486 s      passed
``make flat-timing-eco``             10 s       passed
``make ir-sum-eco``                  1 s        passed
``make checks-slice``                3 s        passed
``make checks-cluster-eco``          6 s        passed
``make idle-power-eco``              54 s       passed
``make check-floorplan``             1 s        passed
``make check-cluster-floorplan-eco`` 3 s        passed
``make antenna-strict-eco``          380 s      passed
``make density-eco``                 53 s       passed
``make signoff`` in all              2,005 s    every step passed
``make all``                         144 s      passed
slice ``--release``                  246 s      passed
cluster ``--release``                507 s      passed
ECO ``--release``                    496 s      passed
==================================== ========== =================

Verdicts of the whole runs::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS cluster_eco: 34 passed
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels      (--release)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen            (--release)
  SIGNOFF PASS cluster_eco: 34 passed                              (--release)

The cluster's run judges the rebuilt 1.1 layout, which is the ECO's base,
and the ECO's run the layout that is handed over.

Goals and frozen items of the ECO
---------------------------------

From the ECO's whole run::

  power_mw 95.77 (at most 100)
  own_logic_power_mw 11.824 (at most 13.1)
  bench_pixels_per_cycle 32 (at least 31.9)
  die_area_um2 5.2997e+06 (at most 5.2997e+06)
  cells_added 0 (at most 0)
  cells_removed 0 (at most 0)
  cells_moved 0 (at most 0)
  frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree,
          TopMetal1, TopVia1, TopMetal2, TopVia2: 0 changes each
  frozen: 0 frozen.except names that match no change
  faults: base_cell_moved: the command exited with 2 and printed 'placement differs'

==================== ========= ========= =========
Figure               Slice     Cluster   ECO
                               (1.1)     (1.2)
==================== ========= ========= =========
Setup at slow, ns    +0.764    +0.435    +0.435
Hold, ns             +0.067    +0.093    +0.093
Power, mW            10.752    95.758    95.770
Own logic power, mW            11.812    11.824
Cell area, um2       203,224   162,735   162,735
Wire, um             576,970   934,988   935,926
Synthesized cells    7,689     3,710     3,701
==================== ========= ========= =========

The ECO's synthesized cells are those of the patched RTL, the reference of
its equivalence; its layout holds the 1.1 netlist with three spare cells
rewired. The patched bench passed its 15 items, coverage was 99.878% of
lines and 99.189% of branches, and the mutant draw of the patched RTL was
caught in full (30 of 30, control 20 of 20). The register comparison proved
1,691 of 1,691 registers of the ECO's netlist against the patched RTL.

ECO stage
---------

The base check passed before the ECO (20 base layers, 56 back-end layers
and the placement of 54,201 cells equal to the 1.1 digests). The ECO's
comparison, mask list and new path report equal those of the ECO run
record (Release 1.2 ECO run) line for line, and its DEF is the same file.

Own checks
----------

Flat timing, both levels, on the slice's and the ECO's sign-off
extraction::

  case                          clk_core setup   clk_core hold    rx_clk setup     rx_clk hold   receiver hold
  func_slow                              0.434           0.275           8.733           0.332           2.087
  func_fast                              3.353           0.067          12.860           0.093           0.593
  shift_slow                            36.670           0.399            none            none            none
  shift_fast                            38.680           0.136            none            none            none
  func_slow_launch_0p8ns                 0.434           0.275           8.733           0.332           0.472

Summed IR drop::

  net     slice mV  cluster mV    sum mV   sum %  limit %
  VDD        0.587       3.180     3.767   0.314      3.0
  VSS        0.492       3.410     3.902   0.325      3.0
  VDDA           -       0.870     0.870   0.072      3.0

Scan shift on the ECO's netlist and stitch report::

  PASS: 12 chains of lid_cluster shift exactly their length (chain 0 850, ..., chain 7 850,
        chain 8 424, chain 9 423, chain 10 423, chain 11 421)
  PASS: every control output of lid_cluster is 0 or 1 in all 400 cycles after reset

Idle power of the cluster's own logic was 8.029 mW (1.1: 8.020 mW) and of
the slice 5.319 mW. Both floorplan checks passed, the cluster's on the
ECO's routed DEF. The strict antenna run on the ECO's GDS found 0 markers
in 6 min 18 s, and density stays below the kit's minimum on Metal1 to
TopMetal1, as in 1.1.

Hand-off (``make all``), written from the ECO's layout::

  slow: 650 boundary figures compared with timing on the sign-off extraction, allowed 1% plus 20 ps, largest difference +0.010 ns
  fast: 650 boundary figures compared with timing on the sign-off extraction, allowed 1% plus 20 ps, largest difference -0.010 ns
  every hand-off file was read as the chip team reads it

The hand-off GDS of the cluster is the ECO's GDS, byte for byte.

What was not run: gate-level simulation with delays, and power with
glitches.
