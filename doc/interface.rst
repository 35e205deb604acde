LID cluster interface
=====================

The cluster takes four serial lanes at its west edge, the line pulse and the
dose bus at its north edge, and drives 32 pixels, four row-start flags and the
delayed dose bus at its south edge. Inside it, the receiver macro
``u_rx_phy`` delivers 32-bit words on its own clock ``rx_clk``, and four
identical slices each rebuild one stripe. This document gives every port of
the cluster, the slice and the receiver, and what you see at those ports and
in the registers. The stream format (header fields, bit order, runs and the
rule for each malformed packet) is given in the specification, section Stream
format, and is not repeated here.

Ports
-----

Budgets are in ns after the mean clock arrival at the registers. Every
cluster input is driven by ``sg13g2_buf_4`` and every cluster output is loaded
with 20 fF. The least input and output delay is 0 ns, which sets the hold
checks. In the functional mode a port without its own figure below has an
input delay of up to 3.4 ns or an output delay of up to 3.8 ns. In shift mode
(``clk_core`` at 20 MHz) every port has 10 ns each way.

Cluster
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 25 26

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Timing budget
   * - ``clk_core``
     - in
     - 1
     - clock
     - north
     - 8.5106 ns, 50 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - low for at least 80 ns
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - low for at least 80 ns
   * - ``line_sync``
     - in
     - 1
     - ``clk_core``
     - north
     - input delay 0 to 3.4
   * - ``dose_in[127:0]``
     - in
     - 128
     - ``clk_core``
     - north, eastern half of the top region
     - input delay 0 to 3.8
   * - ``status[7:0]``
     - out
     - 8
     - ``clk_core``
     - north
     - output delay 0 to 3.8
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in the functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - north
     - 0 in the functional mode, input delay 0 to 10 in shift mode
   * - ``scan_in[11:0]``
     - in
     - 12
     - ``clk_core``
     - north
     - input delay 0 to 10 in shift mode
   * - ``scan_out[11:0]``
     - out
     - 12
     - ``clk_core``
     - north
     - output delay 0 to 10 in shift mode
   * - ``pix_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - south, top region, beside ``dose_out``
     - output delay 0 to 4.25
   * - ``pix_row_start[3:0]``
     - out
     - 4
     - ``clk_core``
     - south, top region, beside ``dose_out``
     - output delay 0 to 4.25
   * - ``dose_out[127:0]``
     - out
     - 128
     - ``clk_core``
     - south, eastern half of the top region
     - output delay 0 to 3.8
   * - ``lane_p[3:0]``, ``lane_n[3:0]``
     - in
     - 4 each
     - none (analog)
     - west, on TopMetal2, straight to the receiver
     - none
   * - ``VDDA``
     - supply
     - 1
     - none
     - west, on TopMetal2
     - 1.2 V, 30 mA
   * - ``VDD``, ``VSS``
     - supply
     - 1 each
     - none
     - west ends of the TopMetal2 straps
     - none

The east edge, where the next cluster sits, has no pins. Slice k drives
``pix_data[8k+7:8k]`` and ``pix_row_start[k]``, and scan chains 2k and 2k + 1
are those of slice k.

Slice
~~~~~

The slice (``lid_slice``) is placed four times, as ``u_slice0`` to
``u_slice3``. Every input and output is registered at its edge, and all its
pins lie on its west edge, in the northern part when the slice is placed R0.
Its budgets leave the cluster 5.0 ns of each cycle for the route between the
levels (physical plan, Slice port budgets).

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 25 26

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Timing budget
   * - ``clk_core``
     - in
     - 1
     - clock
     - west
     - 8.5106 ns, 50 ns in shift mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - released through the slice's own synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in the functional mode, 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - west
     - input delay 0 to 20 in shift mode
   * - ``scan_in[1:0]``
     - in
     - 2
     - ``clk_core``
     - west
     - input delay 0 to 20 in shift mode
   * - ``scan_out[1:0]``
     - out
     - 2
     - ``clk_core``
     - west
     - output delay 0 to 20 in shift mode
   * - ``line_sync``
     - in
     - 1
     - ``clk_core``
     - west
     - input delay 0 to 5.0
   * - ``link_data[31:0]``
     - in
     - 32
     - ``clk_core``
     - west
     - input delay 0 to 5.0
   * - ``link_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - input delay 0 to 5.0
   * - ``link_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - output delay 0 to 5.0
   * - ``pix_data[7:0]``
     - out
     - 8
     - ``clk_core``
     - west
     - output delay 0 to 5.0
   * - ``pix_row_start``
     - out
     - 1
     - ``clk_core``
     - west
     - output delay 0 to 5.0
   * - ``status[3:0]``
     - out
     - 4
     - ``clk_core``
     - west
     - output delay 0 to 5.0
   * - ``VDD``, ``VSS``
     - supply
     - 1 each
     - none
     - TopMetal1 straps
     - none

