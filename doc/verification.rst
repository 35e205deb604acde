Verification
============

The cluster is verified at its own ports by one self-checking testbench,
``lid_cluster_tb``, written from the specification and the interface
description. The design stands in it once, as ``dut``, with a behavioural
model of the receiver macro in place of its stub. Beside it the bench places
one more slice, ``u_single_slice``, which it drives and observes at the
slice's own ports. The bench never looks inside ``dut``. It compares every
line of every stripe, every cycle of the dose bus, the status flags and the
single slice's status events with what the specification says they must be,
and its last line is ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/lid_cluster_tb.sv``
     - The bench: clocks, resets, the line scheduler, the output checker, the
       dose check, the single slice and its checkers, the runs
   * - ``tb/lid_tb_pkg.sv``
     - The variables through which the bench feeds the receiver model, the
       header encoders, and the row encoder and reference decoder of the
       bench's own streams
   * - ``tb/lid_rx_phy_model.sv``
     - Module ``lid_rx_phy``, the receiver model
   * - ``tb/cells/``
     - The model of the clock mux cell, for runs outside the sign-off
       command
   * - ``tb/lid_cluster_tb.f``
     - The file list of the RTL, the SRAM models, the cells and the bench

The receiver model runs ``rx_clk`` at 16 ns from a phase drawn from the seed,
and launches each output a random 0.8 to 2.5 ns after the rising edge. It
samples ``rx_reset`` and ``lane_en`` on ``clk_core``, as the receiver's sheet
says, and records the time of every change of ``lane_en``. It takes one
stream entry from the package at every edge, also while it delivers nothing,
so a stream keeps its timing through a reset. A word is delivered only while
the sampled ``rx_reset`` is low, and, when a run turns lane gating on, only
while every lane is enabled, because each word is striped over the four
lanes. For the reset window the bench can make the model keep sending through
``rx_reset``, so that words launched after the fall of ``rx_rst_n`` reach the
cluster. The model publishes the edge at which it took each entry, and
whether it delivered it. From that edge the bench knows the ``rx_clk`` edge
at which ``rx_frontend`` captures each word, the next one. Because the lanes
run straight from the cluster's pins to the receiver, the model also compares
its ``lane_p`` and ``lane_n`` inputs in every ``clk_core`` cycle with the
values that the bench drives at the pins, which change in every cycle.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* For each sampled ``line_sync`` the bench expects ``pix_row_start[k]`` in
  exactly the 36th cycle after it, for every stripe whose line has a width,
  and no row start in any other cycle (specification, Line timing).
* The 8W cycles from the row start are collected into 16 words and compared
  with the expected row, word by word. Pixels outside these cycles must be 0.
  A mismatch prints the stripe, the line, the word and both values.
* ``dose_out`` equals the ``dose_in`` of two cycles earlier in every cycle,
  resets included, with ``dose_in`` random in every cycle (specification,
  Dose bus and outputs).
* ``status`` is never unknown after reset, and the pixel outputs and
  ``status`` are 0 while ``rst_n`` is low.
* After each reset, ``rx_reset`` stays high for 18 to 23 ``clk_core`` cycles
  after the pin rises, counting the model's sampling edge, and ``lane_en`` is
  all on and stays so (specification, Resets). At every fall of
  ``rx_rst_n``, ``lane_en`` is all on 10 ps later.
* The receiver's ``lane_p`` and ``lane_n`` equal the cluster's pins in every
  cycle (interface description, Ports).
* Every receive path error that a run waits for is timed from the edge that
  captured the word raising it, and must set its flag 41.5 to 58.6 ns after
  it. Every clear of set flags must act 57.5 to 74.6 ns after the edge that
  captured its header (specification, Status flags). These are the figures
  at 117.5 MHz, and the bench derives them from its period (The 130 MHz
  grade, below).
* The single slice's outputs and events are checked as given below.
* A watchdog ends the run at 5 ms of simulated time.

Inputs are driven on the falling edge of ``clk_core`` and outputs are sampled
there, so the bench works unchanged on a netlist without delays. A flag's
cycle is taken from the time at which it changes.

Expected lines
~~~~~~~~~~~~~~

A case from the reference model gives each line of each stripe in
``expect.hex``. For its own streams the bench builds each row from random
runs, encodes it as the specification's bit order requires and decodes it
with its own reference decoder, which keeps the history of each stripe with
each slot's row number and width. Lines without rows are blank, with a row
start while the slice is enabled. Rows are queued so that their packets leave
the receiver at least 300 cycles before their lines (305 at 130 MHz), which
makes them on time (specification, Line timing).

The single slice
~~~~~~~~~~~~~~~~

``u_single_slice`` shares ``clk_core``, ``rst_n``, ``test_mode`` and
``scan_en`` with ``dut``. The bench drives its ``line_sync``, ``link_data``
and ``link_valid`` and reads its ``link_ready``, pixels, row start and
``status``. A word moves at a rising edge at which ``link_valid`` and
``link_ready`` are both high, and an offered word stays offered until then.
The bench expects the row start 32 cycles after the slice samples its
``line_sync``, the row's pixels in the 8W cycles from there, and each event
that a line raises 22 cycles after it, one cycle after the slice handles the
line (specification, Line timing and Status events).

Every cycle of the slice's ``status[3:0]`` is compared with a list of
expected events. An event high in a cycle that no open entry of its bit
covers fails, and so does an entry that no event met by its last cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Cycles the bench accepts
   * - Underrun of a missing row, sequence error of an early line
     - Exactly the cycle after the slice handles the line
   * - Second sequence error of an early line R, as the slice judges the
       waiting restart again
     - Out of step, exactly one cycle after the first. In step, from then up
       to the cycle after the last pixels of the row in progress, because
       the specification ties it to the first cycle in which no row is
       being issued
   * - Restart accepted
     - Once for each restart that the slice must accept, from the cycle in
       which its packet is queued up to the cycle after the slice handles
       line R
   * - Decode error
     - From the cycle in which the packet is queued up to 8W cycles after the
       handling of the bad row's line
   * - Sequence error of a row packet with the wrong first row, or of a
       restart behind
     - From the cycle in which the packet is queued up to the cycle after the
       handling of the line that the rows were due on

