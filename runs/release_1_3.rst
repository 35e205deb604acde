Release 1.3 run
===============

Runs: a clean clone of the release commit 353aba0 with an empty build
folder, then ``make signoff`` and ``make all``, and ``signoff run
--release`` on ``signoff/slice.toml`` and ``signoff/cluster.toml`` in turn,
each with its own output folder, on the same build. The locked limits were
copied into the clone; the shared folder that ``signoff`` compares them
with stood beside the clone only from the ``--release`` runs on, so the two
whole runs of ``make signoff`` give the lock check as not applicable, and
the ``--release`` runs pass it. Later commits change only documents,
records, pictures and the digests in ``eco/``.

==================================== ========== =================
Step                                 Time       Result
==================================== ========== =================
``make slice-views``                 59 s       passed
``make signoff-slice``               329 s      passed
``make cluster-gds``                 58 s       passed
``make signoff-cluster``             410 s      passed
``make flat-timing``                 9 s        passed
``make ir-sum``                      1 s        passed
``make checks-slice``                2 s        passed
``make checks-cluster``              5 s        passed
``make idle-power``                  40 s       passed
``make check-floorplan``             0 s        passed
``make check-cluster-floorplan``     1 s        passed
``make antenna-strict``              278 s      passed
``make density``                     40 s       passed
``make signoff`` in all              1,232 s    every step passed
``make all``                         124 s      passed
slice ``--release``                  196 s      passed
cluster ``--release``                376 s      passed
==================================== ========== =================

Verdicts::

  SIGNOFF PASS slice: 31 passed; not applicable: lock, frozen, levels
  SIGNOFF PASS cluster: 32 passed; not applicable: lock, frozen
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels      (--release)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen            (--release)

Goals
-----

From the whole runs::

  slice    power_mw 9.5297 (at most 10.5)
  slice    clock_power_mw 2.6076 (at most 3.5)
  slice    clock_arrival_clk_core_func_slow_1p08V_125C_ns 1.0742 (at most 1.3)
  slice    port_skew_ns 0.037554 (at most 0.058)
  slice    setup_slack_ns 0.77423 (at least 0.764)
  slice    die_area_um2 9.5009e+05 (at most 9.501e+05)
  cluster  power_mw 90.164 (at most 94.5)
  cluster  own_logic_power_mw 11.112 (at most 11.5)
  cluster  clock_arrival_clk_core_func_slow_1p08V_125C_ns 2.4118 (at most 2.45)
  cluster  setup_slack_ns 1.2517 (at least 0.435)
  cluster  bench_pixels_per_cycle 32 (at least 31.9)
  cluster  die_area_um2 5.2997e+06 (at most 5.2997e+06)

Every figure equals that of the development runs on the same sources
(Release 1.3 clock trees), so the build repeats exactly.

The project's own checks
------------------------

============================= ==============================================
Check                         Result
============================= ==============================================
flat timing                   setup +0.773 ns at slow (clk_core, in a
                              slice), hold +0.051 ns at fast; receiver hold
                              at slow with a 0.8 ns launch +0.446 ns
summed IR drop                VDD 0.283% (0.045% + 0.238%), VSS 0.322%,
                              VDDA 0.072%; VDD 75.1 mA over 16 west feeds
scan shift                    12 chains: 8 of 850, 423, 423, 423, 422;
                              the slice's 2 of 850
reset check                   every control output 0 or 1 at both levels
idle power                    slice 5.863 mW, cluster's own logic 7.329 mW
floorplan checks              all items pass at both levels
strict antenna run            0 markers
metal density                 below the kit's minimum on Metal1 to
                              TopMetal1, as before; none above a maximum
============================= ==============================================

``make all`` wrote the hand-off set of 29 files and the budget table, and its
checks passed: the views within 1% plus 20 ps of flat timing, both abstracts
against their GDS, and the trial read of the set.

The next change's base
----------------------

``scripts/layout_digest.py write`` on this build's GDS of both levels and
the cluster's DEF wrote ``eco/base_digests.json`` (76 layers of 2 GDS and the
placement of 54,511 components). The check then passed on this build and
failed on a copy of the DEF with ``spare_1_inv_1`` moved by one site::

  PASS base equals the released digests (20 base layers, 56 back end layers, 1 placement)
  cluster  placement differs: tile x 250-500 um, y 0-250 um with 3814 components (released 3814)
  FAIL base differs from the released digests (20 base layers, 56 back end layers, 1 placement): cluster placement

Pictures
--------

``make slice-picture cluster-picture spare-pictures`` on this build drew
``cluster_layout.png``, ``cluster_spares.png`` and ``slice_spares.png`` of
this folder, and ``slice_layout.png``, which ImageMagick's ``convert``
scaled to 700 pixels wide. The pictures of release 1.2's ECO stay with its
run record.

What was not run
----------------

The mask comparison (``make eco-masks``) compares a changed GDS with a
released one and has nothing to compare until a metal-only change is made.
The gate group report was run on the development runs, which this run
repeats figure for figure, and not again here.
