Mended RTL and its layout
=========================

Six faults of release 1.5's RTL were mended, five in the slice and one in
the cluster's receive control, and both levels were laid out anew from the
mended RTL. The timed gate simulation's classes were narrowed at the same
time, so that a reset of one domain excuses a check only on a listed flop
whose value that reset makes unused. This record gives the faults and the
runs that show them, the layout runs, and the results of the final one.

Faults and the runs that show them
----------------------------------

Each fault has a bench run that fails on release 1.5's RTL and passes on the
mended RTL, in the team simulator and in Verilator (verification plan,
Faults of release 1.5, Cut rows and restarts). The failing lines are from
the team simulator at 117.5 MHz, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Cause, as mended
     - Run, and what it gave on 1.5's RTL
   * - An early line in step loses the restart read after it, or outputs
       another packet's rows on its lines
     - The flush after the cut row acted on whatever packet the slice had
       read ahead to. Each queue entry now carries a packet tag, and the
       decoder finishes the cut row, then skips only the rest of its packet
       and packets read ahead that are not restarts or follow no restart.
     - ``early_restart``: 213 errors, such as ``MISMATCH single slice line 7
       word 0 got 0000000000000000 expected 01fff803fffffe00`` (case A) and
       another packet's row on line R in three trials (case C)
   * - A configuration is applied to the row of an earlier packet
     - Neither flag of a taken configuration was cleared. Both are cleared
       when it is taken.
     - ``config_order``: 33 errors, such as ``EVENT single slice: underrun
       in cycle 263, line 2, not expected``
   * - Configurations between two row packets stall the next row into an
       underrun at lines 8W apart
     - A second configuration waited until the first was taken after the
       row. A configuration that no entry carries yet is replaced by the
       next, and a disable among them still leaves the step.
     - ``config_burst``: 87 errors, from three configurations at exact 8W
       spacing and eight with 8 cycles of slack
   * - Early line R in the cycle in which its restart is judged: no second
       sequence error
     - A restart taken in the cycle of its own early line was set waiting
       and never judged again. It no longer waits.
     - ``early_line_restart``: 3 errors, one at 8w - 6 cycles for each of
       widths 1, 2 and 4
   * - A one-row restart judged again after early line R against the next
       restart's R
     - The decoder kept one register for R, which the next restart's header
       overwrote while the first waited at the head. R now travels with the
       head entry.
     - ``cut_restart`` and ``cut_restart_cluster``, the one-row restarts:
       the first restart's row came out on R + 1 and the second restart was
       discarded
   * - ``rx_rst_n`` clears the status clear asynchronously into flags that
       it does not reset
     - The clear, its stripe bits and the acknowledge now stay out of the
       ``rx_rst_n`` reset, which reaches them through a two-stage
       synchronizer, so each clear acts on all flags at one edge or none.
     - ``clear_reset``: 24 errors, such as ``clear_reset: clear lost, its
       edge 1 after the rx_rst_n fall``. With delays at slow on 1.5's
       netlist: ``flags 00100000 after 01101111``, a clear acting on five
       of six flags, with no timing check violated

The sixth fault was found by checks written for mutants of the new slice
logic that no run had caught: an early line that cuts a row whose last runs
the slice has not read yet, and a one-row restart followed by a second
restart. Five mutants of that logic survived the first draws (one of the
slice's, four of the cluster's). With the new checks and the sixth mend,
the slice keeps its four known survivors (90% and 95%) and the cluster
none (100% and 100%).

Gate simulation classes on release 1.5's layout
-----------------------------------------------

The class ``reset_of_clock`` accepted any check on a flop without reset, or
in another reset domain of the clock, while any reset of that clock was
asserted (488 events at slow 117.5 MHz in run 51). It is replaced by
``reset_unused``, which holds for listed flops alone, each with its reset
and its reason (verification plan, Timed gate simulation). Release 1.5's
layout was built again on a clone of commit ae75d99 (the steps of ``make
signoff`` up to the fill timing at 117.5 MHz), its slow and fast sets at
117.5 MHz were simulated with that commit's scripts, and were then judged
again with the narrowed classes from the same simulations (``--reuse``),
which gave (run 52):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Events of the old class, by register
     - slow 117.5
     - fast 117.5
   * - slice clock gates, ``rst_n`` (``reset_unused``)
     - 399
     - 0
   * - cluster clock gates, ``rst_n`` (``reset_unused``)
     - 0
     - 3
   * - ``u_link_tx`` link data words, ``rst_n`` (``reset_unused``)
     - 23
     - 1
   * - ``u_link_tx`` buffer entries, ``rst_n`` (``reset_unused``)
     - 33
     - 0
   * - reset synchronizer flops while their input is low
       (``reset_assertion``)
     - 9
     - 2
   * - scan inputs with ``scan_en`` low (``idle_scan_input``)
     - 23
     - 4
   * - synchronizer first flop (``sync_capture``)
     - 1
     - 0
   * - outside every class
     - 0
     - 0

