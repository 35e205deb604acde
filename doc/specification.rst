LID cluster specification
=========================

The LID cluster rebuilds binary layout for four stripes of a multibeam
writer's blanker array. Compressed rows arrive from the receiver macro at up
to 2 Gb/s, wait in per-stripe queues in the receive buffer, and are decoded by
four identical slices. Each slice emits 8 pixels of its 1,024-pixel stripe in
every ``clk_core`` cycle of a row. A 128-bit dose bus passes through the
cluster in exactly two cycles.

The design has two levels. The slice (``lid_slice``) is hardened once and
placed four times as ``u_slice0`` to ``u_slice3``, which serve stripes 0 to 3.
The cluster (``lid_cluster``) holds the slices, the receiver macro
``u_rx_phy``, the receive buffer and the shared logic. Ports, registers and
what is seen at them are given in the interface description. This document
gives the stream, the behaviour and the physical plan.

Stream format
-------------

The receiver delivers 32-bit words with ``rx_valid``. ``rx_frame`` is high
with the first word of each packet, its header. A packet is the header and a
payload of a length in words that the header gives.

Bit order
~~~~~~~~~

A payload is a bit stream. Bit 0 of the first payload word is the first bit
of the stream, bit 31 of that word the 32nd, and so on. A field of n bits
takes the next n bits of the stream, and the first of them is its least
significant bit. Each row packet starts the stream afresh, so a damaged packet
never shifts the next one. Bits after the last row of a packet, up to the end
of its last word, are padding and are ignored.

Header
~~~~~~

Every header carries the packet type in bits 31:30. The other fields by
type are below. A field marked zero must be 0.

.. list-table:: Row packet, type 0
   :header-rows: 1

   * - Bits
     - Field
   * - 29:28
     - stripe
   * - 27:21
     - payload length in words, 1 to 127
   * - 20
     - restart
   * - 19:14
     - row count minus one (1 to 64 rows)
   * - 13:12
     - zero
   * - 11:0
     - row number of the first row

.. list-table:: Stripe configuration packet, type 1, no payload
   :header-rows: 1

   * - Bits
     - Field
   * - 29:28
     - stripe
   * - 27:21
     - zero (length)
   * - 20
     - slice enable
   * - 19:16
     - row width in runs minus one (1 to 16 runs)
   * - 15:10
     - history depth minus one (1 to 64 rows)
   * - 9:0
     - zero

.. list-table:: Cluster configuration packet, type 2, no payload
   :header-rows: 1

   * - Bits
     - Field
   * - 29:21
     - zero
   * - 20
     - zero
   * - 19:16
     - lane enables, bit j for lane j
   * - 15:0
     - zero

Type 3 is not used. A row packet's payload holds exactly the rows that its
row count gives, one after another with no padding between them, the first
numbered as the header says and each next one higher by one, modulo 4,096.

The payload limit of 127 words lets two row packets of the greatest size,
with their headers, fill a 256-word queue exactly.

Runs
~~~~

A row of width W holds W runs of 64 pixels, ``W * 64`` pixels in all. Pixel
x of a row lies in run ``x / 64`` at position ``x % 64``. Each run begins
with a 2-bit mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Fields that follow
     - Pixel x of the run
   * - 0
     - copy left
     - 7 bits, distance d minus one (d 1 to 128)
     - pixel x - d of the same row, 0 where x - d < 0
   * - 1
     - copy up
     - 6 bits, row distance d (1 to 63)
     - pixel x of row r - d
   * - 2
     - predict
     - 3-bit count k, then a 20-bit rank for k 1 to 4, or 64 mask bits
       for k = 5 (raw)
     - predicted pixel, inverted where the error mask is set
   * - 3
     - not used
     - none
     - decode error

Copy left at d < 64 reads pixels of the same run, which are rebuilt in order
from left to right. A copy at d = 1 therefore repeats the pixel left of the
run 64 times.

Prediction
~~~~~~~~~~