An early line while a restart waits for its line R is tried four times
(specification, In step and out of step): out of step with R itself early
and with an early line three lines before R, and, with a restart accepted
while the slice is in step, with R itself early and with an early line one
line before R. An accepted restart puts the slice out of step until line
R, also where it was in step. An early line before R must therefore raise
no event, the restart's rows must come out on R and R + 1, counted with the
early line, and the line after them must underrun. Where the early line is
R itself, the bench expects the sequence error and no row of the restart's
packet. Each trial first checks that the restart accepted event has been
seen, so that the restart does wait when the early line comes.

Runs
----

The sign-off command runs the bench once for each line below, with
``+period_ns=8.5106`` added. All twelve take about 4.6 s together in
Verilator, and each prints ``FIGURE cycles``.

.. list-table::
   :header-rows: 1
   :widths: 27 45 14 14

   * - Plusargs
     - What it checks
     - Specification
     - Review findings
   * - ``+test=workload``
     - Case ``workload``, 200 lines of full-width rows of all four stripes at
       128 cycles a line, coded at 1.8985:1 with every header and padding
       bit counted, the link at 99.0%. Prints ``FIGURE pixels_per_cycle``.
       Its activity gives the power. ``+case=NAME`` plays another workload
       case.
     - Stream format, Line timing
     - 2
   * - ``+test=cases +cases=modes,narrow_1,narrow_2,odd_spacing,``
       ``decode_errors,malformed,sequence,config,overflow,small_packets``
     - Every run mode and all eight predictor neighbourhoods, widths one and
       two at full line rate with copy up at distances 1 and 2 and raw rows,
       lines that are not a multiple of 8 cycles apart, every decode error,
       every malformed packet of the specification's table, sequence errors
       and early lines, width, depth and enable changes in mid-stripe, queue
       overflow and runs of minimum-length packets, each case with its final
       status flags
     - Runs, Prediction, History, Decode errors, Malformed packets,
       Configuration, Receive path
     - 1, 3, 6, 7, 11 to 16
   * - ``+test=status``
     - Each flag set, cleared by a cluster configuration packet and set
       again: four kinds of header error, a short packet and a stray word,
       underrun, decode and sequence errors on each stripe and on all four,
       an early line, ``line_sync`` held high for three cycles, overflow on a
       queue of each receive SRAM. Underruns and the sequence errors of early
       lines must set their flags exactly 27 cycles after the line, receive
       errors, clears and two lane changes are timed in ns. A frame error and
       a clear carried by one word leave the frame error set. Then
       ``rx_rst_n`` against a clear, given under Faults of release 1.5
     - Status flags, Line timing, Resets
     - 8
   * - ``+test=sweep +seed=1``
     - ``rx_rst_n`` across commits, stripe configuration packets and the
       lane and clear handshake, as given under Resets
     - Resets, Cluster configuration
     - 1, 4
   * - ``+test=resets +seed=1``, ``+test=resets +seed=2``
     - The bench's own four-stripe traffic with restart packets, then
       ``rx_rst_n`` alone four times, ``rst_n`` alone and both together, each
       for exactly 80 ns from a random point, each with a ``line_sync`` and a
       receiver word in the first cycle after it
     - Resets
     - 4
   * - ``+test=corners +seed=1``
     - The bench's own rows: width one at 8 cycles a line with copy up at 1
       and 2, width-one raw rows on one stripe, width two on all stripes,
       restarts one to three rows ahead while in step, and widening and
       narrowing in step. Then the cut rows and restarts of
       ``cut_restart_cluster``, given under Cut rows and restarts, and the
       late payloads of ``late_restart_cluster``
     - History, Configuration, In step and out of step
     - 3, 6, 7, 11
   * - ``+test=case_resets +seed=1``
     - Case ``reset_traffic`` with ``rx_rst_n`` alone in its first third and
       ``rst_n`` alone in its second, after which the case starts again and
       is checked whole, final status included
     - Resets
     - 4
   * - ``+test=edges +seed=1``
     - Queue space at its limit on each queue, with its pointers even and
       odd: behind a slice that waits for a distant line, one-word packets
       are counted until the overflow flag rises. The count must not depend
       on the pointers, a row packet one word longer than the space must be
       dropped, one that leaves no word free must be taken, and a word after
       it dropped. Then the slice enable returning with ``rst_n``; disabled
       slices fed restart packets (with a decode error, ahead and behind)
       and a packet without restart, with no event and no row start; a
       sequence error followed by a restart for the very next line, whose
       rows must come out; payloads that end late by one, two and five words
     - Malformed packets, Configuration, In step and out of step, Resets
     - 8, 15, 16
   * - ``+test=test_mode +seed=1``
     - ``test_mode`` at 1 from the first reset on, changed only while
       ``rst_n`` is low, and ``scan_en`` at 0. ``rst_n``, and ``rx_rst_n``
       alone, released just after a ``clk_core`` edge, with a receiver word
       present at the first edge after the release and at no other. The word
       must be taken once: it opens a packet without a flag, and an unusable
       header after it raises both the frame and the header error.
       ``rx_reset`` must fall 17 cycles after the release, and a
       ``line_sync`` at the second edge after ``rst_n`` must start a line.
       Then the single slice decodes width-one rows at 8 and at 12 cycles a
       line whose runs read only the row above and their own row (predict,
       copy left, copy up at 1), with restarts, and every line is compared
     - Modes, Resets, History
     - 5
   * - ``+test=same_cycle_clear +seed=1``
     - Seventeen trials that each set the header error, let stripe 0 output
       one row and underrun on the next line, and place that line so that the
       underrun flags are due a chosen number of cycles from the cycle in
       which a clear acts, from 8 before to 8 after. The header error shows
       the clear's cycle. Flags due before it must be cleared, flags due in
       it or after it set, and the run fails if no trial met the clear in
       the same cycle. Each trial prints its offset.
     - Status flags
     - 8
   * - ``+test=slice_pins +seed=1``
     - The single slice from its reset on: ``line_sync`` high at its pin at
       the first two rising edges after ``rst_n`` rises, where the slice is
       still in reset, must be ignored and ``link_ready`` must be low there.
       Then at width four, a line every 40 cycles: a restart and the
       underrun after its rows, ``line_sync`` held for three cycles, a row
       packet with the wrong first row, a decode error, restarts ahead and
       behind while in step, a disabled slice fed row packets, and the four
       early lines while a restart waits, given under The single slice. Then
       the early lines and configurations given under Faults of release 1.5,
       the cut rows and restarts of ``cut_restart``, and
       ``underrun_restart`` and ``late_restart``
     - Line timing, In step and out of step, Status events, Configuration,
       Resets
     - 12

