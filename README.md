# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster of main: receiver, receive SRAMs and shared logic in the
west region, four slices in a 2x2 array](runs/cluster_layout.png)

The slice is shown on its own in [runs/slice_layout.png](runs/slice_layout.png),
and a filled corner of each level in [runs/cluster_fill_corner.png](runs/cluster_fill_corner.png)
and [runs/slice_fill_corner.png](runs/slice_fill_corner.png).

## Main: mended RTL on a new layout

Main mends ten faults of release 1.5's RTL and lays out both levels anew
from it (run records Mended RTL and its layout, Restarts after an underrun
or a late payload, and A wrong first row, and a restart that holds an
underrun's row):

- After an early line in step the slice skips only the rest of the packet
  that held the cut row, and a restart that it has read ahead is judged out
  of step, however far it has read (it had lost such restarts, or put
  another packet's rows on their lines).
- After an underrun the slice drops only the packet of the failed row, and
  a restart that it was reading after that packet is judged out of step
  (it was skipped and its lines blanked). A restart whose rows hold the
  failed row is that row's packet and is dropped without an event.
- A payload that ends late, or a row packet with a wrong first row, no
  longer holds up the packets behind it, so an on-time restart for the
  next line is accepted in time within the limit that the specification
  gives (it was judged behind and its lines blanked).
- A stripe configuration applies once every row of earlier packets is
  issued, never to an earlier row, and configurations between two packets
  no longer stall the next row into an underrun.
- An early line R judged in the cycle of its restart gives both sequence
  errors, and a waiting one-row restart is judged again against its own R,
  not the next restart's.
- The status clear takes `rx_rst_n` through a synchronizer, so each clear
  acts on all eight flags at one edge or on none (specification, Resets).

The specification and the interface description state these rules, and
also state, without a change of the RTL, the line spacing after an early
line, when R is judged, the cycles of decode errors and underruns, and the
slice's first `line_sync` at its own ports. The bench has a run for each
fault that fails on the RTL before its mend (verification plan, Faults of
release 1.5, Cut rows and restarts, Restarts after an underrun or a late
payload, A wrong first row, and a restart that holds an underrun's row).

The layout keeps 1.5's outlines, signal pins and floorplan, and 1.5's grid
but for the VDD and VSS TopMetal2 straps, which stand 5 um apart instead of
4 to meet the kit's rule TM2.bR (run record Space beside wide TopMetal2
lines). The final stage
of both levels writes in tree order the wire paths of any net that the
extraction would split, the cluster's global route keeps a quarter of
Metal2 for pin access, and the cluster's clock tree takes inverters of
drive 16 and `buf_4` stages, cells up to 400 um apart and a skew limit of
0.4 ns, which brings its mean clock arrival to 2.217 ns and its clock
network to 2.061 mW (2.431 ns and 2.104 mW in 1.5). `make signoff` at
commit 4d0904b, the locked files beside it, gave SIGNOFF PASS for all four
configurations, the lock and record checks included, and every one of the
project's own checks passed at both frequencies (run 72). Sign-off's record
holds the figures of run 69, at commit 1eac209 with the straps 4 um apart,
and run 72 gave the same timing, power and drop.
The timed gate simulation of the new layout is summed up under What is
closed and what is open.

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

## Release 1.5's build after the release

A check of the power grid's current density was added to release 1.5's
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

Release 1.5's routed netlists were also simulated with their delays
(`make gate-sim`, run record Timing-annotated gate simulation): every
bench run at slow and fast at 117.5 MHz and at slow at 130 MHz on the flat
netlists, the scan shift through every chain at both corners, and the
workload for the power of glitches. No timing check violation falls outside
the expected classes, the planted fault is found, and every bench error is
a listed check of the zero-delay bench that the netlist's delay explains.
That simulation's classes have since been narrowed (verification plan,
Timed gate simulation), with still no event outside them on 1.5's layout,
and the bench runs added since fail on 1.5's RTL (above). Glitches add
0.52 mW to each slice and 0.12 mW to the cluster's own logic at 117.5 MHz,
which takes the cluster's own logic to 11.536 mW against its 11.5 mW goal;
at 130 MHz the slice comes to 11.470 mW against 11.0 mW and the cluster to
99.31 mW against 98.5 mW. These three goals stand open in
`signoff/pending`, with the listed misses of the bench; recovering them is
a later change. The figures come from `make gate-sim` on a clean clone of
commit 4a9456b with the build of run 50 beside it. The base check of a
metal-only change (`make eco-base-check`, `make eco-masks`) compares with
the digests of 1.5's layout in `eco/`, and runs at commit 72b282a; main's
layout is new, and its digests differ from them.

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

Figures of main come from `make signoff` at commit 4d0904b (run 72, run
record Space beside wide TopMetal2 lines) and the timed gate simulation
(run 70, run record A wrong first row, and a restart that holds an
underrun's row), which ran on the build of commit 1eac209 (run 69). That
layout differs from run 72's only in the TopMetal2 straps, 4 um apart, and
gave the same timing, power and drop in sign-off.
Release 1.5's figures are those of its release run (run record Release 1.5
run) and, for the timed simulation, of runs 50 and 51. The 117.5 MHz column
is the requirements' part; the 130 MHz column is the grade, with its own
power targets (physical plan, Release 1.5). Power is at the typical corner
on the workload's activity (at 130 MHz the grade's workload, coded at
2.1:1); clock arrivals and setup slack are at slow. Figures "with fill"
come from the fill extraction, which adds each level's metal fill to the
sign-off database as grounded metal; the others are sign-off's, whose
extraction holds no fill.

