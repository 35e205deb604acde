Design review
=============

The plan of the cluster was reviewed before any design work by working
concrete cases through it. The table below holds every fault that was shown
with a failing case. Findings 1 to 11 are those of the design review of the
plan (Design review of the LID cluster plan), restated in the project's terms.
Findings 12 to 17 were found later by reading the plan against its own rules.
Findings 25 to 29 are those of the review of the release 1.1 plan.
Findings 30 to 34 are those of the review of the release 1.2 plan.
Findings 35 to 39 are those of the review of the release 1.3 plan.
Findings 40 to 44 are those of the review of the release 1.4 plan, which
read the released 1.3 project and the kit's density and fill decks but not
the 1.3 layout, so its density figures were estimates.
Findings 45 to 49 are those of the review of the release 1.5 plan, a
130 MHz grade of ``clk_core``, which read the lock, the released 1.4
project, its bench, case generator, constraints and sign-off
configurations. An earlier plan for release 1.5, a smaller outline at both
levels, was withdrawn after its review showed that it broke the required
52% starting utilization; nothing of it was built, so its findings are not
listed.
Findings 57 to 61 are those of the review of the plan for a
timing-annotated simulation of release 1.5's routed netlists with the power
of glitches, which read the lock, the locked testbench and receiver model,
the constraints of both grades, the reset synchronizer, crossing and clock
mux RTL, the power and flat timing scripts, the simulator's options and the
kit's cell and SRAM models. They are at the end of the second table.
Each fix is given as the specification or the physical plan now states it.
The last two columns name the testbench run (by its plusargs, as in
Verification, Runs), the check or the sign-off run that covers the finding,
and what it gave. The cluster sign-off run is the whole sign-off run of the
routed cluster, which runs every line of the testbench on the RTL and on the
synthesized and routed netlists. The physical plan names the other runs.
When a later change alters the architecture, it gets the same review before
it lands, and its findings are added here.

Severity is serious where the fault breaks the function or a sign-off figure
in normal operation, moderate where it does so after an error, a
configuration change or at a corner of the plan's figures, and minor where it
only removes margin.

