LID cluster interface
=====================

The cluster takes four serial lanes at its west edge, the line pulse and the
dose bus at its north edge, and drives 32 pixels, four row-start flags and the
delayed dose bus at its south edge. Inside it, the receiver macro
``u_rx_phy`` delivers 32-bit words on its own clock ``rx_clk``, and four
identical slices each rebuild one stripe. This document gives every port of
the cluster, the slice and the receiver, the registers, and the outcome
wherever two requests can meet. The behaviour behind the ports is given once,
in the specification, and each rule below names its section there.

Ports
-----

Budgets are in ns after the mean arrival of ``clk_core`` at the port
registers of the level. Every input is driven by ``sg13g2_buf_4`` and every
output is loaded with 20 fF. The least input and output delay is 0 ns, which
sets the hold checks. In shift mode (``clk_core`` at 20 MHz, ``test_mode``
and ``scan_en`` at 1) every cluster port has 10 ns each way and every slice
port 20 ns.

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
     - Functional budget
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
     - 0 in the functional mode, 1 in shift mode, changed only while
       ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - north
     - 0 in the functional mode, timed at input delay 0 to 3.4
   * - ``scan_in[11:0]``
     - in
     - 12
     - ``clk_core``
     - north
     - input delay 0 to 3.4
   * - ``scan_out[11:0]``
     - out
     - 12
     - ``clk_core``
     - north
     - output delay 0 to 3.8
   * - ``pix_data[31:0]``
     - out
     - 32
     - ``clk_core``
     - south, western half of the top region
     - output delay 0 to 4.25
   * - ``pix_row_start[3:0]``
     - out
     - 4
     - ``clk_core``
     - south, western half of the top region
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
     - TopMetal2 straps across the die, west and east ends
     - none

The east edge, where the next cluster sits, has no pins. Slice k drives
``pix_data[8k+7:8k]`` and ``pix_row_start[k]``, and scan chains 2k and 2k + 1
are those of slice k. The integration notes give the place of every pin.

Slice
~~~~~

The slice (``lid_slice``) is placed four times, as ``u_slice0`` to
``u_slice3``. Every input and output is registered at its edge. All 56 signal
pins lie on its west edge, from 20 um to 90 um below its north edge when the
slice is placed R0. Its budgets leave the cluster 5.0 ns of each cycle for the
route between the levels (physical plan, Slice port budgets).

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 25 26

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Functional budget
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
     - 0 in the functional mode, 1 in shift mode, changed only while
       ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - west
     - 0 in the functional mode, timed at input delay 0 to 5.0
   * - ``scan_in[1:0]``
     - in
     - 2
     - ``clk_core``
     - west
     - input delay 0 to 5.0
   * - ``scan_out[1:0]``
     - out
     - 2
     - ``clk_core``
     - west
     - output delay 0 to 5.0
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

Each slice link carries the packets of one queue in queue order, header word
first. When a word moves, how long it stays offered and when the slice lowers
``link_ready`` are given in the specification, Receive path. The link has no
round trip to cover, because the cluster uses ``link_ready`` directly as the
hold select of its link registers.

Receiver macro
~~~~~~~~~~~~~~

The receiver ``u_rx_phy`` is a hard macro of 300 x 396 um in the project's
abstract. Its signal pins are on its east side, and the lanes and ``VDDA``
reach its west edge on TopMetal2. The project writes its LEF, Liberty and
Verilog stub from the receiver's sheet, so every figure below rests on that
abstract view.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 12 25 26

   * - Pin
     - Direction
     - Width
     - Clock
     - Edge
     - Timing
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

What the ports show
-------------------

The stream format, the receive path and the rule for every malformed packet
are given in the specification, sections Stream format and Receive path. The
line timing, the state of each slice and what makes it go in and out of step
are given in sections Line timing and In step and out of step. The table
below summarizes what one line shows at the pixel ports for each state of its
slice.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Slice state for the line
     - ``pix_row_start[k]``
     - ``pix_data[8k+7:8k]``
   * - Enabled, in step
     - high once, 36 cycles after the edge that starts the line
     - the stripe's row for 8W cycles from the row start, 0 outside them
   * - Enabled, out of step, or waiting for the line of a restart
     - as in step
     - 0
   * - Underrun or decode error in the line
     - as in step
     - the row up to the run that failed, then 0
   * - Early line
     - none for this line
     - the row in progress runs to its end
   * - Disabled
     - 0
     - 0

Registers
---------

Configuration
~~~~~~~~~~~~~