| Target | Limit | main at 117.5 MHz | main at 130 MHz | 1.5 at 117.5 / 130 MHz | Run |
|---|---|---|---|---|---|
| Setup at slow, 5% OCV, 250 ps uncertainty | at least 0; at 117.5 MHz not below 1.2's (+0.764 slice, +0.435 cluster) | slice +1.353 ns, cluster +1.159 ns, flat +1.159 ns; with fill +1.245, +1.158, +1.158 ns | +0.535, +0.341, +0.341 ns; with fill +0.427, +0.340, +0.340 ns | flat +1.119 / +0.301 ns; with fill +1.119 / +0.301 ns | sign-off runs, flat timing, fill timing |
| Hold at slow and fast, both clocks, both modes | at least 0 | slice +0.092 ns, cluster +0.052 ns, flat +0.052 ns; with fill +0.125, +0.075, +0.076 ns | the same | slice +0.082, cluster and flat +0.027 ns | same |
| Receiver hold at slow with a 0.8 ns launch | at least 0 | +0.405 ns | +0.405 ns | +0.436 ns | flat timing |
| Read data of the receive SRAMs | at least +0.6 ns at slow, 117.5 MHz | +1.159 ns, the cluster's worst path | +0.341 ns | +1.119 / +0.301 ns | cluster sign-off |
| Slice power on the workload | at most 10.5 mW; 11.0 mW at 130 MHz | 9.76 mW, 9.81 mW with fill | 10.77 mW, 10.83 mW with fill | 9.83 / 10.85 mW; 9.88 / 10.91 mW with fill | slice sign-off, fill power |
| Slice clock network power | at most 3.5 mW; 3.9 mW at 130 MHz | 2.78 mW, 2.80 mW with fill | 3.07 mW, 3.09 mW with fill | 2.90 / 3.20 mW | slice sign-off, fill power |
| Cluster's own logic on the workload | at most 11.5 mW; 13.1 mW at 130 MHz | 11.05 mW, 11.35 mW with fill | 11.95 mW, 12.29 mW with fill | 11.12 / 12.03 mW; 11.42 / 12.36 mW with fill | cluster sign-off, fill power |
| Cluster power, receiver stand-in included | at most 94.5 mW; 98.5 mW at 130 MHz | 91.01 mW, 91.52 mW with fill | 95.98 mW, 96.54 mW with fill | 91.37 / 96.38 mW; 91.87 / 96.92 mW with fill | same |
| Power with glitches, with fill (typical corner, workload with the routed delays) | the power goals above | slice 10.37 mW (clock 2.80), cluster's own logic 11.47 mW, cluster 93.87 mW: all met | slice 11.44 mW (missed by 0.44, clock 3.10), cluster's own logic 12.41 mW, cluster 99.10 mW (missed by 0.60) | slice 10.40 / 11.47 mW, own logic 11.54 / 12.48 mW, cluster 94.06 / 99.31 mW: three goals missed | glitch power |
| Timed gate simulation of the routed netlists | no violation outside the expected classes, no bench error that no delay explains | slow and fast: 0 outside the classes; 9 and 5 of 12 runs miss only on listed checks of the zero-delay bench, and `same_cycle_clear` fails at both on a line of the zero-delay run | slow: 7 violations outside the classes in 3 runs; all 12 runs miss on listed checks | 0 outside the classes as they were then, and as narrowed | timed gate simulation |
| Power with the clocks running and no rows arriving | recorded | slice 6.00 mW, cluster's own logic 7.40 mW | slice 6.63 mW, cluster's own logic 8.00 mW | slice 6.10 / 6.75, own logic 7.46 / 8.06 mW | idle power measurement |
| Slice mean clock arrival at its registers | at most 1.30 ns | 1.062 ns | same | 1.069 ns | slice sign-off |
| Mean arrival at the port registers with fill | within 5 ps of the layout without | slice +0.4 ps, cluster +1.7 ps | same | +0.4, +1.3 ps | fill timing |
| Slice port skew | at most 0.058 ns | 0.042 ns, 0.042 ns with fill | same | 0.024 ns | slice sign-off, fill timing |
| Cluster mean clock arrival at its registers | at most 2.45 ns | 2.217 ns | same | 2.431 ns | cluster sign-off |
| Throughput | at least 31.9 pixels a cycle | 32.0 at 1.9:1, link at 99.0% | 32.0 at 2.1:1; 1.9:1 with lines 141 cycles apart 29.05 | 32.0; 29.05 at 1.9:1 | bench `+test=workload` in every sign-off run, 1.9:1 grade workload |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | same | same | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.300% (0.059% + 0.242%), fed from the west ends only | 0.329% | 0.320% / 0.351% | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% | same | 0.072% | cluster sign-off |
| Current density of the supply grids, both levels | no branch or via array over the kit's DC limit | worst 0.242 of its limit | 0.265 | 0.251 / 0.275 | current density check |
| Kit density rules on the merged GDS | no marker | 0 markers; Activ 40.6% | same layout | 0 markers | cluster sign-off, layer density |
| Fill along the seams of the two levels | no marker | 0 markers; the planted fault found at its place | same layout | 0 markers | fill seams check |
| DRC, LVS with the receiver as a black box | clean | clean at both levels, with the fill | same layout | clean | sign-off runs |
| Space beside wide TopMetal2 lines (the kit's rule TM2.bR) | no marker | 0 markers; the planted line found | same layout | 17 markers, one at each strap pair (by its grid) | wide-space check |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading, on the filled GDS | same layout | 0 markers | strict antenna run |
| Slice size | about 15,000 cells planned | 8,034 synthesized, `LEFT_REACH` 128 | same | 7,842 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,735 synthesized | same | 3,728 | cluster sign-off |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.6% utilization | same | same outline | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um, channels 39.84 and 39.90 um | same | same | cluster sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | same | slice 90% / 95%, cluster 100% / 100% | sign-off runs |
| Coverage of lines and branches | 90% | slice 99.8% / 98.6%, cluster 99.9% / 99.0% | same | slice 99.8% / 98.9%, cluster 99.9% / 99.2% | sign-off runs |
| Scan chains | 12, at most 1,000 flops each | 8 of 862, 3 of 424, 1 of 421; all shift through with the gates open, also with the routed delays at slow and fast | same | 8 of 850, 3 of 423, 1 of 422 | scan shift check, timed scan shift |

## What is closed and what is open

Closed: `make signoff` at commit 4d0904b gave SIGNOFF PASS for
`slice.toml`, `cluster.toml`, `slice_130.toml` and `cluster_130.toml` on
the layout that this repository rebuilds, with the kit's density rules
judged on the cluster and the lock check passed, and its figures lie within
those that sign-off recorded in `runs/signoff.csv` in run 69 (run 72). Every one
of the project's own checks passes at both frequencies: flat timing across
both levels in both modes at both corners, with the receiver's 0.8 ns
launch, the summed IR drop with the current of each feed point, the
current density of both grids with its planted fault and the fast
corner's estimate, the scan shift through all 12 chains with the clock
gates in place, the four-state reset check, the floorplan checks of both
levels, the idle power measurement, the strict antenna run on the filled
GDS, the layer density measurement, timing and power with the fill (the
slice's clock network among them), the fill count check, the fill seams
check with its planted fault, the wide-space check of TopMetal2 with its
planted fault (the kit's rule TM2.bR, 0 markers; 17 on the layout with the
straps 4 um apart, run 71) and the 1.9:1 workload at the grade. Every
target of releases 1.3 and 1.4 at 117.5 MHz and every target of the grade
is met on sign-off's activity without cell delays. The ten faults of
release 1.5's RTL are mended, each with a bench run that fails on the RTL
before its mend. The timed gate simulation of main's layout (run 70) finds no timing check
violation outside the expected classes at slow and fast at 117.5 MHz; the
planted fault is found alone, and the scan shift passes with the delays at
both corners. With glitches and the fill the slice (10.37 mW), the
cluster's own logic (11.47 mW) and the cluster (93.87 mW) meet their goals
at 117.5 MHz. The register comparison proves every register
against the RTL, with the clock gates proved as enables. The interface
description states the outcome of every meeting, and the testbench checks
each one that its ports can show; the verification plan's known misses
list those it cannot see. The outlines stand as limits.

Open, with nothing listed in the sign-off configurations:

- The timed bench runs fail on checks of the zero-delay bench that time a
  response from an asynchronous edge, sample status after the falling
  edge at slow, or count clk_core edges at the pins where the routed
  clock's latency moves the edge that takes a change: 9 of 12 runs at
  slow and 5 at fast at 117.5 MHz, and all 12 at slow at 130 MHz. Each error
  line is a listed check with the netlist's delay (verification plan,
  Timed gate simulation). At 117.5 MHz `same_cycle_clear` also fails at
  both corners on `no offset met the clear in the same cycle`, which its
  listed check does not explain on this layout; the same line comes from
  the zero-delay run of the bench on the RTL in the same simulator with
  seed 1, whose `rx_clk` phase differs from Verilator's. So `make gate-sim`
  fails on these runs, and they stand in `signoff/pending`. With delays,
  the same-cycle status clear was met at 130 MHz (3 trials) but not at
  117.5 MHz. The lead of the clock over the `rx_rst_n` fall at the receive
  reset's synchronizer is taken from the clock latency at the status flops
  beside it, not timed at the synchronizer itself.
- At slow at 130 MHz, 7 timing check violations fall outside the expected
  classes in 3 runs, where run 65's layout had none: recovery at the
  second flop of three reset synchronizers, 5 to 34 ps short, near a reset
  release that the class of reset releases did not take, and setup on D of
  `u_rx_parser.packet_store` in test mode, 19 ps short, 4 times in the
  `test_mode` run. Neither has been diagnosed, and both stand in
  `signoff/pending`.
- Glitch power breaks two goals with the fill at 130 MHz: the slice
  (11.439 of 11.0 mW, most of it in `u_errloc_decoder`) and the cluster
  (99.104 of 98.5 mW, the four slices).
  The simulator rejects pulses shorter than the path delay of the cell
  that they enter, the usual model; it takes no pulse limit from the delay
  file, so the figure without rejection, an upper bound, was not measured.
  They stand in `signoff/pending`, and recovering them is a later change.
  The violations of the typical-corner runs that give the glitch power were
  not classed.
- The receiver's views are the project's own, written from its sheet. Its
  power is a 36 mW stand-in, because the sheet gives only the VDDA current,
  so the power and IR figures of VDD are estimates for that macro, and DRC
  and LVS treat it as a black box.
- Four slice mutants survive (90% of all and 95% of the control mutants
  caught), each with its reason in the record of the mutant runs: no port
  can tell them apart under the specification. None comes from a clock
  gate or from the mended logic.
- No bench run gives the row that underran as a later row of the restart
  being read, and none puts a stripe disable between a wrong first row and
  the restart after it (verification plan, Known misses).
- The receive side of the cluster gets no clock gate. Synthesis times it on
  `rx_clk` and still leaves it ungated. It warns of a race between those
  registers' clock and their reset release in test mode, the likely cause,
  which only an RTL change could remove (clock gating record).
- No hand-off set has been built from main (`make all` was not run), so the
  budget tables, the release notes' figures and the integration notes, but
  for their supply straps, are release 1.5's.
- Release 1.5's layout has the VDD and VSS straps 4 um apart, so it breaks
  the kit's rule TM2.bR at each of its 17 strap pairs (by its grid; the
  check was not run on its GDS).
