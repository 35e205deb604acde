LID cluster physical plan
=========================

The cluster is built in two levels. The slice is hardened once and placed
four times, as a 2x2 array, east of a top region 560 um wide that holds the
receiver, the two receive SRAMs and the cluster's own logic. Data flows from
the receiver at the west edge through the receive queues and east along the
channel between the slice rows into the slices. Pixels return to the south
pins of the top region, and the dose bus passes north to south beside the
receiver without touching a slice.

This plan derives the outlines, the placement of macros and pins, the clocks
and the budgets from the kit's Liberty files, datasheets and technology LEF.
Where a layout exists, the built figure stands next to the derivation and
names the run that gave it:

* the slice sign-off run, the whole sign-off run of the routed slice, which
  gives SIGNOFF PASS;
* the cluster sign-off run, the whole sign-off run of the routed cluster with
  the slice's views, which also gives SIGNOFF PASS;
* the slice flow and the cluster flow, the layout flow's own reports
  (floorplan generator and final timing report);
* the slice floorplan check, which holds the placed slice to this plan in
  continuous integration;
* the summed IR check, which adds the drops of the two sign-off runs.

Figures that neither come from the kit nor name a run are estimates, and the
text says so. Every figure that
rests on the receiver's views rests on the project's own abstract, written
from the receiver's sheet, and is an estimate for that reason as well.

Slice
-----

Outline
~~~~~~~