Pixel x of row r is predicted from its left neighbour ``a = p(x - 1, r)``,
its upper neighbour ``b = p(x, r - 1)`` and its upper-left neighbour
``c = p(x - 1, r - 1)``. The left neighbour is the corrected pixel, so the 64
pixels of a run form one chain. The predictor is the median edge detector of
LOCO-I, ``median(a, b, a + b - c)``, which for binary pixels is
``b != c ? b : a``.

== == == ==========
a  b  c  prediction
== == == ==========
0  0  0  0
0  0  1  0
0  1  0  1
0  1  1  0
1  0  0  1
1  0  1  0
1  1  0  1
1  1  1  1
== == == ==========

The error mask has bit i set where pixel i of the run is inverted after
prediction. A raw mask (k = 5) is given directly, bit i of the field being
mask bit i. For k of 1 to 4 the mask has exactly k bits set, at positions
``p1 < p2 < ... < pk``, and the rank is their index in the combinatorial
number system, ``C(p1, 1) + C(p2, 2) + ... + C(pk, k)``. A rank must be below
``C(64, k)``: 64, 2,016, 41,664 and 635,376 for k = 1 to 4. A count of 0
gives a mask of zeros and no rank field.

Neighbours outside the stripe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel left of x = 0 reads 0. A row that the history does not hold reads 0:
a row before the last restart, a row more than 64 rows back, and any pixel at
or beyond the width of the row that was written into that history slot.

Decode errors
~~~~~~~~~~~~~

Each of these is a decode error in a row packet:

* mode 3;
* a copy-left distance greater than ``LEFT_REACH``; the slice is built
  with ``LEFT_REACH`` at 128, the field's whole range, so this case arises
  only in a build with a shorter reach (32 to 128 are accepted);
* a copy-up distance of 0, or at or beyond the stripe's history depth;
* a count of 6 or 7;
* a rank at or above ``C(64, k)``;
* a payload that ends before its last row does (ends early);
* a payload with one or more whole words after its last row (ends late).

Malformed packets
~~~~~~~~~~~~~~~~~

The receive path checks every header and the framing. It drops what it cannot
use, so a slice only ever sees whole packets with valid headers.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - ``rx_frame`` while a packet is still short of its length
     - the short packet is dropped, the new one starts
     - frame error
   * - A valid word without ``rx_frame`` and no packet open
     - ignored, as is every word up to the next ``rx_frame``
     - frame error
   * - Type 3, a nonzero field marked zero, a row packet of length 0,
       or a configuration packet with a nonzero length
     - the packet is dropped, and words up to the next ``rx_frame`` are
       ignored
     - header error
   * - A row or stripe configuration packet that needs more words (its length
       plus one) than the stripe's queue has free when the header arrives
     - the packet is dropped whole
     - overflow
   * - ``rx_rst_n`` while a packet is being written
     - the packet is dropped whole
     - none

A frame error or header error for one packet sets its flag once. A row
packet dropped for overflow is still counted to its length, so a frame
error inside it is still found.

Slice
-----

Line timing
~~~~~~~~~~~

``line_sync`` is sampled at every rising edge of ``clk_core``. A line starts
at an edge at which ``line_sync`` is high and was low at the edge before, so
a pulse of any length starts one line. A trigger that the chip brings over
from a slower clock can therefore be two or more cycles wide. Before the
first edge at which the cluster takes ``line_sync`` after a reset (Resets
and Modes give that edge), ``line_sync`` counts as low, so a pulse that is
already high at that edge, or is held high through the reset, starts one
line there. This is the rule from release 1.2. In release 1.1 every edge at
which ``line_sync`` was high started a line, so a pulse of k cycles started
k lines and each one after the first was an early line.

Each slice counts lines with a 12-bit line number that wraps at 4,096. The
first line after reset is line 0, and each further one is the next line.

