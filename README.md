# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster of release 1.2: receiver, receive SRAMs and shared logic
in the west region, four slices in a 2x2 array, and the ECO's cells and
rerouted nets in yellow](runs/cluster_eco.png)

The ECO's cells and wires in the top region are shown closer in
[runs/cluster_eco_detail.png](runs/cluster_eco_detail.png).

## Work in progress: release 1.3

Main holds work towards release 1.3, a new layout of both levels for clock
insertion delay and power (physical plan, Release 1.3). The rule of 1.2
now stands in the RTL and the testbench, and `make` builds the cluster from
the RTL again. No run of main has been released yet, so every figure below
is that of release 1.2, with its commit.

## Release 1.2

Release 1.2 is commit 88c1b26. It starts a line only at a
`clk_core` edge at which `line_sync` is high and was low at the edge before,
so a pulse of any length starts one line. The change is a metal-only ECO on
the routed cluster of release 1.1 (commit 8af36eb), which `make` at 88c1b26
rebuilds from the unchanged 1.1 sources and checks against digests of the
released 1.1 layout before the ECO runs. There the RTL and testbench changes
stand as patches in `eco/`, which `make` applies to a copy. The ECO uses
three spare cells of the cluster (`spare_3_flop_1`, `spare_3_inv_1`,
`spare_3_nor2_1`), adds, removes and moves no cell, and routes ten nets
again, three of them new. Nine masks change (Metal1 to Metal5 and Via1 to
Via4), and chain 8 grows from 423 to 424 flops; the chains are now 8 of
850, one of 424, two of 423 and one of 421. The slice is that of 1.1.

