# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster of release 1.5: receiver, receive SRAMs and shared logic
in the west region, four slices in a 2x2 array](runs/cluster_layout.png)

The slice is shown on its own in [runs/slice_layout.png](runs/slice_layout.png),
and a filled corner of each level in [runs/cluster_fill_corner.png](runs/cluster_fill_corner.png)
and [runs/slice_fill_corner.png](runs/slice_fill_corner.png).

## Release 1.5

Release 1.5 is commit b62abdc. It closes the same design at a 130 MHz grade
of `clk_core` (7.6923 ns) as well as at 117.5 MHz, with one new layout of
each level built at the grade's period and judged at both frequencies
(physical plan, Release 1.5). `signoff/slice.toml` and
`signoff/cluster.toml` judge 117.5 MHz, the requirements' part, and
`signoff/slice_130.toml` and `signoff/cluster_130.toml` the grade, all with
the same locked limits. The function, the outlines, the pins, the grid and
the floorplan are those of 1.4; every mask changes.

What changed for the grade (run records First layout at the 130 MHz grade
and Closure of the 130 MHz grade):

- The error-location decoder finds the end of its run of reached bounds
  without a priority chain, with the same function and no new register.
- Each history SRAM's read registers stand in a strip at its pins.
- Synthesis and every layout stage take the grade's period from
  `constraints/layout.sdc`, and the 7.0 ns bound between `clk_core` and
  `rx_clk`.
- The fill keeps a clock net clear as trunk when it drives a tree cell, and
  keeps the receiver's halo on its west edge alone.
- The cluster's flow repairs hold at the dose ports to a smaller margin,
  which brings its own logic within its power target with the fill.

