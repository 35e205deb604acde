Restarts after an underrun or a late payload
============================================

Two faults of the slice lost every row of an on-time restart packet in the
recovery that the specification gives after an underrun and after a
payload that ends late. Both were present in release 1.5 and in the mended
RTL of the run record Mended RTL and its layout. Both were mended in the
slice's RTL, and both levels were laid out again from it.

Faults and the runs that show them
----------------------------------

Each fault has a bench run that fails on the RTL before the mend in the
team simulator, on seeds 1 and 2, and passes after it in the team
simulator and in Verilator on both seeds (verification plan, Restarts
after an underrun or a late payload). The failing lines are from the team
simulator, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Cause, as mended
     - Run, and what it gave before the mend
   * - A restart packet that the slice is reading when a line underruns is
       lost
     - The underrun flushed the segment decoder and the bit unpacker, which
       skipped the packet being read by its length, also a restart read
       after the packet of the failed row. The flush now drops that packet
       only where it holds the failed row (its tag is that of the row
       issued last) or is not a restart. A restart read after it is kept
       and judged out of step once its first run reaches the head.
     - ``underrun_restart``: 102 errors (111 on seed 2), such as ``EVENT
       single slice: restart accepted missing (restart at row 5), due by
       cycle 607`` and ``MISMATCH single slice line 6 word 0 got
       0000000000000000 expected e00000e000000000``. Every restart whose
       header moved 3 to 6 cycles before the line was handled was lost, at
       widths 1 to 4, and every one whose packet paused across the line.
       After the mend the restart is accepted in n + 24 to n + 29
   * - After a row whose payload ends late, an on-time restart for the next
       line is judged after that line and discarded
     - The decoder waited in its end state for a free head to write the
       decode error entry, so it left the late packet only when the last
       run of its last row was issued, 8 cycles before the next line at 8W
       spacing. It now leaves the packet at once and owes the error entry,
       which it writes as soon as the head is free, ahead of any later
       entry. A configuration read meanwhile waits for that entry, and an
       underrun or an early line that cuts the packet's last row drops it,
       as before. The error's cycle is unchanged.
     - ``late_restart``: 181 errors (197 on seed 2), such as ``EVENT single
       slice: sequence error in cycle 524, line 3, not expected``, with
       every trial of two configurations, of one configuration and four or
       five late words, and of five late words alone.
       ``late_restart_cluster``: 36 errors (55), such as ``MISMATCH stripe
       1 line 20 word 3 got 0000000000000000 expected ffffffffffffffc0``.
       After the mend the restart is accepted in m + 402 in every trial

The report of the second fault also named a payload three words late with
no configuration. On the RTL before the mend the bench saw that restart
accepted in m + 405, the cycle in which the slice handles line 3, which
counts as before that line, so that variant did not fail here.

Every other bench run prints the same lines as before on both seeds. The
``same_cycle_clear`` run fails in the team simulator on seed 1 before and
after the mend alike ("no offset met the clear in the same cycle"), because
that simulator draws the receiver's clock phase differently from
Verilator, in which sign-off runs it and it passes.

The slice's mutant run on the mended RTL caught 90% of all mutants and 90%
of the control mutants. One survivor comes from the new logic, an early
line that no longer drops the owed error; the record of the mutant runs
gives why no port tells it apart.

Layout runs
-----------

Both levels were laid out anew from the mended RTL with 1.5's outlines,
pins, grid and floorplan. Three steps of the flow failed on the way, each
on a cause that the new layout brought out.

Split net in the slice's extraction (run 60). The slice routed, filled and
met timing, but sign-off's parasitics check failed at every corner::

  FAIL  parasitics   0 of 3 items passed, 20 s
        fail slow_1p08V_125C: 1 of 10594 loaded nets have no or partial
        parasitics (unrouted or open?): spare_3_low_3

The net, a spare tie-low net with nine pins, is whole in the metal. The
router writes each segment and via as a path of its own, and one path only
ended on the part of the net written before it; the extraction joins a
path only at its first point, so it left the tie cell's pin apart from the
eight inputs. The final stage of both levels now extracts the routed DEF,
writes the paths of every net whose resistors leave a pin apart in an order
in which each path starts on the part already written, reversing a path
where only its end touches it, extracts again and fails if a net is still
split (commit f34dbc8). On the slice it rewrote that one net; every net's
capacitance is the same in both extractions, and the check fails on the
first extraction.

