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

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 6a51906,
which rebuilt both levels from RTL to GDS, gave SIGNOFF PASS at each level
and passed every one of the project's own checks (later commits change only
documents and records). A row that names another run took its figure there.
The run records in `runs/` give the details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at 1.9:1 with framing counted | at least 31.9 pixels a cycle | 32.0 (workload codes at 1.918:1, link 98%) | bench `+test=workload` |
| Clock, setup at slow, 5% OCV, 250 ps uncertainty | slack at least 0 | slice +0.843 ns, cluster +0.920 ns, flat +0.842 ns | slice and cluster sign-off, flat timing |
| Hold at slow and fast, both clocks, both modes | slack at least 0 | slice +0.049 ns, cluster +0.107 ns, flat +0.049 ns | same |
| Receiver hold at slow with a 0.8 ns launch | slack at least 0 | +0.468 ns | flat timing |
| rx_clk capture latency | under 0.6 ns | 0.527 ns slow, 0.227 ns fast | cluster flow timing report |
| Dose bus | exactly 2 cycles | checked every cycle of every bench run | bench |
| Static IR drop, VDD over both levels | at most 3% (1% slice, 2% cluster) | 0.401% (0.043% + 0.358%), fed from the west ends only | summed IR check |
| Static IR drop, VDDA | at most 3% | 0.072% | summed IR check |
| DRC, LVS with the receiver as a black box | clean | clean at both levels | slice and cluster sign-off |
| Slice size | about 15,000 cells planned | 10,465 (9,937 logic), `LEFT_REACH` 128 | slice sign-off |
| Cluster's own logic | about 10,000 cells planned | 5,021 (4,703 logic) | cluster sign-off |
| Slice outline at 52% starting utilization | | 948.48 x 1001.70 um, 54.9% routed | slice sign-off |
| Cluster outline | | 2517.12 x 2105.46 um, channels 39.84 and 39.90 um | cluster flow |
| Mutants caught | 85% of all, 70% of control | slice 90% / 95%, cluster 100% / 100% | slice and cluster sign-off |
| Coverage of lines and branches | 90% | slice 99.6% / 98.5%, cluster 99.8% / 98.9% | same |
| Scan chains | 12, at most 1,000 flops each | 8 of 850, 3 of 423, 1 of 421; all shift through | scan shift check on the routed netlists |

## What is closed and what is open

Both levels give SIGNOFF PASS in whole runs of `signoff` on the layouts
that this repository rebuilds, and the project's own checks pass on them:
flat timing across both levels in both modes at both corners, the summed IR
drop, the scan shift through all 12 chains, the four-state reset check and
the floorplan check. The RTL is frozen: an RTL change now needs a reason
from a report, a review or a failing test. At freeze the slice's die is
948.48 x 1001.70 um (950,092 um2) and the cluster's 2517.12 x 2105.46 um
(5,299,690 um2).

Open, and listed in `signoff/pending` or in the documents:

- A slice event and a status clear cannot be placed in one cycle from the
  ports, so the same-cycle rule is checked only for a receive path error
  (`same_cycle_clear`).
- The interface description lists the few meetings that the specification
  still leaves open (for example a packet that ends within a few edges of
  `rx_rst_n` falling); the bench accepts either outcome there.
- The receiver's power is a 36 mW stand-in, because its sheet gives only
  the VDDA current, so the IR and power figures of VDD are estimates for
  that macro.
- The SRAM models are the kit's; timing rests on its Liberty at each
  corner, and DRC and LVS treat the SRAMs and the receiver as black boxes.

## Using the repository

| Command | What it does |
|---|---|
| `make` | builds both levels from RTL to GDS, their views and the hand-off folder `build/handoff/` |
| `make ci` | the test command: reference model tests, the bench with coverage and mutants at both levels, the slice's flow through placement with its floorplan, scan, reset and equivalence checks, and the early sign-off of both levels (`scripts/ci.sh`, about 4 minutes on 15 cores) |
| `make signoff` | rebuilds every level from a clean checkout to GDS, runs `signoff` on the slice and then the cluster, then the project's own checks (flat timing, summed IR drop, scan shift, reset check, floorplan check) |
| `make slice-place`, `make cluster-gds`, ... | single stages; each stage reruns only when the content of its inputs changed |

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, OpenROAD-flow-scripts, KLayout, Verilator, Python 3 with NumPy and
pytest, and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a
folder with some gigabytes free before the first build.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical plan and budgets, verification plan, design review table, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/` the decoder slice, `cluster/` the top level and the receiver stub |
| `views/` | the receiver's LEF and Liberty, with their generator |
| `model/` | the Python reference model, encoder and case generator |
| `tb/`, `tests/` | the cluster testbench, its cases, the scan shift and four-state reset checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and scripts for each level |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `scripts/` | CI, floorplan and view checks, flat timing, IR sum |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs, run records, pictures and report excerpts |
