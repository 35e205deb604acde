# LID cluster

The layout-image decompression (LID) cluster is one block of a multibeam
writer's data-path ASIC, in IHP SG13G2 at 117.5 MHz. It takes compressed
layout rows from a four-lane receiver macro at up to 2 Gb/s, holds them in
per-stripe queues in two receive SRAMs, and decodes them in four hardened
decoder slices. Each slice rebuilds one 1,024-pixel stripe of binary layout
and drives 8 pixels a cycle to the blanker array. A 128-bit dose bus passes
through the cluster in exactly two cycles.

![The routed cluster of release 1.3: receiver, receive SRAMs and shared logic
in the west region, four slices in a 2x2 array](runs/cluster_layout.png)

The slice is shown on its own in [runs/slice_layout.png](runs/slice_layout.png).

## Release 1.3

Release 1.3 is commit 353aba0. It lays out both levels anew for clock
insertion delay and power, and takes the line sync rule of release 1.2 into
the RTL and the testbench, which is now the locked one. No other RTL
changes. Both outlines, every pin and the power grid stay as frozen, and
every mask changes. The slice's clock tree starts at a strong buffer and
reaches its registers in 9 to 11 stages instead of 14 to 15, so its port
registers are clocked 1.074 ns after its pin instead of 1.588 ns, and its
clock network takes 2.61 mW instead of 3.83 mW. Ten enables of the slice
whose registers load in nearly every cycle go back to their multiplexers,
since their gates cost more than they save. The cluster's tree follows the
faster slice (2.412 ns instead of 2.668 ns), and the receive side is timed
on `rx_clk` in synthesis and in the layout flow. The registers that take
the receive SRAMs' read data stand at the SRAMs' pins, and the read clock
arrives early, so those paths are no longer the tight ones.

`make signoff` on a clean clone of 353aba0 with an empty build folder gave
SIGNOFF PASS for the slice and the cluster, with every target of release
1.3 met as a goal of their configurations, and every one of the project's
own checks passed. `make all` then built the hand-off set, and `signoff run
--release` passed on both configurations (run record Release 1.3 run).
Commits after 353aba0 change only documents, records, pictures and the
digests in `eco/`. The release notes list what the chip sees change, and
the integration notes and budget table give the new figures.

## Earlier releases

