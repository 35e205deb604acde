Timing-annotated gate simulation
================================

These runs simulate release 1.5's routed netlists with their delays: every
bench run at slow and fast at 117.5 MHz and at slow at 130 MHz, the scan
shift through every chain at 20 MHz at slow and fast, and the workload at
the typical corner for the power of glitches at both frequencies. No timing
check violation falls outside the expected classes, the planted fault is
found, and every bench error is a listed line of the zero-delay bench that
its delay explains, so no design fault was found and release 1.5's layout
stands. Glitch power breaks three power goals (below), which stay open as
listed misses.

Every figure comes from ``make gate-sim`` on a clean clone of commit
4a9456b, in 3,047 s (run 51 in the table of runs). Its build folder held the
results of ``make signoff`` on a clean clone of commit 72b282a (run 50),
whose layout equals release 1.5's digests in ``eco/``; the steps read that
run's netlists and extraction with fill and rebuild nothing. Each bench run
kept two threads and six ran side by side; the simulator keeps about one
core busy per run whatever its thread count::

  PASS gate delays: 6 files in build/gatesim/sdf
  PASS sample times: every session ran and every listed path was timed
  MISS gate simulation: 9 runs fail only on listed checks of the zero-delay testbench (slow, 117.5 MHz)
  MISS gate simulation: 6 runs fail only on listed checks of the zero-delay testbench (fast, 117.5 MHz)
  MISS gate simulation: 12 runs fail only on listed checks of the zero-delay testbench (slow, 130 MHz)
  PASS gate classes: every expected class matched an event
  PASS gate simulation fault: the check fails on u_dose_pipe.north_stage[12]$_DFF_P_ alone
  PASS: 12 chains of lid_cluster shift exactly their length (...), every timing check violation in an expected class
  PASS method check: both levels within 1% of sign-off's toggles
  missed: cluster.own_logic_mw 11.536 mW with glitches, over 11.5 mW (largest glitch power in u_link_tx)
  missed: slice.total_mw 11.470 mW with glitches, over 11 mW (largest glitch power in u_errloc_decoder)
  missed: cluster.total_mw 99.305 mW with glitches, over 98.5 mW (largest glitch power in the four slices (u_errloc_decoder in each))
  PASS glitch-power-fault: 2% extra toggles fail the check against sign-off
  failed steps: gate-sim-slow gate-sim-fast gate-sim-slow-130 glitch-power glitch-power-130

Delays
------

The delay files are written from the same kind of timing session as the
flat timing check (``scripts/gate_sdf.tcl``): both netlists linked flat,
each level's extraction read by instance path, the functional constraints
applied, with interconnect delays. Arcs that the case analysis or a reset
leaves out of timing get their delays too, since the bench drives test
mode and every reset. The receiver's cell is taken out of the cluster's
file, so its model's own 0.8 to 2.5 ns launch is its timing. The 130 MHz
constraints give the same file as 117.5 MHz, byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Corner
     - Values
     - Extraction
   * - slow, 1.08 V, 125 C
     - maximum
     - fill extraction at ``slow_1p08V_125C``, both levels
   * - fast, 1.32 V, -40 C
     - minimum
     - fill extraction at ``fast_1p32V_m40C``
   * - typical, 1.2 V, 25 C
     - typical
     - fill extraction at ``typ_1p20V_25C`` (glitch power)

The bench's own slice ``u_single_slice`` gets the slice's file alone at the
same corner. Every run's log shows all 45,855 cells of the cluster and all
9,946 of the slice matched, every path (177,990 and 39,642) and timing
check (164,107 and 33,022 at slow) applied and no parse error. The 14 wires
that end at the receiver model's inputs stay unresolved, because the model
holds no specify block, and the script requires exactly those 14.

Function runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - Set
     - Runs passed
     - Listed misses
     - Violations
     - Outside the classes
     - Wall time (sum of runs)
   * - slow, 117.5 MHz
     - 3
     - 9
     - 11,047
     - 0
     - 533 s (838 s)
   * - fast, 117.5 MHz
     - 6
     - 6
     - 1,928
     - 0
     - 480 s (775 s)
   * - slow, 130 MHz
     - 0
     - 12
     - 19,269
     - 0
     - 517 s (875 s)

A run that needed a second pass to name a pin counts both passes. The
longest run is ``cases`` (193 to 203 s), the shortest ``test_mode`` (5 to
9 s). Every run of the list was run; none was left out.

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Class
     - slow 117.5
     - fast 117.5
     - slow 130
   * - ``reset_release``
     - 6
     - 0
     - 8
   * - ``reset_assertion``
     - 5,528
     - 127
     - 13,663
   * - ``reset_of_clock``
     - 488
     - 10
     - 698
   * - ``sync_capture``
     - 668
     - 269
     - 710
   * - ``test_mode_capture``
     - 549
     - 149
     - 382
   * - ``idle_scan_input``
     - 3,808
     - 1,373
     - 3,808
   * - outside every class
     - 0
     - 0
     - 0