Each case is played after ``rst_n`` and ``rx_rst_n`` together. The stream
starts 40 cycles after the release, and the first ``line_sync`` comes
``meta.hex`` entry 3 cycles later. At the end the bench compares ``status``
with entry 6.

Resets
~~~~~~

Each reset is held low for exactly 80 ns. Its release is placed at a random
point inside the ``rx_clk`` cycle that follows the model's launch of a probe
word, and for ``rst_n`` also in the second half of a ``clk_core`` cycle whose
falling edge raises a probe ``line_sync``. The first rising edges of both
clocks after the release therefore sample the probes. The probe word is a
cluster configuration packet that would switch every lane off, and the probe
``line_sync`` would start a line 36 cycles later. Either shows as a failure if
the cluster takes it. Moving the probes three or more edges later does fail
the bench, so the check is live.

After ``rst_n`` the line numbering, the expected lines and the reference
decoder start again, and every slice must blank its lines until a restart.
After ``rx_rst_n`` alone the bench sorts the packets by the edge at which
``rx_frontend`` captured their last word, with E1 the first rising edge of
``rx_clk`` after the fall (specification, Resets):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Packet
     - Outcome the bench accepts
   * - Last word captured at E1 or earlier, or first word after ``rx_reset``
       fell again
     - Kept: its rows must come out exactly
   * - Last word captured at E2
     - Dropped where the fall comes 1 ns or more before E1, which the bench
       takes as meeting the synchronizer's setup time. Where it comes
       closer, either kept or dropped whole
   * - Last word captured at E3 or later, or a word lost in the reset or
       never sent
     - Dropped: its stripe blanks from its first line
   * - A stripe configuration packet whose last word is not kept
     - Sent again, and the stripe compared again from its next restart

Run ``sweep`` has four parts:

* Thirty-six resets from 40 ns before to 97 ns after the last word of a short
  restart packet, half of them with the stream going on through the reset.
* Window trials with the receiver sending through the reset. The fall is
  placed so that the last word of a restart packet is captured exactly at
  E1 (kept) or at E3 (dropped), with the fall 2 to 14 ns before E1, and at
  E2 with the fall 50 ps before E1 (either). Last in the run, four trials
  capture it at E2 with the fall 2 to 14 ns before E1, which meets the
  setup time (dropped). Eight more trials hit a stripe configuration packet
  that changes the width, at E2 and E3.
* Twenty-four resets 40 to 86 ns after the edge that captured a cluster
  configuration packet, which turns two lanes off and clears a header error.
  The lanes must be all on at the fall. A clear that acted before the fall,
  which the header error flag shows, must have acted 57.5 to 74.6 ns after
  the capture edge, and the flag must stay cleared. A clear that had not
  acted is lost, and the flag must stay set for the next 100 cycles. A fall
  after 74.6 ns must find the clear acted, and one after 66.0 ns the lanes
  changed, 49.0 to 66.0 ns after the capture edge. After each reset the
  handshake must work again.
* A lane lockout that only ``rx_rst_n`` ends.

After each reset a new restart packet must come through whole.

What is compared when
~~~~~~~~~~~~~~~~~~~~~

A stripe whose row packet was dropped blanks its lines up to the first
restart packet after the reset whose rows are on time. A line that may be
either kept or blank must equal one of the two, and once a line tells which,
the lines after it must agree, up to the first line of the next packet that
may go either way.

A stripe whose stripe configuration packet was hit runs with a
configuration that the bench does not know. The bench sends that packet
again, ahead of every queued word but after the rest of a packet still being
sent. Lines from the first line not yet output up to the first line of the
next restart packet behind it are not compared. From that line on the
stripe is compared exactly. Where no restart is queued yet, the bench's
traffic sends one, and the comparison starts at its first row.

Lines that are issued while the bench's own stripe configuration packets
travel, the first few after each configuration, are not compared, and
neither are the two lines of the single slice that a stripe configuration
packet may meet on its way.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run
     - Value
   * - ``pixels_per_cycle``: pixels of matching lines of the four stripes
       per ``clk_core`` cycle, lines 8 to 199
     - ``workload``
     - 32.0 at 1.8985:1 (goal 31.9, at most 32)
   * - ``cycles``
     - ``workload``
     - 26,316
   * - Receive path error to its flag, after the capture edge
     - ``status``, ``sweep``
     - 42.9 to 48.9 ns, and 41.6 to 49.7 ns
   * - Clear after the header's capture edge
     - ``status``, ``sweep``
     - 57.5 to 65.9 ns, and 57.5 to 65.4 ns
   * - Lane enables after the header's capture edge
     - ``status``, ``sweep``
     - 53.1 to 53.7 ns, and 49.8 to 56.8 ns
   * - Trials that met the clear in the same cycle
     - ``same_cycle_clear``
     - 4 of 17
   * - Free words of a queue whose slice waits for its line, after two
       127-word packets
     - ``edges``
     - 20 of 256, on every queue, with even and odd pointers

The ``workload`` run's activity gives sign-off's power figures. Power with
the clocks running and no rows arriving comes from the idle power
measurement in ``tests/power``, which drives the routed netlists of both
levels with no packets and no ``line_sync`` (its README gives the method).

Faults of release 1.5
---------------------

