Release 1.1 run
===============

Runs: a clean clone of commit 86e6619 with an empty build folder, then
``make signoff``, ``make all``, and ``signoff run --release`` on
``signoff/slice.toml`` and then on ``signoff/cluster.toml`` on the same
build. The release commit 8af36eb differs from 86e6619 only in the tool
notes and in the constraint reader of the CI's slice stand-in, which none of
these steps reads. The machine's 15 cores were shared with CI runs held to 4
of them. Later commits change only documents, records and one helper that
the scan shift check and the idle power measurement share (both re-run on
the same build, below).

================================== ========== =================
Step                               Time       Result
================================== ========== =================
``make slice-views``               78 s       passed
``make signoff-slice``             416 s      passed
``make cluster-gds``               49 s       passed
``make signoff-cluster``           496 s      passed
``make flat-timing``               13 s       passed
``make ir-sum``                    1 s        passed
``make checks-slice``              2 s        passed
``make checks-cluster``            5 s        passed
``make idle-power``                51 s       passed
``make check-floorplan``           0 s        passed
``make check-cluster-floorplan``   1 s        passed
``make antenna-strict``            328 s      passed
``make density``                   53 s       passed
``make signoff`` in all            1,493 s    every step passed
``make all``                       143 s      passed
slice ``--release``                254 s      passed
cluster ``--release``              520 s      passed
================================== ========== =================

Verdicts of the whole runs::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels      (--release)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen            (--release)

Goals, from the two runs::

  slice    power_mw 10.752 (at most 11.5)
  slice    die_area_um2 9.5009e+05 (at most 9.501e+05)
  cluster  power_mw 95.758 (at most 100)
  cluster  own_logic_power_mw 11.812 (at most 13.1)
  cluster  bench_pixels_per_cycle 32 (at least 31.9)
  cluster  die_area_um2 5.2997e+06 (at most 5.2997e+06)

Slice, from its run::

  PASS  equiv        6 of 6 items passed, 30 s
  PASS  slack        39 of 39 items passed, 38 s
  PASS  clocks       10 of 10 items passed, 54 s
  PASS  rtl          6 of 6 items passed, 66 s
  PASS  power        3 of 3 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 217 s
  PASS  record       17 of 17 items passed, 0 s

The register comparison (``rtl``) and the equivalence with the synthesized
netlist (``equiv``) pass with the 206 slice gates and 77 cluster gates
proved as enables, with ``scan_en`` at 0. The timing check covers the gates'
setup and hold at slow and fast in both modes with the registers'
uncertainty and derate. The mutant draw is that of 1.0, and the four slice
survivors are 1.0's (7, 15, 19 and 102, reasons in the record of the mutant
runs); none comes from a gate.

Power before and after
----------------------

========================== ========= ========= ========== ==========
Figure (mW)                Slice 1.0 Slice 1.1 Cluster    Cluster
                                               1.0        1.1
========================== ========= ========= ========== ==========
``power_mw``               14.40     10.75     113.36     95.76
``clock_power_mw``         3.33      3.83      2.96       2.53
``sequential_power_mw``    7.87      3.84      8.50       6.22
``combinational_power_mw`` 0.98      0.86      3.38       3.07
``macro_power_mw``         2.21      2.21      98.53      83.95
own logic                  12.19     8.54      14.83      11.81
idle, own logic            12.01     5.32      11.48      8.02
========================== ========= ========= ========== ==========

The 1.0 figures come from the Release 1.0 run's sign-off runs. The idle row
is the idle power measurement (``make idle-power``): the routed netlists
simulated with both clocks running, the resets released and no packets or
``line_sync``, from 4 to 8 us, with power at the typical corner on each
level's typical SPEF. For 1.0 it ran on the 1.0 release run's netlists and
SPEF; its slice figure includes the history SRAMs (0.08 mW idle). The
receiver's 36 mW stand-in and the receive SRAMs are outside the own-logic
rows.

Own checks
----------

Flat timing, both levels, sign-off extraction::

  case                          clk_core setup   clk_core hold    rx_clk setup     rx_clk hold   receiver hold
  func_slow                              0.434           0.275           8.733           0.332           2.087
  func_fast                              3.353           0.067          12.860           0.093           0.593
  func_slow_launch_0p8ns                 0.434           0.275           8.733           0.332           0.472

Summed IR drop::

  net     slice mV  cluster mV    sum mV   sum %  limit %
  VDD        0.587       3.180     3.767   0.314      3.0
  VSS        0.492       3.410     3.902   0.325      3.0
  VDDA           -       0.870     0.870   0.072      3.0
  VDD   16 points, 79.80 mA in all, 3.00 to 13.38 mA a point

Scan shift: 12 chains of 850 (8), 423 (3) and 421 flops shift through with
every clock gate's test enable on ``scan_en``; the 8 slice and 4 cluster
spare flops are listed as spares outside every chain. Each scan check was
seen to fail on a planted fault in the working build of the same commit: a
gate whose test enable is tied low (scan shift trace and floorplan check),
a flop cut out of its chain (trace), a spare flop with a live clock (trace).
The strict antenna run found 0 markers, and density stays below the kit's
minimum on Metal1 to TopMetal1 as in 1.0.

Hand-off (``make all``)::

  slow: 650 boundary figures compared with timing on the sign-off extraction, allowed 1% plus 20 ps, largest difference +0.010 ns
  fast: 650 boundary figures compared with timing on the sign-off extraction, allowed 1% plus 20 ps, largest difference -0.010 ns
  cluster/lid_cluster.gds: 336 kit cells, 0 hold shapes more often than the kit's, 0 drawn otherwise
  the slice GDS's 17 own cells: 0 hold shapes more often in the cluster GDS, 0 drawn otherwise
  every hand-off file was read as the chip team reads it

What was not run: gate-level simulation with delays, and power with glitches.