The slice is 948.48 x 1001.70 um, with a core of 940.80 x 994.14 um (slice
flow). The core margin is 3.84 um (eight 0.48 um sites) on the west and east
sides and 3.78 um (one row) on the south and north sides, enough for the pins
and no ring. The height is held at about 1,000 um, because the cluster has
room across but only 40 um between the slice rows, and the width follows from
the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Source
   * - History SRAM (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
     - 784.48 x 191.34 um, 150,102 um² each, 300,205 um² for two
     - SRAM datasheet, Area
   * - Scan flop, common logic gate
     - 63.5 um² (``sg13g2_sdfrbpq_1``), about 10 um² (nand2, nor2, a21oi,
       o21ai, mux2, xor2 at drive 1)
     - standard cell Liberty, cell area
   * - Core height
     - 263 rows of 3.78 um, 994.14 um
     - the most rows that fit in 1,000 um with a one-row margin
   * - Synthesized cells
     - 10,465, of which 1,700 flops, 186,032 um² with every flop counted as
       its scan flop (17.8 um² a cell)
     - slice flow, floorplan generator
   * - Core width at 52%
     - (186,032 + 300,205) / (0.52 x 994.14) = 940.6 um, rounded up to
       940.80 um of whole sites
     - slice flow, floorplan generator
   * - Placed and routed cell area
     - 211,955 um², utilization 54.8% with the SRAMs
     - slice sign-off run of the release
   * - Utilization at placement
     - 54.0%, inside the check's 50 to 56%
     - slice floorplan check

The plan before synthesis expected 15,000 cells in a core of 1,030 x 990 um.
Synthesis gave 10,465 cells, so the slice came out 90 um narrower at the same
height. One cell in six is a flop rather than one in ten, and the logic cells
average 8.9 um², close to the planned 10 um². Placement adds buffers, hold
delay cells and the clock tree, which raise the utilization from 52% to
54.8%. The outline is frozen at RTL freeze, so a later synthesis moves the
utilization and never the outline, and the floorplan generator fails above
60%.

Macros, pins and layers
~~~~~~~~~~~~~~~~~~~~~~~

One history SRAM sits on the north edge in R0 at (159.84, 806.58) and the
other on the south edge in MX at (159.84, 3.78), so both face their pins into
the datapath band between them (slice flow). Both stand against the east side
of the core, 0.32 um from its edge. With a 10 um keep-out around each SRAM the
band is 806.58 - 195.12 - 2 x 10 = 591.5 um tall, and it holds
``hist_ctrl``, ``pc_engine`` and the flops that take ``A_DOUT`` at the SRAM
pins. West of the SRAMs a strip of 156 um (146 um outside the keep-out) holds
``link_in``, ``out_packer`` and the port flops. Growth in width widens this
strip.

The 56 signal pins of the slice lie on its west edge from y = 981.54 um down
to 912.24 um, 20 um below its north edge, at a pitch of 1.26 um (three
horizontal tracks of 0.42 um) on Metal3 and Metal5 in turn (slice flow). They
run from north to south in this order: ``link_data``, ``link_valid``,
``link_ready``, ``line_sync``, ``clk_core``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``, ``status``, ``pix_row_start`` and
``pix_data``. When the north row of the cluster is placed MX, the same pins
come to lie in the southern part of its west edge, so all four slices meet
the channel between the rows with their pins. Every port flop is placed by
its pin.

The router uses Metal2 to Metal5 for signals, inside the Metal1 to Metal5
that the requirement allows, and leaves Metal1 to the rails and the cells'
own pins. The SRAMs block Metal1 to Metal4, so only Metal5 crosses them. The
supply grid is Metal1 rails (0.44 um) under the rows and vertical TopMetal1
straps 2.2 um wide at a pitch of 75.6 um, which are the slice's supply pins.
Metal5 straps 4.0 um wide at a pitch of 20 um over each SRAM reach its
Metal4 supply pins and join the TopMetal1 straps above.

Cluster
-------

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The cluster is 2517.12 x 2105.46 um, with a core of 2476.80 x 2044.98 um
(cluster flow). Its width is the top region, two slice widths and one channel
(560.16 + 2 x 948.48 + 39.84 = 2496.96 um at the core's east edge) with an
east margin of 20.16 um. Its height is two slice heights and one channel
(2 x 1001.70 + 39.90 = 2043.30 um) with about 30 um at the north and south
edges. The channels come out just under 40 um because the east column sits on
the 0.48 um site grid and the mirrored north row must end on a 0.42 um track
to keep its pins on Metal3 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 28

   * - Object
     - Lower left corner (um)
     - Orientation
     - Note
   * - Receiver ``u_rx_phy``, 300 x 396 um
     - (20.16, 840.00)
     - R0
     - at mid-height, with its 20.16 um halo between it and the west edge
   * - Receive SRAM 1 (stripes 2 and 3)
     - (20.16, 1255.80)
     - R90
     - 219.77 x 685.49 um after rotation, pins facing east
   * - Receive SRAM 0 (stripes 0 and 1)
     - (20.16, 134.40)
     - R90
     - as SRAM 1
   * - ``u_slice0`` and ``u_slice1``
     - (560.16, 30.24) and (1548.48, 30.24)
     - R0
     - south row, pins at the northern part of the west edge
   * - ``u_slice2`` and ``u_slice3``
     - (560.16, 1071.84) and (1548.48, 1071.84)
     - MX
     - north row, pins at the southern part of the west edge

The channel between the slice rows (y = 1031.94 to 1071.84 um, 39.90 um) and
the one between the slice columns (x = 1508.64 to 1548.48 um, 39.84 um) hold
no cells. The receive SRAMs stand about 20 um above and below the receiver.
The SRAM of stripes 0 and 1 sits on the south side with the south row, and
that of stripes 2 and 3 on the north side with the north row. The placed
cluster uses 86.7% of its core, macros included (cluster sign-off run).

The cluster's own logic fills the top region east of the receiver and the
receive SRAMs. The 34 flops that capture the receiver's outputs, with the
``rx_clk`` mux, are held in a strip 50 um wide by the receiver's east pins
(x = 330.24 to 380.16 um, y = 979.02 to 1104.18 um). The dose stages and
``pix_out`` are held in regions 80 um deep by their pins. The links to
``u_slice1`` and ``u_slice3`` run east in the horizontal channel and into the
vertical channel, up to 1.6 mm from ``link_tx``. The two eastern slices have
112 pins between them, against 190 horizontal tracks in the channel (95 on
Metal3 and 95 on Metal5 at 0.42 um pitch), so the channel is about 59% full.
The cluster routed with no violation (cluster sign-off run).

All cluster pins are on the top region's edges. Clock, resets,
``line_sync``, ``status``, ``test_mode`` and the scan ports are on the north
edge from
x = 20 to 270 um on Metal2. ``dose_in`` takes x = 290 to 540 um of the north
edge and ``dose_out`` the same span of the south edge, both on Metal4. The
pixel outputs are on the south edge from x = 20 to 270 um on Metal2, with
``pix_out`` by them. The lanes and ``VDDA`` are on the west edge at the
receiver, on TopMetal2. The east edge, where the next cluster sits, has no
pins. The integration notes give every pin.

Dose bus
~~~~~~~~

The 128-bit dose bus runs north to south through the top region between the
receiver and the slices. The slices' abstracts block Metal1 to TopMetal1, so
the bus can never cross a slice or its SRAMs. The first register stage stands
in a region 80 um deep by the north pins and the second in one by the south
pins (x = 280 to 550 um in both). At 0.48 um pitch the 128 wires take 64
tracks on each of Metal2 and Metal4, about 31 um, an estimate of the corridor.

Power grid
~~~~~~~~~~

The cluster adds horizontal TopMetal2 straps 16 um wide, a VDD and a VSS
strap 5 um apart in every 124 um of height, 17 pairs in all (cluster flow).
The space is the kit's TM2.bR, which asks for 5 um beside a TopMetal2 line
wider than 5 um where two lines run side by side for more than 50 um.
Every strap runs to the east edge of the die. They join the slices'
vertical TopMetal1 straps wherever they cross, and the same straps serve both
slice orientations because MX does not move a vertical strap. In the top
region TopMetal1 straps 4 um wide at a 40 um pitch take the supply down to the
rails and onto the rotated SRAMs' Metal4 supply pins.

VDD and VSS are sized to be fed at the west ends alone. At the east edge only
the next cluster's loaded grid continues, so the IR check names the west ends
as its only sources. The pair of straps level with the lanes and ``VDDA``
stops east of the receiver's pins and takes its supply through TopMetal1 from
its neighbours, so 16 VDD and 16 VSS straps reach the west edge.

``VDDA`` enters at its own pin on the west edge and reaches the receiver's
``VDDA`` pin on TopMetal2 across the halo. Only the lanes and ``VDDA`` use
TopMetal1 or TopMetal2 for anything but the grid.

Clocks
------

``clk_core`` enters at the north edge of the top region. Its tree feeds the
cluster's flops, the receiver's ``clk_core`` pin, port B of both receive SRAMs
and the clock pins of the four slices. Each slice builds its own tree from its
pin, and the cluster's tree reaches each slice pin earlier by about that
slice's insertion delay, so that port flops on both sides of a link see
nearly the same clock.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Slow
     - Fast
     - Run
   * - ``clk_core`` mean arrival at the cluster's 1,312 registers
     - 2.412 ns
     - 1.024 ns
     - cluster sign-off run
   * - Port register skew from that mean, cluster (limit 0.5 ns)
     - 0.059 ns
     - 0.026 ns
     - cluster sign-off run
   * - ``clk_core`` mean arrival at the slice's 1,700 clock sinks, from its
       own pin
     - 1.074 ns
     - 0.482 ns
     - slice sign-off run
   * - Port register skew from that mean, slice (limit 0.5 ns)
     - 0.038 ns
     - 0.028 ns
     - slice sign-off run
   * - Latest ``rx_clk`` arrival at the 34 capture flops (goal under about
       0.6 ns)
     - 0.553 ns
     - 0.239 ns
     - cluster flow, final timing report

The figures are those of release 1.3's release run, whose trees pass the
clock gates (Clock gates and Release 1.3, below).

``rx_clk`` rises at the receiver's pin on its east side and first passes the
clock mux that moves the domain onto ``clk_core`` in shift mode. A shallow
branch drives the 34 capture flops of ``rx_frontend``: one ``sg13g2_buf_16``
beside the mux and ``sg13g2_buf_8`` leaves, each with at most seven flops,
beside the receiver's output pins. The rest of the domain (``rx_parser``,
port A of the receive SRAMs, the pointer logic and the synchronizers) hangs
on the deeper tree, at about 0.85 ns at slow (cluster flow). The plan
estimated the shallow branch at about 0.5 ns from the mux (about 0.23 ns) and
a ``sg13g2_buf_8`` driving 0.15 pF (0.22 ns), and the layout gives 0.525 ns.
The path from the capture flops to ``rx_parser`` runs from an early clock to a
late one, and its hold was met by +0.461 ns at slow and +0.149 ns at fast in
release 1.0 (cluster sign-off run); release 1.1 does not change that branch.

Crossings between the two clocks use two-stage synchronizers, Gray pointers
and request and acknowledge handshakes. Each crossing is bounded by a maximum
delay of 8.0 ns, the specification's limit, which is below one ``clk_core``
period, and has no hold check. The cluster sign-off run finds 100 crossings,
each of a listed scheme. In shift mode both domains run on ``clk_core`` at
20 MHz.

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
     - specification, Clocks, resets and modes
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
data pin needs about 0.75 ns more, and one ``sg13g2_dlygate4sd3_1`` gives
0.64 ns at slow and 0.27 ns at fast. The plan estimated about 300 delay cells
in a slice. The routed slice holds 111.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Result
     - Slow
     - Fast
     - Run
   * - Slice, worst setup slack
     - +0.293 ns
     - +2.732 ns
     - slice sign-off run of the release
   * - Slice, worst hold slack
     - +0.322 ns
     - +0.091 ns
     - slice sign-off run of the release
   * - Cluster, worst setup slack
     - +0.885 ns
     - +3.166 ns
     - cluster sign-off run of the release
   * - Cluster, worst hold slack
     - +0.292 ns
     - +0.079 ns
     - cluster sign-off run of the release

Receiver
~~~~~~~~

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

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Result, against the receiver's abstract
     - Slow
     - Fast
     - Run
   * - Receiver outputs into the capture flops, setup
     - +12.94 ns
     - +14.71 ns
     - cluster sign-off run
   * - Receiver outputs into the capture flops, hold (2.5 ns launch at
       slow, 0.8 ns at fast)
     - +2.083 ns
     - +0.591 ns
     - cluster sign-off run
   * - ``lane_en`` and ``rx_reset`` into the receiver, setup
     - +4.92 ns
     - +6.21 ns
     - cluster sign-off run
   * - ``lane_en`` and ``rx_reset`` into the receiver, hold
     - +0.95 ns
     - +0.139 ns
     - cluster sign-off run

Hold at slow with a 0.8 ns launch is the flat timing case that review
finding 9 calls for. Flat timing of the routed layouts of both levels holds
the receiver outputs by +0.468 ns in that case.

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
payload limit (1.3% at seven rows). At four rows a packet it is 2.2%. The
workload run of the testbench (``+test=workload``), coded at 1.8985:1 with
framing, gives 32.0 pixels per cycle over the four stripes against a goal of
31.9 (cluster sign-off run).

Dose bus stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 40 20

   * - Stage
     - Budget
     - Path (estimate)
     - Setup slack at slow, cluster sign-off run
   * - North pins to stage 1
     - 8.26 - 3.8 = 4.46 ns
     - a pin wire of some tens of microns and a setup of 0.37 ns
     - +2.957 ns
   * - Stage 1 to stage 2
     - 8.26 ns
     - 2.0 mm of Metal4 (0.63 ohm and 0.17 fF a micron, so 1.26 kohm and
       0.33 pF) driven by ``sg13g2_buf_8``. Clock to output 0.37, buffer
       0.30, wire 0.16 and setup 0.37 give about 1.3 ns with the derate.
     - +3.626 ns
   * - Stage 2 to south pins
     - 8.26 - 3.8 = 4.46 ns
     - clock to output into 20 fF, 0.44 ns, and a short pin wire
     - +3.222 ns

The wire figures are the layer resistance and capacitance per micron that
the flow uses for its estimates, and the cell figures come from the slow
Liberty.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input and output is registered at the slice edge. The cluster
gets 5.0 ns of each cycle for the route between levels, which sets the
slice's input and output delays. Budgets count from the mean arrival of
``clk_core`` at the slice's registers.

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
path uses about a quarter of the cluster's 5.0 ns. In the cluster sign-off
run, with the slices timed by their own Liberty views, the worst path into a
slice (``link_data`` of ``u_slice3``) has +4.338 ns at slow, and the worst
path out of a slice (``link_ready`` of ``u_slice1``, which holds the link
registers directly) has +2.645 ns.

IR drop
~~~~~~~

The drops of the two levels add, so the 3% of the requirement on VDD is
divided as below. Each share holds on every supply net of its level.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Level
     - Share of the supply
     - Where it falls
     - Result
   * - Slice
     - 1.0%, 12 mV at 1.2 V
     - from the slice's TopMetal1 straps down to the cells and SRAM pins
     - VDD 0.050%, VSS 0.041% (slice sign-off run)
   * - Cluster
     - 2.0%, 24 mV at 1.2 V
     - from the west ends of the TopMetal2 straps to the slices' TopMetal1
       straps and to the cluster's own cells, and on ``VDDA``
     - VDD 0.347%, VSS 0.331%, ``VDDA`` 0.075% (cluster sign-off run)
   * - Together
     - 3.0%
     - the requirement's limit
     - VDD 0.397%, VSS 0.371% (summed IR check)

The straps were sized before the cluster had been run, from an estimate of
295 mW with a 20% margin (four slices at 50 mW, the cluster's own logic and
receive SRAMs at 36 mW, and 10 mW of VDD for the receiver, whose sheet gives
none), so 246 mA at 1.2 V. A strap fed at one end under an even load drops
I R / 2, four times the I R / 8 of a strap fed at both ends. For a drop ΔV in
the straps the width of TopMetal2 that a net needs is
W = I x Rs x L / (2 x ΔV), with Rs = 0.0145 ohm per square for TopMetal2
(technology LEF) and L = 2,517 um along the straps. With 1.5% of the supply
in the straps, which leaves 0.5% for the vias, TopMetal1 and the rails,
W is 249 um a net, so 16 straps of 16 um at a 124 um pitch, which drop 1.46%
at that current (cluster flow).

``VDDA`` carries 30 mA over 30 um of a TopMetal2 feed 10 um wide, the height
of the receiver's pin. That is 0.044 ohm, so the estimate is 1.3 mV, 0.11%
of 1.2 V. The cluster sign-off run gives 0.9 mV (0.075%).

Current density
~~~~~~~~~~~~~~~

Every branch of both grids must also stay within the kit's DC current
density limits, which the technology LEF gives as 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on TopMetal1 and TopMetal2,
and 0.4, 1.4 and 10 mA a cut on Via1 to Via4, TopVia1 and TopVia2. The
kit's process specification states them for 11 years at 105 C. Sign-off
judges only the drop, so the project checks the density itself, on the
current of every branch that sign-off's IR runs write.

The straps were sized for the drop, which leaves the density far from its
limits where the current gathers:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Place
     - Current at 130 MHz
     - Density
     - Limit
   * - A VDD or VSS feed point beside the receiver
     - 13.7 mA in a 16 um TopMetal2 strap
     - 0.86 mA/um
     - 16 mA/um
   * - ``VDDA``'s strap
     - 30 mA in 10 um of TopMetal2
     - 3.0 mA/um
     - 16 mA/um
   * - The receiver's VDD pins
     - 30 mA over 12 TopVia2 arrays
     - 0.19 mA a cut at most
     - 10 mA a cut
   * - A slice's TopMetal1 pin
     - up to 2.0 mA in 2.2 um
     - 0.89 mA/um
     - 15 mA/um
   * - An SRAM's Metal4 pins
     - about 1 mA (history) or 2 mA (receive), over 200 to 600 Via4 arrays
     - under 0.002 mA a cut
     - 0.4 mA a cut
   * - A Metal1 rail
     - up to 0.08 mA in 0.44 um between stacks
     - 0.18 mA/um
     - 1 mA/um

``VDDA`` is the one strap near its limit by the rules: at TopMetal2's
minimum width of 2 um its 30 mA would be 15 mA/um, so it keeps the full
10 um height of the receiver's pin. The check (``make current-density``
and ``make current-density-130``) matches each branch of the solver to its
shape in the sign-off database, takes its width or the cut count of its via
array, and fails on any branch over its limit, on a branch it cannot match
and on a net whose feeds do not carry its power. Its planted fault necks
``VDDA``'s strap below the rule width (run record Current density of the
power grid). The LEF gives no RMS or peak limit, so signal and clock nets
are not judged.