Six faults of release 1.5's RTL are mended after it, five in the slice and
one in the cluster's receive control. The runs below check five of them,
and the one-row restarts of ``cut_restart`` and ``cut_restart_cluster``
(Cut rows and restarts) the sixth. Each has a run of its own, which
``+test=NAME`` selects alone. Sign-off takes twelve runs at most, so the
four slice runs also follow ``slice_pins`` and the cluster's follows
``status``. Each run fails on the RTL of release 1.5 and passes on the
mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Specification
   * - ``early_restart``
     - An early line three cycles after the last row of a packet at width
       one, with the restart that follows read ahead or offered just after
       the early line's event. Then early lines 1 to 7 cycles (width one)
       and 1 to 15 cycles (width two) after the last row's line, with a
       restart for the next line queued with the rows or offered about the
       end of the row in progress, and a restart behind it. Lines R and
       R + 1 must carry exactly the first restart's rows, and the restart
       behind must raise its sequence error.
     - In step and out of step, Line timing
   * - ``config_order``
     - A stripe configuration that keeps width one, a one-row packet, then a
       configuration to width five (or a disable) and rows of that width.
       Each row keeps the width of its own packet, a disable turns off only
       the lines after the row, and no event is raised, also where the
       one-row packet is a restart.
     - Configuration
   * - ``config_burst``
     - One to three configurations that change nothing between one-row
       packets at width 16 and three at width 4, on lines exactly 8W apart,
       eight with 8 cycles of slack and 32 with 128. Every row comes out and
       no event is raised.
     - Configuration, Line timing
   * - ``early_line_restart``
     - Line R early 1 to 8W - 1 cycles after the last row's line at widths
       1, 2 and 4, with its restart queued ahead. Both sequence errors must
       come, and no row of the restart.
     - In step and out of step
   * - ``clear_reset``
     - Six flags set, then 72 trials with the ``rx_rst_n`` fall from two
       periods after to seven before the edge at which a cluster
       configuration packet's clear acts, found from a first clear at the
       same phase. The flags must all clear at that edge or all stay,
       nothing else may change, the clear must be kept at the second edge
       after the fall or earlier and lost at the fourth or later, and each
       outcome must be seen at least four times.
     - Resets, Status flags

In the timed gate simulation ``clear_reset`` also puts the fall next to the
edge at which the clear acts. On release 1.5's netlist at slow the flags
were then cleared in part (``flags 00100000 after 01101111``), with no
timing check violated.

Cut rows and restarts
---------------------

An early line in step cuts the row in progress. The slice must output that
row to its end, skip the rest of its packet and every packet without the
restart flag after it, and judge a restart that it has read ahead as out of
step (specification, In step and out of step). A restart of one row is the
one case in which the slice may already have read the next packet when it
judges the restart again after an early line R. Two runs check these
rules. ``+test=NAME`` selects each one alone, and they also follow
``slice_pins`` and ``corners``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Specification
   * - ``cut_restart``
     - The single slice at width four on lines 32 cycles apart. Eight times,
       a restart of two rows, a packet of seven rows and, every second time,
       a packet of one row are queued, and an early line comes 1 to 7 cycles
       after the first, fourth or last of the seven rows, before the slice
       has read that row's last runs. The row must come out whole, the early
       line's sequence error must be the only event, and the next restart,
       for the second line after the early one, must be accepted in time
       and bring its rows out. Because the trials hold two or three packets,
       the cut packet takes every place modulo four in the stream. Then, at
       width one, a restart of one row for line R is queued directly ahead
       of a restart of two rows for R + 1, and line R comes 1, 4 or 7
       cycles early. Both sequence errors must come, and the rows of the
       second restart must come out on R + 1 and R + 2.
     - In step and out of step, Status events
   * - ``cut_restart_cluster``
     - The same on all four stripes through the receiver, with packets of
       four rows, the next restart for the fourth line after the early one
       so that the receiver keeps up with the rows that are skipped, and
       early lines 2 to 7 cycles after the line before, since the cluster
       starts a line only where ``line_sync`` rises. Every packet must be on
       time, every line of every stripe is compared, the first early line's
       flags must be set 27 cycles after it, and the underrun flag must
       first rise for the line after the last rows.
     - In step and out of step, Status flags

Restarts after an underrun or a late payload
--------------------------------------------

Out of step the slice discards the packet of the row that failed, but a
restart that it reads after that packet must be judged, and a payload that
ends late must not delay the packets behind it (specification, In step and
out of step, Status events). Three runs check this. Each fails on the RTL
before the mend of these two faults and passes after it. ``+test=NAME``
selects each one alone; ``underrun_restart`` and ``late_restart`` also
follow ``slice_pins``, and ``late_restart_cluster`` follows ``corners``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Specification
   * - ``underrun_restart``
     - The single slice at widths 1 to 4, in step with two rows of a
       restart and no row for the next line. A restart of two rows for the
       third line after the missing one is offered in every cycle from 12
       cycles before the slice handles the missing row's line to 2 cycles
       after, and once with the link paused inside the packet from 35
       cycles before that line until after it. The line must underrun unless
       the restart was judged by the cycle that handles it, the restart must
       be accepted no later than the cycle after the slice handles line R,
       the lines up to R must be blank, and its rows must come out on R and
       R + 1. Each width must show restarts judged both before and after the
       line.
     - In step and out of step, Status events
   * - ``late_restart``
     - The single slice at width 16 on lines 128 cycles apart, with the
       payload of the third row 1 to 5 words late, none to two stripe
       configurations to width 10 behind it and a restart for the next
       line, also with the link at half rate and with a restart of raw runs
       only. The decode error must come on the late row's line, the restart
       must be accepted no later than the cycle after the slice handles
       line R, with no sequence error, and its rows must come out at the new
       width.
     - In step and out of step, Status events, Configuration
   * - ``late_restart_cluster``
     - The same packets on all four stripes through the receiver, four and
       five words late with one configuration, delivered more than 600
       cycles before their lines. Each stripe's flag must rise for the
       decode error on the late row's line, and the restart's rows must come
       out at width 10 with no underrun.
     - In step and out of step, Status flags

A wrong first row, and a restart that holds an underrun's row
--------------------------------------------------------------

