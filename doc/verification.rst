Verification
============

The cluster is verified at its own ports by one self-checking testbench,
``lid_cluster_tb``, written from the specification and the interface
description. The design stands in it once, as ``dut``, with a behavioural
model of the receiver macro in place of its stub. The bench never looks
inside ``dut``. It compares every line of every stripe, every cycle of the
dose bus and the status flags with what the specification says they must be,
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
       dose check, the runs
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
says. It takes one stream entry from the package at every edge, also while it
delivers nothing, so a stream keeps its timing through a reset. A word is
delivered only while the sampled ``rx_reset`` is low, and, when a run turns
lane gating on, only while every lane is enabled, because each word is striped
over the four lanes. The model publishes the edge at which it took each entry,
and whether it delivered it, so that the bench can tell which packets a reset
can have hit.
Because the lanes run straight from the cluster's pins to the receiver, the
model also compares its ``lane_p`` and ``lane_n`` inputs in every
``clk_core`` cycle with the values that the bench drives at the pins, which
change in every cycle.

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
  all on and stays so (specification, Resets).
* The receiver's ``lane_p`` and ``lane_n`` equal the cluster's pins in every
  cycle (interface description, Ports).
* A watchdog ends the run at 5 ms of simulated time.

Inputs are driven on the falling edge of ``clk_core`` and outputs are sampled
there, so the bench works unchanged on a netlist without delays.

Expected lines
~~~~~~~~~~~~~~

A case from the reference model gives each line of each stripe in
``expect.hex``. For its own streams the bench builds each row from random
runs, encodes it as the specification's bit order requires and decodes it
with its own reference decoder, which keeps the history of each stripe with
each slot's row number and width. Lines without rows are blank, with a row
start while the slice is enabled. Rows are queued so that their packets leave
the receiver at least 300 cycles before their lines, which makes them on time
(specification, Line timing).

Runs
----

The sign-off command runs the bench once for each line below, with
``+period_ns=8.5106`` added. All twelve take about 1.5 s together in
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
       128 cycles a line, coded at 1.918:1 with framing, the link at 99%.
       Prints ``FIGURE pixels_per_cycle``. Its activity gives the power.
     - Stream format, Line timing
     - 2
   * - ``+test=cases +cases=modes,narrow_1,narrow_2,odd_spacing``
     - Every run mode and all eight predictor neighbourhoods, widths one and
       two at full line rate with copy up at distances 1 and 2 and raw rows,
       and lines that are not a multiple of 8 cycles apart
     - Runs, Prediction, History
     - 3, 7, 11, 14
   * - ``+test=cases +cases=decode_errors,malformed,sequence``
     - Every decode error, every malformed packet of the specification's
       table, sequence errors and early lines, with the final status flags
     - Decode errors, Malformed packets, In step and out of step
     - 12, 13
   * - ``+test=cases +cases=config,overflow,small_packets``
     - Width, depth and enable changes in mid-stripe, queue overflow, and
       runs of minimum-length packets
     - Configuration, Receive path
     - 1, 6, 15, 16
   * - ``+test=status``
     - Each flag set, cleared by a cluster configuration packet and set
       again: four kinds of header error, a short packet and a stray word,
       underrun, decode and sequence errors on each stripe and on all four,
       an early line, overflow on a queue of each receive SRAM. A frame error
       and a clear carried by one word leave the frame error set. Receive path
       errors are checked to appear within 14 cycles of the edge that
       launched the word.
     - Status flags
     - 8
   * - ``+test=sweep +seed=1``
     - ``rx_rst_n`` at 80 ns, asserted at 36 points 3.9 ns apart from 40 ns
       before to 97 ns after the last word of a short restart packet, half of
       them with the stream going on through the reset; then at 24 points
       11 ns apart across a cluster configuration that turns lanes off;
       then a lane lockout. After each reset a new restart packet must come
       through whole, the status handshake must work again, and the lane
       enables must be all on.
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
       narrowing in step
     - History, Configuration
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
     - ``test_mode`` at 1 and ``scan_en`` at 0. ``rst_n``, and ``rx_rst_n``
       alone, released just after a ``clk_core`` edge, with a receiver word
       present at the first edge after the release and at no other. The word
       must be taken once: it opens a packet without a flag, and an unusable
       header after it raises both the frame and the header error.
       ``rx_reset`` must fall 17 cycles after the release, and a
       ``line_sync`` at the second edge after ``rst_n`` must start a line.
       Then, in the functional mode with ``test_mode`` raised for three
       lines, the rows of those lines must not reach the history: rows that
       copy them up read the rows 64 lines older
     - Modes, Resets, Memories
     - 5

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
After ``rx_rst_n`` alone the bench sorts the packets near the reset:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Packet
     - Outcome the bench accepts
   * - Last word left the receiver more than 10 ``rx_clk`` edges before the
       fall, or first word after ``rx_reset`` fell again
     - Kept: its rows must come out exactly
   * - Last word left from 10 edges before to 3 edges after the fall, all
       its words delivered
     - Either kept or dropped whole
   * - A word lost in the reset or never sent
     - Dropped: its stripe blanks from its first line
   * - A stripe configuration packet hit by the reset
     - The stripe's lines are no longer compared