Power
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Estimate before layout
     - Result (workload, typical corner)
   * - Flops and their clock
     - 49 mW
     - see the total
   * - Logic
     - 6 mW
     - see the total
   * - History SRAMs
     - 16 mW
     - see the total
   * - Receive SRAMs
     - 6 mW
     - see the total
   * - One slice
     - none
     - 14.92 mW (slice sign-off run)
   * - Receiver
     - none
     - 36 mW, a stand-in that the sign-off configuration adds on every net,
       because the sheet gives only the 30 mA of ``VDDA``
   * - Total
     - 77 mW without the receiver
     - 115.3 mW with the receiver, 79.3 mW without it (cluster sign-off
       run)

The estimate counted 14,000 scan flops clocked every cycle at about 30 fJ a
cycle each, 56,000 cells switching one cycle in ten at about 9 fJ a switch,
three history accesses per 8-cycle window at 91.4 pJ (1P datasheet, typical
power) and 62.5 million receive writes and as many reads a second at 47.6 pJ
(2P datasheet). The activity of the run comes from a simulation without cell
delays, so glitch power is left out, and the receiver's share rests on the
stand-in alone, so the total and the IR drop are estimates on that account.
The glitch power of release 1.5 was measured later on the routed netlists
with the typical corner's delays: each slice draws 0.52 mW more at
117.5 MHz (0.57 mW at 130 MHz), most of it in the error-location decoder,
and the cluster's own logic 0.12 mW more, most of it in ``u_link_tx`` (run
record Timing-annotated gate simulation).

Release 1.1 gates the clocks of both levels, which the figures above do not
hold. The budget of the release shares 100 mW out as four slices at 11.5 mW,
the receiver's 36 mW, the receive SRAMs' 4.9 mW and 13.1 mW for the cluster's
own logic. Flip-flops and their clock took 78% of the slice in 1.0, and most
of them load through an enable, so the gates aim at those.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (workload, typical corner)
     - Budget
     - 1.0
     - 1.1
   * - One slice
     - 11.5 mW
     - 14.40 mW
     - 10.75 mW
   * - Cluster's own logic
     - 13.1 mW
     - 14.83 mW
     - 11.81 mW
   * - Cluster with the receiver
     - 100 mW
     - 113.36 mW
     - 95.76 mW

Clock gates
~~~~~~~~~~~

