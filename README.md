# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster of release 1.4: receiver, receive SRAMs and shared logic
in the west region, four slices in a 2x2 array](runs/cluster_layout.png)

The slice is shown on its own in [runs/slice_layout.png](runs/slice_layout.png),
and a filled corner of each level in [runs/cluster_fill_corner.png](runs/cluster_fill_corner.png)
and [runs/slice_fill_corner.png](runs/slice_fill_corner.png).

## Release 1.4

Release 1.4 is commit 7542ca7. It brings the cluster within the kit's
density rules inside its outline, so that the chip, which places it as a
hard block, need fill nothing over it. Activ fill outside the cells could
not lift Activ from 30.1% to the kit's 35% (a fill trial on 1.3 reached
33.4%), so decap cells take the place of most fill cells in the rows of
both levels, and both levels are routed anew: every mask changes. A fill
stage after each level's GDS writes Activ fill outside the cells and metal
fill on every metal layer, kept clear of the clock wires through the whole
stack, the pins, the receiver and its halo. The cluster's sign-off judges
the kit's density rules, and the fill is counted in timing, power and the
hand-off views by an extraction of each level with its fill as grounded
metal. The function, the outlines, the pins, the grid and the clock trees
are those of release 1.3.

`make signoff` on a clean clone of 7542ca7 with an empty build folder and
the locked files beside it gave SIGNOFF PASS for the slice and the cluster,
the lock check included, with every goal met, and every one of the
project's own checks passed. `make all` then built the hand-off set, and
`signoff run --release` passed on both configurations (run record Release
1.4 run). The release notes list what the chip sees change, and the
integration notes and budget table give the new figures. Later commits
prepare a 130 MHz grade and build a first layout of both levels at it (next
section). 1.4 remains the release; main's build now gives the grade's
layout, which has not been through a whole `make signoff` or a release run.

## Toward release 1.5: a 130 MHz grade

Release 1.5 is to close the same design at a 130 MHz grade of `clk_core`
(7.6923 ns) as well as at 117.5 MHz, with one layout of each level judged
at both frequencies (physical plan, Release 1.5). The work so far prepares
the grade and measures 1.4's layout at it. The case generator takes the
core period, every case that the bench plays has a grade copy, the grade's
workload is coded at 2.1:1, and the bench derives its receive-side figures
from its period. The mode constraints take the period from the caller, the
crossing bound is 7.0 ns at both grades, and `signoff/slice_130.toml` and
`signoff/cluster_130.toml` judge the grade with the same locked limits.
`make signoff` runs all four configurations and the own checks at both
frequencies, and `make path-groups` gives the worst paths by cause.