Every register below is written by a packet on the link, never through a
port of its own. The specification gives when each packet takes effect
(Configuration and Cluster configuration).

.. list-table::
   :header-rows: 1
   :widths: 24 18 12 46

   * - Register
     - Range
     - Reset
     - Written by
   * - Row width (per stripe)
     - 1 to 16 runs
     - 16
     - stripe configuration packet
   * - History depth (per stripe)
     - 1 to 64 rows
     - 64
     - stripe configuration packet
   * - Slice enable (per stripe)
     - 0 or 1
     - 1
     - stripe configuration packet
   * - Lane enables, driven on ``lane_en``
     - 4 bits, bit j for lane j
     - all on
     - cluster configuration packet, and ``rst_n`` or ``rx_rst_n``, which
       return them to all on
   * - Status clear
     - none
     - none
     - every cluster configuration packet

Status
~~~~~~

``status[7:0]`` holds sticky flags, cleared by ``rst_n`` and by every cluster
configuration packet, as the specification gives in Status flags.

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

Each slice reports single-cycle events on its own ``status[3:0]``, and
several may be high in one cycle (specification, Status events). The cluster
folds them into the flags above and does not pass on the restart accepted
event. The specification gives, in Status events and Status flags, the
cycle of each event and the latency from an event or a clear to the flags.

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

Resets and modes
----------------