Receiver macro
~~~~~~~~~~~~~~

The receiver ``u_rx_phy`` is a hard macro of about 300 x 400 um. Its signal
pins are on its east side, and the lanes and ``VDDA`` reach its west edge on
TopMetal2. The project writes its LEF, Liberty and Verilog stub from the
receiver's sheet, so every figure below rests on that abstract view.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 25 26

   * - Pin
     - Direction
     - Width
     - Clock
     - Edge
     - Timing budget
   * - ``rx_clk``
     - out
     - 1
     - clock
     - east
     - 16 ns, asynchronous to ``clk_core``
   * - ``rx_data[31:0]``
     - out
     - 32
     - ``rx_clk``
     - east
     - changes 0.8 to 2.5 ns after ``rx_clk`` rises
   * - ``rx_valid``
     - out
     - 1
     - ``rx_clk``
     - east
     - as ``rx_data``
   * - ``rx_frame``
     - out
     - 1
     - ``rx_clk``
     - east
     - as ``rx_data``
   * - ``clk_core``
     - in
     - 1
     - clock
     - east
     - 8.5106 ns
   * - ``lane_en[3:0]``
     - in
     - 4
     - ``clk_core``
     - east
     - setup 1.2, hold 0.3 to the macro's ``clk_core``
   * - ``rx_reset``
     - in
     - 1
     - ``clk_core``
     - east
     - setup 1.2, hold 0.3 to the macro's ``clk_core``
   * - ``lane_p[3:0]``, ``lane_n[3:0]``
     - in
     - 4 each
     - none (analog)
     - west, TopMetal2
     - none
   * - ``VDDA``
     - supply
     - 1
     - none
     - west, TopMetal2
     - 1.2 V, 30 mA
   * - ``VDD``, ``VSS``
     - supply
     - 1 each
     - none
     - from the core grid
     - none

The Liberty view launches the outputs 2.5 ns after ``rx_clk`` at the slow
corner and 0.8 ns after it at the fast corner. The sheet does not tie either
end of the window to a corner, so flat timing also checks hold at the slow
corner with a 0.8 ns launch. The 20 um west of the macro is a halo with no
cells and no routing below TopMetal2. ``rx_clk`` runs whenever the receiver is
powered, also while ``rx_reset`` is high.

Receive path
------------

The receiver gives at most one word per ``rx_clk`` cycle, marked by
``rx_valid``, and ``rx_frame`` is high with the header word of each packet.
``rx_frontend`` registers every receiver output, and ``rx_parser`` checks each
header and the framing. Row packets and stripe configuration packets go,
header included, into the 256-word queue of their stripe. Cluster
configuration packets are applied in the cluster and never reach a slice. A
packet that the receive path cannot use is dropped with the flag that the
specification's table of malformed packets names, so a slice only ever
receives whole packets with valid headers.

A packet is written into its queue word by word on ``rx_clk`` and becomes
visible to the read side only when its last word is written (commit). The
committed write pointer crosses to ``clk_core`` as a Gray pointer that steps
one word per ``rx_clk`` cycle up to the committed value, through a two-stage
synchronizer. The read pointer crosses back to ``rx_clk`` in Gray code
through a two-stage synchronizer. A row or stripe configuration packet is
dropped whole (overflow) when its length plus one is more than the words of
its queue that are free when its header arrives.

Slice link
----------

Each slice link carries the packets of one queue in queue order, header word
first, one word per transfer on ``link_data``. A transfer takes place in
every cycle in which ``link_valid`` and ``link_ready`` are both high. The
slice holds ``link_ready`` high only while its link queue can take every word
that the registered round trip may still bring, and holds it low while it is
in reset. ``link_tx`` reads the two queues of one receive SRAM in turn, and a
queue that is empty, or whose slice is not ready, gives its turn to its
partner.

Line timing
-----------

``line_sync`` is a single-cycle pulse, one for each line. Each slice counts
lines with a 12-bit number that wraps at 4,096, and the first ``line_sync``
after reset starts line 0.

When the cluster samples ``line_sync`` high at the clock edge that ends cycle
n, an enabled slice k raises ``pix_row_start[k]`` in cycle n + 36. In that
cycle ``pix_data[8k+7:8k]`` carries pixels 0 to 7 of the line, in the next
cycle pixels 8 to 15, and so on for 8W cycles, where W is the row width in
runs in force for that line. Bit j in cycle m of the line is pixel 8m + j.
At the slice's own ports the latency from ``line_sync`` in to
``pix_row_start`` out is 32 cycles. The cluster adds three register stages on
``line_sync`` and one on the pixels.