`make signoff` on a clean clone of 88c1b26 with an empty build folder
rebuilt both levels of 1.1 and the ECO, and gave SIGNOFF PASS for the slice,
the 1.1 cluster and the ECO's own configuration, and every one of the
project's own checks passed on the ECO. `make all` then built the hand-off
set from the ECO, and `signoff run --release` passed on all three
configurations (run record Release 1.2 run). Release 1.2 can still be
rebuilt from 88c1b26, but its testbench is no longer the locked one (the
locked bench is now 1.2's patched bench), so its lock check fails there.
The release notes (LID cluster release notes) list the masks and the one
check of 1.1 whose outcome changes, and the integration notes give the rule
and the chains.

## Release 1.1

Release 1.1 (commit 8af36eb) recovered power by clock gating at both
levels, added the spare cells that 1.2 uses, and writes the timing views and
SPEF from each corner's sign-off extraction. Its release run was made on
86e6619, which differs from 8af36eb only in the tool notes and in the CI's
slice stand-in (run record Release 1.1 run).

## Targets and results

Figures come from the release run of 1.2, `make signoff` and `make all` on a
clean clone of commit 88c1b26 (run record Release 1.2 run), not from main. The cluster's
figures are those of the ECO's sign-off run, which judges the layout that is
handed over, and the slice's are those of its own run. A row that names
another run took its figure there. Power is at the typical corner on the
workload's activity, beside the figures of 1.1 and 1.0 from their release
runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice power on the workload | at most 11.5 mW | 10.75 mW (1.0: 14.40 mW) | slice sign-off |
| Cluster's own logic on the workload | at most 13.1 mW | 11.82 mW (1.1: 11.81, 1.0: 14.83 mW) | ECO sign-off |
| Cluster power on the workload, receiver stand-in included | at most 100 mW | 95.77 mW (1.1: 95.76, 1.0: 113.36 mW) | ECO sign-off |
| Power with the clocks running and no rows arriving | recorded | slice 5.32 mW (1.0: 12.01), cluster's own logic 8.03 mW (1.1: 8.02, 1.0: 11.48) | idle power measurement |
| Throughput at 1.9:1 with framing counted | at least 31.9 pixels a cycle | 32.0, workload coded at 1.8985:1, link at 99.0% | bench `+test=workload` in every sign-off run |
| Clock, setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 | slice +0.764 ns, cluster +0.435 ns, flat +0.434 ns | slice and ECO sign-off, flat timing |
| Hold at slow and fast, both clocks, both modes | slack at least 0 | slice +0.067 ns, cluster +0.093 ns, flat +0.067 ns | same |
| Clock gating checks at slow and fast, both modes | slack at least 0 | included in the setup and hold figures above | slice and ECO sign-off |
| Receiver hold at slow with a 0.8 ns launch | slack at least 0 | +0.472 ns | flat timing |
| rx_clk capture latency | under 0.6 ns | 0.525 ns slow, 0.226 ns fast, latest of the 34 capture flops | cluster flow of 1.1, final timing report |
| Insertion delay and port skew at slow, near 1.0's | slice 1.130 / 0.052 ns, cluster 2.713 / 0.071 ns in 1.0 | slice 1.588 / 0.058 ns, cluster 2.668 / 0.069 ns | slice and ECO sign-off |
| Clock slew at typical | at most 150 ps | 95.9 ps at the ECO's new sink `spare_3_flop_1` (65.0 ps in 1.1) | ECO sign-off |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.314% (0.049% + 0.265%), fed from the west ends only | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% (0.870 mV) | ECO sign-off |
| DRC, LVS with the receiver as a black box | clean | clean at both levels and on the ECO | slice, cluster and ECO sign-off |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading | strict antenna run on the ECO's GDS |
| Line starts (release 1.2) | one line for each rising edge of `line_sync` | pulses of 1 to 40 cycles, across and through reset, in both modes | patched bench in the ECO sign-off |
| ECO base | equal to the released 1.1 layout | every layer of both GDS and all 54,201 placements equal | base check |
| ECO cells added, removed, moved | 0 each | 0, 0, 0; 3 spare cells used, 10 nets routed again | ECO sign-off, ECO comparison |
| ECO frozen items | unchanged | ports, pins, pin order, outline, placement, base layers, clock tree with one new sink, TopMetal1, TopVia1, TopMetal2, TopVia2 | ECO sign-off |
| New paths of the ECO | slack at least 0 | hold +0.156 ns fast, setup +5.29 ns slow | ECO new path report |
| Slice size | about 15,000 cells planned | 7,689 synthesized (10,465 in 1.0, before the gates replaced the enables' multiplexers), `LEFT_REACH` 128 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,710 synthesized in 1.1, 3,701 for the patched RTL | cluster and ECO sign-off |
| Spare cells | about 1% of the cells | slice 8 groups (96 cells, 40 tie cells), cluster 4 groups (48, 20), 3 of the cluster's used by 1.2 | layout flow |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.8% utilization | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um (5,299,695 um2), channels 39.84 and 39.90 um | ECO sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% on the patched RTL | slice and ECO sign-off |
| Coverage of lines and branches | 90% | slice 99.8% / 98.9%, cluster 99.9% / 99.2% on the patched RTL | same |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 1 of 424, 2 of 423, 1 of 421; all shift through with the gates open | scan shift check on the ECO's netlist |

## What is closed and what is open

Closed: the slice, the cluster of 1.1 and the ECO of 1.2 give SIGNOFF PASS
in whole runs of `signoff` on the layouts that commit 88c1b26 rebuilds,
also with the release bars, and every one of the project's own checks
passes on the ECO's netlist, chains, sign-off run and GDS: flat timing
across both levels in both modes at both corners, the summed IR drop with
the current of each feed point, the scan shift through all 12 chains with
the clock gates in place, the four-state reset check, the floorplan checks
of both levels, the idle power measurement, the strict antenna run and the
metal density measurement. The register comparison proves every register
of the ECO's netlist against the patched RTL, with the clock gates proved as
enables. The rebuilt base equals the released 1.1 layout, the ECO adds,
removes and moves no cell, and nothing above Metal5 changes. The three power
targets of release 1.1 are met. The timing views come from the sign-off
extraction and agree with flat timing within 1% plus 20 ps, and the merged
GDS defines each cell once. The interface description states the outcome of
every meeting, and the testbench checks each one that its ports can show;
the verification plan's known misses list those it cannot see. The RTL of
1.1 is frozen, and 1.2 changes it only by the line sync rule, which now
stands in `rtl/`; the outlines
stand as limits.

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
- The cluster's worst setup path runs from a receive SRAM's read data
  through a small repair buffer (+0.435 ns); the physical plan (Release 1.2)
  says what the next release that may change every layer should do there.
- The receive side of the cluster gets no clock gate; the clock gating
  record gives the cause, which a full-layer release can take up.
- The ECO's new clock sink has the cluster's slowest clock edge, 95.9 ps at
  typical against 150 ps (run record Release 1.2 ECO run).

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice and the cluster, then the project's own checks on the cluster's layout and sign-off run (flat timing, summed IR drop with the feed currents, scan shift, reset check, idle power, both floorplan checks, the strict antenna run and the metal density) |
| `make eco-base-check`, `make eco-masks` | the base check of a metal-only change against the digests in `eco/`, which are still those of the released 1.1 layout, and the list of masks that differ between two cluster GDS; neither runs in `make` or `make signoff` |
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
| `eco/` | the digests of the released 1.1 layout, and the make include of the base check and mask comparison |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks, the idle power measurement |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level, and the slice stand-in for CI |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, antenna and density measurements |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