What each reset clears and keeps, its minimum length of 80 ns, and the first
edges at which the cluster takes a ``line_sync`` or a receiver word after it
are given in the specification, section Resets. What changes while
``test_mode`` is 1 is given in section Modes. No port takes a transfer while
the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Requests that meet
     - Outcome
     - Specification
   * - A history read of the word that waits in the write buffer
     - The read returns the buffered word. The buffer goes to the SRAM in
       the next free write slot, which may lie in the next row's windows.
     - History
   * - A history read of an empty slot, of a word at or beyond the width of
       the row in that slot, or of a row more than 64 rows back
     - The read returns 0, as do rows before the last restart.
     - History, Neighbours outside the stripe
   * - Width one: the context of row r and a copy up at d = 1
     - The engine forwards the word of row r - 1 that it has just finished.
     - History
   * - Width one with a copy up at d = 2, and width two
     - The word comes from the write buffer, or from the SRAM once the
       buffer has been written.
     - History
   * - A write on port A and a read on port B of the same receive SRAM word
     - They never meet. A word is read only after its commit has crossed to
       ``clk_core``, and its space is written again only after the read has
       crossed back to ``rx_clk``, each with the margin that the
       specification gives.
     - Receive path
   * - The overflow check against reads in flight
     - A word whose read was issued before the ``rx_clk`` edge two edges
       before the header's capture edge counts as free. One issued later
       does not, so the packet may be dropped for overflow although the
       queue has room by the time its words arrive.
     - Receive path
   * - A commit and a read of the same queue in one cycle
     - The read side sees a commit only through the synchronized pointer,
       so the read works on the words visible before it.
     - Receive path
   * - The stepped Gray pointer against the committed pointer
     - The pointer seen on ``clk_core`` moves by at most one word per
       ``rx_clk`` cycle and never passes the committed pointer, so no
       unwritten word is ever read.
     - Receive path
   * - Both queues of one receive SRAM want port B in one cycle
     - They take turns. A queue that is empty, or whose slice is not ready,
       gives its turn to its partner.
     - Receive path
   * - A word offered on a link while ``link_ready`` is low
     - The word stays offered and moves at the first edge at which
       ``link_valid`` and ``link_ready`` are both high.
     - Receive path
   * - A row or stripe configuration packet and a queue with fewer free
       words than the packet's length plus one
     - The packet is dropped whole with the overflow flag, and still counted
       to its length, so a frame error inside it is still found.
     - Malformed packets
   * - A stripe configuration packet against rows in flight
     - An enabled slice in step, or one that waits for the line of an
       accepted restart, applies it once it has issued every row of earlier
       packets. Later rows, and any line without a row after them, use it,
       and a disable turns off the lines after those rows with no underrun.
       Otherwise out of step, or disabled, the slice applies it at once.
     - Configuration
   * - Row packets and restarts reaching a disabled slice
     - They are discarded by their length, with no event and no row start.
     - Configuration
   * - A cluster configuration packet while another is crossing to
       ``clk_core``
     - It waits. A later packet replaces the waiting one, and the one
       already crossing still takes effect.
     - Cluster configuration
   * - A status clear against an error
     - The clear acts only on errors found before its packet, never on one
       found on or after its header word.
     - Cluster configuration
   * - A status event and a clear in one cycle
     - The flag stays set.
     - Status flags
   * - ``line_sync`` high for more than one cycle
     - One line starts, at the first edge of the pulse, and the later edges
       of the pulse start nothing. Release 1.1 started a line at each edge,
       and the second and later lines of a long pulse were early lines.
     - Line timing
   * - ``line_sync`` high across the first edge at which it is taken
     - It counts as low before that edge, so a pulse that is high there,
       including one held high through the reset, starts one line at it.
     - Line timing, Resets, Modes
   * - ``line_sync`` against a row in progress (early line)
     - The line number advances, but the line gets no ``pix_row_start`` and
       no pixels. The row in progress is output to its end, and the slice
       goes out of step with a sequence error.
     - Line timing, In step and out of step
   * - An early line while a restart packet waits for its line
     - A slice that waits for R is out of step, so an early line before R
       raises nothing and the restart still waits. An early line R is a
       sequence error, a second one follows when the restart is judged
       again, and the packet is discarded with the rest of its rows.
     - In step and out of step
   * - A restart packet read ahead of an early line
     - It is judged once the row in progress has been issued. Where that
       comes before the slice handles the early line, it is judged in step,
       and the early line raises no event if R lies beyond it. Otherwise it
       is judged out of step. Either way a restart whose R lies beyond the
       early line outputs its rows on R and after.
     - In step and out of step
   * - A restart packet being read when a line underruns
     - The underrun discards the packet of the failed row, which is the
       restart packet itself where its rows hold that row. A restart packet
       read after that one is kept and judged out of step once its first
       run reaches the head, and its rows come out on R and after.
     - In step and out of step, Status events
   * - A payload that ends late against the packets after it
     - The slice reads the next packets while the last row is output. The
       decode error is raised on that row's line, and an on-time restart for
       the next line is accepted in time for that line within the limit that
       Status events gives.
     - In step and out of step, Status events
   * - A row packet with a wrong first row against the packets after it
     - The slice reads the next packets while the last row is output. The
       sequence error is raised once that row has been issued, and an
       on-time restart for the next line is accepted in time for that line
       within the limit that Status events gives.
     - In step and out of step, Status events
   * - ``rx_rst_n`` against a commit
     - With E1 the first rising edge of ``rx_clk`` after the fall, a packet
       whose last word ``rx_frontend`` captures at E1 or earlier is kept, and
       one whose last word it captures at the third edge or later is dropped
       whole. Only a packet whose last word is captured at the second edge
       may go either way, and it is dropped where the fall meets the
       synchronizer's setup time before E1. A packet is never cut.
     - Resets, Malformed packets
   * - ``rx_rst_n`` against a lane-enable or clear handshake
     - Both sides of each handshake are reset, and the lane enables return
       to all on at the fall. Each clear acts on every flag at one edge or on
       none. One that acts at the second ``clk_core`` edge after the fall or
       earlier stays in effect, one that would act at the fourth or later is
       lost, and the flags keep what they held.
     - Resets, Status flags
   * - ``rst_n`` against a line
     - The line is cut, and every slice is out of step when the reset ends.
     - Resets, In step and out of step
   * - A ``line_sync`` or a receiver word in the first edges after a reset
     - In the functional mode a ``line_sync`` is taken from the fourth
       rising edge of ``clk_core`` after ``rst_n`` rises, and a receiver word
       from the fourth rising edge of ``rx_clk`` after the reset of its
       domain ends. In test mode a ``line_sync`` is taken from the second
       edge. Earlier ones are ignored. Words before the first ``rx_frame``
       are dropped without a frame error.
     - Resets, Modes
   * - The dose bus against either reset
     - ``dose_out`` keeps following ``dose_in`` by exactly two cycles.
     - Dose bus and outputs
   * - A restart packet and its line R
     - The restart accepted event is raised in the cycle after the slice
       judges R, which is not tied to line R. For a packet that is on time
       it comes no later than the slice's handling of line R.
     - Status events
   * - A history read while ``test_mode`` is 1
     - The SRAMs are neither written nor read. A read that the write buffer
       or the forwarding path serves returns its word, and one that an SRAM
       would serve returns an undefined word. Leaving test mode takes a
       reset, which marks every slot empty, so no row decoded in test mode
       is read in the functional mode.
     - Modes
   * - ``test_mode`` changing
     - Allowed only while ``rst_n`` is low, because the receive domain's
       clock multiplexer can glitch while both clocks run.
     - Modes