A row packet with a wrong first row must not hold up the packets behind it,
and a restart packet whose rows hold the row that underran is the packet of
that row, which the slice discards without an event (specification, In
step and out of step, Status events). Two runs check this. Each fails on
the RTL before the mend of its fault and passes after it, and both follow
``slice_pins``.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Specification
   * - ``wrong_row_restart``
     - The single slice at widths 1 to 16 on lines 8W cycles apart, with a
       restart of rows R - 2 and R - 1, a row packet whose first row is not
       R (R + 698, R + 1, R - 1 or R + 2047) with 1 to 6 payload words,
       none to five stripe configurations, and a restart of rows R and
       R + 1. Every split of up to seven words between row R - 1 and the
       restart is run at full and at half link rate, two trials put the
       configurations ahead of the wrong packet, and one changes the width.
       The wrong row's sequence error must come exactly once, after row
       R - 1 has been issued, the restart must be accepted no later than the
       cycle after the slice handles line R, no other event may come, and
       rows R - 2 to R + 1 must be output in full.
     - In step and out of step, Status events
   * - ``underrun_own_restart``
     - The single slice at widths 1 to 4 and 16, in step with two rows of a
       restart. The header of a restart for the next row is read in each
       cycle from 30 to 5 cycles before the slice handles that row's line,
       and its payload is held back until after the line, also with one or
       two payload words early that do not decode the first run. The line
       must underrun and no other event may follow. Two control trials a
       width give a restart for a later row, which is read after the packet
       of the failed row and must be accepted and output on its lines.
     - In step and out of step, Status events

Line starts at a rising edge
----------------------------

From release 1.2 a line starts only where ``line_sync`` rose (specification,
Line timing). Release 1.2 made the change as an ECO, with the RTL and bench
changes as patches to a copy. From 1.3 both stand in ``rtl/`` and ``tb/``,
and the bench is the locked one. Its line scheduler can stretch every pulse,
append levels after the next one, and hold ``line_sync`` high without
starting a line, and it counts a line only where ``line_sync`` rises. The
checks go into existing runs.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Line start checks
     - Specification
   * - ``+test=status``
     - Pulses of 1, 2, 3 and 40 cycles on four lines that carry a restart of
       six rows: each starts one line, the rows come out with
       ``pix_row_start`` 36 cycles after each pulse's first high edge, the
       only flag is the underrun after the last row, and a further restart
       proves that each pulse moved the line number by one. High, one low
       cycle and high again starts a second line, which is early and sets
       the sequence error on every stripe 27 cycles after it.
     - Line timing, Status flags
   * - ``+test=corners +seed=1``
     - 40 lines of width one, 8 cycles apart, each with a pulse of seven
       cycles, and 40 lines of width two, 16 cycles apart, each with a pulse
       of three cycles, compared row by row with no flag after them.
     - Line timing
   * - ``+test=edges +seed=1``
     - ``line_sync`` high from the third edge after ``rst_n`` rises, or high
       through the whole reset, and held one to three edges past the fourth:
       line 0 starts at the fourth edge with no flag, and a later restart
       comes out on the line of its number, so no other line started.
     - Line timing, Resets
   * - ``+test=test_mode +seed=1``
     - Two of the four core resets hold ``line_sync`` high from the first
       edge or through the reset, for more than 8W cycles past the second
       edge: line 0 starts at the second edge and no other row start
       follows.
     - Modes

In release 1.1 a ``line_sync`` held high for three cycles in run ``status``
started three lines, the second and third early with their sequence errors,
and moved the line number by three. From 1.2 it starts one line, its rows
come out, and the number moves by one. The workload still sends one-cycle
pulses, so throughput and power are measured as before. On the RTL of 1.1
the bench fails runs ``status``, ``corners``, ``edges`` and ``test_mode``,
each on the checks above (release 1.2 ECO run), and the check of high, one
low cycle and high again, whose outcome is the same in both releases, was
seen to fail once with the low cycle taken out. These checks were written
from the specification, without the RTL change.

The 130 MHz grade
-----------------

Release 1.5 adds a grade of ``clk_core`` at 130 MHz (7.6923 ns), while
``rx_clk`` stays at 16 ns. The bench runs at either period, and at 8.5106 ns
every figure that it derives equals the one it replaces. Each run of the
117.5 MHz list prints the same log as before the change, line for line.

Cases
~~~~~

A case that was scheduled for 8.5106 ns arrives late at 7.6923 ns, because
its lines come sooner while its words still take 16 ns each. The case
generator therefore takes the core period (``--period``, 8.5106 ns by
default), and writes a grade copy ``NAME_130`` of every case that the bench
plays. A copy holds the same rows as its case, scheduled by the reference
model for 7.6923 ns. Run without names, the generator writes every case of
both grades, and CI compares them all with ``tests/cases``.

The workload of 117.5 MHz is coded at 1.8985:1, which at 130 MHz carries at
most 2e9 x 1.8985 / 130e6 = 29.2 pixels a cycle, below the goal of 31.9.
The grade's own workload is coded at 2.1:1 or better.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Contents
   * - ``workload_130``
     - 200 lines of full-width rows of all four stripes at 128 cycles a line,
       coded at 2.1011:1, the link at 99.0% (60.92 of 61.54 words a line)
   * - ``workload_130_1p9``
     - The rows of ``workload`` at 1.8985:1, with lines 141 cycles apart,
       the link at 99.5% (67.42 of 67.79 words a line)
   * - ``modes_130`` to ``small_packets_130``, ``reset_traffic_130``
     - The rows of each case of the ``cases`` run and of ``reset_traffic``

The spacing of ``workload_130_1p9`` is the time that the input needs for a
line. A line of 4,096 pixels at 1.8985:1 takes 67.42 words with its framing,
which arrive in 67.42 x 16 ns = 1,078.7 ns, or 140.2 cycles at 7.6923 ns, so
the lines are 141 cycles apart.