No event fell on the status flags there, since no bench run of that list
put an ``rx_rst_n`` fall next to a clear. The ``status`` run of the new
bench, whose ``clear_reset`` does, was simulated on the same netlists: at
slow it failed with a clear that acted on five of six flags (above), and
at fast with ``clear lost, its edge 1 after the rx_rst_n fall`` (the rule
of the mended RTL).

Layout runs
-----------

Both levels were laid out anew from the mended RTL. The first two runs
stopped at a goal that the clock tree missed, and each next run changed the
cluster's tree settings alone.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Run
     - Commit
     - What it gave
   * - 53
     - f84a1ef
     - ``make signoff``, stopped after both levels' sign-off at 117.5 MHz.
       Slice and cluster passed every check but ``record`` (new figures),
       and the cluster missed its mean clock arrival: 2.469 ns against
       2.45 ns. The tree builder had taken inverters of drive 8 and
       ``buf_4`` into the trunk to the slices' clock pins, which came at
       1.41 to 1.54 ns against 1.31 to 1.45 ns in 1.5, and the cluster's
       registers, balanced to the slices' insertion delay, came 0.04 ns
       later with them. The one-row restart fault was found at this point,
       by the runs written for the mutants that survived (above)
   * - 54
     - trials
     - From run 53's placement, the clock tree stage to final, the mean
       arrival on the project's tree report with the flow's extraction
       (2.486 ns for run 53 on the same measure): ``-tree_buf
       sg13g2_buf_16`` 2.521 ns; a maximum skew of 0.4 ns overflowed global
       routing; the trunk cells to the slices upsized by a script after the
       tree 2.275 ns; the tree's list without ``sg13g2_inv_8`` 2.272 ns,
       with sign-off's power of the cluster 91.115 against 91.131 mW. The
       list without drive 8 was kept (ac15e9f)
   * - 55
     - ac15e9f
     - ``make signoff`` with ``--record``, stopped after the cluster's
       sign-off: SIGNOFF PASS for both levels, mean arrival 2.342 ns, but
       the tree reached its sinks 18 to 21 stages down and the clock
       network took 2.290 mW, so the cluster's own logic came to 11.306 mW,
       about 11.6 mW with the fill against 11.5 mW
   * - 56
     - trials
     - From run 55's placement, with sign-off's power check alone: a
       maximum skew of 0.35 ns, cluster 90.891 mW; cells up to 400 um
       apart, cluster 90.568 mW, clock network 1.873 mW, setup +0.395 ns at
       130 MHz and hold +0.072 ns at fast in the flow's timing. The 400 um
       spacing was kept (bdbac79)
   * - 57
     - bdbac79
     - ``make signoff`` with ``--record`` on the clone of run 55 (its
       slice, and its cluster up to the clock tree, have the same inputs
       and were kept): every step passed in 5,422 s (below)
   * - 58
     - bdbac79, scripts of 1abbd92 and later
     - The timed gate simulation of run 57's build (below)
   * - 59
     - bdbac79
     - Whole runs of the four configurations without ``--record`` on run
       57's build (below)

Run 57
------

``make signoff SLICE_SIGNOFF_ARGS=--record CLUSTER_SIGNOFF_ARGS=--record
GRADE_SIGNOFF_ARGS=--record`` with the locked files beside the clone::

  slice-views                      1 s  passed
  signoff-slice                  516 s  passed
  cluster-gds                    127 s  passed
  signoff-cluster                994 s  passed
  flat-timing                     13 s  passed
  ir-sum                           3 s  passed
  current-density                117 s  passed
  current-density-fault          225 s  passed
  checks-slice                     3 s  passed
  checks-cluster                   6 s  passed
  idle-power                      41 s  passed
  check-floorplan                  1 s  passed
  check-cluster-floorplan          1 s  passed
  antenna-strict                 539 s  passed
  density                         85 s  passed
  fill-timing                     71 s  passed
  fill-power                      73 s  passed
  current-density-fast            15 s  passed
  fill-count-check                 3 s  passed
  fill-seams                      86 s  passed
  fill-seams-fault                87 s  passed
  signoff-slice-130              476 s  passed
  signoff-cluster-130            896 s  passed
  flat-timing-130                  9 s  passed
  ir-sum-130                       3 s  passed
  current-density-130            114 s  passed
  idle-power-130                  44 s  passed
  fill-timing-130                 65 s  passed
  fill-power-130                  83 s  passed
  current-density-fast-130        18 s  passed
  workload-1p9-130               707 s  passed
  every step passed