Every line of an enabled slice has a fixed timing. If a line starts at the
clock edge that ends cycle n, then
``pix_row_start[k]`` is high in cycle n + 36, and ``pix_data[8k+7:8k]``
carries pixels 0 to 7 of the line in that cycle, pixels 8 to 15 in the next,
and so on for ``8 * W`` cycles, where W is the row width in force for that
line. Bit j of a slice's 8 pixels in cycle m of the line is pixel
``8 * m + j``. Outside these cycles, and throughout a blanked line, the
pixels are 0. A disabled slice keeps both its pixels and
``pix_row_start`` at 0. At the slice's own ports the same timing holds with
a latency of 32 cycles from its ``line_sync`` input to its
``pix_row_start`` output; the cluster adds three register stages on
``line_sync`` and one on the pixels. At its own ports the slice starts a
line at every edge at which its ``line_sync`` is high, and the cluster gives
it a one-cycle pulse for each line.

A row is on time when the receiver has delivered the last word of its
packet at least 256 ``clk_core`` cycles before the ``line_sync`` of its
line. A row that is on time never underruns for lack of data.

A line must start at least ``8 * W`` cycles after the last line that was not
early, counted between the edges that start them. W is the width that the
slice used for that line: the width of its row, or, for a line without a row,
the width in force when the slice handled it (Configuration). A line that
starts sooner (an early line) still advances the line number, but gives no
``pix_row_start`` and no pixels; the row in progress is output to its end, and
the slice goes out of step.

In step and out of step
~~~~~~~~~~~~~~~~~~~~~~~

An enabled slice is either in step, when it outputs row n on line n, or out
of step, when it blanks every line. It is out of step after reset.

A row packet with the restart flag brings the slice into step. In step, R is
accepted when it is the next row expected or lies up to 2,047 rows beyond it.
Out of step, R is accepted when it is the number of the next line or lies up
to 2,047 lines beyond it; before the first ``line_sync`` after reset the
current line counts as 4,095, so rows 0 to 2,047 are accepted. An accepted
restart makes the slice wait for line R, mark every history slot empty, and
output the packet's rows on lines R, R + 1 and so on. Lines before R are
blanked. A restart whose R lies behind is discarded with a sequence error, and
the slice stays or goes out of step. A restart packet whose first run is a
decode error is judged like any other. Behind, it is a sequence error.
Otherwise the slice raises restart accepted and the decode error in the same
cycle, and stays out of step.

A slice that has accepted a restart is out of step until line R, also where it
was in step before. It still reads the row packets without the restart flag
that follow, as in step, and outputs their rows after the restart's. An early
line before line R therefore raises no event and only advances the line
number, and the restart still waits for line R. An early line R is a sequence
error, and a second sequence error follows: the slice judges the waiting
restart again in the first cycle after the early line in which no row is being
issued, finds R behind, and discards the packet with the rest of its rows.
Where no row is in progress that is the next cycle.

A slice in step goes out of step, and raises the event named, when:

* a run's descriptor or error mask is not ready when its pixels are due
  (underrun); the rest of that line is blanked;
* a row holds a decode error (decode error); that line is blanked from the
  first run that cannot be decoded. The slice raises the error, and goes out
  of step, when that run reaches the head of its run queue. For run j > 0 its
  event is high in cycle n + 25 + 8j, as an underrun's would be. For a row's
  first run it is raised as soon as the rows before it have been issued. That
  can be before the row's line, and an early line after it then raises no
  sequence error. A payload that ends early gives the error on the first run
  that needs bits past its end. A payload that ends late has all its rows
  output in full, and the error is raised on the line of its last row, with
  the slice out of step from the next line;
* a row packet without the restart flag has a first row number other than the
  next row expected (sequence error); its rows are not output. The rows of
  earlier packets are output, and the error is raised once the last of them
  has been issued;
* an early line comes (sequence error).

Out of step, the slice discards the rest of the packet that holds the row that
failed or that the early line cut and every row packet without the restart
flag, by its length, without decoding it. It outputs blank lines with
``pix_row_start`` until a restart packet brings it into step again. A restart
packet's rows are never decoded from a history that was written before it.

Configuration
~~~~~~~~~~~~~

A stripe configuration packet sets the row width, the history depth and the
slice enable. Its reset values are 16 runs, 64 rows and enabled. An enabled
slice that is in step, or that waits for the line of an accepted restart,
applies it once it has issued every row of earlier packets. The rows of
earlier packets keep their width, and later rows, and any line without a row
after them, use the new one. A disable read this way turns off the lines after
those rows, with no underrun. A slice that is otherwise out of step, or
disabled, applies it as soon as it reads it.