`make signoff` on a clean clone of b62abdc with an empty build folder and
the locked files beside it gave SIGNOFF PASS for all four configurations,
the lock check included, with every goal met at both frequencies, and every
one of the project's own checks passed. `make all` then built the hand-off
set, with the grade's constraints and budget table, and `signoff run
--release` passed on all four configurations (run record Release 1.5 run). The release notes
list what the chip sees change, and the integration notes give the grade's
figures. The release's digests stand in `eco/`.

## After release 1.5

Main adds a check of the power grid's current density to release 1.5's
build, with no change to the layout. Of what is handed over, only the
titles of the two budget tables change, which now name their frequency and
period. Sign-off judges the static drop but not the density, so
`make signoff` now takes the current of every branch of each supply net
from sign-off's IR runs and compares it with the kit's limits (technology
LEF) at both levels and both frequencies. No branch and no via array is
over its limit, the worst being 0.275 of it, so release 1.5's layout
stands. The figures come from `make signoff` on a clean clone of commit
72b282a, whose layout equals release 1.5's digests in `eco/` (run record
Current density of the power grid). Signal and clock nets are not judged,
because the LEF gives no RMS or peak limit.

Main also simulates release 1.5's routed netlists with their delays
(`make gate-sim`, run record Timing-annotated gate simulation): every
bench run at slow and fast at 117.5 MHz and at slow at 130 MHz on the flat
netlists, the scan shift through every chain at both corners, and the
workload for the power of glitches. No timing check violation falls outside
the expected classes, the planted fault is found, and every bench error is
a listed check of the zero-delay bench that the netlist's delay explains,
so no design fault was found and release 1.5's layout stands. Glitches add
0.52 mW to each slice and 0.12 mW to the cluster's own logic at 117.5 MHz,
which takes the cluster's own logic to 11.536 mW against its 11.5 mW goal;
at 130 MHz the slice comes to 11.470 mW against 11.0 mW and the cluster to
99.31 mW against 98.5 mW. These three goals stand open in
`signoff/pending`, with the listed misses of the bench; recovering them is
a later change. The figures come from `make gate-sim` on a clean clone of
commit 4a9456b with the build of run 50 beside it.

## Earlier releases

Release 1.4 (commit 7542ca7) brought the cluster within the kit's density
rules inside its outline, with decap cells in the rows and fill at both
levels. It can still be rebuilt from that commit, but the testbench locked
for the grade is no longer 1.4's, so its lock check fails there.
Release 1.3 (commit 353aba0) laid out both levels anew for clock insertion
delay and power, and took the line sync rule of release 1.2 into the RTL.
Release 1.2 (commit 88c1b26) started a line only at a rising edge of
`line_sync`, made as a metal-only ECO on spare cells of release 1.1's routed
cluster. It can still be rebuilt from that commit, but its testbench is no
longer the locked one (the locked bench is now 1.2's patched bench), so its
lock check fails there. Release 1.1 (commit 8af36eb) recovered power by
clock gating at both levels and added the spare cells. Release 1.0 is
commit 4d0c0ea. The release notes give each release's changes.

## Targets and results

Figures come from the release run of 1.5, `make signoff` and `make all` on
a clean clone of commit b62abdc (run record Release 1.5 run), with release
1.4's from its release run beside them. The 117.5 MHz column is the
requirements' part; the 130 MHz column is the grade, with its own power
targets (physical plan, Release 1.5). Power is at the typical corner on the
workload's activity (at 130 MHz the grade's workload, coded at 2.1:1);
clock arrivals and setup slack are at slow. Figures "with fill" come from
the fill extraction, which adds each level's metal fill to the sign-off
database as grounded metal; the others are sign-off's, whose extraction
holds no fill.

| Target | Limit | 1.5 at 117.5 MHz | 1.5 at 130 MHz | 1.4 | Run |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | at least 0; at 117.5 MHz not below 1.2's (+0.764 slice, +0.435 cluster) | slice +1.308 ns, cluster +1.119 ns, flat +1.119 ns; with fill +1.249, +1.119, +1.119 ns | +0.490, +0.301, +0.301 ns; with fill +0.430, +0.301, +0.301 ns | +0.774, +1.252, +0.773 ns; with fill +0.693, +1.248, +0.693 ns | sign-off runs, flat timing, fill timing |
| Hold at slow and fast, both clocks, both modes | at least 0 | slice +0.082 ns, cluster +0.027 ns, flat +0.027 ns; with fill +0.116, +0.051 ns | the same | +0.051, +0.064, +0.051 ns | same |
| Receiver hold at slow with a 0.8 ns launch | at least 0 | +0.436 ns | +0.436 ns | +0.446 ns | flat timing |
| Read data of the receive SRAMs | at least +0.6 ns at slow, 117.5 MHz | +1.119 ns, the cluster's worst path | +0.301 ns | +1.252 ns | cluster sign-off |
| Slice power on the workload | at most 10.5 mW; 11.0 mW at 130 MHz | 9.83 mW, 9.88 mW with fill | 10.85 mW, 10.91 mW with fill | 9.55, 9.61 mW | slice sign-off, fill power |
| Slice clock network power | at most 3.5 mW; 3.9 mW at 130 MHz | 2.90 mW, 2.91 mW with fill | 3.20 mW, 3.21 mW with fill | 2.61 mW | slice sign-off, fill power |
| Cluster's own logic on the workload | at most 11.5 mW; 13.1 mW at 130 MHz | 11.12 mW, 11.42 mW with fill | 12.03 mW, 12.36 mW with fill | 11.15, 11.45 mW | cluster sign-off, fill power |
| Cluster power, receiver stand-in included | at most 94.5 mW; 98.5 mW at 130 MHz | 91.37 mW, 91.87 mW with fill | 96.38 mW, 96.92 mW with fill | 90.30, 90.83 mW | same |
| Power with glitches, with fill (typical corner, workload with the routed delays) | the power goals above | slice 10.40 mW (clock 2.91), cluster's own logic 11.54 mW (missed by 0.036), cluster 94.06 mW | slice 11.47 mW (missed by 0.47, clock 3.22), cluster's own logic 12.48 mW, cluster 99.31 mW (missed by 0.81) | not measured | glitch power, commit 4a9456b |
| Timed gate simulation of the routed netlists | no violation outside the expected classes, no bench error that no delay explains | slow and fast: 0 outside the classes; 9 and 6 of 12 runs miss only on listed checks of the zero-delay bench | slow: 0 outside; 12 runs miss only on listed checks | not run | timed gate simulation, commit 4a9456b |
| Power with the clocks running and no rows arriving | recorded | slice 6.10 mW, cluster's own logic 7.46 mW | slice 6.75 mW, cluster's own logic 8.06 mW | slice 5.86, cluster's own 7.33 mW | idle power measurement |
| Slice mean clock arrival at its registers | at most 1.30 ns | 1.069 ns | same | 1.074 ns | slice sign-off |
| Mean arrival at the port registers with fill | within 5 ps of the layout without | slice +0.4 ps, cluster +1.3 ps | same | +1.8, +1.7 ps | fill timing |
| Slice port skew | at most 0.058 ns | 0.024 ns, also with fill | same | 0.038 ns | slice sign-off, fill timing |
| Cluster mean clock arrival at its registers | at most 2.45 ns | 2.431 ns | same | 2.412 ns | cluster sign-off |
| Throughput | at least 31.9 pixels a cycle | 32.0 at 1.9:1, link at 99.0% | 32.0 at 2.1:1; 1.9:1 with lines 141 cycles apart 29.05 | 32.0 | bench `+test=workload` in every sign-off run, 1.9:1 grade workload |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | same | same | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.320% (0.077% + 0.243%), fed from the west ends only | 0.351% (0.085% + 0.266%) | 0.288% | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% | same | 0.072% | cluster sign-off |
| Current density of the supply grids, both levels | no branch or via array over the kit's DC limit | worst 0.251 of its limit (Metal1, a flop's supply pin), TopMetal2 0.188 (`VDDA`), vias at most 0.024 | 0.275, 0.188, 0.024 | not checked | current density check, commit 72b282a |
| Kit density rules on the merged GDS | no marker | 0 markers; Activ 40.6%, Metal1 to Metal5 41.7 to 43.4% (windows 26.2 to 49.8%), TopMetal1 35.9%, TopMetal2 52.4% | same layout | 0 markers | cluster sign-off |
| Fill along the seams of the two levels | no marker | 0 markers on 36 strips; the planted fault found | same layout | 0 markers on 36 strips | fill seams check |
| DRC, LVS with the receiver as a black box | clean | clean at both levels, with the fill | same layout | clean | sign-off runs |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading, on the filled GDS | same layout | 0 markers | strict antenna run |
| Slice size | about 15,000 cells planned | 7,842 synthesized, `LEFT_REACH` 128 | same | 7,814 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,728 synthesized | same | 3,776 | cluster sign-off |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.4% utilization | same | same | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um, channels 39.84 and 39.90 um | same | same | cluster sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | same | same | sign-off runs |
| Coverage of lines and branches | 90% | slice 99.8% / 98.9%, cluster 99.9% / 99.2% | same | same | sign-off runs |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 3 of 423, 1 of 422; all shift through with the gates open | same | same | scan shift check |

## What is closed and what is open

Closed: release 1.5 gives SIGNOFF PASS in whole runs of `signoff` for
`slice.toml`, `cluster.toml`, `slice_130.toml` and `cluster_130.toml` on
the layout that this repository rebuilds, with the kit's density rules
judged on the cluster and the lock check passed, also with the release
bars, and every one of the project's own checks passes at both
frequencies: flat timing across both levels in both modes at both corners,
with the receiver's 0.8 ns launch, the summed IR drop with the current of
each feed point, the scan shift through all 12 chains with the clock gates
in place, the four-state reset check, the floorplan checks of both levels,
the idle power measurement, the strict antenna run on the filled GDS, the
layer density measurement, timing and power with the fill (the slice's
clock network among them), the fill count check, the fill seams check with
its planted fault and the 1.9:1 workload at the grade. The current density
check of both grids, added after the release, passes at both frequencies
with its planted fault found (commit 72b282a). Every target of
releases 1.3 and 1.4 at 117.5 MHz and every target of the grade is met on
sign-off's activity without cell delays. The timed gate simulation added
after the release finds no design fault; its listed misses and the three
power goals that glitches break stand in `signoff/pending`, under the
project's own keys, so `make gate-sim` fails. The sign-off configurations
and the layout are unchanged; they were not run again after run 50. The register comparison proves every
register against the RTL, with the clock gates proved as enables. The
timing views agree with flat timing on the extraction that each was written
from within 1% plus 20 ps, and the merged GDS defines each cell once. The
interface description states the outcome of every meeting, and the
testbench checks each one that its ports can show; the verification plan's
known misses list those it cannot see. The outlines stand as limits.

Open, with nothing listed in the sign-off configurations:

- The receiver's views are the project's own, written from its sheet. Its
  power is a 36 mW stand-in, because the sheet gives only the VDDA current,
  so the power and IR figures of VDD are estimates for that macro, and DRC
  and LVS treat it as a black box.
- Four slice mutants survive (90% and 95% caught), each with its reason in
  the record of the mutant runs: no port can tell them apart under the
  specification. None comes from a clock gate.
- The receive side of the cluster gets no clock gate. Synthesis times it on
  `rx_clk` and still leaves it ungated. It warns of a race between those
  registers' clock and their reset release in test mode, the likely cause,
  which only an RTL change could remove (clock gating record).
- Glitch power, from the workload simulated on the routed netlists with
  the typical corner's delays against the same run without delays, breaks
  three power goals with the fill: the cluster's own logic at 117.5 MHz
  (11.536 of 11.5 mW, most of it in `u_link_tx`), the slice at 130 MHz
  (11.470 of 11.0 mW, most of it in `u_errloc_decoder`) and the cluster at
  130 MHz (99.31 of 98.5 mW). The simulator rejects pulses shorter than the
  path delay of the cell that they enter, the usual model; it takes no
  pulse limit from the delay file, so the figure without rejection, an
  upper bound, was not measured. These stand in `signoff/pending`.
- The timed bench runs fail on checks of the zero-delay bench that time a
  response from an asynchronous edge, such as the lane enables 10 ps after
  `rx_rst_n` falls, or that sample status after the falling edge at slow,
  where status meets its 3.8 ns output delay but arrives up to 4.87 ns
  after the rising edge. Each is listed with the netlist's delay (listed
  misses, in `signoff/pending`). With delays, the same-cycle status clear
  was not met at 117.5 MHz.
- Without glitches the cluster's own logic takes 11.42 mW of its 11.5 mW
  target at 117.5 MHz with its fill. The fill extraction takes the fill as
  grounded metal, an upper bound; floating fill was not extracted.
- The worst hold of the cluster is +0.027 ns at fast, into the receive
  SRAM's `A_DIN` on `rx_clk` (+0.045 ns on the first grade layout), and the
  dose ports keep +0.036 ns flat, since their hold cells were repaired to a
  0.05 ns margin to save power (run record Closure of the 130 MHz grade).
- At 130 MHz the receive SRAM reads keep +0.301 ns and the slice's
  error-location decoder +0.430 ns with the fill; the grade rests on the
  SRAMs' read time (physical plan, Release 1.5).
- The SRAM models are the kit's, timed from its Liberty at each corner.
- Current density is judged on the supply nets alone, at the typical
  corner's power, against limits that the kit states for 105 C. At the
  fast corner's current the worst ratio would be about 0.30 at 130 MHz (an
  estimate), and the kit gives no figure for the slow corner's 125 C.
- The cluster's clock slew is 113.3 ps at typical, under the 150 ps limit,
  from its `sg13g2_buf_2` leaves.
- The gate group report on 1.5's build, against a trial of the same
  sources built without gates, finds that 103 of the slice's 105 enables
  and all 22 of the cluster's save power. Two slice enables cost more than
  their multiplexers would: `u_pc_engine.step` (3 registers, 2.8 uW) and
  `u_errloc_decoder.group` (3 registers, 0.2 uW). Synthesis gates them by
  its own rule, and together they cost 3.0 uW of the slice's 9.83 mW.

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the bench at the 130 MHz grade with its 1.9:1 workload, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`) |
| `make signoff` | rebuilds every level from a clean checkout to filled GDS, runs `signoff` on the slice and the cluster, then the project's own checks on the cluster's layout and sign-off run (flat timing, summed IR drop with the feed currents, current density of both grids with its planted fault and the fast corner's estimate, scan shift, reset check, idle power, both floorplan checks, the strict antenna run, the layer density, timing and power with the fill, the fill count check, and the fill seams check with its planted fault), then `signoff` on both levels at the 130 MHz grade and the grade's own checks (flat timing, IR drop, current density, idle power, timing and power with the fill, the 1.9:1 workload) |
| `make path-groups` | both levels and the flat cluster timed on sign-off's and the fill extraction at 117.5 and 130 MHz, with the worst paths grouped by cause in `build/path_groups/` |
| `make stage-groups` | each level's placement, clock tree and global route timed at slow at 130 MHz, with the worst slack of each cause by stage in `build/stage_groups/` |
| `make fill-timing`, `make fill-power` | flat timing, each level alone, clock arrival and port skew, and power on the workload, on the extraction with each level's fill as grounded metal, against the same without fill |
| `make fill-seams`, `make fill-seams-fault` | the kit's metal and fill rules along the seams of the two levels' fill, and the same on a copy with a slice fill shape moved onto its outline, which must fail |
| `make current-density`, `make current-density-fault`, `make current-density-fast` | the current of every branch of each supply net against the kit's limits at both levels, the same on a copy with `VDDA`'s strap necked to 1 um, which must fail, and the worst ratio scaled to the fast corner's current; `-130` runs the first and last at the grade |
| `make gate-sim` | the timed gate simulation of the routed netlists, after `make signoff`: delay files from the extraction with fill, the bench's sample times against the netlist's delays, every bench run at slow and fast at 117.5 MHz and at slow at 130 MHz with each timing check violation classed by event, the planted fault, the scan shift with delays at both corners, and the workload's glitch power at both frequencies; each step also runs alone (`make gate-sim-slow`, `make glitch-power-130`, ...) |
| `make eco-base-check`, `make eco-masks` | the base check of a metal-only change against the digests in `eco/`, those of the released 1.5 layout, and the list of masks that differ between two cluster GDS (`make eco-base-fault` plants a moved Activ fill shape); none runs in `make` or `make signoff` |
| `make fill-pictures` | a filled corner of each level |
| `make tree-reports` | the clock tree of each level by stage, with its cells, delays and sinks, on the sign-off run's extraction at slow |
| `make gate-groups GATE_TRIAL=...` | each clock gate's enable with what it saves, against a trial built without gates (clock gating record) |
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
| `eco/` | the digests of the released 1.5 layout, and the make include of the base check and mask comparison |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks, the idle power measurement |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level, and the slice stand-in for CI |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, current density of the grids, antenna and density measurements, fill extraction, timing and power with the fill, fill seams, the timed gate simulation and glitch power |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