Global route overflow in the cluster (run 61). With the new slice views
the cluster's placement moved, and its global route ended with one Metal2
gcell edge one track over its adjusted capacity, at (468, 1375) um among
the scan flops of ``u_link_tx``'s port 1 buffer and a clock leaf, with free
tracks on it, so the route gate stopped the flow. The cluster's Metal2
adjustment went from 0.3 to 0.25 (commit 641379e), which left no overflow
on any layer and Metal2 at 18.5% of its resource.

The cluster's own logic over its goal with the fill (run 62). The first
``make signoff`` on the new layout passed sign-off on the slice and the
cluster at 117.5 MHz and the slice at 130 MHz, but the fill power check
failed::

  lid_cluster, mW                            with fill  without fill    target  verdict
  own logic                                     11.532        11.227   <= 11.5  missed

The clock network had grown from run 57's 1.873 mW to 2.132 mW and the
mean arrival from 2.159 to 2.370 ns. The cluster's layout of run 57 was
rebuilt from commit bdbac79 for comparison, with its own slice views. The
two trunks from the clock port to the slices take the same cells and
places but for one: the new one puts one more ``sg13g2_buf_4`` ahead of
each slice's clock pin, at depth 9 and 11 in place of 8 and 10, which holds
the slices' registers within 0.3 ns of the latest gated ones, and the rest
of the tree followed (85 ``buf_4`` stages against 58, 379 clock cells
against 336). Three trials
from run 62's placement, each judged by sign-off's power check (run 63):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Trial
     - Cluster power, mW
     - Clock network, mW
   * - run 62 as built
     - 91.095
     - 2.132
   * - each clock gate's subtree root cut from ``buf_16`` to ``buf_4``
       after the tree
     - 91.082
     - 2.112
   * - no ``buf_16`` root (it also left the one-register ``rx_clk`` net
       without a buffer)
     - 91.012
     - 2.094
   * - a skew limit of 0.35 ns (kept, commit da9d65e)
     - 90.959
     - 2.033

With 0.35 ns the slices' pins are at depth 8 and 10 again, and sign-off's
timing of that layout gave setup +1.142 ns, hold +0.057 ns and a mean
arrival of 2.233 ns at 117.5 MHz.

The planted fault of the fill seams check (run 62). ``make
fill-seams-fault`` failed although the seams check itself passed: the
script centred a slice fill shape on the outline beside the nearest cluster
fill shape, which lay 0.42 um outside, so the 1 um shape overlapped it,
merged with it and broke no rule at the planted place. The moved shape now
crosses the outline and ends 0.1 um short of the cluster fill (commit
4ac91fe), and the check then finds ``M2Fil.b`` at the planted place.

Run 64
------

``make signoff SLICE_SIGNOFF_ARGS=--record CLUSTER_SIGNOFF_ARGS=--record
GRADE_SIGNOFF_ARGS=--record`` at commit da9d65e, with the locked files
beside the checkout. Its build folder held runs 60 to 62, whose slice has
the same inputs; the cluster was built again from its clock tree on. Every
one of the 31 steps passed (5,405 s)::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster: 32 passed; not applicable: frozen, record
  SIGNOFF PASS slice_130: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster_130: 32 passed; not applicable: frozen, record
  every step passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 57
     - run 64, 117.5 MHz
     - run 64, 130 MHz
   * - setup at slow: slice, cluster
     - +1.228, +1.210 ns
     - +1.240, +1.142 ns
     - +0.421, +0.324 ns
   * - setup with the fill: slice, flat
     - +1.201, +1.201 ns
     - +1.101, +1.101 ns
     - +0.283, +0.283 ns
   * - hold: slice, cluster, flat
     - +0.082, +0.046, +0.055 ns
     - +0.077, +0.057, +0.067 ns
     - the same
   * - slice power, with the fill
     - 9.687, 9.737 mW
     - 9.734, 9.784 mW
     - 10.746, 10.801 mW
   * - cluster's own logic, with the fill
     - 10.886, 11.199 mW
     - 11.090, 11.397 mW
     - 11.993, 12.327 mW
   * - cluster power, with the fill
     - 90.568, 91.08 mW
     - 90.959, 91.467 mW
     - 95.917, 96.473 mW
   * - cluster mean clock arrival, clock network
     - 2.159 ns, 1.873 mW
     - 2.233 ns, 2.034 mW
     - the same
   * - summed IR drop on VDD, current density
     - 0.316%, 0.241
     - 0.295%, 0.257
     - 0.323%, 0.283
   * - slice cells synthesized, scan chains
     - 7,986; 8 of 860
     - 7,937; 4 of 862 and 4 of 861
     - the same
   * - slice mutants caught, all and control
     - 90%, 95%
     - 90%, 90%
     - the same