Synthesis infers ``sg13g2_slgcp_1`` gates from the RTL's enables, up to 8
bits a gate, the cells' fanout limit. The minimum group size was chosen from
the report of enable groups (``scripts/gate_groups.py``), which sets each
gate's own power and that of the tree cells behind it against what its
registers save compared with a free register, on the workload's activity.
Groups of every size saved on average in release 1.1, the two-bit groups
by 18 uW in all, so every enable of the RTL got a gate. The rows of 32 and
44 bits, seven groups in ``pc_engine`` that load in most cycles (the
engine's context, history and mask words), cost 0.14 mW more than they
saved (an earlier version of this plan said 0.64 mW, which the report does
not give). Release 1.3 judges each enable by itself, with its multiplexer
counted, and leaves ten of the slice's enables on their multiplexers
(Release 1.3, below). In the cluster every group saves.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Level
     - Gates
     - Gated registers
     - Free registers
   * - Slice
     - 171 (206 before release 1.3)
     - 1,026 of 1,700 (1,294)
     - the port, pixel and pipeline registers that load every cycle, and
       1-bit enables that share no gate
   * - Cluster's own logic
     - 77
     - 592 of 1,690
     - the dose pipe, pixel outputs, receive front end and parser, status
       flags and synchronizers

Spare cells
~~~~~~~~~~~

About one percent of each level's cells are spares, in groups of twelve
gates and a scan flop with reset, spread over the rows that are free of
macros: 8 groups in the slice (96 spare cells and 40 tie cells) and 4 in the
cluster's top region (48 and 20), placed after the scan stitch so that the
flops stay outside every chain.

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Planned
     - Built
   * - Slice
     - 15,000
     - 10,465 synthesized in 1.0, 9,937 of them logic, 1,700 registers, with
       ``LEFT_REACH`` at 128; 7,689 in 1.1, where the gates replace the
       enables' multiplexers (slice sign-off run)
   * - Cluster's own logic
     - 10,000
     - 5,021 synthesized in 1.0, 4,703 of them logic, 1,690 registers; 3,710
       in 1.1 (cluster sign-off run)
   * - Cluster with four slices
     - 70,000
     - 44,451 logic cells over both levels (cluster sign-off run)
   * - SRAMs
     - 8 history (1P) and 2 receive (2P)
     - as planned

``LEFT_REACH`` was to bring the slice nearest 15,000 cells. The three accepted
settings gave 9,646 cells at 32, 9,850 at 64 and 9,930 at 128 (run record,
Slice first synthesis and the left-copy reach), so the reach moves the slice
by only about 300 cells and 128 was taken. No logic was added or removed to
approach the planned counts.

Release 1.2
-----------

Release 1.2 changes one rule of the function: a line starts only at an edge
at which ``line_sync`` is high and was low at the edge before (specification,
Line timing). It is made as an ECO in the metal layers alone on release
1.1's routed cluster. The slice, its GDS, its views and its sign-off stay
those of 1.1.

Logic change
~~~~~~~~~~~~

``line_sync_dist`` keeps its three stages (``capture``, ``middle`` and the
four last stages, one for each slice) and gains the register ``previous``,
which holds ``middle`` a cycle longer and resets to 0. Each last stage loads
``middle & ~previous``. The change stands as a patch in ``eco/``, which
``make`` applies to a copy of the RTL, and the released RTL stays as it is,
so that ``make`` still builds the 1.1 databases from it.

The base
~~~~~~~~

The ECO starts from the routed cluster that ``make`` rebuilds from the 1.1
sources. Before anything is changed, ``make`` compares that base with
digests of the 1.1 release run's layout, kept in ``eco/``: every layer of
the cluster GDS and of the slice GDS and the cluster's placement, each cell
by name, master, place and orientation, fillers included. It stops on any
difference, so the masks that 1.2 keeps are exactly those of 1.1.

Cells and taps
~~~~~~~~~~~~~~

The ECO uses three cells of the spare group nearest the ``middle`` stage,
group 3 of the cluster's four, 262 um south of it in the top region: the
scan flop ``spare_3_flop_1`` as ``previous``, the inverter ``spare_3_inv_1``
and the NOR2 ``spare_3_nor2_1``, which together form ``middle & ~previous``.
The NOR2 drives the repair buffer that already fed the four last stages, so
their fanout and wiring beyond it stay as they were. No cell is added,
removed or moved, and no filler step runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin of ``previous``
     - Source and reason
   * - ``CLK``
     - an ungated leaf of the ``clk_core`` tree, in phase with the port, with
       fewer than 8 sinks, chosen among the ten leaves within 400 um whose
       arrival at the fast corner is nearest that of ``middle``, after a
       hold check at the fast corner of each new path with the candidate
       connected. A gated leaf would load ``previous`` only while its gate
       is open.
   * - ``RESET_B``
     - the synchronized ``clk_core`` reset that clears the stages, from the
       driver of that tree with fewer than 8 loads nearest the flop
   * - ``SCE``
     - ``scan_en``, from the driver of its tree in phase with the port with
       fewer than 8 loads nearest the flop
   * - ``D``, ``SCD``
     - ``middle``. The flop joins the chain of ``middle`` right after it, so
       its scan input is the same net as its data input.

The group's two spare buffers stand ready as delay on ``D`` if hold at the
fast corner needs them. The ECO script writes its own stitch report, since
the chain that holds ``middle`` grows by one flop.

Routing
~~~~~~~

Every touched net loses its wires and is routed again by incremental global
and detailed routing on Metal2 to Metal5, with Metal1 for pin access: the
three new nets, ``middle``, the clock leaf, the reset and scan enable nets,
and the tie nets that the used cells leave. The serial lanes, which are
ordinary wires on TopMetal2, are held as special wires while the router
runs and become wires of the same shape again after it, so TopMetal1,
TopMetal2 and their vias do not change.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/cluster_eco.toml``,
with the cluster's locked limits and the parts that every cluster layout
shares. It runs the patched bench on the patched RTL, proves the ECO's
netlist equal to the synthesis of the patched RTL and to the patched RTL
itself, and compares the layout with its base: ports, pins and their order,
the outline, the placement and base layers of every cell, the clock tree with
``previous`` named as its one new sink, and TopMetal1, TopVia1, TopMetal2 and
TopVia2 by layer. Its goals hold the cells added, removed and moved at 0 and
keep both power targets of release 1.1. ``make signoff`` then runs every one
of the project's own checks on the ECO's netlist, chains, sign-off run and
GDS.

Next full-layer release
~~~~~~~~~~~~~~~~~~~~~~~

The cluster's worst setup path in 1.1 and 1.2 runs from the receive SRAM's
``B_DOUT[20]``, 6.92 ns after the clock at the slow corner, through
``rebuffer3514``, a ``sg13g2_buf_1`` that drives 91 fF at a 0.57 ns slew,
into ``u_link_tx.g_port[1].data_word[20]``, with +0.435 ns. The SRAM stands
at the west edge with its pins facing east, and the buffer sits by the pins
at (270.7, 1742.6) um, but the register was placed at (54.2, 1954.3) um,
north-west of the SRAM and about 430 um of wire away. The budget of the
receive SRAMs assumes that ``B_DOUT`` goes straight into a register at the
pins. The next release that may change every layer should hold the
``data_word`` registers of each port in a placement region along that SRAM's
pin edge, within about 30 um of the pins, so that no buffer is needed
between them, and should keep ``sg13g2_buf_1`` out of repair on these
nets if one still is. Release 1.3 does so (Release 1.3, Receive SRAM
reads).

Release 1.3
-----------

Release 1.3 lays out both levels anew, for clock insertion delay and power,
and takes the line sync rule of 1.2 into the RTL: ``line_sync_dist`` holds
``previous`` as 1.2's patch did, and no other RTL changes. Both outlines,
every pin and the grid stay as frozen, and every layer changes. Each item
below names what was built, and the run records give the figures (run
record Release 1.3 clock trees, clock gating record).

Clock gates
~~~~~~~~~~~

Each enable is judged by itself, with the mean free register of its own
clock and with the multiplexer that would replace its gate counted, from a
trial built without gates (clock gating record, Release 1.3). Ten enables
of the slice lose, between 8.6 and 81.4 uW each and 0.47 mW together on
release 1.2's layout: all bits of ``pc_engine``'s ``history``,
``context_bits`` and ``mask_bits`` and of ``slice_ctrl``'s ``since_line``,
which load in nearly every cycle. Synthesis leaves these four registers on
their multiplexers by name, and the slice keeps 171 gates for 1,026 bits.
The 0.64 mW that the plan gave for the engine's large groups was wrong: the
report of 1.1 and 1.2 gives their rows 0.14 mW net. In the cluster every
enable saves.

The receive side
~~~~~~~~~~~~~~~~

Synthesis and the layout flow time ``rx_parser`` and ``rx_frontend`` on
``rx_clk``, with the clock mux's test arm cut as in sign-off's functional
constraints. The flow repairs setup and hold in that mode from the clock
tree on, and then repairs hold apart with both test inputs free, which
covers the scan paths and the capture cycles of test mode. Synthesis still
puts no gate on the receive side, and warns of a race between the clock and
the reset release of its registers in test mode, the likely cause, which
only an RTL change could remove (clock gating record).

Slice clock tree
~~~~~~~~~~~~~~~~

The tree of 1.2 reached its registers through 14 or 15 stages. The trunk
from the clock pin took small cells (``sg13g2_inv_2``, ``sg13g2_buf_2``) a
stage apart, about 1.0 ns of its 1.59 ns, and each gate drove an inverter
pair before its registers. The tree of 1.3 starts at a ``sg13g2_buf_16``
and uses ``sg13g2_inv_8`` and ``sg13g2_inv_16`` up to 300 um apart. A gate
of drive 1 cannot take its eight registers within the slew limit (a trial
with the gates driving their registers gave 0.27 to 0.59 ns through the
gate and up to 643 ps of slew), so one ``sg13g2_buf_4`` or
``sg13g2_buf_16`` follows each gate as the leaf. The gates stand at stage 9
and their registers at stage 10, the free registers at stage 11.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Slice, slow corner
     - 1.2
     - 1.3
   * - Stages from the pin to the registers
     - 14 to 15
     - 9 to 11
   * - Tree cells, gates apart
     - 764
     - 426
   * - Clock gates
     - 206
     - 171
   * - Mean arrival at the registers (target 1.30 ns)
     - 1.588 ns
     - 1.074 ns
   * - Port skew (target 0.058 ns)
     - 0.058 ns
     - 0.038 ns
   * - Clock network power on the workload (target 3.5 mW)
     - 3.83 mW
     - 2.61 mW

The drive 16 cells load their nets with up to 210 fF. The slice's
constraints held every net to 64 fF, the end of the history SRAMs' delay
tables, and now hold only those SRAMs' outputs to it, so that the other
cells keep their Liberty's limit of 0.3 pF.

Cluster clock tree
~~~~~~~~~~~~~~~~~~

The cluster's registers wait for the slices' port registers, so their mean
arrival is the trunk to the slice pins plus the slice's insertion delay:
1.08 plus 1.59 ns gave 2.668 ns in 1.2, and the target of 2.45 ns leaves
0.07 ns over a slice at 1.30 ns on that trunk. The tree starts at a
``sg13g2_buf_16`` and uses ``sg13g2_inv_16`` and ``sg13g2_buf_4`` up to
400 um apart, with ``sg13g2_buf_2`` leaves, which make the wait with fewer
and weaker cells than inverters alone. Inverters of drive 8 are left out,
because the tree builder put them into the trunk to the slices' pins, which
sets the arrival of every register. The tree's skew limit is 0.4 ns. The
builder holds the slices' registers to the latest gated ones by adding
stages ahead of the slices' pins and below the gates, so the tree's depth
moves with the limit and with the placement. On the placement of the
present slice, 0.35 ns gave every register two more stages and 0.15 mW
more clock power than 0.4 ns. The trunk to the slices' pins takes 8 to 10
stages and 0.98 to 1.26 ns on sign-off's extraction, and the registers sit
at stages 14 to 16, at a mean of 2.217 ns in sign-off with 0.116 ns of
port skew. The flow takes out any buffer that the tree
puts between the receiver's ``rx_clk`` pin and the clock mux, so that the
capture branch keeps its 0.6 ns bound and hangs behind the mux.

Receive SRAM reads
~~~~~~~~~~~~~~~~~~

``B_DOUT`` comes 6.60 to 6.72 ns after ``B_CLK`` at slow (the kit's
Liberty), 6.93 to 7.06 ns with the 5% derate. The cycle less the setup
uncertainty is 8.26 ns, and ``sg13g2_sdfrbpq_1`` takes 0.24 to 0.31 ns of
setup at slow, which leaves about 0.9 ns for the clock terms and the wire.
The tree gives ``B_CLK`` a branch of its own near the SRAM, while the 32
registers of its data stand along the SRAM's 685 um pin edge under leaves
of their own, so the two paths part some stages above the leaves. The late
derate on the ``B_CLK`` side and the early one on the registers' side then
cost about 0.05 x (2.3 + 2.3) = 0.23 ns, which leaves about 0.7 ns. A
common branch would recover most of that, but the builder clusters by
place and cannot be told to keep a macro pin with 32 registers spread over
685 um. The plan therefore gives ``B_CLK`` an early offset: the flow moves
it up its branch, one tree stage at a time, until it arrives at least
0.25 ns before the mean arrival of its registers, which pays back the
derate. The offset comes off the paths into the SRAM's inputs (address and
read enable from ``link_tx``), which have about 5 ns to spare, and adds to
their hold margin. The registers stand in a strip 10 to 30 um from the
pins, so that each ``B_DOUT`` reaches its register with no cell between.
On the layout, ``B_CLK`` arrives 0.351 and 0.369 ns early after one move
each, and the read data has +1.252 ns of setup slack at slow in the
cluster's sign-off run (``B_CLK`` at 2.130 ns, ``B_DOUT`` 6.94 ns later, the
register's clock 0.115 ns later with 0.133 ns of the derate given back on
the common path), the cluster's worst path.

