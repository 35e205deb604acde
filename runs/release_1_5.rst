Release 1.5 run
===============

Runs: a clean clone of the release commit b62abdc with an empty build
folder and the locked files beside it from the start (``signoff lock``
passed, 105 locked files), then ``make signoff`` and ``make all``, and
``signoff run --release`` on ``signoff/slice.toml``, ``signoff/cluster.toml``,
``signoff/slice_130.toml`` and ``signoff/cluster_130.toml`` in turn, each
with its own output folder, on the same build. Other processes shared the
machine during the run, so the times are longer than alone. Later commits
change only documents, records, pictures and the digests in ``eco/``.

==================================== ========== =================
Step                                 Time       Result
==================================== ========== =================
``make slice-views``                 93 s       passed
``make signoff-slice``               802 s      passed
``make cluster-gds``                 127 s      passed
``make signoff-cluster``             1,044 s    passed
``make flat-timing``                 11 s       passed
``make ir-sum``                      3 s        passed
``make checks-slice``                4 s        passed
``make checks-cluster``              5 s        passed
``make idle-power``                  54 s       passed
``make check-floorplan``             1 s        passed
``make check-cluster-floorplan``     1 s        passed
``make antenna-strict``              700 s      passed
``make density``                     82 s       passed
``make fill-timing``                 78 s       passed
``make fill-power``                  81 s       passed
``make fill-count-check``            4 s        passed
``make fill-seams``                  94 s       passed
``make fill-seams-fault``            98 s       passed
``make signoff-slice-130``           433 s      passed
``make signoff-cluster-130``         1,070 s    passed
``make flat-timing-130``             12 s       passed
``make ir-sum-130``                  3 s        passed
``make idle-power-130``              59 s       passed
``make fill-timing-130``             82 s       passed
``make fill-power-130``              85 s       passed
``make workload-1p9-130``            225 s      passed
``make signoff`` in all              5,252 s    every step passed
``make all``                         257 s      passed
``slice`` --release                  462 s      passed
``cluster`` --release                990 s      passed
``slice_130`` --release              430 s      passed
``cluster_130`` --release            1,045 s    passed
==================================== ========== =================

Verdicts, with the period that each run reported::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels   (8.5106 ns)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen   (8.5106 ns)
  SIGNOFF PASS slice_130: 32 passed; not applicable: frozen, levels   (7.6923 ns)
  SIGNOFF PASS cluster_130: 33 passed; not applicable: frozen   (7.6923 ns)
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels   (--release, 8.5106 ns)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen   (--release, 8.5106 ns)
  SIGNOFF PASS slice_130: 32 passed; not applicable: frozen, levels   (--release, 7.6923 ns)
  SIGNOFF PASS cluster_130: 33 passed; not applicable: frozen   (--release, 7.6923 ns)

Every figure of the four whole runs equals the one recorded in
``runs/signoff.csv`` from the project's build of the same commit, and the
layout equals it, so the figures of the run record Closure of the 130 MHz
grade are the release's. The own checks gave:

============================= ==============================================
Check                         Result
============================= ==============================================
flat timing, 117.5 MHz        setup +1.119 ns at slow (receive SRAM read),
                              hold +0.027 ns at fast (``rx_clk``, receive
                              SRAM ``A_DIN``); receiver hold at slow with a
                              0.8 ns launch +0.436 ns
flat timing, 130 MHz          setup +0.301 ns, hold as at 117.5 MHz
summed IR drop                VDD 0.320% (0.077% + 0.243%), VSS 0.321%,
                              VDDA 0.072% at 117.5 MHz; VDD 0.351%
                              (0.085% + 0.266%) at 130 MHz; VDD 76.1 and
                              80.3 mA over 16 west feeds
scan shift                    12 chains: 8 of 850, 423, 423, 423, 422
reset check                   every control output 0 or 1 at both levels
idle power                    slice 6.099 mW, cluster's own logic 7.462 mW
                              at 117.5 MHz; 6.748 and 8.059 mW at 130 MHz
floorplan checks              all items pass at both levels
strict antenna run            0 markers on the filled cluster GDS
layer density                 cluster Activ 40.6%, Metal1 to Metal5 41.7 to
                              43.4% (windows 26.2 to 49.8%), TopMetal1
                              35.9%, TopMetal2 52.4%; no window under a
                              minimum or over a maximum
fill timing, both grades      port-register arrivals +0.4 ps (slice) and
                              +1.3 ps (cluster); setup, hold and port skew
                              met
fill power, 117.5 MHz         slice 9.877 mW, its clock network 2.908 mW,
                              cluster's own logic 11.423 mW, cluster
                              91.865 mW
fill power, 130 MHz           slice 10.905 mW, clock network 3.213 mW,
                              own logic 12.361 mW, cluster 96.921 mW
fill count                    a database without its fill fails the count
                              (Metal2 20,983 against 0)
fill seams                    10 decks clean on 36 strips; the planted
                              fault found (M2Fil.a2 at 1258.80, 1034.40)
1.9:1 workload at 130 MHz     29.05 pixels a cycle, lines 141 cycles apart,
                              800 lines checked
============================= ==============================================

``make all`` wrote the hand-off set of 33 files, the grade's constraints
and budget table among them, and its checks passed. Each view was compared
with flat timing on the extraction that it was written from::

  cluster slow: 650 boundary figures, largest difference -0.010 ns (setup dose_in[66])
  cluster fast: 650 boundary figures, largest difference -0.010 ns (setup dose_in[119])
  slice slow:   104 boundary figures, largest difference -0.009 ns (setup link_data[29])
  slice fast:   104 boundary figures, largest difference -0.010 ns (setup link_data[6])

The grade's budget table (``budgets_130.rst``) carries the same title line
as the 117.5 MHz table and names its period only in the CSV's
``period_ns`` column.

Release 1.4's commit 7542ca7 still rebuilds its layout, but the bench that
is now locked is the grade's, so ``signoff lock`` fails on that commit, as
it does on 1.2's.