Release 1.2 (commit 88c1b26) started a line only at a rising edge of
`line_sync`, made as a metal-only ECO on spare cells of release 1.1's routed
cluster. It can still be rebuilt from that commit, but its testbench is no
longer the locked one (the locked bench is now 1.2's patched bench), so its
lock check fails there. Release 1.1 (commit 8af36eb) recovered power by
clock gating at both levels and added the spare cells. Release 1.0 is
commit 4d0c0ea. The release notes give each release's changes.

## Targets and results

Figures come from the release run of 1.3, `make signoff` and `make all` on
a clean clone of commit 353aba0 (run record Release 1.3 run), with release
1.2's from its release run beside them. Power is at the typical corner on
the workload's activity; clock arrivals and setup slack are at slow.

| Target | Limit | 1.3 | 1.2 | Run |
|---|---|---|---|---|
| Slice power on the workload | at most 10.5 mW | 9.53 mW | 10.75 mW | slice sign-off |
| Slice clock network power | at most 3.5 mW | 2.61 mW | 3.83 mW | slice sign-off |
| Cluster's own logic on the workload | at most 11.5 mW | 11.11 mW | 11.82 mW | cluster sign-off |
| Cluster power, receiver stand-in included | at most 94.5 mW | 90.16 mW | 95.77 mW | cluster sign-off |
| Power with the clocks running and no rows arriving | recorded | slice 5.86 mW, cluster's own logic 7.33 mW | 5.32 and 8.03 mW | idle power measurement |
| Slice mean clock arrival at its 51 port registers | at most 1.30 ns | 1.074 ns | 1.588 ns | slice sign-off |
| Slice port skew | at most 0.058 ns | 0.038 ns | 0.058 ns | slice sign-off |
| Cluster mean clock arrival at its port registers | at most 2.45 ns | 2.412 ns | 2.668 ns | cluster sign-off |
| Cluster port skew | at most 0.5 ns | 0.059 ns | 0.069 ns | cluster sign-off |
| Setup at slow, 5% OCV, 250 ps uncertainty | at least 0, and not below 1.2's | slice +0.774 ns, cluster +1.252 ns, flat +0.773 ns | +0.764, +0.435, +0.434 ns | sign-off runs, flat timing |
| Hold at slow and fast, both clocks, both modes | at least 0 | slice +0.051 ns, cluster +0.064 ns, flat +0.051 ns | +0.067, +0.093, +0.067 ns | same |
| Clock gating checks at slow and fast, both modes | slack at least 0 | included in the setup and hold figures | same | sign-off runs |
| Read data of the receive SRAMs | at least +0.6 ns at slow | +1.252 ns, the cluster's worst path | +0.435 ns | cluster sign-off |
| Receiver hold at slow with a 0.8 ns launch | at least 0 | +0.446 ns | +0.472 ns | flat timing |
| rx_clk latency of the 34 capture flops | under 0.6 ns | 0.553 ns slow, 0.239 ns fast | 0.525, 0.226 ns | cluster flow, final timing report |
| Clock slew at typical | at most 150 ps | slice 56.4 ps, cluster 108.7 ps | 51.8, 95.9 ps | sign-off runs |
| Throughput at 1.9:1 with framing counted | at least 31.9 pixels a cycle | 32.0, workload coded at 1.8985:1, link at 99.0% | 32.0 | bench `+test=workload` in every sign-off run |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | same | bench |
| Line starts | one line for each rising edge of `line_sync` | pulses of 1 to 40 cycles, across and through reset, in both modes | same, on the patched bench | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.283% (0.045% + 0.238%), fed from the west ends only | 0.314% | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% | 0.072% | cluster sign-off |
| DRC, LVS with the receiver as a black box | clean | clean at both levels | clean | sign-off runs |
| Antennas across the slice edges | no gate over the limit | 0 markers, kit's deck in its stricter reading | 0 | strict antenna run |
| Slice size | about 15,000 cells planned | 7,814 synthesized, `LEFT_REACH` 128 | 7,689 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 3,776 synthesized | 3,701 | cluster sign-off |
| Spare cells | about 1% of the cells | slice 8 groups (96 cells, 40 tie cells), cluster 4 groups (48, 20) | same | layout flow |
| Slice outline, frozen at RTL freeze | 950,100 um2 | 948.48 x 1001.70 um (950,092 um2), 53.0% utilization | 53.8% | slice sign-off |
| Cluster outline, frozen at RTL freeze | 5,299,700 um2 | 2517.12 x 2105.46 um, channels 39.84 and 39.90 um | same | cluster sign-off |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | same | sign-off runs |
| Coverage of lines and branches | 90% | slice 99.8% / 98.9%, cluster 99.9% / 99.2% | same | sign-off runs |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 3 of 423, 1 of 422; all shift through with the gates open | 8 of 850, 424, 423, 423, 421 | scan shift check |

## What is closed and what is open

Closed: release 1.3 gives SIGNOFF PASS at both levels in whole runs of
`signoff` on the layouts that this repository rebuilds, also with the
release bars, and every one of the project's own checks passes: flat timing
across both levels in both modes at both corners, with the receiver's
0.8 ns launch, the summed IR drop with the current of each feed point, the
scan shift through all 12 chains with the clock gates in place, the
four-state reset check, the floorplan checks of both levels, the idle power
measurement, the strict antenna run and the metal density measurement.
Every target of release 1.3 is met. The register comparison proves every
register against the RTL, with the clock gates proved as enables. The
timing views come from the sign-off extraction and agree with flat timing
within 1% plus 20 ps, and the merged GDS defines each cell once. The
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
- The receive side of the cluster gets no clock gate. Synthesis now times
  it on `rx_clk` and still leaves it ungated. It warns of a race between
  those registers' clock and their reset release in test mode, the likely
  cause, which only an RTL change could remove (clock gating record).
- The power figures rest on a simulation without cell delays, so glitch
  power is left out.
- The metal density of both levels is below the kit's minimum on Metal1 to
  TopMetal1; the chip's fill must cover it (integration notes, Metal fill).
- The SRAM models are the kit's, timed from its Liberty at each corner.
- Hold at fast is +0.051 ns in the slice and flat (+0.067 ns in 1.2), and
  the slice's idle power rose to 5.86 mW, since the ten enables that went
  back to their multiplexers now clock their registers at rest too.
- The cluster's clock slew is 108.7 ps at typical, under the 150 ps limit,
  from its `sg13g2_buf_2` leaves.

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/`, with the budget table and the hand-off checks |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, the cluster placed on a slice stand-in with its floorplan check, and the early sign-off of both levels (`scripts/ci.sh`) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice and the cluster, then the project's own checks on the cluster's layout and sign-off run (flat timing, summed IR drop with the feed currents, scan shift, reset check, idle power, both floorplan checks, the strict antenna run and the metal density) |
| `make eco-base-check`, `make eco-masks` | the base check of a metal-only change against the digests in `eco/`, those of the released 1.3 layout, and the list of masks that differ between two cluster GDS; neither runs in `make` or `make signoff` |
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
| `eco/` | the digests of the released 1.3 layout, and the make include of the base check and mask comparison |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks, the idle power measurement |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level, and the slice stand-in for CI |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | CI, floorplan, view, abstract and hand-off checks, flat and port timing, budget table, IR sum, antenna and density measurements |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