A row is on time when the receiver has delivered the last word of its packet
at least 256 ``clk_core`` cycles before the ``line_sync`` of its line. A row
that is on time never underruns for lack of data.

Lines must be at least 8W cycles apart. What a line shows depends on the
slice's state.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Slice state
     - ``pix_row_start``
     - Pixels
   * - Enabled, in step
     - high in cycle n + 36
     - row n of the stripe for 8W cycles, 0 outside them
   * - Enabled, out of step, or a blanked line
     - high in cycle n + 36
     - 0
   * - Underrun or decode error in the line
     - high in cycle n + 36
     - the row up to the failing run (an underrun) or up to the first run
       that cannot be decoded, then 0
   * - Early line (``line_sync`` sooner than 8W cycles after the last)
     - none for this line
     - none for this line, while the row in progress is output to its end
   * - Disabled
     - 0
     - 0

An enabled slice is out of step after reset. A row packet with the restart
flag brings it into step, and its first row number R is judged when the
slice reads the header. In step, R is accepted when it is the next row
expected or lies up to 2,047 rows beyond it. Out of step, R is accepted when
it is the number of the next line or lies up to 2,047 lines beyond it.
Before the first ``line_sync`` after reset the current line counts as 4,095,
so rows 0 to 2,047 are accepted. After an accepted restart the slice waits
for line R, marks every history slot empty and outputs the packet's rows on
lines R, R + 1 and so on. Lines before R are blanked. A restart whose R lies
behind is discarded with a sequence error, and the slice stays or goes out of
step.

A slice in step goes out of step on an underrun, a decode error, a row
packet without the restart flag whose first row is not the next one
expected, or an early line. A payload that ends early gives the decode error
on the first run that needs bits past its end. A payload that ends late has
all its rows output in full, and the error is raised on the line of its last
row, with the slice out of step from the next line.

Out of step, the slice discards the rest of the packet it was reading and
every row packet without the restart flag, by its length, and blanks every
line until a restart packet brings it into step.

Registers
---------

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 54

   * - Register
     - Range
     - Reset
     - Set and applied
   * - Row width (per stripe)
     - 1 to 16 runs
     - 16
     - Set by a stripe configuration packet. An enabled slice in step
       applies it at the start of the next row it decodes, and a slice that
       is out of step or disabled applies it as soon as it reads it.
   * - History depth (per stripe)
     - 1 to 64 rows
     - 64
     - As the row width. The depth bounds copy up alone, and prediction
       always reads the row above, also at a depth of one row.
   * - Slice enable (per stripe)
     - 0 or 1
     - 1
     - As the row width. Enabling a slice leaves it out of step until a
       restart packet.
   * - Lane enables
     - 4 bits, bit j for lane j
     - all on
     - Set by a cluster configuration packet, which crosses to ``clk_core``
       by a request and acknowledge handshake, and driven on ``lane_en``.
   * - Status clear
     - none
     - none
     - Every cluster configuration packet clears the sticky status flags
       through the same handshake.

A disabled slice keeps reading its link. It applies stripe configuration
packets and discards row packets by their length.

Status
~~~~~~

``status[7:0]`` holds sticky flags. Reset and every cluster configuration
packet clear them.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set by
   * - 0 to 3
     - slice k (bit k): an underrun, a decode error or a sequence error
   * - 4
     - any queue overflow
   * - 5
     - a frame error
   * - 6
     - a header error
   * - 7
     - an underrun in any slice

A frame error or header error sets its flag once for each packet. A receive
path error appears in ``status`` within 12 ``clk_core`` cycles.

Each slice reports single-cycle events on its own ``status[3:0]``, and
several may be high in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Event
   * - 0
     - underrun
   * - 1
     - decode error
   * - 2
     - sequence error
   * - 3
     - restart accepted

Resets
------

Both resets are active low and asynchronous, and each must be held low for
at least 80 ns (five ``rx_clk`` and nine ``clk_core`` periods). Each clock
domain, and each slice, releases a reset through its own two-stage
synchronizer, so the release reaches the logic two or three edges of its
clock after the pin rises. ``rx_reset`` stays high for 16 ``clk_core``
cycles after the release of either reset has reached ``clk_core``. While
``test_mode`` is 1, every synchronizer is bypassed and each domain's reset
comes straight from ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - everything: both clock domains, all four slices, the queue pointers,
       the status flags and the lane enables (to all on). It holds
       ``rx_reset`` high.
     - only the SRAM contents, which are unused until written
   * - ``rx_rst_n``
     - the receiver (through ``rx_reset``), ``rx_frontend``, ``rx_parser``,
       the packet being written, both sides of the lane-enable and clear
       handshakes, and the lane enables (to all on)
     - the committed packets, both pointers of each queue, the slices and the
       status flags