Verdicts::

  SIGNOFF PASS slice: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster: 32 passed; not applicable: frozen, record
  SIGNOFF PASS slice_130: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS cluster_130: 32 passed; not applicable: frozen, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 117.5 MHz
     - 130 MHz
     - 1.5, 117.5 / 130
   * - Setup at slow, slice / cluster / flat (ns)
     - +1.228 / +1.210 / +1.210
     - +0.409 / +0.392 / +0.392
     - +1.308 / +1.119 / +1.119, +0.490 / +0.301 / +0.301
   * - Hold, slice / cluster / flat (ns)
     - +0.082 / +0.046 / +0.055
     - the same
     - +0.082 / +0.027 / +0.027
   * - Slice power, clock network (mW)
     - 9.687, 2.731
     - 10.694, 3.017
     - 9.830, 2.897 / 10.85, 3.20
   * - Cluster power, own logic (mW)
     - 90.568, 10.886
     - 95.483, 11.765
     - 91.371, 11.119 / 96.38, 12.03
   * - With fill: slice, own logic, cluster (mW)
     - 9.737, 11.199, 91.082
     - 10.750, 12.107, 96.047
     - 9.88, 11.42, 91.87 / 10.91, 12.36, 96.92
   * - Mean clock arrival at slow, slice / cluster (ns)
     - 1.078 / 2.159
     - the same
     - 1.069 / 2.431
   * - Summed IR drop, VDD (%)
     - 0.316
     - 0.345
     - 0.320 / 0.351
   * - Current density, worst ratio
     - 0.241
     - 0.264
     - 0.251 / 0.275
   * - Synthesized cells, slice / cluster
     - 7,986 / 3,735
     - the same
     - 7,842 / 3,728

The slice's worst setup path at 130 MHz stays in the error-location
decoder, and the cluster's in the receive SRAM's read data into
``u_link_tx``'s ``data_word`` (+1.210 ns at 117.5 MHz, +0.392 ns at
130 MHz). The 1.9:1 workload at the grade gave 29.05 pixels a cycle.

Run 58: timed gate simulation of the new layout
-----------------------------------------------

The steps of ``make gate-sim`` ran one by one on run 57's build, the
117.5 MHz steps once its fill timing had passed and the 130 MHz steps after
it ended, with the working tree's scripts at f95ad8c. Two steps needed a
change of the project's own scripts during the run: the sample times'
timing sessions named ``u_rx_ctrl.clear_pulse``, which the mended RTL no
longer has as a flop (a3c5543), and three kinds of error line had no listed
check yet (f77e2b0, f95ad8c, below). The three sets were then judged again
from their own simulations (``--reuse``), which re-reads the listed checks
and the classes and simulates nothing::

  PASS gate delays: 6 files (117.5 MHz), 2 files (130 MHz)
  PASS sample times: every session ran and every listed path was timed
  MISS gate simulation: 10 runs fail only on listed checks of the zero-delay testbench (slow, 117.5 MHz)
  MISS gate simulation: 6 runs fail only on listed checks of the zero-delay testbench (fast, 117.5 MHz)
  MISS gate simulation: 9 runs fail only on listed checks of the zero-delay testbench (slow, 130 MHz)
  PASS gate classes: every expected class matched an event
  PASS gate simulation fault: the check fails on u_dose_pipe.north_stage[12]$_DFF_P_ alone
  PASS: 12 chains of lid_cluster shift exactly their length (...), every timing check violation in an expected class
  PASS glitch power: grade 117, every goal met with glitches
  FAIL glitch power: 2 goals missed with glitches (grade 130)

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Class
     - slow 117.5
     - fast 117.5
     - slow 130
   * - ``reset_release``
     - 2
     - 0
     - 2
   * - ``reset_assertion``
     - 2,360
     - 80
     - 3,701
   * - ``reset_unused``
     - 365
     - 8
     - 574
   * - ``sync_capture``
     - 781
     - 188
     - 757
   * - ``test_mode_capture``
     - 274
     - 164
     - 428
   * - ``idle_scan_input``
     - 4,625
     - 1,937
     - 4,041
   * - outside every class
     - 0
     - 0
     - 0