Bench changes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - Run ``workload`` takes its case from ``+case=NAME``, ``workload`` by
       default
     - The grade's workload is a case of its own
   * - The bench's own rows are queued 256 cycles and 374 ns ahead of their
       lines (300 cycles at 117.5 MHz, 305 at 130 MHz)
     - The on-time rule is 256 ``clk_core`` cycles in both grades
       (specification, 130 MHz grade), while the words queued ahead of a
       packet at the receiver take 16 ns each
   * - Lines are not compared for 681 ns (80 cycles at 117.5 MHz) while the
       bench's stripe configuration packets travel
     - The packets travel on ``rx_clk``
   * - The latency ranges of receive path errors, clears and lane enables
       are derived from the period, as the table below gives
     - Each range is one or two ``rx_clk`` periods and a number of
       ``clk_core`` periods (specification, Status flags)
   * - Waits and time-outs for the receive side keep their time: a flag
       40 cycles, a clear and a lane change 100, a frame error with its
       clear 120, the check that a lost clear stays lost 100, an overflow
       probe 16, the link stop and a full queue 200, and the quiet queue
       before an overflow 40, each counted at 117.5 MHz
     - They wait for words and crossings on ``rx_clk``
   * - In run ``test_mode`` the probe word ends 0.4 ns before the second
       ``clk_core`` edge after it starts, where two periods are shorter
       than 16.8 ns (14.58 ns at 130 MHz). At 117.5 MHz it is held for the
       whole ``rx_clk`` cycle as before
     - In test mode the receive domain samples the receiver at every
       ``clk_core`` edge, and a word of 16 ns meets two of them at
       7.6923 ns, so the check that it is taken exactly once would fail on
       the bench's own stimulus

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Latency after the capture edge
     - Derivation
     - 117.5 MHz
     - 130 MHz
   * - Receive path error to its flag
     - 16 ns and 3 to 5 periods
     - 41.5 to 58.6 ns
     - 39.0 to 54.5 ns
   * - Lane enables
     - 32 ns and 2 to 4 periods
     - 49.0 to 66.0 ns
     - 47.3 to 62.8 ns
   * - Clear
     - 32 ns and 3 to 5 periods
     - 57.5 to 74.6 ns
     - 55.0 to 70.5 ns