No port takes a transfer while the logic behind it is in reset. A slice holds
``link_ready`` low, ``line_sync`` is ignored until the slices have left
reset, and ``rx_frontend`` ignores ``rx_valid`` while its domain is in reset.
After ``rst_n`` every slice is out of step and blanks its lines until a
restart packet. After ``rx_rst_n`` alone the slices go on decoding the
committed packets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - A history read of the word that waits in the write buffer
     - The read returns the buffered word, because every read sees the buffer
       first. The buffer goes to the SRAM in the next free write slot, which
       may lie in the next row's windows.
   * - A history read of an empty slot, of a word at or beyond the width of
       the row in that slot, or of a row more than 64 rows back
     - The read returns 0. Rows before the last restart read 0 in the same
       way.
   * - Width one: the context of row r and a copy up at d = 1
     - The engine forwards the word of row r - 1 that it has just finished,
       because neither an SRAM read nor the write buffer delivers it in time.
   * - Width one with a copy up at d = 2, and width two
     - The word comes from the write buffer, or from the SRAM once the
       buffer has been written.
   * - A commit and a read of the same queue in one cycle
     - The read side sees a commit only through the synchronized pointer, so
       the read works on the words visible before it. The new packet's words
       become visible one per ``rx_clk`` cycle after they pass the
       synchronizer.
   * - The stepped Gray pointer against the committed pointer
     - The pointer seen on ``clk_core`` moves by at most one word per
       ``rx_clk`` cycle and never passes the committed pointer, so no
       unwritten word is ever read.
   * - Both queues of one receive SRAM want port B in one cycle
     - They take turns. A queue that is empty, or whose slice is not ready,
       gives its turn to its partner.
   * - A stripe configuration packet against rows in flight
     - An enabled slice in step applies it at the start of the next row it
       decodes, so rows of earlier packets keep the old configuration and
       rows of later packets use the new one. Out of step or disabled, the
       slice applies it at once.
   * - A second cluster configuration packet before the first has crossed to
       ``clk_core``
     - The second replaces the first.
   * - ``line_sync`` against a row in progress (early line)
     - The line number advances, but the line gets no ``pix_row_start`` and
       no pixels. The row in progress is output to its end, and the slice
       goes out of step with a sequence error.
   * - A status event and a clear in one cycle
     - The flag stays set.
   * - ``rx_rst_n`` against a commit
     - The reset request reaches the ``rx_clk`` flops only at an ``rx_clk``
       edge, so it never meets a commit on the same edge. A packet is either
       committed and kept or dropped whole, never cut.
   * - ``rx_rst_n`` against a lane-enable or clear handshake
     - Both sides of each handshake are reset, and the lane enables return
       to all on.
   * - ``rst_n`` against a line
     - The line is cut, and every slice is out of step when the reset ends.
       ``line_sync`` is ignored until the slices have left reset, and the
       first one after that starts line 0.

Open points
-----------

The specification does not yet settle these meetings and figures. Each needs
a rule before the testbench can check it exactly.

#. The link transfer rule and the round trip. A transfer happens when
   ``link_valid`` and ``link_ready`` are both high, yet the slice sizes its
   queue for words that the round trip "may still bring" after
   ``link_ready`` falls. The specification should say whether a word
   offered while ``link_ready`` is low at the slice's port is taken, and at
   which port the rule holds.
#. The edge of ``rx_rst_n`` against a commit. The outcome is whole, but the
   number of ``rx_clk`` cycles between a packet's last word and the fall of
   ``rx_rst_n`` that still keeps the packet is not given.
#. A lane-enable or clear request that is still crossing when ``rx_rst_n``
   falls. Whether the clear is applied is not stated.
#. The latency from a slice event to its status flag, and from a cluster
   configuration packet to the clear. Only receive path errors have a bound
   (12 ``clk_core`` cycles).
#. The first cycle after reset. The number of ``clk_core`` edges after
   ``rst_n`` rises from which ``line_sync`` is honoured, and after which a
   slice may raise ``link_ready``, is not given as a figure.
#. The cycle in which the restart accepted event is raised, when the header
   is read or at line R.
#. An early line while a restart packet waits for its line R.
#. ``line_sync`` high for more than one cycle.
#. The dose bus in reset. ``rst_n`` clears everything, which makes
   ``dose_out`` 0 during the reset and for two cycles after it. If the dose
   bus must pass through a cluster reset, the reset table needs an exception.
#. The free space for the overflow check. It is measured when the header
   arrives, through a read pointer that reaches ``rx_clk`` some cycles late.
   The specification should give that lag, so that a test can fill a queue
   exactly.
#. Same word on both ports of a receive SRAM. The macro has no conflict
   handling between its ports. The specification should state that the read
   pointer that crosses to ``rx_clk`` passes a word only after that word's
   read has completed, so the write side never writes a word being read.
