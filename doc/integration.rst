LID cluster integration notes
=============================

The LID cluster (``lid_cluster``) is a hard macro of 2517.12 x 2105.46 um in
IHP SG13G2 that rebuilds binary layout for four stripes of the blanker array.
It holds four placed instances of the decoder slice (``lid_slice``), the
receiver macro ``u_rx_phy``, two receive SRAMs and its own logic. The chip
places it four times. These notes give what you receive, how the cluster
sits in the chip, and what you must provide at its pins. The behaviour at
the pins is given in the specification and in the interface description, and
the derivation of every size and budget in the physical plan.

Both levels are signed off, and the project's own checks pass on the same
layouts. The last section lists what remains open.
Figures below name the run that gave them, as the physical plan defines them
(slice sign-off run, cluster sign-off run, cluster flow).

Hand-off views
--------------

``make handoff`` copies the views below from the routed databases of both
levels into ``build/handoff/``, with a checksum of every file and a list of
where each came from. It fails if the cluster was built with other slice
views than the slice's own. ``make all`` builds the slice to its views and
the cluster to GDS, and then makes the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Slice
     - Cluster
   * - GDS
     - routed layout, fill included
     - merged layout with the four slices and the receive SRAMs. The
       receiver is a black box with no layout inside.
   * - LEF abstract
     - 948.48 x 1001.70 um, 56 signal pins on the west edge, supply pins on
       the TopMetal1 straps, Metal1 to TopMetal1 blocked
     - 2517.12 x 2105.46 um, 338 signal pins and ``VDDA``, supply pins on
       the TopMetal2 straps
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C)
     - the same three corners, written without input drivers and with no
       clock source latency, so that your own drivers and tree count
   * - Netlist
     - routed Verilog netlist
     - routed Verilog netlist, with the slices and the receiver as
       instances
   * - SPEF
     - extracted parasitics for each corner
     - extracted parasitics for each corner
   * - SDC
     - functional and shift constraints, every budget resolved
     - functional and shift constraints, every budget resolved, and the
       constraint files they were read from
   * - Receiver
     - none
     - the project's own LEF, Liberty (three corners) and Verilog stub of
       ``lid_rx_phy``, written from the receiver's sheet
   * - Budget table
     - every slice port of each mode, with the part of the cycle that the
       cluster keeps and the part that the slice keeps
     - the port budgets below, and the cluster's SDC

The extraction rules of the kit are nominal only, so the sign-off runs take
the slow and fast parasitics as the nominal capacitance times 1.12 and 0.88.
You can time the chip against the
cluster's Liberty views, or flat with the netlists and SPEF of both levels,
which is how the cluster's own flat timing is built.

Placement in the chip
---------------------

The views are built for the cluster placed R0, with its west edge facing the
serial lanes and its east edge, which carries no pins, facing the next
cluster. It uses every routing layer up to TopMetal2, so no chip net may
cross it. The 20.16 um along its west
edge beside the receiver is the receiver's halo, inside the outline.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 28

   * - Edge
     - Pins
     - Layer
     - Place
   * - North
     - ``status[7:0]``, ``line_sync``, ``clk_core``, ``rst_n``, ``rx_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
       (38 pins, in this order from the west)
     - Metal2
     - x = 20 to 270 um, evenly spread
   * - North
     - ``dose_in[127:0]``
     - Metal4
     - x = 290 to 540 um
   * - South
     - ``pix_row_start[3:0]``, ``pix_data[31:0]`` (36 pins)
     - Metal2
     - x = 20 to 270 um
   * - South
     - ``dose_out[127:0]``
     - Metal4
     - x = 290 to 540 um
   * - West
     - ``lane_p[3:0]``, ``lane_n[3:0]``, 2 um wide at an 8 um pitch
     - TopMetal2
     - y = 1009 to 1091 um
   * - West
     - ``VDDA``, 10 um wide
     - TopMetal2
     - y = 973 to 983 um
   * - East
     - none
     - none
     - none

Within the scan group, ``scan_in[8]`` to ``scan_in[11]`` and ``scan_out[8]``
to ``scan_out[11]`` come first, then the slice chains in the order of slices
0, 2, 1 and 3. The LEF abstract gives the exact place of every pin. The lanes
run on TopMetal2 straight from their pins across the halo to the receiver,
and carry no clocked data. Bring them to the pins on TopMetal2.

Supplies
--------

VDD and VSS are the horizontal TopMetal2 straps of the cluster, 16 um wide,
a VDD and a VSS strap 4 um apart in every 124 um of height, with the first
VDD strap centred at y = 49.89 um (cluster flow). Join them to the chip grid
at their west and east ends. Every strap reaches the east edge. All but one
pair reach the west edge. The pair level with the lanes (VDD at
y = 1041.89 um, VSS at 1061.89 um) starts 34 um in from it, east of the
receiver's pins.

The static IR limit of the requirement, 3.0% on every net, is divided between
the levels because their drops add. The straps are sized to be fed at the
west ends alone, because at the east end the next cluster's grid is a load
rather than a supply, and the IR check names the west ends as its only
sources. The drop of the chip grid up to the strap ends is not part of this
budget.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Level
     - Share
     - Result
     - Run
   * - Slice
     - 1.0%
     - VDD 0.043%, VSS 0.050%
     - slice sign-off run
   * - Cluster, fed from the west ends
     - 2.0%
     - VDD 0.358%, VSS 0.341%, ``VDDA`` 0.075%
     - cluster sign-off run
   * - Both levels
     - 3.0%
     - VDD 0.401%, VSS 0.391%
     - summed IR check