- The kit's deck, which the sign-off DRC runs, checks its wide-line rules
  as a separation in which two lines that are both wide give no marker.
  The project's own check covers TM2.bR on TopMetal2 alone; two wide lines of Metal1 to Metal5 that break M1.e to
  M5.e or M1.f to M5.f would pass unseen (physical plan, Space beside wide
  TopMetal2 lines).
- The fill extraction takes the fill as grounded metal, an upper bound;
  floating fill was not extracted.
- The worst hold of the cluster is +0.052 ns at fast (an `rx_clk` path),
  and the dose ports keep +0.069 ns flat, since their hold cells are repaired to a 0.05 ns
  margin to save power (run record Closure of the 130 MHz grade).
- At 130 MHz the receive SRAM reads keep +0.341 ns and the slice +0.427 ns
  with the fill; the grade rests on the SRAMs' read time (physical plan,
  Release 1.5).
- The SRAM models are the kit's, timed from its Liberty at each corner.
- Current density is judged on the supply nets alone, at the typical
  corner's power, against limits that the kit states for 105 C. The kit
  gives no figure for the slow corner's 125 C.
- The gate group report, which weighs each clock gate's enable against a
  build without gates, was made on release 1.5's build and not on main's.
- The cluster's clock tree rests on a skew limit that the builder spends,
  and its depth moves with the placement: with the mended slice's views
  the limit of 0.35 ns gave two more levels and 0.15 mW more than 0.4 ns,
  and took the cluster's own logic over its goal with the fill (run record
  A wrong first row, and a restart that holds an underrun's row), so a
  change of the slice can move the cluster's power goal again.

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the bench at the 130 MHz grade with its 1.9:1 workload, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`) |
| `make signoff` | rebuilds every level from a clean checkout to filled GDS, runs `signoff` on the slice and the cluster, then the project's own checks on the cluster's layout and sign-off run (flat timing, summed IR drop with the feed currents, current density of both grids with its planted fault and the fast corner's estimate, scan shift, reset check, idle power, both floorplan checks, the strict antenna run, the layer density, timing and power with the fill, the fill count check, the fill seams check and the wide-space check of TopMetal2, each with its planted fault), then `signoff` on both levels at the 130 MHz grade and the grade's own checks (flat timing, IR drop, current density, idle power, timing and power with the fill, the 1.9:1 workload) |
| `make path-groups` | both levels and the flat cluster timed on sign-off's and the fill extraction at 117.5 and 130 MHz, with the worst paths grouped by cause in `build/path_groups/` |
| `make stage-groups` | each level's placement, clock tree and global route timed at slow at 130 MHz, with the worst slack of each cause by stage in `build/stage_groups/` |
| `make fill-timing`, `make fill-power` | flat timing, each level alone, clock arrival and port skew, and power on the workload, on the extraction with each level's fill as grounded metal, against the same without fill |
| `make fill-seams`, `make fill-seams-fault` | the kit's metal and fill rules along the seams of the two levels' fill, and the same on a copy with a slice fill shape moved onto its outline, which must fail |
| `make wide-space`, `make wide-space-fault` | the kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over more than 50 um) on every pair of lines of the merged cluster GDS, and the same on a copy with a 6 um line drawn 4 um above a strap, which must fail |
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
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, current density of the grids, antenna and density measurements, fill extraction, timing and power with the fill, fill seams, space beside wide TopMetal2 lines, the timed gate simulation and glitch power |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