The plan's classes left two kinds of event out, which the check now counts
as classes of their own. ``idle_scan_input`` holds setup and hold on a scan
flop's ``SCD`` while ``scan_en`` is low: the chains pass between
``clk_core`` and ``rx_clk`` flops, and the kit's model checks ``SCD``
whatever ``SCE`` is, while the flop takes ``D``. ``reset_of_clock`` holds
checks on flops without reset, or of another reset domain of the same
clock, while that clock's reset is asserted: the flops that the reset clears
change at any time against the clock. Most ``reset_assertion`` events at
slow come from the first reset, which falls 1 ns after the start from
unknown flops (1,221 in every run at 130 MHz). The report does not name the
data pin, so the pin is named by its limit in the delay file; where two
pins share a limit (245 violations of the workload at slow), the same
stimulus runs again with those pins watched, and the second run's report
must equal the first's.

Listed misses
-------------

``make sample-times`` gave the delay of each listed check (verification
plan, Timed gate simulation). Each error line of a run matched a listed
check whose delay fails it at that corner and grade, and every run printed
all its errors:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Lines (slow 117.5 / fast 117.5 / slow 130)
   * - ``workload``
     - none / none / 2 at the first reset: outputs not 0 at the first
       falling edge, 5.12 to 7.28 ns against 6.69 ns at 130 MHz
   * - ``cases``
     - 3 status not 0 in a reset / none / 1 pixels and 6 status not 0 in a
       reset or at the first reset
   * - ``status``
     - 19 status flags a cycle late / none / 35 and 2 at the first reset
   * - ``sweep``
     - 18 lane enables after ``rx_rst_n`` / 18 / 17, 3 handshake clears
       and 2 at the first reset
   * - ``resets`` (seeds 1, 2)
     - 1 and 2 pixels not 0 in a reset / the same / 3 and 3
   * - ``corners``
     - none / none / 2 at the first reset
   * - ``case_resets``
     - 2 outputs not 0 in a reset / the same / 2
   * - ``edges``
     - 6 status flags a cycle late / none / 10 and 2 at the first reset
   * - ``test_mode``
     - 4 status after a word at one edge / 4 / 4
   * - ``same_cycle_clear``
     - 17 status flags a cycle late, no offset met / no offset met / 19
       status flags a cycle late and 2 at the first reset
   * - ``slice_pins``
     - none / none / 2 at the first reset

Two of these were traced in a run with more signals watched. In
``test_mode`` at fast, the boundary flops' clock reaches them 0.88 ns after
the bench's edge and the word is launched 0.4 ns after it, so they take the
word at that edge as well as at the next, and the parser raises a frame
error; with ``rst_n`` low those flops are held in reset at that edge, so
only the ``rx_rst_n`` releases show it. In ``same_cycle_clear`` the clear's
cycle moves against the bench's aim by one cycle in most trials, so at
117.5 MHz no trial met offset 0 at either corner (17 trials, offsets from
-8 to +8 but 0), while every trial's flags agreed with the offset that it
met. At slow at 130 MHz three trials met offset 0 as the bench counts it,
with the flags sampled a cycle late. The same-cycle case was therefore
exercised with delays only there, where the late sampling blurs it.

Planted fault
-------------

``make gate-sim-fault`` copies the slow file with the setup limit on ``D``
of ``u_dose_pipe.north_stage[12]`` raised to 7.66 ns, 90% of the period, and
runs the workload. The check named that flop in 13,142 violations and
nothing else outside the classes::

  unexpected: setup at lid_cluster_tb.dut.u_dose_pipe.north_stage[12]$_DFF_P_ pin D t=111010 ps, limit 7660 short by 1342
  PASS gate simulation fault: the check fails on u_dose_pipe.north_stage[12]$_DFF_P_ alone

``make gate-sim-classes`` was seen to fail on the fast set alone, which has
no ``reset_release`` event.

Scan shift
----------

``make scan-shift-timing`` shifts every chain of the slice (2 of 850 flops)
and of the cluster (12 chains, 8,491 flops) with the delays at slow and at
fast, 50 ns period: every bit compares, and the simulator reports no
violation in any of the four runs (47 s, one thread each, side by side).

Glitch power
------------