``VDDA`` supplies the receiver alone at 1.2 V and 30 mA, through its own pin
on the west edge, and must not be joined to VDD. The cluster draws 115.3 mW
on the workload at the typical corner (cluster sign-off run). That figure
holds 14.92 mW for each slice and a stand-in of 36 mW for the receiver, whose
sheet gives no VDD current, so the power and the IR figures are estimates
until the receiver's own figure is known.

Clocks and timing budgets
-------------------------

``clk_core`` enters at the north edge. It runs at 117.5 MHz (8.5106 ns) in
the functional mode and at 20 MHz (50 ns) in shift mode, with a setup
uncertainty of 250 ps, a hold uncertainty of 50 ps and 5% on-chip variation
on cells and nets. ``rx_clk`` (62.5 MHz) comes from the receiver inside the
cluster and never reaches a pin.

Every budget counts from the mean arrival of ``clk_core`` at the cluster's
307 port registers. That arrival is the insertion delay that your clock tree
must allow for at the ``clk_core`` pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (cluster sign-off run)
     - Slow
     - Typical
     - Fast
   * - Mean arrival of ``clk_core`` at the port registers
     - 2.891 ns
     - 1.785 ns
     - 1.182 ns
   * - Largest distance of a port register from that mean
     - 0.043 ns
     - 0.031 ns
     - 0.026 ns

Each input is timed as driven by ``sg13g2_buf_4`` and each output loaded
with 20 fF. The least delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Ports
     - Budget in the functional mode
     - Setup slack at slow
     - Hold slack at fast
   * - ``line_sync``
     - input delay 3.4 ns
     - +3.628 ns
     - +0.107 ns
   * - ``dose_in[127:0]``
     - input delay 3.8 ns
     - +2.957 ns
     - +0.202 ns
   * - ``status[7:0]``
     - output delay 3.8 ns
     - +1.994 ns
     - +0.207 ns or more
   * - ``pix_data[31:0]``, ``pix_row_start[3:0]``
     - output delay 4.25 ns
     - +3.027 ns
     - +0.207 ns or more
   * - ``dose_out[127:0]``
     - output delay 3.8 ns
     - +3.222 ns
     - +0.207 ns
   * - ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en`` in shift mode
     - 10 ns each way
     - +36.94 ns
     - +0.139 ns

``dose_out`` follows ``dose_in`` by exactly two cycles. ``rst_n`` and
``rx_rst_n`` are asynchronous and have no budget at the pins. Inside the
cluster each is bounded to 8.0 ns from its pin to its synchronizers.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
   * - Functional
     - 0
     - 0
     - 117.5 MHz
   * - Shift
     - 1
     - 1
     - 20 MHz. A clock mux moves the ``rx_clk`` domain onto ``clk_core``.

While ``test_mode`` is 1, every reset synchronizer is bypassed and each
domain takes its reset straight from ``rst_n``, so hold ``rst_n`` and
``rx_rst_n`` high while you shift. Every SRAM's memory enable is held low in
test mode. The chains are stitched after the floorplan, so the scan paths
exist only in the layout netlists, and the equivalence checks compare the
netlists with ``test_mode`` and ``scan_en`` at 0.

Scan chains
-----------

Every flop is a scan flop, the boundary flops on the receiver's pins
included. No chain ends on a synchronizer's first stage. The design has no
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Chains
     - Flops
     - Each
     - Source
   * - 0 to 7
     - slice k carries chains 2k and 2k + 1 on its ``scan_in[1:0]`` and
       ``scan_out[1:0]``
     - 850
     - slice flow, scan stitch report
   * - 8 to 10
     - the cluster's own flops
     - 423
     - cluster flow, scan stitch report
   * - 11
     - the cluster's own flops
     - 421
     - cluster flow, scan stitch report

The chains hold 8,490 flops, and the longest takes 850 shift cycles, 42.5 us
at 20 MHz.

Resets
------

``rst_n`` resets the whole cluster and ``rx_rst_n`` the receive side alone.
Both are active low and asynchronous, and each must be held low for at least
80 ns, five ``rx_clk`` and nine ``clk_core`` periods. Each domain, and each
slice, releases a reset through its own two-stage synchronizer, and
``rx_reset`` stays high at the receiver for 16 ``clk_core`` cycles after the
release has reached ``clk_core``. The cluster takes a ``line_sync`` from the
fourth rising edge of ``clk_core`` after ``rst_n`` rises and ignores earlier
ones. After ``rst_n`` every slice blanks its lines until a restart packet
reaches it. The specification gives what each reset clears and keeps
(Resets), and the dose bus passes through either reset unchanged.

What is not signed off
----------------------

The slice sign-off run and the cluster sign-off run both give SIGNOFF PASS,
and flat timing across both levels, the summed IR drop, the scan shift
through all 12 routed chains and the four-state reset check pass on the same
routed databases. The items below are still open.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Event and clear in one cycle
     - Listed as pending in the sign-off configuration. A slice event and a
       status clear cannot be placed in one ``clk_core`` cycle from the
       ports, so the testbench checks the rule only for the frame error and
       the clear that one receiver word raises.
   * - Receiver
     - A black box in DRC and LVS. Its LEF, Liberty and stub are the
       project's own, written from its sheet, its inputs carry no antenna
       gate area, and its power is the 36 mW stand-in. Timing, power and IR
       figures that involve it are estimates until the mixed-signal team's
       views replace them.
   * - Density
     - Metal density was not checked in either run.
   * - Power activity
     - Taken from a simulation without cell delays, so glitch power is left
       out.
