A wrong first row, and a restart that holds an underrun's row
=============================================================

Two faults of the slice, both present in release 1.5 and in the RTL of the
run record Restarts after an underrun or a late payload, the second brought
in by that record's underrun mend. Both were mended in the slice's RTL
(commit 69a075a), and both levels were laid out again from it.

Faults and the runs that show them
----------------------------------

Each fault has a bench run that fails on the RTL before the mend in the
team simulator on seeds 1 and 2, and passes after it in the team simulator
and in Verilator on both seeds (verification plan, A wrong first row, and a
restart that holds an underrun's row). The failing lines are from the team
simulator, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Cause, as mended
     - Run, and what it gave before the mend
   * - After a row packet whose first row is wrong, an on-time restart for
       the next line is judged after that line and discarded
     - The segment decoder took the header of a wrong first row only with
       the run queue's head free, since its sequence error takes an entry
       of its own. It read the packets behind it only once the last row's
       last run had been issued, 8 cycles before the next line at 8W
       spacing. The header is now taken at once and the entry is owed, as a
       late payload's decode error is: it is written as soon as the head is
       free, ahead of any later entry, and a configuration read meanwhile
       waits for it. An underrun, an early line or a rejected restart drops
       the owed entry, since the slice is then out of step and discards the
       wrong packet without an event. The error's cycle is unchanged.
     - ``wrong_row_restart``: 667 of 720 trials failed (8,935 errors; 669
       and 8,894 on seed 2), such as ``FAILED width 16, packet for row 7
       where row 6 is due, 1 payload word, 0 configurations ahead and 1
       behind, full rate, line 5 in m = 191711: sequence error in m + 144,
       sequence error in m + 151``. Only trials with one payload word and
       nothing else between the packets passed, each with no cycle to
       spare. After the mend the sequence error comes in m + 8W + 16 and
       the restart is accepted 1 to 4 cycles before its limit (0 to 4 at
       width 1)
   * - A restart packet for the next row that is being read when that
       row's line underruns raises a sequence error
     - The underrun's flush kept every restart being read whose tag differed
       from that of the row issued last. Where the failed row is the first
       row of that restart, the tags differ too, so the packet of the failed
       row was kept and judged behind. At an underrun at a row's start the
       row sequencer now gives the decoder the line's number, and a restart
       whose first entry is not yet written is dropped where that number
       lies within its rows. A restart read after the packet of the failed
       row is kept as before.
     - ``underrun_own_restart``: 140 of 150 trials failed (the same on seed
       2), such as ``FAILED width 1, line 2 in n = 113, restart of 2 rows
       for line 2, header moved in n - 9, payload from n + 61: underrun in
       n + 22, sequence error in n + 67``. The 10 control trials, with a
       restart for a later row, passed before and after

Every other bench run prints the same lines as before on both seeds, and
``slice_pins``, which the new runs follow, takes 381,644 cycles in place of
102,789. ``same_cycle_clear`` still fails in the team simulator on seed 1
alone, before and after the mend, as in the earlier record.

In a copy of the bench outside the repository, eight words between the
last row and the restart, one more than the specification's limit, failed
at width 1 in two trials (four payload words and three configurations) and
left no cycle to spare at widths 2 and 16.

The slice's mutant run on the mended RTL (run 67) caught 90% of all mutants
and 95% of the control mutants. The draw changed with the RTL, and four
survivors stay, each listed before (record of the mutant runs).

Layout runs
-----------

Run 67. The flow laid out both levels anew from the mended RTL with the
outlines, pins, grid, floorplan and settings of commit b48265d. Sign-off
passed on the slice (setup +1.353 ns, hold +0.092 ns, 9.756 mW) and on
the cluster, but the fill power check failed::

  lid_cluster, mW                            with fill  without fill    target  verdict
  own logic                                     11.555        11.245   <= 11.5  missed

The clock network had grown from run 64's 2.033 mW to 2.211 mW, and the
mean arrival from 2.233 to 2.257 ns. The cluster's placement moved with the
new slice views, and the tree builder, at its skew limit of 0.35 ns, put
the slices 0 and 2 at depth 11 in place of 10 and every register one to
two levels deeper (depth 15 to 18 against 14 to 17), with 35 ``inv_16``
against 23, most of the new ones on the trunk's three branches.

Run 68. The tree was built again from run 67's placement with two other
limits, each judged by sign-off's power and timing:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Skew limit
     - Cluster, mW
     - Clock network, mW
     - Mean arrival, ns
     - Setup, ns
     - Hold, ns
   * - 0.35 ns (run 67)
     - 91.202
     - 2.211
     - 2.257
     - +1.163
     - +0.061
   * - 0.3 ns
     - 91.020
     - 1.978
     - not run
     - +1.165
     - +0.024
   * - 0.4 ns (kept, commit 1eac209)
     - 91.006
     - 2.061
     - 2.217
     - +1.159
     - +0.052

With 0.4 ns the registers are at depth 14 to 16 and the slices' pins at 8
and 10, and setup at 130 MHz was +0.341 ns.

Run 69
------

``make signoff SLICE_SIGNOFF_ARGS=--record CLUSTER_SIGNOFF_ARGS=--record
GRADE_SIGNOFF_ARGS=--record`` at commit 1eac209, with the locked files
beside the checkout. Its build folder held run 67, whose slice has the same
inputs; the cluster was built again from its clock tree on. Every one of
the 31 steps passed (6,781 s)::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster: 32 passed; not applicable: frozen, record
  SIGNOFF PASS slice_130: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster_130: 32 passed; not applicable: frozen, record
  every step passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 64
     - run 69, 117.5 MHz
     - run 69, 130 MHz
   * - setup at slow: slice, cluster
     - +1.240, +1.142 ns
     - +1.353, +1.159 ns
     - +0.535, +0.341 ns
   * - setup with the fill: slice, flat
     - +1.101, +1.101 ns
     - +1.245, +1.158 ns
     - +0.427, +0.340 ns
   * - hold: slice, cluster, flat
     - +0.077, +0.057, +0.067 ns
     - +0.092, +0.052, +0.052 ns
     - the same
   * - slice power, with the fill
     - 9.734, 9.784 mW
     - 9.756, 9.809 mW
     - 10.771, 10.829 mW
   * - cluster's own logic, with the fill
     - 11.090, 11.397 mW
     - 11.048, 11.350 mW
     - 11.955, 12.285 mW
   * - cluster, with the fill
     - 90.959, 91.467 mW
     - 91.006, 91.520 mW
     - 95.979, 96.543 mW
   * - cluster clock network, mean arrival
     - 2.033 mW, 2.233 ns
     - 2.061 mW, 2.217 ns
     - 2.270 mW, 2.217 ns
   * - static IR drop of VDD over both levels
     - 0.295%
     - 0.300%
     - 0.329%
   * - worst current density ratio
     - 0.257
     - 0.242
     - 0.266
   * - slice cells synthesized, cell area
     - 7,937, 200,676 um2
     - 8,034, 201,380 um2
     - the same
   * - mutants caught: slice, cluster
     - 90% / 90%, 100% / 100%
     - 90% / 95%, 100% / 100%
     - the same

The new logic costs the slice 97 cells. Hold of the cluster is now bound by
an ``rx_clk`` path at fast (+0.052 ns), and the dose ports keep +0.069 ns
flat. The 1.9:1 workload at 130 MHz gave 29.05 pixels a cycle, as before.
Whole runs without ``--record`` were not made on this build, so the
record check has not yet compared these figures.

Run 70
------

``make gate-sim`` on run 69's build, started while run 69's last 130 MHz
steps were still running. Its first step failed on the 130 MHz delay file::

  cluster slow: exit 1; [ERROR STA-1640] cannot read .../fill_timing_130/cluster_run/parasitics/slow_1p08V_125C.spef
  FAIL gate delays: 1 of 2 delay files

because run 69's fill power step was writing that extraction at the time,
and the 130 MHz set then ran on the previous layout's delay file (7,370
cells not found). The 130 MHz delay file was written again once run 69 had
ended (``scripts/gate_sdf.py`` as ``make gate-sdf`` runs it, 2 files
passed), and ``make gate-sim-slow-130`` and ``make gate-sim-classes`` were
run again. The figures below are those of the runs on the right files.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Set
     - Outside the classes
     - Bench
     - Run 65
   * - slow, 117.5 MHz
     - 0
     - 9 of 12 listed misses, ``same_cycle_clear`` fails
     - 0; 9 of 12, the same
   * - fast, 117.5 MHz
     - 0
     - 5 of 12 listed misses, ``same_cycle_clear`` fails
     - 0; 4 of 12, the same
   * - slow, 130 MHz
     - 7, in 3 runs
     - all 12 runs listed misses
     - 0; 10 of 12