.. list-table::
   :header-rows: 1
   :widths: 4 24 9 25 19 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A two-word packet moves the committed write pointer from 0 to 2, Gray
       000 to 011, so two bits change on one ``rx_clk`` edge. A ``clk_core``
       edge between them captures 010 (word 3), ``link_tx`` reads an
       unwritten word as a header, and the queue then looks 511 words full.
     - Serious
     - The pointer that crosses to ``clk_core`` steps one word per ``rx_clk``
       cycle up to the committed pointer, so only one bit changes at a time
       (specification, Receive path).
     - ``config``, ``overflow`` and ``small_packets`` in ``+test=cases`` (runs of
       minimum-length packets), with assertions in the receive queues that
       the pointer crossing to ``clk_core`` steps by at most one word and
       never passes the committed one
     - Passed in the cluster sign-off run. The assertions act in every RTL
       run of the bench, not on the netlists. The crossing check finds all 72
       pointer bits on listed synchronizers, but it checks structure only.
   * - 2
     - A full-width row at 1.9:1 is 539 bits, 17 words and a header. With one
       packet per row the four stripes need 72 words per 128-cycle row time,
       against 68.1 words that the link delivers, 5.7% short.
     - Serious
     - A row packet carries up to 64 whole rows packed without padding, in at
       most 127 payload words. The 1.9:1 figure counts every bit on the link,
       framing included (specification, Stream format).
     - ``+test=workload``, 200 lines of full-width rows coded at 1.8985:1 with
       framing, which hold the link at 99%
     - 32.0 pixels per cycle against the goal of 31.9, on the RTL and on the
       synthesized and routed netlists (cluster sign-off run).
   * - 3
     - At a width of one run, row r - 1 is finished only at the end of the
       previous run window. An SRAM read takes 6.7 ns, so neither a read slot
       nor the word being written can give row r its context or a copy up at
       d = 1 in the first cycle of its window.
     - Serious
     - The engine forwards the word it has just finished to the context and
       to copy up at d = 1. The write buffer covers d = 2 and a width of two
       runs (specification, History).
     - ``modes``, ``narrow_1``, ``narrow_2`` and ``odd_spacing`` in ``+test=cases`` and
       ``+test=corners +seed=1``, at widths 1 and 2 with predict runs and
       copy up at d = 1 and 2
     - Passed in the cluster sign-off run, on the RTL and both netlists.
   * - 4
     - ``rx_rst_n`` falling 0.2 ns before a commit edge can capture a
       half-changed pointer, which then survives the reset. The lane-enable
       handshake was reset on the ``rx_clk`` side only, so ``rx_ctrl`` saw a
       false request, and lanes disabled by a packet stayed off after the
       receiver restarted.
     - Serious
     - The reset request is applied at an ``rx_clk`` edge and never meets a
       commit. ``rx_rst_n`` resets both sides of the lane-enable and clear
       handshakes and returns the lane enables to all on (specification,
       Resets).
     - ``+test=sweep +seed=1`` (``rx_rst_n`` at 36 points across a commit and
       24 across a lane-off configuration, then a lane lockout),
       ``+test=resets +seed=1`` and ``+seed=2``, ``+test=case_resets
       +seed=1``
     - Passed in the cluster sign-off run. Covered only partly, because the
       bench accepts a packet near the fall as kept or dropped, where the
       specification leaves the window open (interface description, Open
       points).
   * - 5
     - Every flop is in a scan chain, so a 0 shifted into the last stage of a
       reset synchronizer clears its whole domain, chains included, in the
       middle of a shift.
     - Serious
     - While ``test_mode`` is 1, every reset synchronizer is bypassed and
       each domain takes its reset straight from ``rst_n`` (specification,
       Modes).
     - The scan shift check through every chain with alternating and random
       patterns, and ``+test=test_mode +seed=1`` with ``test_mode`` at 1
     - Passed. The scan shift check shifts alternating and random patterns
       through all 12 chains of the routed cluster netlist (850 flops in each
       slice chain, 423, 423, 423 and 421 in the cluster's own) with no
       mismatch, and fails when the bypass of a reset synchronizer is cut.
       ``+test=test_mode`` passed in the cluster sign-off run.
   * - 6
     - Rows 0 to 99 are two runs wide and row 100 is 16 runs wide. Run 5 of
       row 100 predicts from words 4 and 5 of row 99, which hold power-up
       contents.
     - Moderate
     - Each history slot keeps the width of the row written into it, and a
       word at or beyond that width reads as 0, in the RTL and in the model
       (specification, History).
     - ``config``, ``overflow`` and ``small_packets`` in ``+test=cases`` and
       ``+test=corners +seed=1``, which widen and narrow the row in
       mid-stripe
     - Passed in the cluster sign-off run.
   * - 7
     - The plan called the predictor the majority of left, up and upper left,
       while its formula was ``up != upleft ? up : left``. The two differ in
       four of the eight neighbourhoods (left 0, up 1, upper left 0 gives 0
       against 1).
     - Moderate
     - The predictor is the median edge detector of LOCO-I, given with its
       truth table (specification, Prediction).
     - ``modes``, ``narrow_1``, ``narrow_2`` and ``odd_spacing`` in ``+test=cases``, every run
       mode and all eight neighbourhoods
     - Passed in the cluster sign-off run.
   * - 8
     - The slice flags were sticky inside the slice, which has no clear
       input, and the first ``line_sync`` after ``rst_n`` set an underrun in
       every slice.
     - Moderate
     - Slices send single-cycle events, and ``status_regs`` keeps the sticky
       flags, which a cluster configuration packet clears. A slice is out of
       step after reset and raises no event for its blank lines
       (specification, Status events and Status flags).
     - ``+test=status``, which sets, clears and sets again each flag
     - Passed in the cluster sign-off run, with receive path errors in
       ``status`` 41.6 to 49.7 ns after their capture edge against 41.5 to
       58.6 ns. ``+test=same_cycle_clear`` sweeps a slice underrun over 17
       cycles around the clear's arrival, and the flag stays set where the
       two meet in one cycle.
   * - 9
     - The sheet gives the receiver's launch as 0.8 to 2.5 ns without
       corners. With a 2.5 ns view at slow alone, hold at slow looks 1.4 ns
       safe, while a 0.8 ns launch against a 1.14 ns ``rx_clk`` tree at slow
       misses by 0.29 ns.
     - Moderate
     - The capture flops of ``rx_frontend`` sit on a shallow ``rx_clk``
       branch whose latency stays under about 0.6 ns at every corner, and
       flat timing also checks hold at slow for a 0.8 ns launch (physical
       plan, Clocks).
     - Flat timing of both levels, which also checks hold at slow for a 0.8
       ns launch, and the capture branch latency
     - Passed. The capture branch gives 0.527 ns at slow and 0.227 ns at
       fast (cluster flow, final timing report). Flat timing on the routed
       layout of both levels holds the receiver outputs by +2.083 ns at slow,
       +0.591 ns at fast and +0.468 ns at slow with a 0.8 ns launch.
   * - 10
     - At 1,010 um with the platform's 17.5 um core margin, 52% utilization
       leaves 8.3 um² per logic cell after the planned scan flops, below the
       kit's usual cell mix.
     - Moderate
     - The core margin is a few microns, the first synthesis sets the
       outline, and growth goes into the width (physical plan, Slice).
     - The slice floorplan check of utilization, margins, SRAM orientation
       and pins at placement
     - Passed, at 54.0% utilization of a 940.8 x 994.1 um core (slice
       floorplan check), and 54.9% after routing (slice sign-off run).
   * - 11
     - Strict alternation on a receive SRAM's read port gives each queue 4
       words per 8 cycles, exactly what width-one raw rows need, so any stall
       starves the slice.
     - Minor
     - A queue that is empty, or whose slice is not ready, gives its turn to
       its partner. The cluster uses ``link_ready`` directly as the hold
       select of its link registers, so the link has no round trip to cover
       (specification, Receive path).
     - ``+test=corners +seed=1``, with a stretch of width-one raw rows on one
       stripe, and ``narrow_1`` in ``+test=cases``
     - Passed in the cluster sign-off run.
   * - 12
     - A row packet lost to an overflow or a frame error leaves the slice
       decoding the next packet's rows in place of the lost ones. Its stripe
       then runs rows behind the other three until a full reset.
     - Serious
     - Each row packet carries the row number of its first row and a restart
       flag. A slice that gets a row number other than the next one expected
       goes out of step, blanks its lines and raises a sequence error, and a
       restart packet brings it back in step at the line it names
       (specification, Header and In step and out of step).
     - ``decode_errors``, ``malformed`` and ``sequence`` in ``+test=cases``, ``overflow``
       in ``+test=cases``, and ``+test=edges +seed=1`` with a restart for the
       very next line after a sequence error
     - Passed in the cluster sign-off run.
   * - 13
     - After an underrun the rest of the row is blanked and never written
       whole to the history. The next row predicts from it, so it can only be
       decoded late, after the missing runs, or on time from a wrong row
       above.
     - Moderate
     - An underrun takes the slice out of step. It blanks every line until a
       restart packet, whose rows are never decoded from a history written
       before it (specification, In step and out of step).
     - ``sequence`` in ``+test=cases``, and ``+test=resets``, whose restarts
       after each reset are compared exactly
     - Passed in the cluster sign-off run.
   * - 14
     - Run windows start at ``line_sync``. When lines are not a multiple of 8
       cycles apart, the last history write of a row falls in a cycle that
       the next row's fixed slots give to a read, and one of the two accesses
       is lost.
     - Serious
     - The write waits in a one-word buffer that every read sees first, and
       goes to the SRAM in the next free write slot, which may lie in the
       next row's windows (specification, History).
     - ``odd_spacing`` in ``+test=cases``, with lines that are not a multiple
       of 8 cycles apart
     - Passed in the cluster sign-off run.
   * - 15
     - Stripe configuration was applied at the next row start. A disabled
       slice starts no row, so the packet that enables it again is never
       applied, and the stripe stays off until ``rst_n``.
     - Moderate
     - A disabled slice keeps reading its link, discards row packets by their
       length and applies configuration at once. The enable resets to 1, and
       an enabled slice stays out of step until a restart packet
       (specification, Configuration).
     - ``config`` in ``+test=cases``, and ``+test=edges +seed=1`` with the
       enable returning through ``rst_n`` and disabled slices fed restart
       packets
     - Passed in the cluster sign-off run.
   * - 16
     - A packet of 128 payload words takes 129 queue words with its header,
       so two such packets need 258 of a stripe's 256 words. The second
       overflows and is dropped, although the plan sized the queue for two.
     - Serious
     - The payload limit is 127 words, so two packets of the greatest size
       with their headers fill the 256-word queue exactly (specification,
       Header).
     - ``overflow`` in ``+test=cases``, and ``+test=edges +seed=1`` with each
       queue filled to its last word, with even and odd pointers
     - Passed in the cluster sign-off run. A packet that leaves no word free
       is taken, and one a word longer is dropped.
   * - 17
     - The IR-drop check fed the TopMetal2 straps at both ends. At the east
       edge only the next cluster's loaded grid continues, not a supply, and
       a strap fed at one end drops four times as much as one fed at both.
     - Serious
     - The IR check feeds VDD and VSS only at the west ends of the TopMetal2
       straps, which are sized for the cluster's 2.0% from there (physical
       plan, Power grid).
     - Static IR drop of the cluster sign-off run, with the west ends as the
       only sources
     - VDD 0.347%, VSS 0.331% and ``VDDA`` 0.075% against 2.0% (cluster
       sign-off run of the release). With the slice's 0.050%, VDD reaches
       0.397% of the 3.0% (summed IR check).