Spare cells
~~~~~~~~~~~

The spare groups are placed again by the same flow step as in 1.1: 8
groups in the slice (96 spare cells and 40 tie cells) and 4 in the
cluster's top region (48 and 20), outside every chain and off the clock
tree, so that a change in the metal layers alone stays possible on 1.3.
``eco/`` keeps digests of the released layout for the base check of such a
change.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target, on the workload at typical or at slow
     - Limit
     - 1.2
     - 1.3
   * - Slice power
     - 10.5 mW
     - 10.75 mW
     - 9.53 mW
   * - Slice clock network power
     - 3.5 mW
     - 3.83 mW
     - 2.61 mW
   * - Slice mean arrival at its registers, slow
     - 1.30 ns
     - 1.588 ns
     - 1.074 ns
   * - Slice port skew, slow
     - 0.058 ns
     - 0.058 ns
     - 0.038 ns
   * - Cluster's own logic
     - 11.5 mW
     - 11.82 mW
     - 11.11 mW
   * - Cluster power, receiver stand-in included
     - 94.5 mW
     - 95.77 mW
     - 90.16 mW
   * - Cluster mean arrival at its registers, slow
     - 2.45 ns
     - 2.668 ns
     - 2.412 ns
   * - Worst setup slack at slow: slice, cluster
     - not below 1.2's
     - +0.764, +0.435 ns
     - +0.774, +1.252 ns

The figures of 1.3 come from the layout that the release run rebuilt (run
record Release 1.3 run), and those of 1.2 from its release run.

Release 1.4
-----------

Release 1.3 holds no fill, and the chip cannot add it, since it places the
cluster as a hard block whose abstract blocks every layer. Release 1.4 fills
both levels inside their outlines, judges the kit's density rules in the
cluster's sign-off, and counts the fill in timing, power and the hand-off
views. Because fill alone cannot bring Activ to the kit's global minimum,
decap cells take the fill cells' place in the rows, so both levels are
routed anew and 1.4 is a full-layer release. The run record of the release
(run record Release 1.4 run) gives the figures of the layout, and the
record of the fill trials (run record Release 1.4 fill) those of the trials
below, with the layout each ran on.

Density of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The density measurement, on 1.3's released GDS of both levels, takes the
kit's windows of 800 x 800 um stepped by 400 um and the kit's rule values.
The cluster's figures include its four slices.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 34

   * - Layer
     - Slice
     - Cluster
     - Cluster windows
     - Kit minimum
   * - Activ
     - 32.4%
     - 30.1%
     - 25.8 to 33.7%
     - 35% overall (AFil.g), 25% in a window (AFil.g2)
   * - GatPoly
     - 25.2%
     - 23.7%
     - 18.5 to 26.6%
     - 15% overall (GFil.g)
   * - Metal1
     - 26.0%
     - 23.5%
     - 20.3 to 28.6%
     - 35% overall (M1.j), 25% in a window (M1Fil.h)
   * - Metal2 to Metal5
     - 14.3 to 18.6%
     - 11.1 to 18.0%
     - 3.3 to 24.9%
     - 35% overall (Mn.j), 25% in a window (MnFil.h)
   * - TopMetal1
     - 5.8%
     - 8.4%
     - 5.1 to 14.8%
     - 25% overall (TM1.c)
   * - TopMetal2
     - none
     - 25.8%
     - 24.0 to 28.0%
     - 25% overall (TM2.c)

GatPoly meets its rule with eight points to spare, so the fill stage writes
no GatPoly fill, and the space that it would take goes to Activ fill, which
must keep 1.1 um from any GatPoly.