The history depth bounds copy up alone. Prediction always reads the row
above, also at a depth of one row.

A disabled slice keeps reading its link. It applies stripe configuration
packets and discards row packets by their length, raising no event for
what they hold. Enabling a slice leaves it
out of step until a restart packet.

History
~~~~~~~

Each slice keeps the last 64 rows in two 512x64 single-port SRAMs. Row r
uses slot ``r % 64`` (by its row number), and word i of a row holds pixels
``64 * i`` to ``64 * i + 63``, pixel ``64 * i + j`` at bit j. Even words are
held in one SRAM and odd words in the other, at address ``slot * 8 + i / 2``.
Each slot keeps a valid bit and the width of the row that was written into
it. A read of an empty slot, or of a word at or beyond that slot's width,
returns 0.

A run window is the 8 cycles in which the engine rebuilds one run. In each
window a slice needs at most one context read (row r - 1, the run's own
word), one copy-up read (row r - d) and the write of the word that the engine
finished last. The write is held in a one-word buffer that every read sees
first, so a read of the word being written returns the new word. The buffer
is written to the SRAM in the next free write slot, which may fall in the
next row's windows. At a width of one run the engine also forwards the word
it has just finished to the context and to copy-up at d = 1, because neither
an SRAM read nor the write buffer can deliver it in time.

Status events
~~~~~~~~~~~~~

A slice reports single-cycle events on ``status[3:0]``: bit 0 underrun, bit 1
decode error, bit 2 sequence error, bit 3 restart accepted. Several may be
high in one cycle. Each event is high in the cycle after the slice decides
it.

A slice handles a line 24 cycles after the cluster samples its ``line_sync``
at the edge that ends cycle n, in cycle n + 24, which is 21 cycles after the
slice samples its own ``line_sync``. An event that a line raises, such as an
underrun for a row that is missing, is therefore high at the slice's
``status`` pins in cycle n + 25. An underrun at run j of a line is high 8j
cycles later, in cycle n + 25 + 8j.

The restart accepted event is raised in the cycle after the slice judges R. It
judges R once the packet's first run reaches the head of its run queue while
no row is being issued and no accepted restart waits, so the event is not tied
to line R. A restart judged in the cycle in which a line is handled counts as
accepted before that line. For a packet that is on time it is raised no later
than the cycle after the slice handles line R.

A restart behind words that the slice discards is judged only after it has
read them, at most one a cycle. Where line R comes 8W after the line of the
last row that the slice outputs, it is judged in time with at most seven
words, stripe configuration packets counted, between that row and the
restart. With more, or with words that leave no time to read them, it may be
judged after line R, and it is then discarded as behind.

Cluster
-------

Receive path
~~~~~~~~~~~~

``rx_frontend`` registers every receiver output on ``rx_clk``. ``rx_parser``
checks each header and steers row and stripe configuration packets, header
included, into the stripe's queue. A packet becomes visible to the read side
only when its last word is written (commit). Cluster configuration packets
are applied in the cluster and never reach a slice.

Each of the four queues holds 256 words. SRAM 0 holds stripes 0 and 1 and
SRAM 1 stripes 2 and 3, at address ``(stripe % 2) * 256 + word``. Port A is
written on ``rx_clk`` and port B read on ``clk_core``. The read pointer
crosses to ``rx_clk`` in Gray code through a two-stage synchronizer. The
committed write pointer crosses to ``clk_core`` as a Gray pointer that steps
one word per ``rx_clk`` cycle up to the committed value, so only one bit
changes at a time.

The overflow check is made in the cycle after ``rx_frontend`` captures a
header. It counts a queue word as free once its read has crossed to
``rx_clk``: the read pointer moves at the ``clk_core`` edge that issues the
read, and the check sees the move at the third rising edge of ``rx_clk``
after that, or the fourth where the synchronizer's first stage takes it one
edge late. A read issued before the ``rx_clk`` edge two edges before the
header's capture edge therefore counts, and one issued later does not.