A stripe whose packet was dropped blanks its lines up to the first restart
packet after the reset whose rows are on time. A line that may be either
kept or blank must equal one of the two, and once a line tells which, the
lines after it must agree, up to the first line of the next packet that may
go either way.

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
     - 32.0 (goal 31.9, at most 32)
   * - ``cycles``
     - ``workload``
     - 26,298
   * - Receive path error to ``status``
     - ``status``
     - 9 cycles at most after the launching edge
   * - Free words of a queue whose slice waits for its line, after two
       127-word packets
     - ``edges``
     - 20 of 256, on every queue, with even and odd pointers

Running the bench
-----------------

Build it in Verilator from the project's root with the file list and run one
line of the table::

  verilator --binary --timing -j 4 --top-module lid_cluster_tb \
    -Mdir build/tb/obj -f tb/lid_cluster_tb.f -o sim
  build/tb/obj/sim +test=workload +period_ns=8.5106

The same file list runs in the four-state simulator. ``+verbose`` prints the
status flags, the lane enables and the packets near each reset.

Known misses
------------

* The Gray pointer that crosses to ``clk_core`` is internal, so the bench
  sees only its outcome, whole packets in order. Two assertions in the
  receive queues' RTL hold the property of review finding 1 in every bench
  run: the pointer seen on ``clk_core`` moves by at most one word a cycle and
  never passes the committed one. A copy of the RTL whose crossing pointer
  jumps to the commit fails them in every run.
* A slice event and a clear cannot be placed in one ``clk_core`` cycle from
  the ports. The same-cycle rule is checked only for the frame error and the
  clear that one receiver word raises together.
* The specification bounds only receive path errors in time. The bench waits
  up to 40 cycles for a slice event to reach ``status`` and up to 100 for a
  clear.
* Whether a packet whose last word came within a few edges of the fall of
  ``rx_rst_n`` is kept, and whether a clear or lane request that is crossing
  at the fall is applied, are open in the interface description. The bench
  accepts either outcome there.
* In case ``reset_traffic`` no restart packet reaches the receiver 256
  cycles before its line, so after a dropped packet its stripe is compared as
  kept or blank up to the end of the case. The bench's own traffic in run
  ``resets`` has on-time restarts and is compared exactly.
* Lines that are issued while the bench's own stripe configuration packets
  travel, the first few after each configuration, are not compared.
* Scan shift is not run here, since the RTL has no chains. Run
  ``test_mode`` holds ``scan_en`` at 0, so that the flops capture as in a
  scan test's capture cycles, also on a netlist with scan flops.
* In test mode the bench expects a ``line_sync`` at the second ``clk_core``
  edge after ``rst_n`` rises to start a line. The first edge is left open,
  as it is in the functional mode.
* The history check of run ``test_mode`` changes ``test_mode`` between
  lines, although the interface gives it as static, and relies on an SRAM
  keeping its contents while its memory enable is low.
* A slice raises decode errors, sequence errors and accepted restarts as
  separate events, but the cluster merges the first two into one flag per
  slice and drops the third. Where outcomes differ only in which of these
  events a slice raised, the bench cannot tell them apart. This is the case
  for a restart packet whose first run cannot be decoded when it reaches the
  slice in the cycle in which its line begins.
