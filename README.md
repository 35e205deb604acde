# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster: receiver, receive SRAMs and shared logic in the west
region, four slices in a 2x2 array](runs/cluster_layout_small.png)

## Release 1.1

Release 1.1 is commit 8af36eb (tag `v1.1`). It recovers power by clock
gating at both levels, adds spare cells for metal-only changes, writes the
timing views and SPEF from each corner's sign-off extraction and merges the
cluster GDS with one copy of each cell. The RTL, the function, the outlines,
the pins and the testbench are those of release 1.0 (commit 4d0c0ea, tag
`v1.0`). `make signoff` on a clean checkout of 86e6619, which differs from
8af36eb only in the tool notes and in the constraint reader of the CI's
slice stand-in, with an empty build folder, rebuilt both levels from RTL to GDS and gave SIGNOFF PASS at each
level, with the power targets judged as goals, `signoff run --release`
passed at each level, and every one of the project's own checks passed;
`make all` then built the hand-off set. The release notes (LID cluster
release notes) say what changed, and the integration notes (LID cluster
integration notes) are what the chip team reads first. Both are in `doc/`.

## Targets and results

Figures come from the release run, `make signoff` and `make all` on a clean
checkout of 86e6619 (run record Release 1.1 run), the build of release 1.1. A row that names another
run took its figure there. Power is at the typical corner on the workload's
activity, beside release 1.0's figure from its own release run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice power on the workload | at most 11.5 mW | 10.75 mW (1.0: 14.40 mW) | slice sign-off |
| Cluster's own logic on the workload | at most 13.1 mW | 11.81 mW (1.0: 14.83 mW) | cluster sign-off |
| Cluster power on the workload, receiver stand-in included | at most 100 mW | 95.76 mW (1.0: 113.36 mW) | cluster sign-off |
| Power with the clocks running and no rows arriving | recorded | slice 5.32 mW (1.0: 12.01), cluster's own logic 8.02 mW (1.0: 11.48) | idle power measurement |
| Throughput at 1.9:1 with framing counted | at least 31.9 pixels a cycle | 32.0, workload coded at 1.8985:1, link at 99.0% | bench `+test=workload` in both sign-off runs |
| Clock, setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 | slice +0.764 ns, cluster +0.435 ns, flat +0.434 ns | slice and cluster sign-off, flat timing |
| Hold at slow and fast, both clocks, both modes | slack at least 0 | slice +0.067 ns, cluster +0.093 ns, flat +0.067 ns | same |
| Clock gating checks at slow and fast, both modes | slack at least 0 | included in the setup and hold figures above | slice and cluster sign-off |
| Receiver hold at slow with a 0.8 ns launch | slack at least 0 | +0.472 ns | flat timing |
| rx_clk capture latency | under 0.6 ns | 0.525 ns slow, 0.226 ns fast, latest of the 34 capture flops | cluster flow, final timing report |
| Insertion delay and port skew at slow, near 1.0's | slice 1.130 / 0.052 ns, cluster 2.713 / 0.071 ns in 1.0 | slice 1.588 / 0.058 ns, cluster 2.667 / 0.069 ns | slice and cluster sign-off |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.314% (0.049% + 0.265%), fed from the west ends only | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% (0.870 mV) | cluster sign-off |
| DRC, LVS with the receiver as a black box | clean | clean at both levels | slice and cluster sign-off |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading | strict antenna run |
| Slice size | about 15,000 cells planned | 7,689 synthesized (10,465 in 1.0, before the gates replaced the enables' multiplexers), `LEFT_REACH` 128 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,710 synthesized (5,021 in 1.0) | cluster sign-off |
| Spare cells | about 1% of the cells | slice 8 groups (96 cells, 40 tie cells), cluster 4 groups (48, 20) | layout flow |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.8% utilization | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um (5,299,695 um2), channels 39.84 and 39.90 um | cluster sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | slice and cluster sign-off |
| Coverage of lines and branches | 90% | slice 99.8% / 98.9%, cluster 99.9% / 99.2% | same |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 3 of 423, 1 of 421; all shift through with the gates open | scan shift check on the routed netlists |

## What is closed and what is open

Closed: both levels give SIGNOFF PASS in whole runs of `signoff` on the
layouts that this repository rebuilds, also with the release bars, and
every one of the project's own checks passes on them: flat timing across
both levels in both modes at both corners, the summed IR drop with the
current of each feed point, the scan shift through all 12 chains with the
clock gates in place, the four-state reset check, the floorplan checks of
both levels, the idle power measurement, the strict antenna run and the
metal density measurement. The register comparison with the RTL proves every
register of both levels, with the clock gates proved as enables. The three
power targets of release 1.1 are met. The timing views come from the
sign-off extraction and agree with flat timing within 1% plus 20 ps, and the
merged GDS defines each cell once. The interface description states the
outcome of every meeting, and the testbench checks each one that its ports
can show; the verification plan's known misses list the two it cannot see
(the receive SRAM's port margins and the overflow check's pointer lag). The
RTL is frozen; the outlines stand as limits.

Open, with nothing listed in the sign-off configurations:

- The receiver's views are the project's own, written from its sheet. Its
  power is a 36 mW stand-in, because the sheet gives only the VDDA current,
  so the power and IR figures of VDD are estimates for that macro, and DRC
  and LVS treat it as a black box.
- Four slice mutants survive (90% and 95% caught), each with its reason in
  the record of the mutant runs: no port can tell them apart under the
  specification. None comes from a clock gate.
- The slice's insertion delay is 1.588 ns at slow, 0.458 ns above 1.0's,
  because a gate and the buffer behind it deepen the gated branches and the
  free registers are balanced to them. The cluster balances against it, and
  the integration notes give the figure.
- Six 32- to 44-bit gate groups in the slice's engine load in most cycles
  and cost 0.64 mW more than they save (physical plan, Clock gates).
- The power figures rest on a simulation without cell delays, so glitch
  power is left out.
- The metal density of both levels is below the kit's minimum on Metal1 to
  TopMetal1; the chip's fill must cover it (integration notes, Metal fill).
- The SRAM models are the kit's, timed from its Liberty at each corner.

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`, about 5 minutes on 15 cores) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice and then the cluster, then the project's own checks (flat timing, summed IR drop with the feed currents, scan shift, reset check, idle power, both floorplan checks, the strict antenna run and the metal density) |
| `make slice-place`, `make cluster-gds`, ... | single stages; each stage reruns only when the content of its inputs changed |

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts, KLayout with its Python module, Yosys,
Verilator, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. Make `build/` a link to a folder with some gigabytes free
before the first build.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan and budgets, verification plan, design review table, integration notes, release notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the decoder slice, `cluster/` the top level and the receiver stub |
| `views/` | the receiver's LEF and Liberty, with their generator |
| `model/` | the Python reference model, encoder and case generator |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks, the idle power measurement |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level, and the slice stand-in for CI |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, antenna and density measurements |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