Review of the signed-off layouts
--------------------------------

Once both levels had passed sign-off, the layouts, records and scripts were
read again against the requirements. The findings below are numbered on
from the table above. None changed the architecture, and the RTL stayed as
it was frozen but for the removal of one unused wrapper.

.. list-table::
   :header-rows: 1
   :widths: 4 24 9 25 19 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 18
     - The interface description left nine meetings open, such as a packet
       that ends within a few ``rx_clk`` edges of ``rx_rst_n`` falling, and
       the testbench accepted either outcome there.
     - Moderate
     - Each is settled in the specification with its figure: the E1, E2,
       E3 rule of the reset window, clears at that fall, the latencies of
       events and clears, the cycle of the restart event, long ``line_sync``
       pulses, the overflow check's pointer lag, the receive SRAM's port
       margins, and ``test_mode`` changing only in reset.
     - ``+test=sweep``, ``+test=status``, ``+test=slice_pins`` and
       ``+test=test_mode``
     - Passed in the release run. Two statements were wrong against the RTL
       (the E2 case and an early line while a restart waits) and were
       corrected in the specification.
   * - 19
     - A slice event and a status clear were never placed in one cycle, so
       the rule that the flag stays set was checked only for a receive error.
     - Minor
     - None in the design. Both latencies are fixed for a clock phase, so a
       sweep of the event's cycle meets the clear.
     - ``+test=same_cycle_clear``
     - Passed in the release run, with the offset that met the clear named
       in the run's log.
   * - 20
     - The slice's register comparison with the RTL exempted every register
       of two units, on the reason that synthesis used unreachable states.
     - Minor
     - The cause was the naming of unpacked array bits, which paired the
       history slot flags with the wrong RTL registers. Synthesis now names
       them as sign-off reads the RTL, and no register is exempted.
     - ``rtl`` of the slice sign-off run
     - All 1,700 registers proved in the release run.
   * - 21
     - The throughput figure came from a workload coded at 1.918:1, better
       than the requirement's 1.9:1.
     - Moderate
     - The workload is coded at 1.8985:1 with every bit of framing counted.
     - ``+test=workload``
     - 32.0 pixels a cycle against 31.9 in the release run.
   * - 22
     - A clock gate wrapper stood in both file lists and the synthesis
       script, with no instance.
     - Minor
     - The wrapper and its handling are removed.
     - Both netlists, unchanged
     - Same cells at both levels.
   * - 23
     - CI installed pytest but not NumPy, which the model imports, and never
       checked the cluster's floorplan rules.
     - Moderate
     - CI installs every package it uses, and places the cluster on a slice
       stand-in written from the slice's frozen outline and budgets, where
       the cluster's floorplan check runs.
     - CI from a fresh clone with an empty home folder
     - Passed, with the check seen to fail on a planted slice turned R0.
   * - 24
     - Antennas across a slice's edge and metal density were never measured.
     - Moderate
     - The kit's antenna deck runs in its stricter reading on the cluster
       GDS, and density is measured in the kit's windows on both GDS.
     - Strict antenna run and density measurement of the release run
     - No antenna marker. Density lies below the kit's minimum on Metal1 to
       TopMetal1, which the chip's fill must cover (integration notes).
   * - 25
     - Release 1.1. The cluster's sign-off derates the slice instance by 5%
       and the chip adds its own derate, so a slice view whose
       clock-to-output already held 5% would be timed at 1.05 x 1.05, and
       hold at slow would lose about 0.1 ns of its pessimism.
     - Moderate
     - The views carry no on-chip variation and come from each corner's
       sign-off extraction. The chip applies the variation, as the
       integration notes say.
     - View check of the hand-off against flat timing on the sign-off
       extraction
     - Within 1% plus 20 ps at slow and fast; the views of 1.0, written from
       the nominal extraction, fail it (6.0% at slow).
   * - 26
     - Release 1.1. The project's scan-enable check passed only if every test
       enable on the ``scan_en`` tree was a scan flop's, and the chain check
       stopped on a scan flop in no chain, so a gate's test enable on
       ``scan_en`` and a tied spare flop both failed.
     - Moderate
     - Both checks know the gates' test enables and the spare flops by name,
       with the reason.
     - Scan shift check, floorplan check
     - Pass on the routed layouts. A gate whose test enable is tied low fails
       both, and a flop cut out of its chain fails the trace.
   * - 27
     - Release 1.1. The locked limits hold no power goal, so a slice at
       12.5 mW still gave SIGNOFF PASS and no open item could carry the miss.
     - Moderate
     - The project's own sign-off configurations carry the release's power
       targets as goals: slice ``power_mw`` at most 11.5, cluster
       ``power_mw`` at most 100 and its own logic at most 13.1.
     - Slice and cluster sign-off runs
     - Goals judged at both levels.
   * - 28
     - Release 1.1. Clock gates written into the RTL would move the mutant
       draw away from the locked testbench, and new survivors could be
       answered only by an extra bench, which does not count at a release.
     - Moderate
     - Synthesis infers the gates from the RTL's enables, and the RTL stays
       as released. The kit's gate is off the synthesis list of cells not to
       use.
     - Mutant check with the draw of 1.0
     - The same four slice survivors as 1.0, none from a gate.
   * - 29
     - Release 1.1. The two power targets did not add up: with each slice at
       11.5 mW the cluster comes to 46.0 + 36.0 + 4.9 + 14.8 = 101.7 mW
       against 100 mW, because only the slice was to be gated.
     - Moderate
     - The cluster's own logic is gated too, with a budget of 13.1 mW.
     - Cluster sign-off run
     - Power figures of both levels and of the cluster's own logic.
   * - 30
     - Release 1.2. Nothing tied the rebuilt base to the released masks. The
       frozen check compares the ECO only with its own start, which ``make``
       rebuilds, so a base one site off or routed by another router version
       would pass it and give a wrong mask list.
     - Serious
     - ``eco/`` keeps digests of the 1.1 release run's layout (every layer
       of both GDS and the cluster's placement). ``make`` compares the
       rebuilt base with them before the ECO and stops on a difference, and
       the mask list is taken against the digests of the released GDS.
     - Base check of the ECO run, and the ECO sign-off's planted fault
     - The rebuilt base equals the digests on every layer of both GDS and in
       the placement of all 54,201 cells; the base with one cell moved by a
       site stops with ``placement differs``.
   * - 31
     - Release 1.2. The frozen table as first written could not pass. Metal1
       carries the rails and every new pin connection, and Metal4, Via4 and
       Metal5 carry the stacks over the receive SRAMs, so freezing the grid's
       layers fails on the first new wire, and a filler step removes and
       adds cells.
     - Moderate
     - TopMetal1, TopVia1, TopMetal2 and TopVia2 are frozen by layer, the
       lower grid is kept through the base layers and the grid check, and no
       filler step runs.
     - Frozen check and the goals on cells added, removed and moved
     - Frozen items all unchanged, with ``spare_3_flop_1`` the one new
       clock sink; 0 cells added, removed and moved.
   * - 32
     - Release 1.2. Taps chosen by distance alone break fanout, function or
       hold. A leaf with 8 sinks fails the fanout limit with a ninth, a gated
       leaf loads the new register only while its gate is open, and a leaf
       0.15 ns later than that of ``middle`` fails hold at fast against the
       base's +0.067 ns.
     - Moderate
     - An ungated leaf with fewer than 8 sinks whose arrival is near that of
       ``middle``, chosen after a hold check at fast, with the spare buffers
       as delay. Reset and scan enable come from drivers with fewer than 8
       loads.
     - Electrical and timing items of the ECO's sign-off run, and the new
       path report at slow and fast
     - Worst fanout 8 of 8 and no slew or capacitance miss. New paths hold
       +0.156 ns at fast and +0.511 ns at slow, setup +5.29 ns at slow.
   * - 33
     - Release 1.2. The project's own checks would read the base or fail on
       the ECO. The scan trace compares chain lengths with the base's stitch
       report (423 flops against 424 traced), and flat timing, the IR sum,
       idle power, the strict antenna run and density read the base's run
       and GDS.
     - Moderate
     - The ECO writes its own stitch report, and ``make signoff`` runs every
       own check on the ECO's netlist, chains, sign-off run and GDS.
     - Own checks of the release run
     - All pass on the ECO, among them the scan shift through chain 8 of
       424 flops and flat timing at +0.434 ns setup and +0.067 ns hold.
   * - 34
     - Release 1.2. The rule at reset release was not the RTL's. A pulse
       already high at the fourth edge after ``rst_n`` rises starts a line in
       the RTL, since ``previous`` resets to 0, while "was low at the edge
       before" starts none there, so a host that follows the written rule
       counts lines one apart from the cluster.
     - Moderate
     - ``line_sync`` counts as low before the first edge at which it is
       taken, so such a pulse, or one held through reset, starts one line
       there, in both modes (specification, Line timing and Resets).
     - Patched testbench, runs ``+test=edges`` and ``+test=test_mode``
     - Both runs pass on the patched RTL, and fail on the RTL of 1.1.
   * - 35
     - Release 1.3. Folding the rule breaks the build that still runs
       through the ECO. With the rule in ``rtl/`` and ``tb/`` the ECO's
       patches no longer apply, so ``make``, nine steps of ``make signoff``
       and two CI steps stop, and the own checks keep reading the ECO's run.
     - Serious
     - One landing takes the rule into the RTL and the bench and the ECO's
       patches, stages, configuration and CI steps out of the build, and
       points the hand-off and every own check at the cluster's own layout
       and run. The base check and mask comparison stay as make targets
       outside ``make`` and ``make signoff`` (``eco/base.mk``).
     - CI and ``make signoff`` on the release commit
     - ``make signoff`` ran every step on the cluster's own layout and
       sign-off run of the release commit and passed; CI passed on it.
   * - 36
     - Release 1.3. The power targets rested on a saving that the gate group
       report does not show: its 32- and 44-bit rows cost 0.14 mW net, not
       0.64 mW, so ungating them could not bring the slice to 10.2 mW.
     - Moderate
     - Slice target 10.5 mW from 0.33 mW of clock network, cluster 11.5
       and 94.5 mW; each enable judged by itself, with its multiplexer
       counted from a trial without gates; the 0.64 mW corrected.
     - Power goals of both configurations, and the gate group report
     - Slice 9.53 mW, cluster's own logic 11.11 mW, cluster 90.16 mW; ten
       enables that lost 0.47 mW with the multiplexer counted went back to
       their multiplexers, and every remaining enable saves.
   * - 37
     - Release 1.3. The ``B_DOUT`` target had less room than the clock tree
       could take: with ``B_CLK`` on a branch of its own the derate costs
       about 0.23 ns of the 0.96 ns left, so a +0.7 ns floor fails before
       the wire.
     - Moderate
     - ``B_CLK`` gets a stated early offset of at least 0.25 ns against the
       mean of its registers, derived in the physical plan, the registers
       stand in a strip 10 to 30 um from the pins, and the floor is +0.6 ns.
     - Read data paths in the cluster's sign-off and the flow's final report
     - Read data +1.252 ns at slow, the cluster's worst path; ``B_CLK``
       0.351 and 0.369 ns ahead of its registers; no cell on ``B_DOUT``.
   * - 38
     - Release 1.3. The cluster insertion target had no margin: 2.30 ns
       with a 1.30 ns slice needs a trunk faster than any built.
     - Moderate
     - 2.45 ns, judged first by trials at the clock tree stage with the new
       slice views.
     - Cluster sign-off's clock arrival, trials in the run record
     - 2.412 ns at slow with the slice at 1.074 ns; 18 to 19 stages
       against 27 to 30.
   * - 39
     - Release 1.3. The layout flow still timed the receive side on
       ``clk_core`` through the test arm, so the receive side's repair
       would spend cells on paths that sign-off does not time.
     - Moderate
     - From the clock tree on, the flow repairs setup and hold with the
       functional constraints, the test arm cut, and then hold apart with
       both test inputs free; synthesis cuts the test arm too.
     - Flow's and sign-off's receive-side paths in the clock gating record
     - Worst ``rx_clk`` setup +8.644 ns in the flow and +8.540 ns in
       sign-off on the same path, hold +0.092 and +0.064 ns; the capture
       branch's latency 0.553 ns at slow.
   * - 40
     - Release 1.4. Front-end fill is mask data that a later change would
       make again: with the fill remade in a metal-only change, the Activ
       and GatPoly fill would differ and the mask comparison fail on base
       layers.
     - Moderate
     - Activ and GatPoly fill are made once and counted among the base
       layers of 1.4's digests; a later change remakes only the metal fill
       of the layers whose drawn shapes it touches.
     - Base check against 1.4's digests, and its planted fault
     - The digests of 1.4 hold the Activ and GatPoly fill among 22 base layers; the base check passes on the release build and fails on a copy with one Activ fill shape moved by one site. On a trial fill the mask comparison failed on metal fill changed on a layer whose drawn shapes did not change.
   * - 41
     - Release 1.4. The two levels' fills meet at the slice outline, where
       neither level's run looks: slice fill at the outline stands 0.21 um
       from a channel wire and merges with channel fill into shapes over
       5 um.
     - Serious
     - Each level keeps its fill 0.42 um (3 um on the top metals) inside
       its outline, the cluster's the same outside each slice and inside
       its edges, and the seams check runs the kit's fill and metal rules
       flat along every slice outline and the cluster's edges.
     - Seams check and its planted fault
     - No marker in the 10 decks on 36 strips, with both levels' fill in every strip; the copy with a slice Metal2 fill shape moved onto the slice's outline fails with M2Fil.a2 at that place.
   * - 42
     - Release 1.4. Activ's global minimum may not be reachable by fill on
       1.3's placement, since Activ fill may stand only outside the cells.
     - Serious
     - Measure first; decap cells take the fill cells' place before
       detailed routing where fill falls short, and 1.4 becomes a
       full-layer release.
     - Density measurement, fill trial on 1.3, sign-off's density rules on
       the cluster
     - Fill alone gave 33.4% on 1.3's layout, so the rows take decap cells;
       with them the cluster reaches 40.4% and the slice 39.8%, and the cluster's sign-off passes the kit's density rules with no marker.
   * - 43
     - Release 1.4. The hand-off views would describe the layout without
       fill, while fill beside and above a sparse wire about doubles its
       fringe capacitance.
     - Moderate
     - Slow and typical views, SPEF and budget table from the fill
       extraction (fill as grounded metal), fast corner's from sign-off's
       extraction; each view compared with flat timing on its own
       extraction.
     - Hand-off views check in ``make all``
     - The slow views within 0.009 ns (cluster) and 0.006 ns (slice) of flat timing on the fill extraction, the fast views within 0.016 and 0.009 ns of flat timing on sign-off's.
   * - 44
     - Release 1.4. A keep-out on a clock wire's own and next layers does
       not keep fill off it, since the extraction takes the nearest metal
       above or below whatever its layer.
     - Moderate
     - A column free of fill through every layer over each clock wire (5
       and 3 um on the tree, 1.5 and 1 um on the leaf nets), derived from
       trials on the fill extraction; arrival, port skew and hold judged
       on it.
     - Fill timing run
     - Mean arrival +1.8 ps at the slice's port registers (+2.5 ps over all its sinks) and +1.7 ps at the cluster's; slice port skew 0.038 ns; hold at fast +0.103 ns flat with fill, +0.051 ns without.
   * - 45
     - Release 1.5. The grade could not meet the locked throughput goal:
       the workload test always played the locked ``workload`` case, coded
       at 1.8985:1, which carries at most 2e9 x 1.8985 / 130e6 = 29.2
       pixels a cycle at 130 MHz against the goal of 31.9.
     - Serious
     - The workload run takes its case by name (``workload`` by default),
       and the grade runs ``workload_130``, coded at 2.1011:1 with a line
       every 128 cycles; the bench was changed before any speed work.
     - ``+test=workload +case=workload_130`` in the grade's whole sign-off
       runs, with the locked goal
     - 32.0 pixels a cycle at 7.6923 ns; the goal of at least 31.9 met in
       the ``cluster_130`` run. The 1.9:1 workload at 130 MHz, lines 141
       cycles apart, gives 29.05.
   * - 46
     - Release 1.5. Every locked case fails at the grade's period: the
       generator scheduled each stream against 8.5106 ns deadlines while
       ``rx_clk`` stays at 16 ns, so the last line of ``narrow_1`` came
       2,215 ns (138 words) early.
     - Serious
     - The generator takes the core period, writes a grade copy of every
       case under its own name, and writes the 117.5 MHz cases byte for
       byte as locked; the bench derives its figures on the receive side
       from its period.
     - The grade's bench runs in both grade configurations; the case check
       and the lock check in CI
     - The bench of 1.4 failed 8 of its 12 runs at 7.6923 ns (the workload
       at 2.08 pixels a cycle, 2,420 case lines wrong); now all 12 pass at
       both periods, and the 117.5 MHz runs print the same logs as before.
       The generator writes the 12 locked cases unchanged.
   * - 47
     - Release 1.5. The grade's cluster configuration would have judged the
       117.5 MHz slice and period: the shared cluster settings held the
       functional mode, whose constraints set ``core_period`` outright, and
       the 117.5 MHz slice run.
     - Serious
     - The mode constraints set the period only where it is unset; each
       configuration holds its modes, goals and slice run, and the shared
       settings file the rest.
     - The grade's whole cluster run
     - The ``cluster_130`` run reports a period of 7.6923 ns and counts each
       slice at the 10.55 mW of the ``slice_130`` run (9.55 mW at
       117.5 MHz).
   * - 48
     - Release 1.5. One layout could not hold the cluster's own logic power
       at 117.5 MHz: with the fill it kept 0.049 mW of its 11.5 mW, and 3%
       of larger cells takes it to 11.79 mW.
     - Moderate
     - The cluster's own logic keeps 1.4's synthesis and placement unless
       its own paths at 130 MHz need a change, and its power at 117.5 MHz
       is recorded after each stage of the grade's layout.
     - Timing of 1.4's layout at 130 MHz by cause; the 117.5 MHz goals in
       the grade's release run
     - On 1.4's layout the cluster's own paths keep +0.433 ns at 130 MHz
       (+0.429 ns with fill), so they need no change. The release run of
       the grade has not been made.
   * - 49
     - Release 1.5. The crossing bound of 8.0 ns between ``clk_core`` and
       ``rx_clk`` was justified as below one ``clk_core`` period, which
       7.6923 ns is not, and a Gray read pointer can step in consecutive
       cycles.
     - Moderate
     - 7.0 ns, the grade's period less the synchronizer's setup and the
       setup uncertainty, for both grades and both directions (physical
       plan, Release 1.5, Crossing bound).
     - The sign-off runs of both grades (crossings, constrained, slack)
     - Both grades are timed against 7.0 ns; on 1.4's layout every bounded
       crossing keeps at least +5.7 ns in the functional mode and +3.9 ns
       in shift mode at slow. The grade's layout takes 7.0 ns in every stage
       of both levels (first layout at the 130 MHz grade).
   * - 50
     - Release 1.5, closure. The cluster's own logic power at 117.5 MHz
       with the fill had no margin (11.451 of 11.5 mW in 1.4) and no
       named lever, and the plans disagreed on whether the cluster is built
       again, while the clock tree stage's repair changes the cluster at
       the grade.
     - Serious
     - The cluster gets a new layout; each trial is judged at its clock
       tree stage as its figure plus 1.4's 0.30 mW fill increment and
       measured with the fill after routing; the levers that cost no
       density are the tree's cells, downsizing on slack and gates on the
       receive side.
     - The 117.5 MHz fill power run of each layout (``make fill-power``)
       and the release run
     - The first grade layout missed (11.550 mW with the fill). The
       router's power recovery saved nothing; repairing the dose ports'
       hold to a 0.05 ns margin gave 11.116 mW in sign-off and 11.423 mW
       with the fill (run record Closure of the 130 MHz grade).
   * - 51
     - Release 1.5, closure. The slice's arrival goal of 1.30 ns did not
       protect the cluster's 2.45 ns (2.412 ns in 1.4), since the cluster
       balances its registers to the slices' clock pins and a rebuilt slice
       tree scatters by about 0.1 ns.
     - Moderate
     - The slice's mean port-register arrival is held near 1.11 ns at its
       clock tree stage, no early ``A_CLK`` on the port registers' trunk,
       and a cluster tree with the new slice views before routing.
     - ``clock_arrival`` goals of both cluster configurations
     - Slice 1.069 ns, cluster 2.431 ns at slow in the release layout's
       sign-off runs; no early ``A_CLK`` was needed.
   * - 52
     - Release 1.5, closure. Splitting the decoder's ``group`` to
       ``remainder`` chain with registers would add about 160 flops a
       slice, some 0.9 mW at 130 MHz, where the slice keeps 0.39 mW of its
       11.0 mW with the fill.
     - Moderate
     - A restructuring without new registers first; a split states its
       count and power before it is made; the spare cycle for a count of
       four and the issue-cycle path are checked.
     - The grade's power goals, the decoder's bench runs at both periods,
       and an equivalence proof of the old and new decoder
     - No register added: the run end is selected without a priority
       chain, in both the step and the issue-cycle search, and the module
       is proved equal to the old one. Slice 10.917 mW at 130 MHz with the
       fill on the first grade layout, 10.905 mW on the release layout.
   * - 53
     - Release 1.5, closure. The decision rules were given in
       fill-extraction figures but taken at placement and global route,
       so an RTL change could have followed a routed, filled slice.
     - Moderate
     - Offsets from each stage to the fill extraction measured per group
       on 1.4's layout, and every decision taken at the first grade
       placement and global route.
     - ``make stage-groups`` on 1.4's databases and on the grade's layout
     - Offsets tree to fill: decoder +0.054, history reads -0.034,
       predict-and-correct +0.015 ns. The decoder read +0.587 ns and the
       engine +0.536 ns after the grade's tree, so the engine's decode was
       kept.
   * - 54
     - Release 1.5, closure. No mechanism set the layout's period, and
       changing the slice's default to 7.6923 ns would have timed
       ``slice.toml`` and the hand-off at 130 MHz without an error.
     - Serious
     - The 117.5 MHz functional constraints set their period themselves;
       synthesis and every layout stage read it from
       ``constraints/layout.sdc``; each run record names each run's period.
     - The period line of every sign-off report
     - ``slice`` and ``cluster`` report 8.5106 ns, ``slice_130`` and
       ``cluster_130`` 7.6923 ns on the grade's layout.
   * - 55
     - Release 1.5, closure. The release step could not run if the grade
       did not close, since ``--release`` admits nothing open.
     - Moderate
     - Then the release bars run on ``slice.toml`` and ``cluster.toml``
       alone, the grade's configurations record their OPEN verdicts, and
       the open list is cleaned before the release run.
     - The release record's verdict lines
     - The grade closed and the open list was empty, so ``--release`` ran
       on all four configurations (run record Release 1.5 run).
   * - 56
     - Release 1.5, closure. The early ``A_CLK`` had no figure before it:
       one ``A_CLK`` clocks the read and the SRAM's inputs, which carry
       hold delay cells and had no group in the timing by cause.
     - Moderate
     - The SRAM inputs are a group of their own in the timing by cause at
       every stage, and the ``A_DOUT`` nets were read on 1.4's placement
       before any offset was chosen.
     - ``make stage-groups`` and ``make path-groups``
     - The read buffers came from the registers' distance, not the 64 fF
       limit; with the registers at the pins the reads keep +0.463 ns
       after the tree and no offset was made. SRAM inputs +5.58 ns.
   * - 57
     - Timed simulation. The locked testbench expects some responses in
       zero time from an asynchronous edge: the lane enables 10 ps after
       ``rx_rst_n`` falls, and pixels and status at 0 at the first falling
       edge after ``rst_n`` falls, while status needs about 2 ns from its
       flop to the pins. Output delays allow arrivals after the falling
       edge, so they decide nothing.
     - Serious
     - Each port's sample time is set against its STA arrival at each
       corner and grade, and each check that times a response from an
       asynchronous edge is listed with the netlist's delay. A run whose
       only errors are such lines is a miss of the zero-delay testbench
       under delays, line by line.
     - ``make sample-times`` and the runs of ``make gate-sim``
     - Twelve checks listed with their delays; at slow 9 of 12 runs at
       117.5 MHz and all 12 at 130 MHz, and at fast 6 of 12, fail only on
       listed lines, each explained, and no other error (run record
       Timing-annotated gate simulation).
   * - 58
     - Timed simulation. Asynchronous reset events hit flops that an
       exemption by name left out (both flops of each reset synchronizer,
       flops of a domain being cleared), and notifiers can be switched only
       for a whole run.
     - Serious
     - Notifiers are quiet for the whole run; every violation is judged
       from the simulator's report and classed by event; anything outside
       the classes fails.
     - The class counts of ``make gate-sim`` and its planted fault
     - 0 violations outside the classes in 36 runs; 14 reset releases,
       20,514 checks under reset, 1,647 synchronizer captures; the planted
       flop found alone in 13,142 violations.
   * - 59
     - Timed simulation. In test mode the receive boundary flops take
       ``clk_core`` through the clock mux while the receiver model still
       launches on ``rx_clk``, a path that shift-mode timing leaves open.
     - Moderate
     - These captures are an expected class of their own, counted.
     - Run ``+test=test_mode`` at every corner
     - 549, 149 and 382 boundary captures in test mode at slow, fast
       and slow 130 MHz; the bench's word then also meets the edge before
       the one it aims at (listed).
   * - 60
     - Timed simulation. The testbench's own slice ``u_single_slice``
       stood outside the cluster's delay file, so its cells would keep zero
       delay and its SRAMs the model's 1.0 ns limits.
     - Moderate
     - The slice alone gets a delay file of its own at the same corner on
       that scope.
     - Run ``+test=slice_pins`` at every corner
     - The bench's slice annotated at every corner (9,946 cells); its
       run passes at 117.5 MHz and misses only on the first reset's listed
       lines at 130 MHz.
   * - 61
     - Timed simulation. A planted fault that raises a cell delay past the
       period cannot fire, because the cell rejects every pulse shorter
       than its delay, and the same rejection sets the glitch figure.
     - Moderate
     - The fault raises one flop's setup limit to most of the period in a
       copy of the slow delay file. The glitch figure is stated with the
       simulator's rejection, and with a run without it as an upper bound
       where the simulator accepts zero pulse limits from the delay file.
     - ``make gate-sim-fault`` and ``make glitch-power``
     - Fault found. The simulator takes no pulse limit from the delay
       file, so the upper bound was not measured; glitch power is stated
       with rejection and breaks three goals, listed as open.