Figures from `make signoff` on a clean clone of commit 7328654, with the
cluster's whole run repeated at cdd704f after its exception figure was
recorded anew (run record 130 MHz grade on release 1.4's layout):

- At 117.5 MHz nothing changed: SIGNOFF PASS for `slice.toml` and
  `cluster.toml` with the lock check passed, every goal and every own check
  of 1.4 met, and the rebuilt layout equal to 1.4's digests on every layer.
- The bench passes all 12 grade runs at 7.6923 ns, the grade's workload at
  32.0 pixels a cycle; the 1.9:1 workload with lines 141 cycles apart gives
  29.05.
- On 1.4's layout the grade misses setup in one place, the slice's
  error-location decoder: -0.044 ns in the slice's sign-off, -0.045 ns flat
  and -0.125 ns with the fill. The history SRAM reads keep +0.082 ns with
  the fill, the predict-and-correct engine +0.253 ns, the receive SRAM
  reads +0.429 ns and the dose stages +2.19 ns. Hold does not change.
- The grade's whole runs fail only there: `slice_130` on setup, and
  `cluster_130` on the slice view's minimum period and on the slice run's
  verdict. Both stand in `signoff/pending`, so both runs end SIGNOFF OPEN.
- Power at 130 MHz on the grade's workload is within the grade's targets:
  slice 10.55 mW (10.61 with fill, target 11.0), its clock network 2.88 mW
  (3.9), the cluster's own logic 12.06 mW (12.39, 13.1), the cluster
  95.20 mW (95.78, 98.5).

### The grade's first layout

Main now builds both levels at the grade's period, which
`constraints/layout.sdc` sets for synthesis and every layout stage, with the
7.0 ns crossing bound in every stage. The error-location decoder selects the
end of the run of reached bounds without a priority chain (same function, no
new register), and each history SRAM's read registers stand in a strip at
its pins, so no read net is buffered. Figures from the whole sign-off runs
and own checks on the build of commit caa91aa (run record First layout at
the 130 MHz grade):

| Figure | 130 MHz, this layout | 130 MHz, 1.4's layout | Goal |
|---|---|---|---|
| Slice setup at slow, sign-off / with fill | +0.490 / +0.418 ns | -0.044 / -0.125 ns | at least 0 |
| Cluster setup at slow, sign-off / with fill | +0.319 / +0.313 ns | +0.433 / +0.429 ns | at least 0 |
| Flat setup at slow | +0.319 ns | -0.045 ns | at least 0 |
| Hold at fast, slice / cluster | +0.082 / +0.045 ns | +0.051 / +0.064 ns | at least 0 |
| Receiver hold, 0.8 ns launch | +0.436 ns | +0.446 ns | at least 0 |
| Slice power with fill, its clock network | 10.917, 3.220 mW | 10.610, 2.90 mW | 11.0, 3.9 mW |
| Cluster's own logic with fill, cluster | 12.503, 97.113 mW | 12.394, 95.776 mW | 13.1, 98.5 mW |
| Mean port-register arrival, slice / cluster | 1.069 / 2.424 ns | 1.074 / 2.412 ns | 1.30 / 2.45 ns |

Both grade configurations give SIGNOFF PASS on this layout (`slice_130` 31
passed, `cluster_130` 32 passed), with their figures recorded anew. The
fill moves the mean arrival at the port registers by 6.4 ps in the slice
and 7.3 ps in the cluster, over the 5 ps that the fill rule allows, and this
stays open in `signoff/pending`.

At 117.5 MHz the same layout gives SIGNOFF PASS for `slice.toml` and
`cluster.toml` with every goal met: setup +1.308 and +1.137 ns at slow,
hold +0.082 and +0.045 ns, power 9.83 and 91.50 mW, the cluster's own logic
11.24 mW. With its fill, however, the cluster's own logic takes 11.550 mW
against its 11.5 mW target (1.4: 11.451 mW), which is open in
`signoff/pending` with the arrival rule above. `make eco-base-check` now
fails, because the layout is no longer 1.4's; the digests of 1.5 follow its
release. Idle power, the seams and fill count checks, the hand-off and a
whole `make signoff` from a clean clone have not been run on this layout.

## Earlier releases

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

Figures come from the release run of 1.4, `make signoff` and `make all` on
a clean clone of commit 7542ca7 (run record Release 1.4 run), with release
1.3's from its release run beside them. Power is at the typical corner on
the workload's activity; clock arrivals and setup slack are at slow.
Figures "with fill" come from the fill extraction, which adds each level's
metal fill to the sign-off database as grounded metal; the others are
sign-off's, whose extraction holds no fill.

| Target | Limit | 1.4 | 1.3 | Run |
|---|---|---|---|---|
| Activ density, cluster with its slices | at least 35% overall, 25% in any window | 40.4%, windows 32.1 to 43.2% | 30.1% | density measurement, cluster sign-off |
| Metal1 to Metal5 density, cluster | at least 35% overall, 25% in any window | 42.6 to 44.7%, windows 26.0 to 51.5% | 11.1 to 23.5%, windows from 3.3% | same |
| TopMetal1, TopMetal2 density, cluster | at least 25% | 36.5%, 52.6% | 8.4%, 25.8% | same |
| Kit density rules on the merged GDS | no marker | 0 markers, every layer, overall and in windows | not judged | cluster sign-off |
| Fill along the seams of the two levels | no marker of the kit's fill and metal rules | 0 markers on 36 strips; a moved fill shape found | none | fill seams check |
| Slice power on the workload | at most 10.5 mW | 9.55 mW, 9.61 mW with fill | 9.53 mW | slice sign-off, fill power |
| Slice clock network power | at most 3.5 mW | 2.61 mW | 2.61 mW | slice sign-off |
| Cluster's own logic on the workload | at most 11.5 mW | 11.15 mW, 11.45 mW with fill | 11.11 mW | cluster sign-off, fill power |
| Cluster power, receiver stand-in included | at most 94.5 mW | 90.30 mW, 90.83 mW with fill | 90.16 mW | same |
| Power with the clocks running and no rows arriving | recorded | slice 5.86 mW, cluster's own logic 7.33 mW | same | idle power measurement |
| Slice mean clock arrival at its registers | at most 1.30 ns | 1.074 ns, 1.077 ns with fill | 1.074 ns | slice sign-off, fill timing |
| Slice mean arrival at its 51 port registers with fill | within 5 ps of the layout without | +1.8 ps (1.049 to 1.051 ns) | none | fill timing |
| Slice port skew | at most 0.058 ns | 0.038 ns, 0.038 ns with fill | 0.038 ns | slice sign-off, fill timing |
| Cluster mean clock arrival at its registers | at most 2.45 ns | 2.412 ns, 2.414 ns with fill | 2.412 ns | cluster sign-off, fill timing |
| Cluster mean arrival at its 306 port registers with fill | within 5 ps of the layout without | +1.7 ps | none | fill timing |
| Cluster port skew | at most 0.5 ns | 0.059 ns | 0.059 ns | cluster sign-off |
| Setup at slow, 5% OCV, 250 ps uncertainty | at least 0, and not below 1.2's | slice +0.774 ns, cluster +1.252 ns, flat +0.773 ns; with fill +0.693, +1.248, +0.693 ns | +0.774, +1.252, +0.773 ns | sign-off runs, flat timing, fill timing |
| Hold at slow and fast, both clocks, both modes | at least 0 | slice +0.051 ns, cluster +0.064 ns, flat +0.051 ns; with fill +0.103, +0.080, +0.103 ns | +0.051, +0.064, +0.051 ns | same |
| Clock gating checks at slow and fast, both modes | slack at least 0 | included in the setup and hold figures | same | sign-off runs |
| Read data of the receive SRAMs | at least +0.6 ns at slow | +1.252 ns, the cluster's worst path | +1.252 ns | cluster sign-off |
| Receiver hold at slow with a 0.8 ns launch | at least 0 | +0.446 ns, also with fill | +0.446 ns | flat timing, fill timing |
| rx_clk latency of the 34 capture flops | under 0.6 ns | 0.553 ns slow, 0.239 ns fast | same | cluster flow, final timing report |
| Clock slew at typical | at most 150 ps | slice 56.4 ps, cluster 108.7 ps | same | sign-off runs |
| Throughput at 1.9:1 with framing counted | at least 31.9 pixels a cycle | 32.0, workload coded at 1.8985:1, link at 99.0% | 32.0 | bench `+test=workload` in every sign-off run |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | same | bench |
| Line starts | one line for each rising edge of `line_sync` | pulses of 1 to 40 cycles, across and through reset, in both modes | same | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.288% (0.051% + 0.237%), fed from the west ends only | 0.283% | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% | 0.072% | cluster sign-off |
| DRC, LVS with the receiver as a black box | clean | clean at both levels, with the fill | clean, without fill | sign-off runs |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading, on the filled GDS | 0 | strict antenna run |
| Slice size | about 15,000 cells planned | 7,814 synthesized, `LEFT_REACH` 128 | 7,814 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,776 synthesized | 3,776 | cluster sign-off |
| Spare cells | about 1% of the cells | slice 8 groups (96 cells, 40 tie cells), cluster 4 groups (48, 20) | same | layout flow |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.0% utilization | same | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um, channels 39.84 and 39.90 um | same | cluster sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | same | sign-off runs |
| Coverage of lines and branches | 90% | slice 99.8% / 98.9%, cluster 99.9% / 99.2% | 99.8% / 98.9%, 99.9% / 99.2% | sign-off runs |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 3 of 423, 1 of 422; all shift through with the gates open | same | scan shift check |

## What is closed and what is open

Closed: release 1.4 gives SIGNOFF PASS at both levels in whole runs of
`signoff` on the layouts that this repository rebuilds, with the kit's
density rules judged on the cluster and the lock check passed, also with
the release bars, and every one of the project's own checks passes: flat
timing across both levels in both modes at both corners, with the
receiver's 0.8 ns launch, the summed IR drop with the current of each feed
point, the scan shift through all 12 chains with the clock gates in place,
the four-state reset check, the floorplan checks of both levels, the idle
power measurement, the strict antenna run on the filled GDS, the layer
density measurement, timing and power with the fill, the fill count check
and the fill seams check with its planted fault. Every target of releases
1.3 and 1.4 is met. The register comparison proves every register against
the RTL, with the clock gates proved as enables. The timing views agree
with flat timing on the extraction that each was written from within 1%
plus 20 ps, and the merged GDS defines each cell once. The interface
description states the outcome of every meeting, and the testbench checks
each one that its ports can show; the verification plan's known misses list
those it cannot see. The outlines stand as limits.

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
- The power figures rest on a simulation without cell delays, so glitch
  power is left out.
- With its fill the cluster's own logic takes 11.45 mW of its 11.5 mW
  target, most of the rise on the dose bus (+12.5% of its wire
  capacitance, 0.26 mW), which keeps fill 1 um away on its own layer only,
  since a column through every layer left two west windows under the kit's
  25%. The fill extraction takes the fill as grounded metal, an upper
  bound; floating fill was not extracted.
- Release 1.3's documents called sign-off's clock arrival the mean at the
  port registers; it is the mean over every clock sink (1,700 in the slice,
  1,312 in the cluster), 25 to 35 ps later at slow. The 1.4 documents say
  so, and the 1.3 records keep their wording.
- The SRAM models are the kit's, timed from its Liberty at each corner.
- Hold at fast is +0.051 ns in the slice and flat (+0.067 ns in 1.2), and
  the slice's idle power is 5.86 mW, since the ten enables that went back
  to their multiplexers in 1.3 clock their registers at rest too.
- The cluster's clock slew is 108.7 ps at typical, under the 150 ps limit,
  from its `sg13g2_buf_2` leaves.
- The gate group report on 1.4's build compares with the trial without
  gates built from 1.3's sources, since 1.4 keeps their RTL and synthesis;
  every enable still saves. It now traces each enable back through the
  layout's repair buffers: 21 cluster enables on 23 nets, and 101 slice
  enables on 104 nets. Earlier records counted nets; the 21 of 1.3's record
  came from a netlist that is no longer at hand (clock gating record).

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the bench at the 130 MHz grade with its 1.9:1 workload, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`) |
| `make signoff` | rebuilds every level from a clean checkout to filled GDS, runs `signoff` on the slice and the cluster, then the project's own checks on the cluster's layout and sign-off run (flat timing, summed IR drop with the feed currents, scan shift, reset check, idle power, both floorplan checks, the strict antenna run, the layer density, timing and power with the fill, the fill count check, and the fill seams check with its planted fault), then `signoff` on both levels at the 130 MHz grade and the grade's own checks (flat timing, IR drop, idle power, timing and power with the fill, the 1.9:1 workload) |
| `make path-groups` | both levels and the flat cluster timed on sign-off's and the fill extraction at 117.5 and 130 MHz, with the worst paths grouped by cause in `build/path_groups/` |
| `make stage-groups` | each level's placement, clock tree and global route timed at slow at 130 MHz, with the worst slack of each cause by stage in `build/stage_groups/` |
| `make fill-timing`, `make fill-power` | flat timing, each level alone, clock arrival and port skew, and power on the workload, on the extraction with each level's fill as grounded metal, against the same without fill |
| `make fill-seams`, `make fill-seams-fault` | the kit's metal and fill rules along the seams of the two levels' fill, and the same on a copy with a slice fill shape moved onto its outline, which must fail |
| `make eco-base-check`, `make eco-masks` | the base check of a metal-only change against the digests in `eco/`, those of the released 1.4 layout, and the list of masks that differ between two cluster GDS (`make eco-base-fault` plants a moved Activ fill shape); none runs in `make` or `make signoff` |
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
| `eco/` | the digests of the released 1.4 layout, and the make include of the base check and mask comparison |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks, the idle power measurement |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level, and the slice stand-in for CI |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, antenna and density measurements, fill extraction, timing and power with the fill, fill seams |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
