130 MHz grade on release 1.4's layout
======================================

This record measures release 1.4's layout, unchanged, at a 130 MHz grade
of ``clk_core`` (7.6923 ns), after the bench, the cases, the constraints
and the sign-off configurations were prepared for the grade (physical plan,
Release 1.5). It also holds the 117.5 MHz verdicts of the same build, since
the constraints and scripts changed.

The run was ``make signoff GRADE_SIGNOFF_ARGS=--record`` on a clean clone
of commit 7328654 with an empty build folder and the locked files beside
it. It took 4,380 s, rebuilt both levels from RTL and ran every step. Its
cluster run at 117.5 MHz failed the ``record`` check alone, because the
7.0 ns crossing bound moved the recorded ``max_delays_ns`` from 8 to 15. The
figure was recorded anew (commit cdd704f, no other recorded figure moved),
the clone was brought to that commit, and ``make signoff-cluster``,
``make path-groups`` and ``make eco-base-check`` ran on the same build.
Every figure below comes from these runs unless it names another.

The layout did not change
-------------------------

Synthesis and the layout stages keep 1.4's crossing bound of 8.0 ns, and
the rebuilt layout equals the digests of 1.4 in ``eco/``::

  cluster  placement equal (59703 components)
  PASS base equals the released digests (22 base layers, 69 back end layers, 1 placement)

Two trials on a copy of 1.4's build showed why the flow keeps 8.0 ns
until the grade's layout. With 7.0 ns everywhere, synthesis gave one cell
more and the cluster's global route overflowed on 1 edge. With 8.0 ns in
synthesis alone, the netlist and placement were 1.4's, but the clock tree
stage's repair, which reads the functional mode's constraints, changed the
layout and global route overflowed on 3 edges.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Configuration
     - Verdict
     - Notes
   * - ``slice``
     - SIGNOFF PASS, 32 passed
     - setup +0.774 ns, hold +0.051 ns, 9.55 mW
   * - ``cluster``
     - SIGNOFF PASS, 33 passed (after the record of ``max_delays_ns``)
     - setup +1.252 ns, hold +0.064 ns, 90.30 mW, own logic 11.15 mW
   * - ``slice_130``
     - SIGNOFF OPEN, 30 passed, open: slack
     - setup -0.044 ns; hold +0.051 ns; 10.55 mW
   * - ``cluster_130``
     - SIGNOFF OPEN, 30 passed, open: slack, levels
     - the slice view's minimum period -0.045 ns; setup +0.433 ns; 95.20 mW

Before the rows of ``signoff/pending`` were written, the same grade runs
on the same layout ended::

  SIGNOFF FAIL slice_130 (not signed off): 30 passed; failed: slack, record; not applicable: frozen, levels
  SIGNOFF FAIL cluster_130 (not signed off): 30 passed; failed: slack, levels, record; not applicable: frozen

``record`` failed there because no figures of the grade were recorded yet.
What fails is the layout's speed and what follows from it::

  fail setup/func/slow_1p08V_125C: -0.044069 ns (at least 0), u_errloc_decoder.group[1]$_DFFE_PN0P_/Q to u_errloc_decoder.remainder[7]$_DFFE_PN0P_/D; 3 of 3723 endpoints miss, by 0.09381 ns in all
  fail min_period/func/slow_1p08V_125C: -0.044969 ns (at least 0), u_slice0/clk_core; 4 of 4 endpoints miss, by 0.1799 ns in all
  fail lid_slice: build/signoff_slice_130_full/report.json says FAIL

Every other check of the grade passes: the bench at 7.6923 ns, gate-level
simulation, coverage, mutants, equivalence, crossings with the 7.0 ns
bound, the goals, DRC, LVS and IR. ``make signoff`` ended with three
failed steps: ``signoff-cluster`` (the record, since renewed),
``flat-timing-130`` and ``fill-timing-130`` (both listed in
``signoff/pending``).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 117.5 MHz
     - 130 MHz
   * - Flat timing, setup and hold at slow and fast
     - passed: +0.773, +0.051 ns
     - failed: -0.045 ns setup, hold +0.051 ns
   * - Receiver hold with a 0.8 ns launch
     - +0.446 ns
     - +0.446 ns
   * - Timing with the fill, slice, cluster and flat setup
     - passed: +0.693, +1.248, +0.693 ns
     - failed: -0.125, +0.429, -0.125 ns
   * - Clock arrival at the slice's 51 port registers with the fill
     - +1.8 ps, port skew 0.038 ns
     - the same (the tree does not change with the period)
   * - IR drop on VDD over both levels
     - 0.288%
     - 0.316%
   * - Idle power, slice and cluster's own logic
     - 5.86, 7.33 mW
     - 6.49, 7.91 mW
   * - Power with the fill: slice, cluster's own logic, cluster
     - 9.611, 11.452, 90.830 mW
     - 10.610, 12.394, 95.776 mW
   * - 1.9:1 workload at 130 MHz, lines 141 cycles apart
     - not run
     - 29.05 pixels a cycle, BENCH PASS