The 1.9:1 workload at the grade gave 29.05 pixels a cycle with lines 141
cycles apart, as before, and idle power came to 5.95 mW for the slice and
7.44 mW for the cluster's own logic at 117.5 MHz.

Timed gate simulation of the new layout (run 65)
------------------------------------------------

``make gate-sim`` on run 64's build. The first judgement of the slow set at
117.5 MHz found 2 events outside every class in each of the workload,
cases and corners runs: a setup violation at
``u_rxbuf_queues.g_queue[3].u_commit_sync.sync_meta[6]``, reported twice
with one limit that fits both ``D`` and ``SCD``. The scan stitch of the new
layout put the synchronizer's source flop ``cross_gray[6]`` directly ahead
of it, so both pins are one net; the run with the pins watched saw both
change, and the two pins give two expected classes (``sync_capture`` on
``D``, ``idle_scan_input`` on ``SCD`` with ``scan_en`` low). Each identical
report now takes one of the pins that changed with the event (commit
4966ffb), and the slow set was judged again from the same simulations
(``--reuse``). The fast and slow 130 MHz sets ran with that commit's
scripts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Result
     - slow 117.5
     - fast 117.5
     - slow 130
   * - events outside every class
     - 0
     - 0
     - 0
   * - runs that pass / miss only on listed checks / fail
     - 2 / 9 / 1
     - 7 / 4 / 1
     - 2 / 10 / 0
   * - same-cycle clear trials at offset 0
     - 0
     - 0
     - 3

The one failing run is ``same_cycle_clear`` at 117.5 MHz, with
``ERROR same_cycle_clear: no offset met the clear in the same cycle``. Its
listed check counts the crossing's shift against the zero-delay relation,
which is -1.87 to -1.65 ns at slow and -0.81 to -0.72 ns at fast on this
layout, as no miss. The zero-delay run of the same bench on the RTL in the
team simulator prints the same line with seed 1, before and after the
mends of this record, because its ``rx_clk`` phase differs from
Verilator's, so the line does not come from the netlist's delays. The
planted setup fault was found on ``u_dose_pipe.north_stage[12]`` alone, every
expected class matched an event, and the scan shift with delays passed at
both corners for both levels.

Glitch power, typical corner with the fill, workload of each grade::

  goal                         limit  zero delay  with glitches   margin  verdict, largest glitch
  slice.total_mw               10.50       9.785         10.344   +0.156  met, u_errloc_decoder
  slice.clock_mw                3.50       2.767          2.774   +0.726  met, u_hist_ctrl
  cluster.own_logic_mw         11.50      11.396         11.514   -0.014  missed, u_link_tx
  cluster.total_mw             94.50      91.468         93.822   +0.678  met, the four slices
  slice.total_mw               11.00      10.802         11.412   -0.412  missed, u_errloc_decoder
  slice.clock_mw                3.90       3.057          3.064   +0.836  met, u_hist_ctrl
  cluster.own_logic_mw         13.10      12.328         12.451   +0.649  met, u_link_tx
  cluster.total_mw             98.50      96.476         99.041   -0.541  missed, the four slices

The first four rows are 117.5 MHz and the last four 130 MHz. The
zero-delay runs reproduced sign-off's toggles within 0.004% at both levels
at 117.5 MHz, and within 0.004% (slice) and 0.011% (cluster) at 130 MHz,
and the planted 2% of extra toggles failed that check. The three goals
missed with glitches stand in ``signoff/pending``. The typical-corner runs'
timing check violations were not classed.

Run 66
------

Whole runs of the four configurations without ``--record`` on run 64's
build, each with its own output folder::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS slice_130: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster_130: 33 passed; not applicable: frozen

The record check passed in each, against the figures of run 64.

Scripts of the metal-only change
--------------------------------

The base check of a metal-only change (``make eco-base-check``, ``make
eco-masks``) compares a layout with the digests of release 1.5's layout in
``eco/``. It stays in the tree outside ``make``, ``make signoff`` and CI,
and runs at commit 72b282a, whose layout equals those digests. This
layout is new, and its digests differ from them.