Lower bounds are rounded down to 0.1 ns and upper bounds to the nearest
0.1 ns, which gives the specification's figures at 117.5 MHz. Counts that
stand for ``clk_core`` cycles of the specification stay as they are: the row
start 36 cycles after the line, the flags of a line 27 cycles after it,
``rx_reset`` 18 to 23 cycles after a reset, the line spacings that are 8W
cycles, and the 264 cycles (the on-time rule's 256 and 8 of margin) by which
a packet counts as on time after ``rx_rst_n``. The stream
of a case still starts 40 cycles after the release, which covers the 16
``clk_core`` cycles of ``rx_reset`` and the receive domain's first four
``rx_clk`` edges at either period.

Runs of the grade
~~~~~~~~~~~~~~~~~

The grade's design descriptions, ``designs/slice_130.json`` and
``designs/cluster_130.json``, give ``clk_core`` at 7.6923 ns, so the sign-off
command adds ``+period_ns=7.6923``. Their runs are those of the table in
Runs, with these three on the grade's cases. All twelve take about 3 s
together in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 100

   * - Plusargs
   * - ``+test=workload +case=workload_130``
   * - ``+test=cases +cases=modes_130,narrow_1_130,narrow_2_130,``
       ``odd_spacing_130,decode_errors_130,malformed_130,sequence_130,``
       ``config_130,overflow_130,small_packets_130``
   * - ``+test=case_resets +seed=1 +case=reset_traffic_130``

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 130 MHz
     - Run
     - Value
   * - ``pixels_per_cycle``
     - ``workload_130``
     - 32.0 at 2.1011:1 (goal 31.9)
   * - ``cycles``
     - ``workload_130``
     - 26,320
   * - Receive path error to its flag
     - ``status``, ``sweep``
     - 40.9 to 46.5 ns, and 39.3 to 46.6 ns
   * - Clear after the header's capture edge
     - ``status``, ``sweep``
     - 55.1 to 62.7 ns, and 55.2 to 62.6 ns
   * - Lane enables after the header's capture edge
     - ``status``, ``sweep``
     - 47.5 to 54.3 ns, and 47.5 to 54.9 ns
   * - Trials that met the clear in the same cycle
     - ``same_cycle_clear``
     - 3 of 17
   * - Free words of a queue whose slice waits for its line
     - ``edges``
     - 20 of 256, on every queue, with even and odd pointers

The 1.9:1 workload
~~~~~~~~~~~~~~~~~~

Case ``workload_130_1p9`` is not a sign-off run. ``make workload-1p9-130``
runs it, in CI and in ``make signoff``, through::

  scripts/workload_130_1p9.sh

The script builds the bench in ``build/bench/workload_130_1p9``, runs
``+test=workload +case=workload_130_1p9`` at 7.6923 ns and prints the
figure. It fails unless the run ends with ``BENCH PASS`` and prints
``FIGURE pixels_per_cycle``. Every line matches, so the figure is
4,096 / 141 = 29.05 pixels a cycle. ``PERIOD=NS`` runs it at another period.
At 7.0 ns, shorter than the period that the case was scheduled for, the rows
come too late and the script fails.

Timed gate simulation
---------------------

The bench also runs on the routed netlists of both levels with their
delays, to see what a simulation without cell delays cannot: the clock
gates with their real skew, the release of each reset synchronizer, the
``rx_clk`` crossing and scan shift. ``make gate-sim`` writes the delay
files from the extraction with fill at slow, fast and typical, times the
bench's sample points, runs every line of the run list at slow and fast at
117.5 MHz and at slow at 130 MHz, plants its fault and shifts every scan
chain at 20 MHz at slow and fast. The netlists are the flat cluster with
its four slices and the bench's own slice, with the kit's cell and SRAM
models; the receiver is the bench's model alone, whose launch 0.8 to
2.5 ns after ``rx_clk`` is its own timing. The bench runs unchanged, with
the grade's period as sign-off passes it.

Notifiers are quiet for the whole run, so no violation turns a register
unknown, and every timing check violation is judged from the simulator's
report. Each violation is classed by the event behind it. A small monitor
beside the bench prints each change of the resets, the reset
synchronizers and the test inputs, and the pin of a violation is named by
its limit in the delay file; where two pins share a limit, the same
stimulus runs again with those pins watched. These classes are expected,
and each must be seen at least once over the three sets:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Event
   * - ``reset_release``
     - Recovery or removal at either flop of a reset synchronizer, as its
       reset input rises
   * - ``reset_assertion``
     - Any other check on a flop while its own reset is asserted or falling
   * - ``reset_unused``
     - Any other check on a listed flop without reset, or in another reset
       domain of the same clock, while a reset of that clock is asserted or
       falling, where the flop's value is not used after that reset. The
       list below gives each flop and its reason.
   * - ``sync_capture``
     - Setup or hold on ``D`` of the first flop of a two-stage
       synchronizer
   * - ``test_mode_capture``
     - A receive boundary flop while ``test_mode`` is high, clocked by
       ``clk_core`` through the clock mux while the receiver launches on
       ``rx_clk``
   * - ``idle_scan_input``
     - Setup or hold on a scan flop's ``SCD`` while ``scan_en`` is low.
       The chains pass between the ``clk_core`` and ``rx_clk`` flops, the
       kit's model checks ``SCD`` whatever ``SCE`` is, and a flop with
       ``SCE`` low takes ``D``.

The rows ``reset_unused`` and ``idle_scan_input`` go beyond the physical
plan's classes, which did not foresee the kit's unconditional ``SCD`` check
or resets of other domains on the same clock. A reset synchronizer's two
flops are cleared by its own input, so their checks while it is low are
``reset_assertion``. ``reset_unused`` excuses only these flops, each for
the reset named, and only while that reset is asserted or falling:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Flops
     - Reset
     - Why the value is not used after the reset
   * - Clock gates of the slice (``clockgate$*``)
     - ``rst_n``
     - The latch follows the enable in every low phase of the clock, so it
       keeps nothing of the reset, and every register that it clocks is
       held in reset meanwhile.
   * - Clock gates of the cluster (``clockgate$*``)
     - ``rst_n``
     - The latch keeps nothing of the reset, and the registers that it
       clocks are held in reset or hold data that a valid bit qualifies.
   * - ``u_link_tx`` link data words (``u_buffer.link_data``)
     - ``rst_n``
     - The slice takes the word only with ``link_valid``, which ``rst_n``
       clears.
   * - ``u_link_tx`` prefetch buffer entries (``u_buffer.entry``)
     - ``rst_n``
     - An entry is read only between the write and read positions, which
       ``rst_n`` clears.
   * - ``u_link_tx`` read data (``data_word``)
     - ``rst_n``
     - The word is pushed into a buffer only with ``data_valid``, which
       ``rst_n`` clears.
   * - ``u_rxbuf_queues`` write address and data (``sram_write_address``,
       ``sram_write_data``)
     - ``rst_n``
     - The receive SRAM takes them only with ``sram_write_enable``, which
       ``rst_n`` clears.

No flop is listed for ``rx_rst_n``: the status flags, which keep their
value through it, and every other ``clk_core`` flop outside the receive
reset domain must meet their checks while it is low. ``make
gate-sim-classes`` lists the events of every class by register in
``build/gatesim/classes_by_flop.tsv``. Any other violation fails the run. The
planted fault (``make gate-sim-fault``) raises the setup limit on ``D`` of
``u_dose_pipe.north_stage[12]``, a flop outside every class whose ``D``
changes in every cycle, to 7.66 ns, 90% of the period, in a copy of the
slow delay file; the check must name that flop, and nothing else.

The bench was written for zero delay, and some of its checks time a
response from an asynchronous edge or sample an output that arrives after
the falling edge of ``clk_core`` at slow. ``make sample-times`` times every
port against the falling edge and each such check against the netlist's
delay (``build/sample_times/``). A run whose only errors are lines of these
checks, each failing by its delay at that corner and grade, is a miss of
the zero-delay bench under delays, not a pass and not a design fault.
Any other error fails the run.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Check (error line)
     - What the bench allows
     - Delay of the netlist, slow / fast
   * - ``lane enables ... just after rx_rst_n fell``
     - 10 ps from the ``rx_rst_n`` fall to the lane enables
     - 2.78 to 3.22 ns / 1.10 to 1.27 ns
   * - ``pixel outputs ... not 0 in reset``, ``status ... not 0 in reset``
     - 0 at the first falling edge after ``rst_n`` falls, which may come at
       once
     - 3.28 to 5.60 ns / 1.28 to 2.12 ns
   * - ``single slice outputs ... in reset``
     - the same for the bench's own slice
     - 2.52 to 3.37 ns / 0.97 to 1.24 ns
   * - ``handshake: header error flag ... after rx_rst_n, clear ...``
     - the flag of a clear that acts up to the third edge after the
       ``rx_rst_n`` fall reaches the pin within three periods of the fall
     - 1.65 to 1.82 ns from the fall to the receive reset's synchronizer and
       status 4.60 ns after its edge, which leave no window / 0.66 to 0.73 ns
       and 1.81 ns
   * - ``STATUS ...: flag N set in cycle ...``, ``same_cycle_clear:
       underrun flag rose in cycle ...``, ``same_cycle_clear: flags ...
       with the event ... cycles after the clear``
     - the status outputs before the falling edge, 4.255 ns (3.846 ns at
       130 MHz) after the rising edge
     - status arrives 3.44 to 4.60 ns after the rising edge at slow, which
       its 3.8 ns output delay allows / 1.40 to 1.81 ns, no miss
   * - ``same_cycle_clear: no offset met the clear in the same cycle``
     - an aim at the clear's cycle from its zero-delay latency
     - the clear request reaches its synchronizer -1.87 to -1.65 ns from the
       zero-delay relation with ``clk_core`` / -0.81 to -0.72 ns, which the
       check counts as no miss
   * - ``clear_reset: flag N cleared at ..., the clear's edge is at ...``
     - a trial's second clear acts at the edge that a first clear at the
       same phase predicts, though one request toggle rises and the other
       falls
     - the same shift of the crossing, within which the rise and fall
       delays put the two toggles on either side of a ``clk_core`` edge
   * - ``test mode: STATUS ... after a word at one clk_core edge``
     - a word launched 0.4 ns after an edge is taken at the next edge only
     - the boundary flops' clock arrives 1.85 to 2.04 ns after the edge, so
       that edge takes the word too / 0.83 to 0.91 ns

The delays are those of main's layout (commit da9d65e). The figures of its
run, the class counts and the misses of each run stand in the run record
Restarts after an underrun or a late payload, those of the layout of commit
bdbac79 in the run record Mended RTL and its layout, and those of release
1.5's layout in the run record Timing-annotated gate simulation.

On main's layout the ``same_cycle_clear`` run fails at 117.5 MHz at both
corners on ``no offset met the clear in the same cycle``, which the check
above does not explain there. The same line comes from the zero-delay run
of the bench on the RTL in the same simulator with seed 1, whose
``rx_clk`` phase differs from Verilator's, so the run is recorded as a
miss of the bench in that simulator and not as a fault of the layout.

Running the bench
-----------------

Build it in Verilator from the project's root with the file list and run one
line of the table, at the period of its grade::

  verilator --binary --timing -Wno-fatal -j 4 --top-module lid_cluster_tb \
    -Mdir build/tb/obj -f tb/lid_cluster_tb.f -o sim
  build/tb/obj/sim +test=workload +period_ns=8.5106
  build/tb/obj/sim +test=workload +case=workload_130 +period_ns=7.6923

The kit's SRAM models raise width warnings, which stop the build without
``-Wno-fatal``.

The same file list runs in the four-state simulator. ``+verbose`` prints the
status flags, the lane enables and the packets near each reset.

Known misses
------------

These rules are not checked, or only in part:

* With the routed delays, the bench's checks listed under Timed gate
  simulation fail by the netlist's delay, so those runs are misses of the
  zero-delay bench and not passes. With delays at 117.5 MHz,
  ``same_cycle_clear`` met no trial with the clear and the event in one
  cycle, so that case is checked only without delays.
* The slices inside ``dut`` are seen only through the flags. Their restart
  accepted events, and events that follow one another before a clear, are
  checked only on the single slice, which shares the RTL but not the
  cluster's link and ``line_sync`` registers.
* The rule that a write on port A of a receive SRAM never meets a read of
  the same word on port B, and the lag of the read pointer that the
  overflow check sees, are stated but cannot be observed at the bench's
  ports, because the SRAMs and the pointers are inside ``dut``. The bench
  sees the overflow check only with no read in flight, in run ``edges``. Two
  assertions in the receive queues' RTL hold the property of review finding
  1 in every run: the pointer seen on ``clk_core`` moves by at most one word
  a cycle and never passes the committed one. A copy of the RTL whose
  crossing pointer jumps to the commit fails them in every run.
* The simulator has no metastability, so a synchronizer's first stage never
  takes a change one edge late. The latency checks hold the whole ranges of
  the specification, but only their lower halves occur.
* A fall of ``rx_rst_n`` that misses the synchronizer's setup time cannot be
  made without delays. The trials 50 ps before E1 accept either outcome.
* Run ``clear_reset`` cannot make the receive reset's synchronizer take the
  ``rx_rst_n`` fall one edge late without delays, so a clear kept at the
  third edge after the fall is never seen there, and the trials with the
  clear at that edge accept either outcome. The run takes each trial's
  clear edge from a first clear at the same phase, which the routed delays
  can move by one edge (listed above).
* The slice judges a decode error, a wrong first row and a restart behind
  at a cycle that the specification does not give, so these events are
  checked only within the windows of the table above.
* Run ``underrun_own_restart`` gives the failed row only as the first row
  of the restart being read. A restart that holds it as a later row (R one
  line behind, with two rows) is discarded by the same rule, but no run
  reaches that case. Neither it nor ``wrong_row_restart`` puts a stripe
  disable among the configurations.
* In ``wrong_row_restart`` at width 1 with seven words, the restart is
  accepted in the last cycle that the specification allows. A trial with
  eight words, outside the limit and not part of the bench, failed there.
* In case ``reset_traffic`` no restart packet reaches the receiver 256
  cycles before its line, so after a dropped packet its stripe is compared as
  kept or blank up to the end of the case. The bench's own traffic in run
  ``resets`` has on-time restarts and is compared exactly.
* History reads that an SRAM would serve in test mode return an undefined
  word, so the test-mode rows read only the row above, at width one, and
  their own row. Rows cannot pass the receive SRAMs in test mode, so the
  cluster's own slices only blank their lines there.
* Mutant 7 of the slice's draw, which lets an SRAM's memory enable ignore
  ``test_mode``, survives. SRAM reads in test mode return an undefined word,
  and ``test_mode`` changes only in reset, which marks every history slot
  empty, so no port shows whether the SRAM was read.
* Mutants 22 and 27 of the slice's draw survive. The first clears the
  sequence error kind of an entry that waits at the head of the run queue,
  and the second lets a decode error between rows be taken in the cycle in
  which a line is handled. The specification gives neither the cycle nor
  the order of the events that they change.
* Mutant 101 of the slice's control draw survives. It loads the error-mask
  register with the copy-up word in every phase of a copy-up run's window,
  not only in its own phase, and each extra load is overwritten, repeats
  the same word, or comes where the engine takes its operand from the write
  buffer or the forwarding path, so no port shows it.
* Scan shift is not run here, since the RTL has no chains. Run
  ``test_mode`` holds ``scan_en`` at 0, so that the flops capture as in a
  scan test's capture cycles, also on a netlist with scan flops.
* In test mode the bench expects a ``line_sync`` at the second ``clk_core``
  edge after ``rst_n`` rises to start a line. The first edge is left open,
  as it is in the functional mode.
* In test mode the bench would see a second line started by a long
  pulse only because such a line comes 8W cycles after the line before it
  and would then show a row start. The specification does not state that
  timing, so the check rests on the behaviour that was seen.
* One mutant of release 1.2's draw fell in ``line_sync_dist``, the term
  ``middle & ~previous`` held at 0, and one of release 1.3's, ``middle`` held
  at 0 in that term, caught by ``+test=test_mode``. Both were caught. A draw
  with more mutants there was not run.