Activ
~~~~~

Activ fill may stand only outside the cell outlines, since the decks allow
no device layer over a cell, and the rows cover all of each slice that is
not SRAM except a margin of a few microns. Over their placement outlines the
kit's fill cells carry 15.7% (``sg13g2_fill_1``) to 28.8% (``sg13g2_fill_8``)
Activ, and fill cells covered 0.40 mm2 of the slice's 0.65 mm2 of rows in
1.3. A fill trial on 1.3's layout put Activ fill wherever the kit's rules
allow it outside the cells: it added 1.0 point to the slice and 2.6 points
to the cluster's own area, which brings the cluster to 33.4% against 35%.
Fill alone cannot meet AFil.g.

``sg13g2_decap_8`` and ``sg13g2_decap_4`` carry 42.1% and 40.8% Activ over
their outlines, 13 to 14 points more than the fill cells that they replace.
Each row gap therefore takes decap cells before the detailed router, which
then keeps its wires clear of their Metal1 (placed after routing they break
M1.b), and gaps narrower than a decap cell take ``sg13g2_fill_2`` and
``sg13g2_fill_1``. In 1.3 the router's antenna check found no violation, so
no gap needs to stay free for its diodes. The decap cells add about 0.03 mW
of leakage to each level. On the new layout the slice reaches 39.8%
and the cluster 40.4% of Activ with its fill.

Fill stage
~~~~~~~~~~

The kit's filler script fills only inside a seal ring, and its Activ step
did not finish in half an hour on a die of this size, so the project fills
in its own script (``flow/common/fill.py``), a stage after each level's GDS.
It reads the level's GDS and routed DEF and writes fill shapes into the
level's top cell on the kit's fill datatype. The slice's fill serves its
four instances in both orientations. The cluster's fill covers its top
region, the channels, the space around the SRAMs, and TopMetal2 over
everything between its straps.

Each layer is split into tiles of 200 um, and the free area of a tile (the
tile less the keep-outs below and less the level's drawn shapes grown by the
space to them) is packed with shapes from the largest down, each grid
aligned to the free polygon that it fills.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Layers
     - Shapes, largest first
     - Space between
     - Space to drawn shapes
   * - Activ
     - 5 x 5, 5 x 2, 2 x 5, 2 x 2, 5 x 1, 1 x 5, 2 x 1, 1 x 2 um
     - 0.6 um
     - 0.42 um to Activ, 1.1 um to Cont and GatPoly, 1 um from the edges of
       NWell and nBuLay and from TRANS, 1.5 um from the edges of PWell:block
   * - Metal1 to Metal5
     - as Activ
     - 0.6 um
     - 0.42 um (MFil.c)
   * - TopMetal1, TopMetal2
     - 10 x 10, 10 x 5, 5 x 10, 5 x 5 um
     - 3 um
     - 3 um (TM1Fil.c, TM2Fil.c)

The widths keep to the kit's fill rules (1 to 5 um on Activ and Metal1 to
Metal5, 5 to 10 um on the top metals). The space between fill shapes is 0.6
um rather than the kit's pattern of 1.2 um, because with the keep-outs below
the kit's pattern left the slice's Metal2 at 32.9%, under M2.j. Metal1 fill
fits only between the rails over the narrow fill cells and outside the rows,
since the decap cells carry 41 to 47% Metal1 of their own.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - What
     - Kept clear
   * - The level's own outline
     - 0.42 um inside on Metal1 to Metal5, 3 um on the top metals, 1.1 um on
       Activ. The cluster's fill stays the same distances outside each
       slice, so two fills meet at twice the space, and the chip's cluster
       abutting the east edge finds the cluster's fill that far inside.
   * - Signal pins
     - each pin shape grown by 1 um on every layer, and extended to the
       outline where the pin lies within 2 um of it, for the access from
       outside
   * - Receiver
     - its outline on every layer, and below TopMetal2 its 20 um halo on
       the west edge and the strip between it and the die's edge. Up to the
       grade's first layout the fill also kept 20 um off its other three
       edges, which the halo does not ask for, and the Metal5 window west of
       the slices then fell to 24.7% (M5Fil.h).
   * - Slices, at the cluster
     - their outlines below TopMetal2; TopMetal2 over them keeps 3 um from
       the slice's clock wires
   * - SRAMs
     - their outlines on Metal1 to Metal5: their own layers, and the Metal5
       straps above them, which already bring the SRAMs' Metal5 to 39%
   * - Clock tree
     - every wire and via of a clock net that drives a buffer or inverter
       of the tree: 5 um on its own layer and a column through the whole
       stack, 5 um wide in the slice and 3 um in the cluster
   * - Clock leaf nets
     - every wire of a net that reaches only registers', clock gates' or
       SRAMs' clock pins: 1.5 um on its own layer and 1 um on every other
   * - Links and dose bus
     - 1 um on the wire's own layer
   * - Everything else
     - the space to drawn shapes above

The extraction takes the nearest metal above or below a wire, whatever its
layer, so the clock's keep-out is a column through every layer. Its width
comes from trials on the slice with the fill extraction (Timing and power
with the fill, below), against the target of 5 ps on the mean clock arrival:

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Clock keep-out, own layer and column, um
     - Clock net capacitance
     - Arrival at the port registers, slow
     - Slice Metal2 fill
   * - 1.5 and 1.0 on every clock net
     - +6.3%
     - not run
     - 27.8%
   * - tree 3.0 and 2.0, leaves 1.5 and 1.0
     - +3.8%
     - +8.0 ps
     - 27.1%
   * - tree 5.0 and 3.0, leaves 1.5 and 1.0
     - +2.3%
     - +1.8 ps
     - 26.2%
   * - 5.0 and 3.0 on every clock net
     - +0.5%
     - +0.8 ps
     - 23.1%

The tree's long wires set the arrival, and its leaf nets, which cover much
of the logic, matter little. A net that reaches a clock pin and also feeds a
tree cell carries the arrival of every register below that cell, so it
counts as tree. On the first layout at the 130 MHz grade, one such net in
the cluster, counted as a leaf, gained 39% of its capacitance from the fill
and moved the mean arrival by 5.7 ps, and the slice's root nets, which every
register shares, gained up to 16% at the 3 um column. Counting such nets as
tree, with the slice's column at 5 um, gave +0.35 ps in the slice and
+1.85 ps in the cluster in trials on that layout, for 4.4% and 0.3% of
their metal fill (run record First layout at the 130 MHz grade). A column of 5 um
in the cluster would take 94,000 um² of TopMetal2 fill over the slices for
0.8 ps. A keep-out of 5 and 3 um on every clock net
covered 60 to 69% of the logic in the cluster's top region on Metal2 to
Metal5, and left its west windows under 25%. The links and the dose bus switch in most cycles of the workload. A
column through every layer over them took 19% of the west windows' area,
which left Metal2, Metal3 and Metal5 at 21 to 24% there, while a keep-out
on their own layer alone leaves those windows at 27% or more. On the fill
extraction the dose bus then gains 12.5% of its wire capacitance and
0.26 mW of switching power, and the cluster's own logic stays within
its target (Timing and power with the fill), so no larger keep-out is
needed.

Seams of the two levels
~~~~~~~~~~~~~~~~~~~~~~~

The cluster's sign-off reads each slice as a black box with only its drawn
metal near the edge, so it cannot see where the two levels' fill meet. The
seams check (``make fill-seams``) runs the kit's metal, fill and extra rules
flat on strips 20 um either side of each slice outline and 20 um inside the
cluster's edges, the east one also against its own mirror image for the
next cluster. It fails unless both levels' fill stand in every strip, and
``make fill-seams-fault`` moves one slice fill shape onto the slice's
outline and passes only when the check reports it.