The scan shift, reset check, floorplan checks, strict antenna run (0
markers), density, fill count check and fill seams check with its planted
fault do not depend on the period and passed once.

Bench at both grades
--------------------

The function checks of all four configurations ran in the whole runs and
in CI. Every run passes at both periods:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 8.5106 ns, cycles
     - 7.6923 ns, cycles
   * - ``workload`` (``workload_130`` at the grade)
     - 26,316, 32.0 pixels a cycle
     - 26,320, 32.0 pixels a cycle
   * - ``cases`` (the ``_130`` copies at the grade)
     - 52,167
     - 52,461
   * - ``status``, ``sweep``
     - 24,000, 97,393
     - 24,049, 97,554
   * - ``resets`` seeds 1 and 2, ``corners``
     - 8,518, 8,596, 14,400
     - 8,522, 8,588, 14,521
   * - ``case_resets``, ``edges``, ``test_mode``
     - 9,418, 25,265, 3,866
     - 9,535, 26,884, 3,908
   * - ``same_cycle_clear``, ``slice_pins``
     - 8,349, 6,603
     - 8,243, 6,604

Before the bench was changed, it failed 8 of its 12 runs at 7.6923 ns (the
workload at 2.08 pixels a cycle, 2,420 case lines wrong, latency ranges and
the test-mode probe), all from its own 117.5 MHz assumptions. No limit of
the design showed at the new clock ratio. Coverage (99.878% of lines,
99.189% of branches) and mutants (30/30, 20/20) of the cluster at 117.5 MHz
are unchanged.

Timing by cause
---------------

``make path-groups`` times each level alone and the flat cluster on
sign-off's extraction and on the fill extraction at both frequencies, and
groups the worst path of each endpoint by cause. At 130 MHz, at slow:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cause
     - Failing, sign-off's extraction (slice, flat)
     - Worst, sign-off's extraction
     - Worst, fill extraction
   * - Error-location decoder
     - 3, 12
     - -0.045 ns
     - -0.125 ns (12 a slice, 48 flat)
   * - History SRAM reads
     - 0
     - +0.136 ns
     - +0.082 ns
   * - Predict-and-correct
     - 0
     - +0.311 ns
     - +0.253 ns
   * - Receive SRAM reads
     - 0
     - +0.433 ns
     - +0.429 ns
   * - Links and ports, flat
     - 0
     - +0.911 ns
     - +0.614 ns
   * - Dose stages, flat
     - 0
     - +2.224 ns
     - +2.193 ns

The three worst paths of each group, with fill::

  error-location decoder
   -0.125  u_errloc_decoder.group[1] -> u_errloc_decoder.remainder[6]   30 cells, capture clock 0.108 ns early
   -0.117  u_errloc_decoder.group[1] -> u_errloc_decoder.remainder[7]   35 cells, 0.108 ns early
   -0.108  u_errloc_decoder.group[1] -> u_errloc_decoder.remainder[3]   35 cells, 0.087 ns early
  history SRAM reads
    0.082  u_history_even.u_macro/A_DOUT[4]  -> u_hist_ctrl.even_q[4]    through a buf_1 of 0.27 ns
    0.130  u_history_odd.u_macro/A_DOUT[28]  -> u_hist_ctrl.odd_q[28]    through a buf_1
    0.146  u_history_odd.u_macro/A_DOUT[32]  -> u_hist_ctrl.odd_q[32]    through a buf_1
  predict-and-correct
    0.253  u_pc_engine.offset[6] -> u_pc_engine.context_bits[63]   36 cells, capture clock 0.151 ns early
    0.299  u_pc_engine.offset[6] -> u_pc_engine.mask_bits[63]      36 cells
    0.368  u_pc_engine.offset[6] -> u_pc_engine.history[127]       36 cells
  receive SRAM reads
    0.429  u_rxbuf_sram0.u_macro/B_DOUT[0]  -> u_link_tx.g_port[0].data_word[0]    no cell between
    0.430  u_rxbuf_sram0.u_macro/B_DOUT[26] -> u_link_tx.g_port[0].data_word[26]
    0.431  u_rxbuf_sram0.u_macro/B_DOUT[23] -> u_link_tx.g_port[0].data_word[23]
  links and ports (flat)
    0.614  u_slice1/u_slice_ctrl.line_pipe[5] -> scan_out[2]
    0.680  u_slice1/u_hist_ctrl.slot_width[112] -> scan_out[3]
    0.788  u_slice1/u_link_in.read_pointer[1] -> u_slice1/u_link_in.link_ready
  dose stages (flat)
    2.193  dose_in[0]  -> u_dose_pipe.north_stage[0]
    2.214  dose_in[39] -> u_dose_pipe.north_stage[39]
    2.222  dose_in[23] -> u_dose_pipe.north_stage[23]