A write on port A never meets a read of the same word on port B. A word is
read at the ``clk_core`` edge after its read is issued. The first write into
the space that the read frees comes at the sixth rising edge of ``rx_clk``
after the read pointer moved at the earliest, three edges for the crossing
and three for the parser, the write port registers and the write itself.
That is more than 71 ns after the read. A word is read only once its commit
has crossed to ``clk_core``, at the fifth ``clk_core`` edge after the
``rx_clk`` edge that writes it at the earliest, which is more than 34 ns
later.

``link_tx`` reads port B of each SRAM for its two queues in turn. A queue
that is empty, or whose slice link is not ready, gives its turn to its
partner. Each slice link has a prefetch buffer. A word moves in every cycle in
which ``link_valid`` and ``link_ready`` are both high at the rising edge,
and a word offered while ``link_ready`` is low stays offered. Both signals
leave a register at their sending end; the cluster uses ``link_ready``
directly as the hold select of its link registers, so the link has no
round-trip delay to cover. The slice lowers ``link_ready`` while its link
queue has fewer than two free entries.

Cluster configuration
~~~~~~~~~~~~~~~~~~~~~

A cluster configuration packet sets the four lane enables and clears the
sticky status flags. Both cross to ``clk_core`` by a request and
acknowledge handshake. While one packet is crossing, the next waits, and a
later one replaces the waiting one; the packet already crossing still takes
effect. A clear acts only on errors found before its packet, never on one
found on or after its header word. The lane enables reset to all on.

Status flags
~~~~~~~~~~~~

``status[7:0]`` holds sticky flags, cleared by reset and by a cluster
configuration packet.

==== ==========================================================
Bit  Set by
==== ==========================================================
0-3  slice k: underrun, decode error or sequence error
4    any queue overflow
5    frame error
6    header error
7    underrun in any slice
==== ==========================================================

An event and a clear in the same cycle leave the flag set.

A slice event that is high at the slice's ``status`` pins in cycle m sets its
flags from cycle m + 2. A receive path error is raised at the ``rx_clk``
edge after ``rx_frontend`` captures the word, and crosses through a
two-stage synchronizer and one more register, so its flag is set 41.5 to
58.6 ns after that capture edge, within 7 ``clk_core`` cycles. The lane
enables of a cluster configuration packet change 49.0 to 66.0 ns, and its
clear acts on the flags 57.5 to 74.6 ns, after the ``rx_clk`` edge at which
``rx_frontend`` captures its header, when no other cluster configuration
packet is crossing. That is within 9 ``clk_core`` cycles. Each range spans
one ``clk_core`` period for the phase of the two clocks and one more for a
synchronizer's first stage that takes the change one edge late. The 130 MHz
grade's ranges follow from the same counts (Clocks, resets and modes,
130 MHz grade).

Dose bus and outputs
~~~~~~~~~~~~~~~~~~~~

``dose_out`` is ``dose_in`` delayed by exactly two ``clk_core`` cycles. The
dose pipe has no reset, so it keeps this delay through either reset.
``dose_pipe`` holds the first stage by the north pins and the second by the
south pins. ``pix_out`` registers all 36 pixel outputs by the south pins.

Clocks, resets and modes
------------------------

=========== ============== =========== ========================
Clock       Source         Period      Uncertainty, hold/setup
=========== ============== =========== ========================
clk_core    port, north    8.5106 ns   50 ps / 250 ps
rx_clk      ``u_rx_phy``   16 ns       50 ps / 500 ps
clk_core    shift mode     50 ns       50 ps / 250 ps
=========== ============== =========== ========================

``rx_clk`` is asynchronous to ``clk_core`` and runs whenever the receiver is
powered, also while ``rx_reset`` is high.

130 MHz grade
~~~~~~~~~~~~~