The workload runs twice on the routed netlists at the typical corner, once
with the delays (checks on, notifiers quiet) and once with paths and checks
off, in the same simulator with the same stimulus, over the whole run as
sign-off's power window is. Both activities go through the power session of
the fill power figures, and glitch power is their difference. The zero-delay
run reproduces sign-off's activity: every pin that sign-off annotates is
annotated (38,238 in the slice, 24,383 in the cluster), and total toggles
differ by +0.004% (slice) and -0.007% (cluster) at 117.5 MHz, +0.004% and
-0.000% at 130 MHz. ``make glitch-power-fault`` scales the cluster's
zero-delay toggles by 1.02, and the check fails. With the delays, the slice
toggles 14.6% more and the cluster's own logic 1.8% more. The timed run took
608 s (566 s at 130 MHz), the zero-delay run 39 s (41 s), each with four
threads and one core busy.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure, mW
     - 117.5 without
     - 117.5 with
     - glitch
     - 130 without
     - 130 with
     - glitch
   * - Slice clock network
     - 2.908
     - 2.913
     - +0.005
     - 3.213
     - 3.219
     - +0.005
   * - Slice sequential
     - 3.913
     - 4.119
     - +0.205
     - 4.308
     - 4.531
     - +0.223
   * - Slice combinational
     - 0.843
     - 1.158
     - +0.315
     - 0.921
     - 1.264
     - +0.343
   * - Slice SRAMs
     - 2.214
     - 2.208
     - -0.005
     - 2.463
     - 2.457
     - -0.006
   * - Slice
     - 9.878
     - 10.398
     - +0.520
     - 10.905
     - 11.470
     - +0.565
   * - Cluster's own logic, clock
     - 2.690
     - 2.714
     - +0.024
     - 2.918
     - 2.944
     - +0.026
   * - Cluster's own logic, sequential
     - 6.272
     - 6.333
     - +0.061
     - 6.768
     - 6.833
     - +0.064
   * - Cluster's own logic, combinational
     - 2.460
     - 2.489
     - +0.029
     - 2.675
     - 2.705
     - +0.030
   * - Cluster's own logic
     - 11.421
     - 11.536
     - +0.115
     - 12.362
     - 12.482
     - +0.120
   * - Cluster
     - 91.866
     - 94.062
     - +2.196
     - 96.923
     - 99.305
     - +2.382

Registers and SRAMs count with their module; a combinational or clock
cell is split evenly over the modules whose registers, SRAMs or output
ports its fan-out cone reaches before a register. The error-location
decoder makes most of the slice's glitch power (0.282 mW at 117.5 MHz,
0.311 mW at 130 MHz), then the history controller (0.079, 0.084), the
predict-and-correct engine (0.062, 0.064) and the segment decoder (0.051,
0.056). In the cluster's own logic ``u_link_tx`` makes 0.081 mW (0.084 mW),
0.023 mW of it in its clock gates, then ``u_rx_parser`` (0.016) and
``u_rxbuf_queues`` (0.013).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Goal, with fill
     - Limit
     - Without glitches
     - With glitches
     - Verdict
   * - Slice at 117.5 MHz
     - 10.5 mW
     - 9.878
     - 10.398
     - met by 0.102
   * - Slice clock network at 117.5 MHz
     - 3.5 mW
     - 2.908
     - 2.913
     - met by 0.587
   * - Cluster's own logic at 117.5 MHz
     - 11.5 mW
     - 11.421
     - 11.536
     - missed by 0.036, ``u_link_tx``
   * - Cluster at 117.5 MHz
     - 94.5 mW
     - 91.866
     - 94.062
     - met by 0.438
   * - Slice at 130 MHz
     - 11.0 mW
     - 10.905
     - 11.470
     - missed by 0.470, ``u_errloc_decoder``
   * - Slice clock network at 130 MHz
     - 3.9 mW
     - 3.213
     - 3.219
     - met by 0.681
   * - Cluster's own logic at 130 MHz
     - 13.1 mW
     - 12.362
     - 12.482
     - met by 0.618
   * - Cluster at 130 MHz
     - 98.5 mW
     - 96.923
     - 99.305
     - missed by 0.805, the four slices' ``u_errloc_decoder``

The three goals that glitch power breaks stand open in ``signoff/pending``
with these figures; no goal is changed, and recovery is a later change. No
upper bound without pulse rejection could be made (below), so for the goals
that are met it is not known whether their margin covers the spread.

Not run, and weaknesses
-----------------------

- The upper bound of glitch power without pulse rejection was not
  measured. The simulator reads ``PATHPULSE`` and ``PATHPULSEPERCENT`` from
  the delay file without effect, and an annotated path replaces a model's
  own pulse limit, so no run can keep the shorter pulses. Whether the
  spread between the two figures exceeds a goal's margin is therefore not
  known for any goal.
- The same-cycle clear was not met with delays at 117.5 MHz (above).
- Only seed 1 of each run was simulated, and the rx phase follows the
  simulator's random draw (5,848 ps against 13,529 ps in sign-off's run).
- The typical-corner workload runs of the glitch power are judged for
  power alone; their violations were not classed.
- The 184 wires that end at the cluster's own output ports are not
  annotated, because the simulator applies such wires only with an option
  that these runs do not give, so each output reaches its port 1 to 16 ps
  early. The SRAMs' ``A_BIST_CLK`` paths keep the model's 1.0 ns, since the
  delay file has none and the bench never clocks them. The simulator marks
  10 negative limits of the cluster infeasible (2 in the slice alone); that
  they are the SRAMs' shared ``A_CLK`` limits was inferred, not confirmed.
- With the timer's reset arcs enabled, a probe session of the sample times
  found the assertion path from ``rst_n`` to ``status[3]`` at 7.3 ns at
  slow. Sign-off does not time reset assertion to the outputs, and the
  listed checks of outputs at 0 in reset cover its effect on the bench.
- Activity is written per net, so a pulse that a wire's delay would filter
  at one load but not at another counts at every load.