The physical plan (Release 1.5, Closure at the grade) gives the fix for
each group.

Worst paths at both frequencies
-------------------------------

Setup at slow on the fill extraction, and hold at fast on sign-off's
extraction, three paths a session. Flat, the four slices give the same path
in turn.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Session
     - Slack
     - Path
   * - slice, setup, 117.5 MHz
     - +0.693, +0.701, +0.711 ns
     - ``u_errloc_decoder.group[1]`` to ``remainder[6]``, ``[7]``, ``[3]``
   * - cluster, setup, 117.5 MHz
     - +1.248, +1.248, +1.250 ns
     - ``u_rxbuf_sram0`` ``B_DOUT[0]``, ``[26]``, ``[23]`` to
       ``u_link_tx.g_port[0].data_word``
   * - flat, setup, 117.5 MHz
     - +0.693 ns, three times
     - ``u_slice1``, ``u_slice3``, ``u_slice2``: the slice's worst path
   * - slice, setup, 130 MHz
     - -0.125, -0.117, -0.108 ns
     - the same three decoder paths
   * - cluster, setup, 130 MHz
     - +0.429, +0.430, +0.431 ns
     - the same three receive SRAM reads
   * - flat, setup, 130 MHz
     - -0.125 ns, three times
     - ``u_slice1``, ``u_slice3``, ``u_slice2``: the slice's worst path
   * - slice, hold, both
     - +0.051, +0.075, +0.077 ns
     - ``u_hist_ctrl.buffer_data[53]``, ``[45]``, ``[41]`` to
       ``u_history_odd`` ``A_DIN``
   * - cluster, hold, both
     - +0.065, +0.069, +0.083 ns
     - ``u_rxbuf_queues.sram_write_data[9]`` to ``u_rxbuf_sram1`` and
       ``u_rxbuf_sram0`` ``A_DIN[9]``, ``[25]`` to ``u_rxbuf_sram1``
   * - flat, hold, both
     - +0.051 ns, three times
     - ``u_slice3``, ``u_slice1``, ``u_slice0``: the slice's worst path

Power at 130 MHz
----------------

On the grade's workload at typical. The fill power run reads a netlist
with the decap and fill cells and is a run of its own; without fill it
agrees with sign-off's figures within 0.01%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Sign-off
     - With fill
   * - Slice
     - 11.0 mW
     - 10.548 mW
     - 10.610 mW
   * - Slice clock network
     - 3.9 mW
     - 2.881 mW
     - not measured
   * - Cluster's own logic
     - 13.1 mW
     - 12.062 mW
     - 12.394 mW
   * - Cluster, receiver stand-in included
     - 98.5 mW
     - 95.195 mW
     - 95.776 mW

The ``cluster_130`` run counts each slice at the 10.55 mW of the
``slice_130`` run (``note: each lid_slice counts with the 10.55 mW of its
own run``).

Gate groups
-----------

The report of 1.4 listed 23 cluster enables where 1.3's record gave 21. It
grouped gates by the net at their enable pin, and two enables reach some of
their gates through a repair buffer. It now traces enables through buffers
and gives 21 enables on 23 nets in the cluster and 101 on 104 nets in the
slice, on both the 1.3 and the 1.4 release builds (clock gating record,
Enables counted again).

What was not run or not checked
-------------------------------

* No layout was built at the grade's period, and no hand-off set at the
  grade was made. The clock network's power with the fill was not measured.
* The 117.5 MHz targets on the grade's layout, the cluster's own logic
  power among them, wait for that layout.
* The path groups read the worst 3,000 endpoints of each path group of a
  session; the failing endpoints lie well inside that count.
