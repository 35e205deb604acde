Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner (setup) and the worse of slow and fast (hold), in ns; area is
the standard cell area, with the SRAMs where a row says so. A dash means the
run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - slice, reach 64
     - placement, ideal clocks
     - +0.883
     - 0
     - -0.522, no tree
     - -
     - -
     - 455,551 with SRAMs
     - Slice first synthesis
   * - 2
     - slice, reach 128
     - routed, GDS, views
     - +0.890
     - 0
     - +0.077
     - 0
     - 0 (router)
     - 513,324 with SRAMs
     - Slice sign-off, first runs
   * - 3
     - slice
     - sign-off, first
     - -
     - -
     - -
     - -
     - -
     - -
     - Slice sign-off, first runs
   * - 4
     - slice
     - sign-off, second
     - +0.659
     - 0
     - +0.036
     - 0
     - 0
     - -
     - Slice sign-off, first runs
   * - 5
     - slice
     - sign-off, third
     - +0.843
     - 0
     - +0.049
     - 0
     - 0
     - 213,119
     - Slice sign-off, first runs
   * - 6
     - both
     - mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - Mutant runs
   * - 7
     - cluster
     - placement, generated slice outline
     - -0.215
     - -1.11
     - -0.356, no tree
     - -
     - -
     - 154,015
     - Cluster layout
   * - 8
     - cluster
     - routed, GDS
     - +0.925
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 171,053
     - Cluster layout
   * - 9
     - cluster
     - sign-off, first to third
     - +0.920
     - 0
     - +0.038 first, +0.107 after
     - 0
     - 0
     - 171,053
     - Cluster layout
   * - 10
     - slice
     - sign-off, fourth: SIGNOFF PASS
     - +0.843
     - 0
     - +0.049
     - 0
     - 0
     - 213,119
     - Both levels signed off
   * - 11
     - cluster
     - sign-off, fourth: SIGNOFF PASS
     - +0.920
     - 0
     - +0.107
     - 0
     - 0
     - 171,053
     - Both levels signed off
   * - 12
     - both, flat
     - flat timing and summed IR drop
     - +0.842
     - 0
     - +0.049
     - -
     - -
     - -
     - Both levels signed off
   * - 13
     - slice, synthesis trials
     - register comparison of nine synthesis settings
     - -
     - -
     - -
     - -
     - -
     - -
     - Closure of the signed-off layouts
   * - 14
     - slice
     - sign-off with array bits named by place: SIGNOFF PASS
     - +0.293
     - 0
     - +0.091
     - 0
     - 0
     - 211,955
     - Closure of the signed-off layouts
   * - 15
     - cluster
     - sign-off on the rebuilt slice: SIGNOFF PASS
     - +0.885
     - 0
     - +0.079
     - 0
     - 0
     - 169,180
     - Closure of the signed-off layouts
   * - 16
     - cluster, slice stand-in
     - placement in CI, floorplan check
     - -0.501, scan outputs
     - -
     - -, no tree
     - -
     - -
     - -
     - Closure of the signed-off layouts
   * - 17
     - cluster
     - strict antenna run and metal density
     - -
     - -
     - -
     - -
     - 0 antenna markers
     - -
     - Closure of the signed-off layouts
   * - 18
     - both
     - release run: SIGNOFF PASS at each level
     - +0.293 slice, +0.885 cluster, +0.292 flat
     - 0
     - +0.091 slice, +0.079 cluster
     - 0
     - 0
     - 211,955 slice, 169,180 cluster
     - Release 1.0 run

   * - 19
     - slice
     - synthesis with clock gating, first try
     - -
     - -
     - -
     - -
     - -
     - -
     - Clock gating of both levels
   * - 20
     - slice
     - routed with gates and a tree of inverters and buffers
     - +0.738
     - 0
     - +0.068
     - 0
     - 0
     - -
     - Clock gating of both levels
   * - 21
     - cluster
     - routed with gates, floorplan check failed on a gate in a channel
     - +1.079
     - 0
     - +0.065
     - 0
     - 0
     - -
     - Clock gating of both levels
   * - 22
     - both
     - whole sign-off with spares, figures recorded
     - +0.764 slice, +0.435 cluster
     - 0
     - +0.067 slice, +0.093 cluster
     - 0
     - 0
     - 203,220 slice, 162,740 cluster
     - Clock gating of both levels
   * - 23
     - both
     - release run of 1.1: SIGNOFF PASS at each level
     - +0.764 slice, +0.435 cluster, +0.434 flat
     - 0
     - +0.067 slice, +0.093 cluster
     - 0
     - 0
     - 203,220 slice, 162,740 cluster
     - Release 1.1 run
   * - 24
     - cluster
     - metal-only ECO of release 1.2 on the rebuilt 1.1 layout, to GDS
     - +0.435 slow
     - 0
     - +0.093
     - 0 (incremental)
     - 0 (router)
     - 162,735, no cell added, removed or moved
     - Release 1.2 ECO run
   * - 25
     - both and the ECO
     - release run of 1.2: SIGNOFF PASS at the slice, the 1.1 cluster and the ECO
     - +0.764 slice, +0.435 ECO, +0.434 flat
     - 0
     - +0.067 slice, +0.093 ECO, +0.067 flat
     - 0
     - 0
     - 203,224 slice, 162,735 ECO
     - Release 1.2 run
   * - 26
     - cluster
     - built from the RTL with the line sync rule (4ee849a), whole sign-off, then recorded: SIGNOFF PASS
     - +0.375
     - 0
     - +0.078
     - 0
     - 0
     - 163,150
     - Clock gating (Release 1.3)
   * - 27
     - slice and cluster
     - trials built without clock gates, to GDS, sign-off's power check alone
     - -
     - -
     - -
     - 0
     - -
     - -
     - Clock gating (Release 1.3)
   * - 28
     - slice
     - new tree and gate exceptions, to GDS; sign-off stopped after electrical failed (30 clock pins over 64 fF)
     - +0.900 flow
     - 0
     - +0.099 flow
     - 0
     - -
     - -
     - Release 1.3 clock trees
   * - 29
     - slice
     - 64 fF limit on the SRAM outputs alone; SIGNOFF FAIL on record only, then recorded: SIGNOFF PASS
     - +0.774
     - 0
     - +0.051
     - 0
     - 0
     - 195,534
     - Release 1.3 clock trees
   * - 30
     - cluster
     - new trees, drive 8 and 16 inverters; SIGNOFF FAIL: gate-level test_mode run, own logic 11.905 mW, record
     - +1.238
     - 0
     - +0.087
     - 0
     - 0
     - 159,530
     - Release 1.3 clock trees
   * - 31
     - cluster
     - buf_2 and buf_4 in the tree, to GDS; 2.75 ns estimated arrival, not signed off
     - -
     - -
     - -
     - 0
     - -
     - -
     - Release 1.3 clock trees
   * - 32
     - cluster
     - buf_4 in the tree, buf_2 leaves; SIGNOFF FAIL: gate-level test_mode run, shift setup +0.367 ns, record
     - +0.367
     - 0
     - +0.085
     - 0
     - 0
     - 159,540
     - Release 1.3 clock trees
   * - 33
     - cluster
     - capture branch behind the rx_clk mux; SIGNOFF FAIL on record only, then recorded: SIGNOFF PASS
     - +1.252
     - 0
     - +0.064
     - 0
     - 0
     - 160,153
     - Release 1.3 clock trees
   * - 34
     - both
     - release run of 1.3: SIGNOFF PASS at each level, also with --release
     - +0.774 slice, +1.252 cluster, +0.773 flat
     - 0
     - +0.051 slice, +0.064 cluster, +0.051 flat
     - 0
     - 0
     - 195,534 slice, 160,153 cluster
     - Release 1.3 run
   * - 35
     - both, 1.3's release GDS
     - density measurement with Activ and GatPoly, and an Activ fill trial: cluster 30.1% Activ, 33.4% with fill
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.4 fill
   * - 36
     - slice
     - decap cells in the rows, routed anew, first fill; SIGNOFF FAIL: drc (fill spacing), lvs (404 shorts)
     - +0.774
     - 0
     - +0.051
     - 0
     - 5,950 (M2Fil.c to M5Fil.c)
     - 195,534
     - Release 1.4 fill
   * - 37
     - both
     - fill held to the free area; SIGNOFF PASS at each level, the kit's density rules judged on the cluster
     - +0.774 slice, +1.252 cluster
     - 0
     - +0.051 slice, +0.064 cluster
     - 0
     - 0
     - 195,534 slice, 160,153 cluster
     - Release 1.4 fill
   * - 38
     - slice
     - clock keep-out trials on the fill extraction: tree 5 and 3 um, leaves 1.5 and 1 um, arrival +1.8 ps
     - +0.693 with fill
     - 0
     - +0.103 with fill
     - 0
     - -
     - 195,534
     - Release 1.4 fill
   * - 39
     - both
     - release run of 1.4: SIGNOFF PASS at each level, also with --release; fill timing and power met
     - +0.774 slice, +1.252 cluster, +0.773 flat; with fill +0.693, +1.248, +0.693
     - 0
     - +0.051 slice, +0.064 cluster, +0.051 flat
     - 0
     - 0
     - 195,534 slice, 160,153 cluster
     - Release 1.4 run
   * - 40
     - both
     - fill power on release 1.4's build with the decap and fill cells counted: slice 9.611 mW, cluster's own logic 11.452 mW, cluster 90.830 mW with fill; without fill within 0.01% of sign-off's
     - -
     - -
     - -
     - -
     - -
     - -
     - Fill power with the decap and fill cells
   * - 41
     - both
     - release 1.4's layout at 130 MHz, sign-off's timing alone: slice setup -0.044 (3 endpoints, error-location decoder), cluster +0.433 with the slice view's minimum period -0.045; flat -0.045, -0.125 with fill
     - -0.045 flat
     - -0.094 slice
     - +0.051
     - 0
     - -
     - 195,534 slice, 160,153 cluster
     - 130 MHz grade on release 1.4's layout
   * - 42
     - both
     - make signoff on a clean clone of 7328654: 117.5 MHz SIGNOFF PASS at both levels (cluster after the record of max_delays_ns), 130 MHz SIGNOFF OPEN at both; layout equal to 1.4's digests
     - +0.774 slice, +1.252 cluster at 117.5; -0.044, +0.433 at 130
     - 0 at 117.5
     - +0.051 slice, +0.064 cluster
     - 0
     - 0
     - 195,534 slice, 160,153 cluster
     - 130 MHz grade on release 1.4's layout
   * - 43
     - both
     - release 1.4's stage databases timed at 130 MHz by cause (placement, clock tree, global route), offsets to the fill extraction: decoder +0.054 tree, +0.138 route; history reads -0.034, +0.014; predict-and-correct +0.015, +0.009
     - -0.071 slice tree
     - -
     - -
     - 0
     - -
     - 195,534 slice, 160,153 cluster
     - First layout at the 130 MHz grade
   * - 44
     - slice
     - first grade layout, routed and filled: read registers at the SRAM pins, decoder without priority chain, tree with a named root alone; slice_130 and slice SIGNOFF PASS with the figures recorded anew
     - +0.490 at 130, +1.308 at 117.5
     - 0
     - +0.082
     - 0
     - 0
     - 199,163
     - First layout at the 130 MHz grade
   * - 45
     - cluster
     - first grade layout with the new slice views, 7.0 ns bound in every stage, synthesis at the grade; no overflow; cluster_130 and cluster SIGNOFF PASS; own logic with fill at 117.5 11.550 mW against 11.5
     - +0.319 at 130, +1.137 at 117.5
     - 0
     - +0.045
     - 0
     - 0
     - 159,858
     - First layout at the 130 MHz grade
   * - 46
     - cluster
     - trial: the router's power recovery after global routing, with the trunk fill rule, routed and filled; own logic 11.243 mW in sign-off, no gain, taken out; whole run failed M5Fil.h
     - +1.144 at 117.5
     - 0
     - +0.080
     - 0
     - 1 density window
     - 159,500
     - Closure of the 130 MHz grade
   * - 47
     - cluster
     - dose ports' hold repaired to a 0.05 ns margin, trunk fill rule; own logic 11.116 mW, 11.423 mW with fill; whole run failed M5Fil.h (24.67%)
     - +1.119 at 117.5
     - 0
     - +0.027
     - 0
     - 1 density window
     - 158,747
     - Closure of the 130 MHz grade
   * - 48
     - both
     - fill with the receiver's halo on its west edge; slice, cluster, slice_130 and cluster_130 SIGNOFF PASS, figures recorded; fill arrival +0.4 and +1.3 ps
     - +0.490 slice, +0.301 cluster at 130
     - 0
     - +0.027
     - 0
     - 0
     - 199,163 slice, 158,747 cluster
     - Closure of the 130 MHz grade
   * - 49
     - both
     - release run of 1.5 on a clean clone of b62abdc: make signoff (every step passed), make all, --release on all four configurations
     - +1.119 at 117.5, +0.301 at 130
     - 0
     - +0.027
     - 0
     - 0
     - 199,163 slice, 158,747 cluster
     - Release 1.5 run
   * - 50
     - both
     - make signoff on a clean clone of 72b282a with the current density check at both frequencies and its planted fault: every step passed, four configurations SIGNOFF PASS; layout equal to 1.5's digests
     - +1.119 at 117.5, +0.301 at 130
     - 0
     - +0.027
     - 0
     - 0
     - 199,163 slice, 158,747 cluster
     - Current density of the power grid
   * - 51
     - both
     - make gate-sim on a clean clone of 4a9456b with run 50's build: the routed netlists simulated with their delays at slow and fast (117.5 MHz) and slow (130 MHz), scan shift at both corners, glitch power at both grades; 0 violations outside the classes, fault found, bench errors only listed misses; glitches break three power goals
     - +1.119 at 117.5, +0.301 at 130
     - 0
     - +0.027
     - 0
     - 0
     - 199,163 slice, 158,747 cluster
     - Timing-annotated gate simulation
   * - 52
     - cluster
     - timed gate simulation of 1.5's layout (a clone of ae75d99 built through the fill timing) at slow and fast, 117.5 MHz, judged again with the narrowed classes: 0 outside them; run status of the new bench on the same netlists: a clear acting on five of six flags at slow
     - +1.119 at 117.5
     - 0
     - +0.027
     - 0
     - 0
     - 199,163 slice, 158,747 cluster
     - Mended RTL and its layout
   * - 53
     - both
     - make signoff on a clone of f84a1ef, stopped after both levels' sign-off: record figures new, cluster mean clock arrival 2.469 ns against 2.45
     - +1.141 slice, +1.223 cluster at 117.5
     - 0
     - +0.052
     - 0
     - 0
     - 198,660 slice, 158,830 cluster
     - Mended RTL and its layout
   * - 54
     - cluster
     - tree trials from run 53's placement: tree buffer buf_16, maximum skew 0.4 ns, trunk cells upsized after the tree, the list without inv_8 (kept)
     - +0.328 to +0.408 at 130 (flow)
     - -
     - +0.061 (flow)
     - 0 or 1 (skew 0.4)
     - -
     - -
     - Mended RTL and its layout
   * - 55
     - both
     - make signoff with --record on a clone of ac15e9f, stopped after the cluster's sign-off: SIGNOFF PASS for both, mean arrival 2.342 ns, own logic 11.306 mW
     - +1.228 slice, +1.179 cluster at 117.5
     - 0
     - +0.052
     - 0
     - 0
     - 201,437 slice, 159,910 cluster
     - Mended RTL and its layout
   * - 56
     - cluster
     - tree trials from run 55's placement: maximum skew 0.35 ns, cells 400 um apart (kept, clock network 1.873 mW)
     - +0.395 at 130 (flow)
     - -
     - +0.072 (flow)
     - 0
     - -
     - -
     - Mended RTL and its layout
   * - 57
     - both
     - make signoff with --record on a clone of bdbac79, the run of 55 beside it: every step passed, four configurations SIGNOFF PASS
     - +1.210 at 117.5, +0.392 at 130
     - 0
     - +0.046
     - 0
     - 0
     - 201,437 slice, 158,622 cluster
     - Mended RTL and its layout
   * - 58
     - both
     - make gate-sim steps on run 57's build with the scripts of f95ad8c: 0 violations outside the classes at every set, fault found, bench errors only listed misses; glitch power at both grades
     - +1.210 at 117.5, +0.392 at 130
     - 0
     - +0.046
     - 0
     - 0
     - 201,437 slice, 158,622 cluster
     - Mended RTL and its layout
   * - 59
     - both
     - signoff on slice, cluster, slice_130 and cluster_130 in whole runs without --record on run 57's build: SIGNOFF PASS for each, the record and lock checks passed
     - +1.210 at 117.5, +0.392 at 130
     - 0
     - +0.046
     - 0
     - 0
     - 201,437 slice, 158,622 cluster
     - Mended RTL and its layout
   * - 60
     - slice
     - the slice of the mended RTL of 93d5bce to its views: routed and filled, setup +0.473 ns at 130 MHz in the flow; sign-off's parasitics check failed on one split net (spare_3_low_3), mended by writing its paths in tree order (f34dbc8)
     - +0.473 at 130 (flow)
     - 0
     - +0.102 (flow)
     - 0
     - 0
     - 200,676 slice
     - Restarts after an underrun or a late payload
   * - 61
     - cluster
     - the cluster on run 60's slice views: global route overflow 1 on Metal2 at (468, 1375) um, so no detailed route; with the Metal2 adjustment at 0.25 no overflow, routed (641379e)
     - +0.318 at 130 (flow)
     - 0
     - +0.066 (flow)
     - 1, then 0
     - 0
     - 159,099 cluster
     - Restarts after an underrun or a late payload
   * - 62
     - both
     - make signoff with --record on the build of runs 60 and 61 at the inputs of c0c3f6e, stopped during cluster_130: SIGNOFF PASS slice, cluster and slice_130; fill power failed (own logic 11.532 mW with fill against 11.5) and the fill seams fault was not found at its planted place
     - +1.240 slice, +1.138 cluster at 117.5
     - 0
     - +0.058
     - 0
     - 0
     - 200,676 slice, 159,099 cluster
     - Restarts after an underrun or a late payload
   * - 63
     - cluster
     - tree trials from run 62's placement, by sign-off's power check: gate subtree roots cut to buf_4 91.082 mW, no buf_16 root 91.012 mW, skew limit 0.35 ns 90.959 mW (kept, da9d65e); run 57's cluster rebuilt from bdbac79 for comparison, 1.873 mW clock network
     - +1.142 at 117.5 (skew 0.35)
     - 0
     - +0.057
     - 0
     - 0
     - 158,063 cluster
     - Restarts after an underrun or a late payload
   * - 64
     - both
     - make signoff with --record at da9d65e, the build of runs 60 to 62 beside it (the cluster redone from its tree): every step passed, four configurations SIGNOFF PASS
     - +1.142 at 117.5, +0.324 at 130
     - 0
     - +0.057
     - 0
     - 0
     - 200,676 slice, 158,063 cluster
     - Restarts after an underrun or a late payload
   * - 65
     - both
     - make gate-sim on run 64's build with the scripts of 4966ffb (the slow set judged again from its simulations): 0 violations outside the classes at every set, fault found, scan shift with delays passed; same_cycle_clear fails at 117.5 MHz on a line that the zero-delay run prints too; glitch power misses own logic at 117.5 (11.514 mW) and slice and cluster at 130 (11.412, 99.041 mW)
     - +1.142 at 117.5, +0.324 at 130
     - 0
     - +0.057
     - 0
     - 0
     - 200,676 slice, 158,063 cluster
     - Restarts after an underrun or a late payload
   * - 66
     - both
     - signoff on slice, cluster, slice_130 and cluster_130 in whole runs without --record on run 64's build: SIGNOFF PASS for each, the record and lock checks passed
     - +1.142 at 117.5, +0.324 at 130
     - 0
     - +0.057
     - 0
     - 0
     - 200,676 slice, 158,063 cluster
     - Restarts after an underrun or a late payload
   * - 67
     - both
     - the mended RTL of 69a075a laid out anew at both levels with the settings of b48265d and make signoff with --record: SIGNOFF PASS on the slice and the cluster at 117.5 MHz, but the fill power check failed (cluster's own logic 11.555 mW with fill against 11.5; clock network 2.211 mW, the tree two levels deeper); stopped in its first 130 MHz step
     - +1.163 at 117.5
     - 0
     - +0.061
     - 0
     - 0
     - 201,380 slice, 159,140 cluster
     - A wrong first row, and a restart that holds an underrun's row
   * - 68
     - cluster
     - clock tree trials from run 67's placement, judged by sign-off's power and slack: skew limit 0.3 ns (91.020 mW, hold +0.024 ns) and 0.4 ns (91.006 mW, clock network 2.061 mW, hold +0.052 ns, +0.341 ns at 130 MHz; kept, 1eac209)
     - +1.159 at 117.5
     - 0
     - +0.052
     - 0
     - -
     - 158,383 cluster
     - A wrong first row, and a restart that holds an underrun's row
   * - 69
     - both
     - make signoff with --record at 1eac209, the slice of run 67 kept and the cluster built again from its clock tree: every one of 31 steps passed (6,781 s), SIGNOFF PASS for slice, cluster, slice_130 and cluster_130, cluster's own logic 11.350 mW with fill
     - +1.159 at 117.5, +0.341 at 130
     - 0
     - +0.052
     - 0
     - 0
     - 201,380 slice, 158,383 cluster
     - A wrong first row, and a restart that holds an underrun's row
   * - 70
     - both
     - make gate-sim on run 69's build, the 130 MHz delay file written again after its first step failed on an extraction that run 69 was still writing: 0 violations outside the classes at 117.5 MHz, 7 in 3 runs at slow 130 MHz (reset synchronizers' recovery, a test-mode setup); fault found, scan shift with delays passed; glitch power meets every goal at 117.5 MHz (own logic 11.467 mW) and misses slice and cluster at 130 (11.439, 99.104 mW)
     - +1.159 at 117.5, +0.341 at 130
     - 0
     - +0.052
     - 0
     - 0
     - 201,380 slice, 158,383 cluster
     - A wrong first row, and a restart that holds an underrun's row
   * - 71
     - cluster
     - make cluster-gds at 6edd304 and the wide-space check on its merged GDS: 17 markers of TM2.bR, one at each strap pair (straps 4 um apart); the kit's runner with its four tables of recommended rules on the same GDS: no marker
     - -
     - -
     - -
     - -
     - 17 (TM2.bR)
     - 158,383 cluster
     - Space beside wide TopMetal2 lines
   * - 72
     - both
     - make signoff without --record at 4d0904b, the straps 5 um apart, on run 71's build (slice kept, cluster built again from its floorplan): every one of 33 steps passed (5,623 s), SIGNOFF PASS for slice, cluster, slice_130 and cluster_130 with the record check, wide-space 0 markers and its planted line found
     - +1.159 at 117.5, +0.341 at 130
     - 0
     - +0.052
     - 0
     - 0
     - 201,380 slice, 158,383 cluster
     - Space beside wide TopMetal2 lines

The records named in the last column are the other files of this folder.
``signoff.csv`` holds the figures that the sign-off command recorded for
each level, against which every later run is compared.