Space beside wide TopMetal2 lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's deck, which the sign-off DRC runs with its recommended rules on,
checks TM2.bR as a separation between all TopMetal2 and the wide lines
alone. In that form a pair of lines that are both wide, such as a VDD and a
VSS strap, gives no marker: on the layout with the straps 4 um apart the
sign-off DRC passed and the deck found nothing, while every one of the 17
pairs broke the rule. The wide-space check (``make wide-space``) takes the
rule's values from the kit's rule file and judges every pair of TopMetal2
lines on the merged cluster GDS, inductor areas aside, as the rule is
written. It fails on any space under 5 um beside a wide line over more than
50 um. ``make wide-space-fault`` draws a line 6 um wide 4 um above a strap
over 60 um in a copy of the GDS and passes only when the check reports it.
The kit's main rules for wide lines of Metal1 to Metal5 (M1.e to M5.e and
M1.f to M5.f) have the same form in its deck, so the sign-off DRC cannot see
two wide lines of those layers that are too close either, and no project
check covers them.

Timing and power with the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction reads the database and not the GDS, so it never sees
the fill. The fill extraction (``scripts/fill_parasitics.py``) copies each
level's sign-off database, adds every metal fill shape of the level's GDS as
a shape of the ground net, which the extractor counts as capacitance to
ground and so bounds the fill's effect from above, and extracts with
sign-off's rule file and via resistances. It fails unless the count of fill
shapes in the database equals the GDS's on every layer, and the same run
without fill must equal sign-off's extraction net by net. Flat timing, each
level alone, the clock arrival at the port registers and power on the
workload then run on it (``make fill-timing``, ``make fill-power``). Hold
binds at the fast corner on the extraction without fill, which sign-off
judges, and is met on both. The power run reads a netlist that the
extraction writes from the same database with every instance. Sign-off's
netlist leaves out the decap and fill cells, which have no signal pins but
leak. Without fill the run must come within 1% of sign-off's figures, and
with fill its own figures are judged against the targets. The core clock's
period and the workload's activity are options of the run, so that another
speed grade is measured in the same way. Sign-off's clock arrival figure is
the mean over all the level's clock sinks; the fill run reports that and the
mean over the port registers, and judges the 5 ps on the port registers.

Hand-off views
~~~~~~~~~~~~~~

The slow and typical corner's SPEF and timing views of both levels, and the
budget table, come from the fill extraction, and the fast corner's from
sign-off's, so that the chip times each corner on the side that binds there:
setup on the upper bound and hold on the lower. The views check compares
each view with flat timing on its own extraction. The cluster's layout flow
and sign-off keep the slice's views of sign-off's extraction, which the
cluster's layout was built with.

Next change's base
~~~~~~~~~~~~~~~~~~

After the release run ``eco/`` keeps digests of 1.4's filled layout. Activ
and GatPoly fill count among the base layers, since they join the front-end
masks, and the metal fill among the back-end layers. A later metal-only
change makes the metal fill again only on the layers whose drawn shapes it
touches, and leaves the front-end fill and the rest as released; the mask
comparison fails on metal fill that differs on any other layer.

Targets
~~~~~~~

The figures of 1.4 come from its release run (run record Release 1.4
run), those of 1.3 from its release run. Timing, clock arrival and power
without fill are sign-off's, on a database that holds no fill; those with
fill come from the fill extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Target, on the workload at typical or at slow
     - Limit
     - 1.3
     - 1.4, without and with fill
   * - Activ density, cluster with its slices
     - at least 35%
     - 30.1%
     - 40.4% with fill
   * - Lowest window on Metal1 to Metal5, cluster
     - at least 25%
     - 3.3%
     - 26.0% with fill
   * - Slice power
     - 10.5 mW
     - 9.53 mW
     - 9.55, 9.61 mW
   * - Cluster's own logic
     - 11.5 mW
     - 11.11 mW
     - 11.15, 11.45 mW
   * - Cluster power, receiver stand-in included
     - 94.5 mW
     - 90.16 mW
     - 90.30, 90.83 mW
   * - Slice mean arrival at its registers, slow
     - 1.30 ns
     - 1.074 ns
     - 1.074, 1.077 ns
   * - Slice mean arrival at its 51 port registers, slow
     - within 5 ps with fill
     - 1.049 ns
     - 1.049, 1.051 ns
   * - Slice port skew, slow
     - 0.058 ns
     - 0.038 ns
     - 0.038, 0.038 ns
   * - Cluster mean arrival at its registers, slow
     - 2.45 ns
     - 2.412 ns
     - 2.412, 2.414 ns
   * - Worst setup at slow: slice, cluster, flat
     - at least 0
     - +0.774, +1.252, +0.773 ns
     - +0.774, +1.252, +0.773 ns; with fill +0.693, +1.248, +0.693 ns
   * - Worst hold at fast: slice, cluster, flat
     - at least 0
     - +0.051, +0.064, +0.051 ns
     - +0.051, +0.064, +0.051 ns; with fill +0.103, +0.080, +0.103 ns

Release 1.5: a 130 MHz grade
----------------------------

The next chip writes faster, so release 1.5 closes the same design at a
130 MHz grade of ``clk_core`` (7.6923 ns) as well as at 117.5 MHz. One
layout of each level is built at the grade's period and judged at both
frequencies: by ``slice.toml`` and ``cluster.toml`` at 117.5 MHz, which
stay the requirements' part, and by ``slice_130.toml`` and
``cluster_130.toml`` at 130 MHz. All four include the same locked limits,
whose 8.5106 ns the grade's constraints tighten. The function, the
outlines, the pins, the grid, the floorplan and the ``rx_clk`` side are
those of 1.4. The work goes in two parts. The first prepares the bench, the
cases, the constraints and the sign-off configurations for the grade and
measures 1.4's layout at 130 MHz, with no layout change. The second closes
the layout at the grade and releases it.

Grade budgets
~~~~~~~~~~~~~

The grade keeps the uncertainty, the 5% derates and the corners of
117.5 MHz, and the requirements' pin delays stay in nanoseconds, since the
chip's side of each path does not get faster. The specification (Clocks,
resets and modes, 130 MHz grade) gives the figures that the bench and the
chip need. Those that bind the layout:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 117.5 MHz
     - 130 MHz
   * - Cycle after the setup uncertainty
     - 8.26 ns
     - 7.44 ns
   * - Left after a 1P SRAM's derated ``A_DOUT`` (6.79 ns, 7.06 ns at the
       table's largest entry) and a scan flop's 0.37 ns setup
     - 1.10 ns (0.83 ns)
     - 0.28 ns (0.01 ns)
   * - Left after a 2P SRAM's derated ``B_DOUT`` (6.93 to 7.06 ns) and the
       setup
     - 0.96 to 0.83 ns
     - 0.14 to 0.01 ns
   * - Each dose stage from or to its pins (3.8 ns outside)
     - 4.46 ns
     - 3.64 ns
   * - Pixel outputs (4.25 ns outside)
     - 4.01 ns
     - 3.19 ns
   * - From ``line_sync`` (3.4 ns outside)
     - 4.86 ns
     - 4.04 ns
   * - Slice ports, the cluster keeping 5.0 ns for the route between the
       levels
     - 3.26 ns
     - 2.44 ns

The grade is set by the SRAMs. At 130 MHz the history SRAM's read leaves
0.28 ns for the clock terms and the wire, and the receive SRAM's read 0.01
to 0.14 ns, so 1.3's early ``B_CLK`` stays. At 135 MHz (7.16 ns) nothing is
left before the clock terms, and a grade would rest on clock offsets alone.

Crossing bound
~~~~~~~~~~~~~~

The queues' Gray read pointers cross from ``clk_core`` into ``rx_clk`` and
can step in consecutive ``clk_core`` cycles, so every bit of one code must
reach its synchronizer before the next code can overtake it. The bound is
therefore one ``clk_core`` period of the faster grade less the
synchronizer flop's setup and the setup uncertainty: 7.69 - 0.37 - 0.25 =
7.07 ns, rounded down to 7.0 ns. It serves both grades and both directions,
since the write pointers, which step once an ``rx_clk`` cycle, and the
configuration handshake have more time. Release 1.4's 8.0 ns was below one
``clk_core`` period only at 117.5 MHz.