``reset_unused`` by register, all for ``rst_n``: the slice's clock gates 346
(slow) and 346 (slow 130), the cluster's clock gates 212 (slow 130), the
link data words 17, 3 and 13, the receive SRAM's write address 1, 3 and 0
and write data 1, 2 and 1, and ``data_word`` 2 (slow 130). No event of any
class fell on a status flag while ``rx_rst_n`` was low.

The fast set first gave three setup events on
``u_rxbuf_queues.sram_write_address`` as ``rst_n`` fell, outside the
classes. These ``rx_clk`` registers have no reset, and the receive SRAM
takes them only with ``sram_write_enable``, which ``rst_n`` clears, so they
joined the list with the write data (1abbd92).

Bench errors that the listed checks did not yet hold:

- ``clear_reset: flag N cleared at ..., the clear's edge is at ...`` (slow
  117.5 MHz, one trial). A second run of the same stimulus with the
  handshake watched showed the trial's second request toggle taken at
  323,488.374 ns, a whole period before the first toggle's place
  (321,368.882 ns + 2,128 ns). One toggle rises and the other falls, and
  the crossing's shift against the zero-delay relation (-1.81 to +0.47 ns
  at slow) puts them on either side of an edge. All six set flags cleared
  together at that edge. Listed as ``clear_reset_edge`` (f77e2b0).
- ``clear_reset: clear lost, its edge 2 after the rx_rst_n fall`` (slow
  130 MHz, one trial). The fall reaches the receive reset's synchronizer
  1.78 ns after the pin and the clock about 2.26 ns after its edge, so a
  fall up to 0.48 ns after an edge at the pin is taken at that edge, one
  edge sooner than the bench counts (0.26 ns at fast). Listed as
  ``clear_reset_fall_edge`` (f95ad8c). The clock latency is that of the
  status flops beside the synchronizer, not timed at the synchronizer.
- ``STATUS ...: underrun flag set 28 cycles after line ..., expected 27``
  (slow 130 MHz, the cluster's cut-row runs): the status outputs' late
  sampling, already listed, under a message of the new runs (f95ad8c).

Run ``status`` held 72 ``clear_reset`` trials at each set: kept in 32, 32
and 31, lost in 40, 40 and 41, and in none of them did a clear act on only
part of the flags. The same-cycle clear met offset 0 in 3 trials at slow
130 MHz and in none at 117.5 MHz.

Glitch power, typical corner with the fill, workload of each grade:

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14 32

   * - Goal
     - Limit
     - Zero delay
     - With glitches
     - Verdict
   * - slice, 117.5 MHz
     - 10.5 mW
     - 9.738
     - 10.272
     - met, most in ``u_errloc_decoder``
   * - slice clock network, 117.5 MHz
     - 3.5 mW
     - 2.745
     - 2.752
     - met
   * - cluster's own logic, 117.5 MHz
     - 11.5 mW
     - 11.206
     - 11.313
     - met, most in ``u_link_tx``
   * - cluster, 117.5 MHz
     - 94.5 mW
     - 91.090
     - 93.333
     - met
   * - slice, 130 MHz
     - 11.0 mW
     - 10.750
     - 11.334
     - missed by 0.334, most in ``u_errloc_decoder``
   * - cluster's own logic, 130 MHz
     - 13.1 mW
     - 12.117
     - 12.227
     - met
   * - cluster, 130 MHz
     - 98.5 mW
     - 96.058
     - 98.505
     - missed by 0.005, the four slices

The method check held at both grades: the zero-delay run's toggles are
within 0.004% (slice) and 0.08% (cluster) of sign-off's. The cluster's
miss at 130 MHz is smaller than that spread. The figure without pulse
rejection was not measured, as for release 1.5.

Run 59: sign-off with the recorded figures
------------------------------------------

Each configuration ran whole, one at a time, without ``--record`` and with
its own output folder, on run 57's build and its recorded
``runs/signoff.csv``::

  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels           (447 s)
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen                 (959 s)
  SIGNOFF PASS slice_130: 32 passed; not applicable: frozen, levels       (408 s)
  SIGNOFF PASS cluster_130: 33 passed; not applicable: frozen             (811 s)

The lock check passed in each, and the record check compared every figure
(17 or 18 a configuration).

Not run
-------

``make all`` and the hand-off checks were not run on main, so no hand-off
set, timing view comparison or budget table comes from this layout, and
``signoff run --release`` was not run. The gate group report was not made
again. The timed simulation ran seed 1 alone, as for release 1.5.