The seven at 130 MHz are recovery on ``RESET_B`` of the second flop of
three reset synchronizers (``u_reset_sync.sync_q`` of the single slice and
of ``u_slice2``, ``u_core_receive_reset_sync.sync_q``; 5 to 34 ps short of
222 to 233 ps) near a reset release that the class of reset releases did
not take, and setup on D of ``u_rx_parser.packet_store`` in the
``test_mode`` run, 19 ps short four times. Neither was diagnosed in this
run, and both stand in ``signoff/pending``.

The planted fault was found alone, the scan shift with delays passed at
both corners, and ``slice_pins`` with its two new runs passed at slow and
fast at 117.5 MHz (840 and 831 s). Glitch power with the fill:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Goal
     - Limit
     - Run 70
     - Run 65
   * - slice at 117.5 MHz
     - 10.5 mW
     - 10.368 mW, met
     - 10.344 mW, met
   * - cluster's own logic at 117.5 MHz
     - 11.5 mW
     - 11.467 mW, met
     - 11.514 mW, missed
   * - cluster at 117.5 MHz
     - 94.5 mW
     - 93.872 mW, met
     - 93.822 mW, met
   * - slice at 130 MHz
     - 11.0 mW
     - 11.439 mW, missed
     - 11.412 mW, missed
   * - cluster at 130 MHz
     - 98.5 mW
     - 99.104 mW, missed
     - 99.041 mW, missed