The same cluster also runs ``clk_core`` at 130 MHz (7.6923 ns), with the
same uncertainty. ``rx_clk`` stays at 16 ns and scan shift at 50 ns. The
function and every rule in cycles are those of 117.5 MHz, so the cluster
behaves the same cycle for cycle. What changes is what the cycles amount to
against the fixed 2 Gb/s input and the chip's fixed pin delays.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 117.5 MHz
     - 130 MHz
   * - ``clk_core`` period, and less the setup uncertainty
     - 8.5106 ns, 8.26 ns
     - 7.6923 ns, 7.44 ns
   * - Pixels a second taken by the four slices
     - 3.76e9
     - 4.16e9
   * - Coding ratio at which the 2 Gb/s input keeps all four slices busy
       (32 pixels a cycle, a line every 128 cycles)
     - 1.9:1 or better
     - 2.1:1 or better
   * - Pixels a cycle at 1.9:1, with lines as far apart as the input needs
     - 32, a line every 128 cycles
     - about 29, a line every 141 cycles
   * - 256 ``clk_core`` cycles, the lead of an on-time row (Line timing)
     - 2,179 ns
     - 1,969 ns
   * - A 129-word packet on the receiver link (2,064 ns)
     - 242.5 cycles
     - 268.3 cycles
   * - Left after the 3.4 ns input delay of ``line_sync``
     - 4.86 ns
     - 4.04 ns
   * - Left for each dose stage after the 3.8 ns at its pins
     - 4.46 ns
     - 3.64 ns
   * - Left to the pixel outputs after their 4.25 ns output delay
     - 4.01 ns
     - 3.19 ns
   * - Receive path error to its flag, after the capture edge (Status
       flags)
     - 41.5 to 58.6 ns, within 7 cycles
     - 39.0 to 54.5 ns, within 8 cycles
   * - Lane enables of a cluster configuration packet, after its header's
       capture edge
     - 49.0 to 66.0 ns
     - 47.3 to 62.8 ns
   * - Clear of a cluster configuration packet acting on the flags, after
       its header's capture edge
     - 57.5 to 74.6 ns, within 9 cycles
     - 55.0 to 70.5 ns, within 10 cycles

The pin delays are the chip's and do not shrink with the period, so the
cluster keeps less of each cycle for its own side of every port path. The
on-time rule stays 256 cycles in both grades and is 210 ns shorter at
130 MHz, so a source that schedules packets in nanoseconds must use the
grade's figure. At 130 MHz the largest packet takes 268 cycles on the link,
more than the lead itself, so its first word must reach the cluster at least
525 cycles (4,033 ns) before its line, against 499 cycles (4,243 ns) at
117.5 MHz. Resets keep their 80 ns minimum, which is ten ``clk_core``
periods at 130 MHz.

Resets
~~~~~~

Both resets are active low and asynchronous. Each must be held low for at
least 80 ns, which is five ``rx_clk`` periods and nine ``clk_core`` periods,
enough for every synchronizer stage and the receiver's reset input to see it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything: both clock domains, all four slices, the queues' pointers,
       status, lane enables (to all on); holds ``rx_reset`` high
     - nothing but SRAM contents, which are unused until written
   * - ``rx_rst_n``
     - the receiver (``rx_reset``), ``rx_frontend``, ``rx_parser``, the
       packet being written, both sides of the lane enable and clear
       handshakes, and the lane enables (to all on)
     - committed packets, both pointers of each queue, the slices, status

Each domain, and each slice, releases a reset through its own two-stage
synchronizer, so the release reaches the logic two or three edges of its
clock after the pin rises. ``rx_rst_n`` is taken into the ``rx_clk`` domain
at an ``rx_clk`` edge, so it never meets a commit on the same edge.

Let E1 be the first rising edge of ``rx_clk`` after ``rx_rst_n`` falls, and
E2 and E3 the two after it. A packet whose last word ``rx_frontend``
captures at E1 or earlier is committed and kept. A packet whose last word
it captures at E3 or later is dropped whole. A packet whose last word it
captures at E2 is dropped where the fall meets the synchronizer's setup
time before E1, and may be kept or dropped where the fall comes closer to E1
than that. Committed packets are never lost.