Sign-off times both grades against 7.0 ns. Synthesis and the layout
stages still build 1.4's layout, which was repaired against 8.0 ns, and
keep that figure until the grade's layout, so that make rebuilds 1.4's
layout unchanged: a rebuild with these constraints equals the digests of
1.4 on every layer and in placement (base check). On that layout every
bounded crossing meets 7.0 ns at slow with at least +5.7 ns in the
functional mode and +3.9 ns in shift mode, where the receiver's outputs
reach flops on ``clk_core``.

Configurations
~~~~~~~~~~~~~~

The mode constraints take ``core_period`` from the caller and set it only
where it is unset, and the grade's functional files
(``constraints/slice_func_130.sdc``, ``constraints/cluster_func_130.sdc``)
set 7.6923 ns. Each level's sign-off settings that both grades share stand
in ``signoff/slice_common.toml`` and ``signoff/cluster_common.toml``: files,
macros, views, crossings, scan, the receiver's power and the feed points.
Each configuration holds its own modes, goals, design description and, at
the cluster, the slice run whose power and verdict it counts, so that
``cluster_130`` reads each slice from the ``slice_130`` run. The grade's
design descriptions (``designs/slice_130.json``, ``designs/cluster_130.json``)
run the clock and the bench at 7.6923 ns on the grade's cases. ``make
signoff`` runs all four configurations and the own checks at both
frequencies.

Release 1.4's layout at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints were applied to 1.4's layout, unchanged, in
sign-off's timing, in the grade's whole sign-off runs and in the project's
timing sessions on both extractions (run record 130 MHz grade on release
1.4's layout). Every register-to-register path loses the 0.818 ns between
the periods, and so does every port path, since the pin delays stay in
nanoseconds. The failing endpoints all lie in one group, the slice's
error-location decoder, which the plan had not expected to bind. The
groups that it named follow with their worst slack at slow.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cause, at 130 MHz
     - Failing endpoints, sign-off's extraction
     - Worst slack, sign-off's extraction
     - Worst slack, fill extraction
   * - Error-location decoder, ``group`` to ``remainder``
     - 3 a slice
     - -0.045 ns
     - -0.125 ns (12 endpoints a slice)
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

The decoder's worst paths run from ``group`` through 30 to 36 cells of the
binomial subtraction to ``remainder``, and their capture clock comes
0.107 ns before the launch clock. The history SRAM's read data passes one
``sg13g2_buf_1`` of 0.21 to 0.27 ns between ``A_DOUT`` and its register.
The predict-and-correct engine's worst path is 36 cells from ``offset`` to
``context_bits`` with the capture clock 0.15 ns early. The receive SRAM's
read data reaches its registers with no cell between, and keeps 1.3's
early ``B_CLK``. Hold is the same at both frequencies (+0.051 ns in the
slice and flat at fast, +0.064 ns in the cluster).

Closure at the grade
~~~~~~~~~~~~~~~~~~~~

Each group is fixed at its cause and judged at placement and global route
before the layout is routed. On 1.4's layout the offsets from each stage to
the fill extraction were measured per group first (``make stage-groups``):
the decoder reads 0.054 ns better after the clock tree and 0.138 ns better
at global route than with the fill, the history reads 0.034 ns worse and
0.014 ns better, the predict-and-correct engine 0.015 and 0.009 ns better.
A decision at the tree stage therefore asks for the target plus these.

* Error-location decoder: depth. The step's offset and next remainder are
  selected by the end of the run of reached bounds, an AND-OR of eight
  terms, in place of a priority chain and a multiplexer behind it; every
  binomial table rises with the offset, so the reached bounds form a run
  from 0. The issue-cycle search for the first group is built the same
  way. Function, registers, the two cycles a position, the one mask per 8
  cycles and the spare cycle for a count of four are unchanged. Target:
  +0.3 ns with the fill, so at least +0.354 ns after the tree.
* History SRAM reads: the buffer. The buffers came from registers placed
  up to 315 um from their pins, not from the 64 fF limit. Each SRAM's 64
  read registers are fenced into a strip 15.12 um deep along its pin edge,
  outside the 10 um halo, so the nets stay short and unbuffered. An early
  ``A_CLK`` is given only where the read still binds after that.
* Predict-and-correct: kept at one cycle for its 8 chained pixels. Sizing
  and placement first, and a restructuring of the ``offset`` decode ahead of
  the chain only if it reads less than +0.215 ns after the tree.
* Receive SRAM reads: 1.3's early ``B_CLK`` and the registers at the pins
  stay.
* Links, ports and dose stages: nothing, with +0.6 ns and more.
* Cluster: it gets a new layout, because its clock tree stage's repair reads
  the grade's constraints and its registers balance to the new slice's
  insertion. It keeps 1.4's floorplan and synthesis settings, takes the new
  slice abstract and the 7.0 ns crossing bound, and synthesis runs at the
  grade's period like every other stage. At 117.5 MHz it keeps 0.05 mW of
  its 11.5 mW target with the fill, so each trial's own logic power is
  judged at its clock tree stage as its figure plus 1.4's 0.30 mW fill
  increment, and measured with the fill after routing. The levers that cost
  no density are the tree's cells and structure, downsizing where the own
  logic keeps slack, and gates on the receive side.
* Clock arrival: the slice's mean port-register arrival is held near
  1.11 ns at its tree stage (1.4's 1.074 ns plus the 0.038 ns that the
  cluster's 2.45 ns goal leaves), since the cluster balances its registers
  to the slices' clock pins.

The layout's period stands in one file, ``constraints/layout.sdc``, which
synthesis and every layout stage of both levels read, the slice stand-in
included; the 117.5 MHz functional constraints set 8.5106 ns themselves.
The crossing bound is 7.0 ns in every stage. No timing exception is added
without a proof.

The first layout at the grade met every group after the tree: the decoder
+0.587 ns, the history reads +0.463 ns (no early ``A_CLK``), the
predict-and-correct engine +0.536 ns (its decode kept), the receive reads
+0.281 ns (run record First layout at the 130 MHz grade).

That layout missed two of the project's own checks, and the release layout
closes both (run record Closure of the 130 MHz grade). The fill moved the
port registers' mean arrival by 6.4 ps in the slice and 7.3 ps in the
cluster, from fill beside the slice's root nets and beside a cluster net
that feeds a tree buffer and a clock gate. With such nets kept clear as
trunk and the slice's trunk column at 5 um (Fill, Keep-outs) the rise is
0.4 and 1.3 ps. The cluster's own logic took 11.550 mW with the fill at
117.5 MHz. The router's power recovery on slack saved nothing, because the
power sits in the flip-flops, the tree and the dose bus's repeaters, while
the flow's 0.15 ns hold margin, set for the receive SRAMs' inputs, put a
hold cell on every dose port bit. The dose ports are now repaired to
0.05 ns, which keeps them at +0.036 ns flat at fast and brings the own
logic to 11.116 mW in sign-off and 11.423 mW with the fill.

Power at the grade
~~~~~~~~~~~~~~~~~~

The grade's power targets scale 1.4's figures with the fill by 130 / 117.5
and allow 3% for larger cells, with the receiver's 36 mW stand-in fixed:
9.61 x 1.106 x 1.03 = 10.95, so 11.0 mW for the slice; 11.45 x 1.106 x 1.03
= 13.04, so 13.1 mW for the cluster's own logic; 36 + 54.83 x 1.106 x 1.03
= 98.5 mW for the cluster; the clock network's 3.5 mW becomes 3.9 mW. The
receive SRAMs' writes and the ``rx_clk`` side do not scale with
``clk_core``, so the cluster's bounds are loose. At 117.5 MHz the 1.3 goals
stay (10.5, 11.5 and 94.5 mW, clock network 3.5 mW), in sign-off and with
the fill.

On 1.4's layout, on the grade's workload at typical:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at 130 MHz
     - Target
     - Sign-off
     - With fill
   * - Slice
     - 11.0 mW
     - 10.55 mW
     - 10.61 mW
   * - Slice clock network
     - 3.9 mW
     - 2.88 mW
     - not measured
   * - Cluster's own logic
     - 13.1 mW
     - 12.06 mW
     - 12.39 mW
   * - Cluster, receiver stand-in included
     - 98.5 mW
     - 95.20 mW
     - 95.78 mW
