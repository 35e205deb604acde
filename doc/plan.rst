LID cluster physical plan
=========================

The cluster is built in two levels. The slice is hardened once and placed
four times, as a 2x2 array, east of a top region about 560 um wide that holds
the receiver, the two receive SRAMs and the cluster's own logic. Data flows
from the receiver at the west edge through the receive queues and east along
the channel between the slice rows into the slices. Pixels return to the south
pins of the top region, and the dose bus passes north to south beside the
receiver without touching a slice. This plan derives the outlines, the
placement of macros and pins, the clocks and the budgets from the kit's
Liberty files, datasheets and technology LEF. No figure here rests on a run
yet. Estimates are marked, and the floorplan check, the IR drop run and flat
timing replace them as those runs land.

Slice
-----

Outline
~~~~~~~

The slice is about 1,040 x 1,000 um at 52% utilization, counting cells and
macros over the core. The core margin is a few microns for the pins, with no
ring. The first synthesis sets the outline, and any growth goes into the width
because the cluster has room across but only 40 um between the slice rows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Source
   * - History SRAM (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
     - 784.48 x 191.34 um, 150,102 um² each
     - SRAM datasheet, Area
   * - Core at a 5 um margin
     - 1,030 x 990 um, 1,019,700 um²
     - outline
   * - 52% of the core
     - 530,244 um²
     - utilization target
   * - Two SRAMs
     - 300,205 um², 29.4% of the core
     - datasheet
   * - Left for standard cells
     - 230,039 um², 15.3 um² per cell at 15,000 cells
     - estimate
   * - Scan flop, common logic gate
     - 63.5 um² (``sg13g2_sdfrbpq_1``), about 10 um² (nand2, nor2, a21oi,
       o21ai, mux2, xor2 at drive 1)
     - standard cell Liberty, cell area

At 15.3 um² per cell the outline holds 15,000 cells when about one cell in
ten is a scan flop (63.5 f + 10 (1 - f) = 15.3 gives f = 0.10). If the first
synthesis gives more flops or more cell area A, the width becomes
(A + 300,205 um²) / (0.52 x 990 um) plus the two margins, at the same height.
This figure is an estimate until that synthesis.

Macros, pins and layers
~~~~~~~~~~~~~~~~~~~~~~~

One history SRAM sits on the north edge in R0 and the other on the south edge
in MX, so both face their pins into the datapath band between them. With a
10 um keep-out around each SRAM the band is 990 - 2 x 191.34 - 2 x 10 =
587 um tall, and it holds ``hist_ctrl``, ``pc_engine`` and the flops that take
``A_DOUT`` at the SRAM pins. Both SRAMs stand against the east side of the
core, which leaves a strip of about 225 um on the west side for
``link_in``, ``out_packer`` and the port flops, and growth in width widens
that strip.

The 57 signal pins of the slice lie on its west edge, in its northern part,
on the horizontal layers Metal3 and Metal5. When the north row of the
cluster is placed MX, the same pins come to lie in the southern part of its
west edge, so all four slices meet the channel between the rows with their
pins. Every port flop is placed by its pin.

Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them. The supply grid is Metal1 rails under the rows and
vertical TopMetal1 straps, which are the slice's supply pins. Metal5 straps
over each SRAM reach its Metal4 supply pins and join the TopMetal1 straps
above.

Cluster
-------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The cluster is about 2,700 x 2,100 um. Its width is the top region, two slice
widths and one channel (560 + 2 x 1,040 + 40 = 2,680 um) with a small east
margin. Its height is two slice heights and one channel (2 x 1,000 + 40 =
2,040 um) with about 30 um at the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 28

   * - Object
     - Lower left corner (um)
     - Orientation
     - Note
   * - Receiver ``u_rx_phy``, 300 x 400 um
     - (20, 850)
     - R0
     - at mid-height, with its 20 um halo between it and the west edge
   * - Receive SRAM 1 (stripes 2 and 3)
     - (20, 1,270)
     - R90
     - 219.77 x 685.49 um after rotation, pins facing east
   * - Receive SRAM 0 (stripes 0 and 1)
     - (20, 144)
     - R90
     - as SRAM 1
   * - ``u_slice0`` and ``u_slice1``
     - (560, 30) and (1,640, 30)
     - R0
     - south row, pins at the northern part of the west edge
   * - ``u_slice2`` and ``u_slice3``
     - (560, 1,070) and (1,640, 1,070)
     - MX
     - north row, pins at the southern part of the west edge

The channel between the slice rows (y = 1,030 to 1,070 um) and the one
between the slice columns (x = 1,600 to 1,640 um) are 40 um wide and hold no
cells. The receive SRAM of stripes 0 and 1 sits on the south side with the
south row, and that of stripes 2 and 3 on the north side with the north row.

The cluster's own logic fills the top region east of the receiver and the
receive SRAMs. ``rx_frontend`` sits by the receiver's east pins, and
``link_tx`` by the top region's east edge at mid-height, where the links
leave along the channel. The links to ``u_slice1`` and ``u_slice3`` run
east in the channel and into the vertical channel, up to 1.6 mm from
``link_tx``. The two eastern slices need 114 signals there, and the channel
offers 190 horizontal tracks (95 on Metal3 and 95 on Metal5 at 0.42 um
pitch), so it is 60% full.

All cluster pins are on the top region's edges. Clock, resets, ``line_sync``,
``status`` and the scan ports are on the north edge. ``dose_in`` enters in the
eastern half of the north edge and ``dose_out`` leaves in the eastern half of
the south edge. The pixel outputs are on the south edge of the top region
beside ``dose_out``, with ``pix_out`` by them. The lanes and ``VDDA`` are on
the west edge at the receiver. The east edge, where the next cluster sits,
has no pins.

Dose bus
~~~~~~~~

The 128-bit dose bus runs north to south on Metal2 and Metal4 (both vertical)
in a corridor of about 40 um in the eastern half of the top region, east of
the receiver, so it never crosses a slice or an SRAM. The first register stage
stands by the north pins and the second by the south pins. At 0.48 um pitch
the 128 wires take 64 tracks on each layer, about 31 um. The horizontal
layers Metal3 and Metal5 cross the corridor freely, so the links and the
logic of the top region pass over it.

Power grid
~~~~~~~~~~

The cluster adds horizontal TopMetal2 straps across the whole outline. They
join the slices' vertical TopMetal1 straps wherever they cross, and the same
straps serve both slice orientations because MX does not move a vertical
strap. VDD and VSS are fed only at the west ends of the TopMetal2 straps. At
the east edge only the next cluster's loaded grid continues, so the IR check
names the west ends as its only sources. Straps at the height of the receiver
start east of its lane and ``VDDA`` pins and take their supply through the
TopMetal1 straps of the top region.

``VDDA`` enters at its own pin on the west edge and reaches the receiver's
``VDDA`` pin on TopMetal2 across the 20 um halo. Only the lanes and ``VDDA``
use TopMetal1 or TopMetal2 for anything but the grid.

Clocks
------

``clk_core`` enters at the north edge of the top region. Its tree runs south
to the channel at mid-height and feeds the cluster's flops, the receiver's
``clk_core`` pin, port B of both receive SRAMs and the clock pins of the four
slices. Each slice builds its own tree from its pin, and the cluster's tree
reaches each slice pin earlier by that slice's insertion delay, so that port
flops on both sides of a link see nearly the same clock. Flat timing with the
slices' real trees checks this.

``rx_clk`` rises at the receiver's pin on its east side and first passes the
clock mux that moves the domain onto ``clk_core`` in shift mode. A shallow
branch of the mux and one buffer drives the 34 capture flops of
``rx_frontend``, which stand at the receiver's output pins. The rest of the
domain (``rx_parser``, port A of the receive SRAMs, the pointer logic and the
synchronizers) hangs on a deeper branch. The shallow branch keeps the capture
flops' latency under about 0.6 ns at every corner, because the receiver's
data can change 0.8 ns after ``rx_clk``. With the slow Liberty the mux
(``sg13g2_mux2_1``, about 0.23 ns) and a ``sg13g2_buf_8`` driving 0.15 pF
(0.22 ns) give about 0.5 ns, an estimate. The path from the capture flops to
``rx_parser`` then runs from an early clock to a late one, so it may need hold
delay, while its setup has most of the 16 ns period.

Crossings between the two clocks use two-stage synchronizers, Gray pointers
and request and acknowledge handshakes. Each crossing is bounded by a
maximum delay of at most 8.0 ns, the specification's limit, which is below
one ``clk_core`` period, and has no hold check. In shift mode both domains
run on ``clk_core`` at 20 MHz.

Budgets
-------

Cycle and SRAMs
~~~~~~~~~~~~~~~

The SRAM figures come from the slow and fast Liberty of each macro, read at a
clock transition of 0.1 ns and 5 fF on ``DOUT`` (a flop next to the pins),
with the 5% late derate. The datasheets give the same order (6.48 ns and
6.62 ns clock to output at the worst-case corner).

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Item
     - Figure
     - Source
   * - ``clk_core`` cycle after setup uncertainty
     - 8.5106 - 0.25 = 8.26 ns
     - specification, Clocks
   * - 1P clock to output at slow, derated
     - 6.46 x 1.05 = 6.79 ns (6.74 ns at the table's smallest entry, 7.06 ns
       at its largest)
     - 1P slow Liberty, ``A_DOUT`` cell_rise
   * - 2P clock to output at slow, derated
     - 6.60 x 1.05 = 6.93 ns (7.06 ns at 0.35 ns clock transition and 34 fF)
     - 2P slow Liberty, ``B_DOUT`` cell_rise
   * - Scan flop setup and clock to output at slow
     - 0.37 ns and 0.37 ns (0.1 ns transitions, 10 fF)
     - ``sg13g2_sdfrbpq_1``, slow Liberty
   * - Left after ``DOUT`` and setup
     - 1.10 ns (1P) and 0.96 ns (2P)
     - cycle less the derated clock to output and the setup
   * - SRAM input hold at slow
     - 1.05 ns on ``DIN`` at the sharpest transitions (0.99 ns at 0.1 ns),
       0.85 ns on the address, 0.37 to 0.42 ns on ``MEN``, ``WEN`` and
       ``REN``
     - 1P and 2P slow Liberty, hold_rising
   * - SRAM input hold at fast
     - 0.41 ns on ``DIN``, 0.34 ns on the address
     - fast Liberty, hold_rising

About 1 ns is left after ``DOUT``, so ``DOUT`` goes straight into a flop
placed at the SRAM pins, with no logic between. The hold figures are met by
delay cells on the launch side. A flop gives 0.31 to 0.37 ns at slow, so a
data pin needs about 0.75 ns more. One ``sg13g2_dlygate4sd3_1`` gives 0.64 ns
at slow and 0.27 ns at fast, so each data pin takes two. That is about 300
delay cells in a slice, an estimate until the first placement.

Receiver
~~~~~~~~

The receiver's figures rest on the project's own abstract view, written from
the sheet, so they are estimates in the same way.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Item
     - Figure
     - Source
   * - Output launch after ``rx_clk``
     - 0.8 to 2.5 ns
     - receiver sheet
   * - Capture flop latency for hold at slow
     - at most (0.8 x 0.95 - 0.05) / 1.05 = 0.68 ns with the flop's hold
       taken as 0 (the slow Liberty gives about -0.27 ns), kept under about
       0.6 ns
     - 5% derate, 50 ps hold uncertainty
   * - Setup at the capture flops
     - 16 - 0.5 - 2.5 = 13 ns less wire and setup
     - ``rx_clk`` period and uncertainty
   * - ``lane_en`` and ``rx_reset`` into the receiver
     - setup 1.2 ns, hold 0.3 ns to its ``clk_core``
     - receiver sheet
   * - Flop clock to output at fast
     - 0.15 ns, so hold needs about 0.2 ns more, one ``sg13g2_dlygate4sd3_1``
     - fast Liberty

Link load
~~~~~~~~~

The 1.9:1 figure counts every bit on the link, framing included. A full row
of 1,024 pixels takes 128 cycles at 8 pixels a cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Row time
     - 128 x 8.5106 ns = 1,089.4 ns
   * - Link in one row time
     - 2 Gb/s x 1,089.4 ns = 2,178.7 bits = 68.1 words, one word per
       ``rx_clk`` cycle at most (32 bits x 62.5 MHz)
   * - Four rows at 1.9:1
     - 4 x 1,024 / 1.9 = 2,155.8 bits = 67.4 words
   * - Link load
     - 67.4 / 68.1 = 99%
   * - Headroom of the link over the slices
     - 3.80 Gpixel/s (2 Gb/s x 1.9) against 3.76 Gpixel/s
       (4 x 8 x 117.5 MHz), 1.1%
   * - Framing at 4 rows a packet
     - a 32-bit header and a mean end padding of 15.5 bits, 47.5 of 2,155.8
       bits, 2.2%, so the rows themselves must code at 1.94:1
   * - Framing at 7 rows a packet
     - 47.5 of 3,772.6 bits, 1.3%, rows at 1.92:1. Seven full rows (117
       words) are the most that fit in the 127-word payload at this ratio.

Read without framing, four rows a packet would need 68.9 words per row time,
101% of the link. Framing of about 1.2% is reached only by packets near the
payload limit (1.3% at seven rows). At four rows a packet it is 2.2%.

Dose bus stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Budget
     - Path (estimate)
   * - North pins to stage 1
     - 8.26 - 3.8 = 4.46 ns
     - a pin wire of some tens of microns and a setup of 0.37 ns
   * - Stage 1 to stage 2
     - 8.26 ns
     - 2.0 mm of Metal4 (0.63 ohm and 0.17 fF a micron, so 1.26 kohm and
       0.33 pF) driven by ``sg13g2_buf_8``. Clock to output 0.37, buffer
       0.30, wire 0.16 and setup 0.37 give about 1.3 ns with the derate.
       Metal2 (2.5 ohm a micron) adds about 0.5 ns, and a repeater at
       mid-length keeps the transition low.
   * - Stage 2 to south pins
     - 8.26 - 3.8 = 4.46 ns
     - clock to output into 20 fF, 0.44 ns, and a short pin wire

The wire figures are the layer resistance and capacitance per micron that
the flow uses for its estimates, and the cell figures come from the slow
Liberty.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input and output is registered at the slice edge. The cluster
gets 5.0 ns of each cycle for the route between levels, which sets the
slice's input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Cluster side
     - Slice side
   * - Cluster flop to slice input flop (``link_data``, ``link_valid``,
       ``line_sync``)
     - 5.0 ns for a clock to output of 0.37 ns and a route of up to 1.6 mm,
       about 0.9 ns with one ``sg13g2_buf_4``
     - 8.26 - 5.0 = 3.26 ns for the pin wire and a setup of 0.37 ns (input
       delay 5.0)
   * - Slice output flop to cluster flop (``link_ready``, ``pix_data``,
       ``pix_row_start``, ``status``)
     - 5.0 ns for a route of up to about 2.2 mm to ``pix_out`` and the setup
     - 3.26 ns for a clock to output of 0.37 ns and the pin wire (output
       delay 5.0)
   * - Scan ports in shift mode
     - 20 ns for the cluster's own 10 ns at its ports and the route
     - 50 - 0.25 - 20 = 29.75 ns (input and output delay 20)

The route figure uses 2.07 ohm and 0.173 fF a micron for an average signal
wire, 3.3 kohm and 0.28 pF over 1.6 mm. Its distributed delay is about
0.35 ns, and ``sg13g2_buf_4`` into 0.3 pF takes 0.50 ns at slow, so a link
path uses about a quarter of the cluster's 5.0 ns, an estimate.

IR drop
~~~~~~~

The drops of the two levels add, so the 3% of the requirement on VDD is
divided as below. Each share holds on every supply net of its level.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share of the supply
     - Where it falls
   * - Slice
     - 1.0%, 12 mV at 1.2 V
     - from the slice's TopMetal1 straps down to the cells and SRAM pins
   * - Cluster
     - 2.0%, 24 mV at 1.2 V
     - from the west ends of the TopMetal2 straps to the slices' TopMetal1
       straps and to the cluster's own cells, and on ``VDDA``
   * - Together on VDD
     - 3.0%
     - the requirement's limit

The straps are sized from an estimate of the cluster's current at 1.2 V,
which the IR drop run with the workload's activity replaces.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Estimate
     - Basis
   * - Flops and their clock
     - 49 mW
     - 14,000 scan flops (one cell in five, a high count on purpose)
       clocked every cycle, about 30 fJ a cycle each from the clock pin's
       internal power and 2.9 fF in the typical Liberty, plus as much clock
       wire
   * - Logic
     - 6 mW
     - 56,000 cells switching one cycle in ten, about 9 fJ a switch
   * - History SRAMs
     - 16 mW
     - three accesses per 8-cycle window per slice at 91.4 pJ an access
       (1P datasheet, typical power)
   * - Receive SRAMs
     - 6 mW
     - 62.5 million writes and as many reads a second at 47.6 pJ (2P
       datasheet, typical power)
   * - Total
     - 77 mW, 64 mA
     - sized for 100 mA, because the sheet gives no VDD current for the
       receiver

A strap fed at one end under an even load drops I R / 2, four times the
I R / 8 of a strap fed at both ends. Over the cluster this gives
ΔV = I x Rs x L / (2 x H x f), with Rs = 0.0145 ohm per square for TopMetal2
(technology LEF), L = 2,700 um along the straps, H = 2,100 um across them,
and f the share of the height that the straps of one net cover. At 100 mA and
f = 6% the drop is 15.5 mV (1.3%), which leaves 8.5 mV for TopVia2, the top
region's TopMetal1 and the lower grid. One VDD strap and one VSS strap, each
12 um wide, every 200 um give f = 6%. The same straps fed at both ends would
have shown 3.9 mV.

``VDDA`` carries 30 mA over the 20 um of the halo. A TopMetal2 feed 20 um
wide has 0.0145 ohm, so it drops 0.44 mV, 0.04% of 1.2 V.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Cells
     - Status
   * - Slice
     - 15,000
     - planned, set by ``LEFT_REACH`` at the first synthesis
   * - Cluster's own logic
     - 10,000
     - planned
   * - Cluster with four slices
     - 70,000
     - planned
   * - SRAMs
     - 8 history (1P) and 2 receive (2P)
     - fixed