At the fall of ``rx_rst_n`` the lane enables return to all on at once. The
``clk_core`` side of the lane enable and clear handshake takes the fall
through a two-stage synchronizer, so each clear acts on every flag at one
``clk_core`` edge or on none. A cluster configuration packet whose clear acts
at the second ``clk_core`` edge after the fall or earlier keeps its effect on
the flags. One whose clear would act at the fourth edge or later is lost, and
the flags keep what they held. At the third edge it is lost where the fall
meets the synchronizer's setup time before the first edge, and may be kept
where the fall comes closer to that edge.
Status flags gives the range of the edge at which a clear acts. ``rx_reset``
stays high for 16 ``clk_core`` cycles after the release of either reset has
reached ``clk_core``.

No port takes a transfer while the logic behind it is in reset: a slice holds
``link_ready`` low, ``line_sync`` is ignored until the slices have left reset,
and ``rx_frontend`` ignores ``rx_valid`` while its domain is in reset. In the
functional mode a ``line_sync`` is taken from the fourth rising edge of
``clk_core`` after ``rst_n`` rises. At the slice's own ports it is taken from
the third edge after its ``rst_n`` rises, or from the fourth where its
synchronizer takes the release one edge late, and in test mode from the first.
A receiver word is taken from the fourth rising edge of ``rx_clk`` after the
reset of its domain ends. Earlier ones are ignored. A ``line_sync`` that is
high at that fourth edge starts a line there, whether it rose before the edge
or was held high through the reset. Modes gives the edges in test mode. Words
before the first ``rx_frame`` after a reset are dropped without a frame error.

Modes
~~~~~

``test_mode`` is static. It may change only while ``rst_n`` is low, because it
switches the clock of the receive domain through a plain multiplexer,
whose output can glitch while both clocks run. In the functional mode
``test_mode`` and ``scan_en`` are 0. In scan shift
mode both are 1, a clock mux moves the ``rx_clk`` domain onto ``clk_core``,
every reset synchronizer is bypassed so that each domain's reset comes
straight from its pins (``rst_n`` everywhere, and ``rx_rst_n`` as well on
the receive side), and every SRAM's memory enable is held low. In test
mode ``rx_reset`` therefore falls 16 ``clk_core`` cycles after the reset
pin rises, a ``line_sync`` is taken from the second rising edge of
``clk_core`` after ``rst_n`` rises (one that is high at that edge starts a
line there), and the receive domain samples the
receiver on every ``clk_core`` edge.

While ``test_mode`` is 1 the SRAMs are neither written nor read. The slices
still keep each slot's valid bit and width, the write buffer and the
forwarding of the word just finished, so a history read that those serve
returns its word, as in the functional mode. A read that an SRAM would serve
returns an undefined word. No such word is ever read in the functional
mode, because leaving test mode takes a reset, which marks every history
slot empty.

Scan
~~~~

Every flop is a scan flop, the boundary flops on the receiver's pins
included. Each slice has two chains on its ``scan_in[1:0]`` and
``scan_out[1:0]``, which are cluster chains 0 to 7 (slice k carries chains
2k and 2k + 1). The cluster's own flops form chains 8 to 11. No chain holds
more than 1,000 flops, and none ends on a synchronizer's first stage.

Memories
--------

========================================= ========== ===================
Macro                                     Instances  Use
========================================= ========== ===================
``RM_IHPSG13_1P_512x64_c2_bm_bist``        2 a slice  row history
``RM_IHPSG13_2P_512x32_c2_bm_bist``        2          receive queues
========================================= ========== ===================

Every SRAM, clock mux and synchronizer stands behind a wrapper. The RTL holds
no clock gate. Synthesis turns register enables into the kit's latch clock
gate with a test enable (``sg13g2_slgcp_1``), whose test enable is
``scan_en``, so a gated register loads exactly when the RTL's enable is true
and every chain shifts with its gates open.
The wrappers tie the BIST inputs off, tie ``A_DLY`` and ``B_DLY`` to 1, tie
the bit masks to all ones, and hold the memory enable low while
``test_mode`` is 1.
