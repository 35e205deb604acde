Release 1.0 run
===============

Runs: a clean clone of commit 4d0c0ea with an empty build folder, then
``make signoff``, ``make all``, and ``signoff run --release`` on
``signoff/slice.toml`` and then on ``signoff/cluster.toml`` on the same
build. The machine's 15 cores were shared with a CI run held to 4 of them.
Later commits change only documents and records.

================================== ========== =================
Step                               Time       Result
================================== ========== =================
``make slice-views``               86 s       passed
``make signoff-slice``             511 s      passed
``make cluster-gds``               66 s       passed
``make signoff-cluster``           563 s      passed
``make flat-timing``               10 s       passed
``make ir-sum``                    0 s        passed
``make checks-slice``              3 s        passed
``make checks-cluster``            4 s        passed
``make check-floorplan``           1 s        passed
``make check-cluster-floorplan``   1 s        passed
``make antenna-strict``            344 s      passed
``make density``                   58 s       passed
``make signoff`` in all            1,648 s    every step passed
``make all``                       190 s      passed
slice ``--release``                277 s      passed
cluster ``--release``              674 s      passed
================================== ========== =================

Verdicts of the whole runs::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels      (--release)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen            (--release)

Slice, from its run::

  PASS  rebuilt      4 of 4 items passed
  PASS  slack        39 of 39 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  record       17 of 17 items passed

Cluster, from its run::

  PASS  slack        45 of 45 items passed
  PASS  ir           3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  PASS  faults       1 of 1 items passed

The project's own checks::

  case                          clk_core setup   clk_core hold    rx_clk setup     rx_clk hold   receiver hold
  func_slow                              0.292           0.321           8.502           0.292           2.085
  func_fast                              3.162           0.091          12.800           0.079           0.594
  shift_slow                            35.910           0.394            none            none            none
  shift_fast                            38.390           0.121            none            none            none
  func_slow_launch_0p8ns                 0.292           0.321           8.502           0.292           0.470
  PASS flat timing

  net     slice mV  cluster mV    sum mV   sum %  limit %
  VDD        0.597       4.170     4.767   0.397      3.0
  VSS        0.488       3.970     4.458   0.371      3.0
  VDDA           -       0.870     0.870   0.072      3.0
  VDD   16 points, 94.47 mA in all, 3.67 to 14.31 mA a point
  PASS IR drop over both levels

  PASS: 12 chains of lid_cluster shift exactly their length (chain 0 850, ..., chain 11 421)
  PASS: every control output of lid_cluster is 0 or 1 in all 400 cycles after reset
  cluster floorplan checks passed
  antenna deck finished in 5 min 44 s
  PASS 0 markers on 0 gates, none over 1.1 times its rule's limit

The hand-off, from ``make all``::

  wrote 900 rows to build/handoff_work/budgets.csv
  184 outputs timed from clk_core, largest clock to output: fast 2.315 ns, typ 3.498 ns, slow 5.573 ns
  slow: 650 boundary figures compared with timing on the sign-off extraction, allowed 8% plus 50 ps
  view checks passed
  every hand-off file was read as the chip team reads it

=============================== ============== ==============
Figure                          Slice          Cluster
=============================== ============== ==============
Setup slack, slow               +0.293 ns      +0.885 ns
Hold slack, worst corner        +0.091 ns      +0.079 ns
Clock latency at the ports      1.130 ns       2.713 ns
Register skew at the ports      0.052 ns       0.071 ns
Utilization                     54.8%          86.7%, macros
Cell area                       211,955 um2    169,180 um2
Power on the workload           14.4 mW        113.4 mW
IR drop, VDD                    0.050%         0.347%
Coverage, lines and branches    99.8%, 98.9%   99.9%, 99.2%
Mutants, all and control        90%, 95%       100%, 100%
=============================== ============== ==============

The cluster GDS holds some shapes of 94 standard cells twice, where the
merge adds a slice's copy of a cell to the cluster's own cell of the same
name. The geometry is the same, DRC and LVS pass, and the hand-off check
notes it.
