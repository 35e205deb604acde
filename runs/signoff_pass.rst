Both levels signed off, flat timing and summed IR drop
======================================================

Runs: ``make signoff-slice`` (whole run of ``signoff/slice.toml``), then
``make signoff-cluster``, then ``make flat-timing`` and ``make ir-sum`` on
their output folders. ``make signoff`` then repeated all of it on a clean
checkout of commit 6a51906 with an empty build folder: slice build 68 s and
sign-off 398 s, cluster build 53 s and sign-off 643 s, then flat timing,
IR sum, scan shift, reset and floorplan checks, every step passing with the
figures below unchanged. The layouts are the ones that the committed flow
rebuilds; a rebuild after a constraint file was only restructured gave the
same components and nets.

Slice::

  PASS  slack        39 of 39 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS slice: 30 passed; not applicable: frozen, rebuilt, levels, goals

Cluster::

  PASS  slack        45 of 45 items passed
  PASS  ir           3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, rebuilt, faults

Flat timing, both levels with their extracted parasitics (ns)::

  case                     clk_core setup  clk_core hold  rx_clk setup  rx_clk hold  receiver hold
  func_slow                         0.842          0.267         8.008        0.431          2.083
  func_fast                         3.362          0.049        12.700        0.113          0.591
  shift_slow                       36.660          0.348          none         none           none
  shift_fast                       38.680          0.093          none         none           none
  func_slow_launch_0p8ns            0.842          0.267         8.008        0.431          0.468
  PASS flat timing

Summed IR drop::

  net     slice mV  cluster mV    sum mV   sum %  limit %
  VDD        0.516       4.300     4.816   0.401      3.0
  VSS        0.598       4.090     4.688   0.391      3.0
  VDDA           -       0.870     0.870   0.072      3.0
  PASS IR drop over both levels

=============================== ============== ==============
Figure                          Slice          Cluster
=============================== ============== ==============
Setup slack, slow               +0.843 ns      +0.920 ns
Hold slack, fast                +0.049 ns      +0.107 ns
Clock latency, slow             1.64 ns        2.91 ns
Register skew at the ports      0.161 ns       0.059 ns
Utilization                     54.9%          86.7%, macros
Cell area                       213,119 um2    171,053 um2
Power on the workload           14.9 mW        115.3 mW
IR drop, VDD                    0.043%         0.358%
Bench coverage, lines/branches  99.6% / 98.5%  99.8% / 98.9%
=============================== ============== ==============

The cluster's power includes 36 mW that stand in for the receiver, whose
sheet gives only its VDDA current. The VSS drop is 0.050% in the slice. Flat
timing passes with the same slice hold slack as the slice alone, so the
views lose nothing at the boundary. The scan shift check passes through all
12 chains of the routed cluster (850 flops in each slice chain, 423, 423,
423 and 421 in the cluster's own) and the four-state reset check finds no
unknown control output in the routed netlists of either level.

RTL freeze
----------

With both levels signed off, the RTL is frozen at this layout. From here an
RTL change needs a reason from a report, a review or a failing test. The
outlines that the floorplan generators derive from the first synthesis at
52% starting utilization become the dies to hold:

======== ============================ ==============
Level    Die                          Area
======== ============================ ==============
slice    948.48 x 1001.70 um          950,092 um2
cluster  2517.12 x 2105.46 um         5,299,690 um2
======== ============================ ==============
