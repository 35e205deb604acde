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

The cluster is handed over as release 1.5 (commit b62abdc), with a
130 MHz grade of ``clk_core`` beside the 117.5 MHz of the requirements.
Both levels are synthesized and laid out anew at the grade's period, and
the one layout is signed off at 117.5 MHz and at 130 MHz. Function,
outlines, pins, grid and floorplan are those of release 1.4, and the
cluster still meets the kit's density rules inside its outline with the
fill of both levels. The project's own checks pass, timing and power with
the fill at both frequencies among them. The last section lists what rests
on stand-ins and estimates and what was not run. The figures below are
taken at 117.5 MHz on the layout of 1.5 (run record Closure of the 130 MHz
grade) unless they name the grade or another release, and each names the
check or stage that gave it: the slice sign-off run, the cluster sign-off
run, the cluster flow, or one of the project's own checks. The 130 MHz
grade section gives what changes at that frequency, and the release notes
list what changed from 1.4.

Hand-off views
--------------

``make handoff`` copies the views below from the routed databases of both
levels into ``build/handoff/``, with a checksum of every file and a list of
where each came from. ``make all`` builds the slice to its views and the
cluster to GDS, and then makes the hand-off. Before it copies anything, the
hand-off fails if the cluster was built with other slice views than the
slice's own, if a timing view lacks a pin or orders its corners wrongly, if
a view's boundary figures stray from flat timing, or if an abstract's pins
and obstructions disagree with its GDS. After it, the folder is read back
as you would use it: the abstracts and Liberty views linked under a small
top at each corner, the netlists timed with their SPEF and constraints, the
receiver's stub against its LEF, and the GDS cells counted.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Slice
     - Cluster
   * - GDS
     - routed layout with its decap and fill cells, and its Activ and metal
       fill on the kit's fill datatype
     - merged layout with the four filled slices and the receive SRAMs, and
       the cluster's own fill. The receiver is a black box with no layout
       inside.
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
     - slow and typical corner with the fill, fast corner without it
     - the same
   * - SDC
     - functional and shift constraints, every budget resolved, and the
       130 MHz grade's functional constraints (``lid_slice_func_130.sdc``)
     - functional and shift constraints, every budget resolved, and the
       130 MHz grade's functional constraints (``lid_cluster_func_130.sdc``)
   * - Receiver
     - none
     - the project's own LEF, Liberty (three corners) and Verilog stub of
       ``lid_rx_phy``, written from the receiver's sheet
   * - Budget table
     - ``budgets.csv`` and ``budgets.rst`` at the top of the folder: every port of the cluster and
       of the slice in each mode, with its budget and its worst slack
       (setup at slow, hold at slow and fast), from flat timing of both levels
       and from the slice timed alone, and the commit and run that gave it.
       ``budgets_130.csv`` and ``budgets_130.rst`` give the same at 130 MHz.
     - the same tables

The extraction rules of the kit are nominal only, so the sign-off runs take
the slow and fast parasitics as the nominal capacitance times 1.12 and 0.88,
with the factor in the header of each SPEF (``*C_UNIT 1.12 PF`` at slow,
``0.88 PF`` at fast), so check that your reader applies it. Sign-off's
extraction reads the routed database, which holds no fill. The slow and
typical corner's views, SPEF and the budget table therefore come from the
fill extraction, which adds each level's metal fill to the database as
grounded metal, an upper bound on its capacitance, and extracts it in the
same way. The fast corner's come from sign-off's extraction without fill,
the lower bound. So setup is timed on the upper bound and hold on the lower,
the side that binds at each corner. The hand-off holds every boundary figure
of a view to within 1% plus 20 ps of flat timing on the extraction that the
view was written from, at slow and fast. The views' clock-to-output carries no on-chip variation, so apply
your own derate to it. For the final check, time the chip flat with the
netlists and SPEF of both levels, which is how the cluster's own flat timing
is built.

Placement in the chip
---------------------

The chip holds four clusters. Each cluster's west edge takes the serial
lanes, ``VDDA`` and the supply feeds, and its east edge, which carries no
pins, meets the next cluster. Place them in two mirrored pairs: the first
cluster of a pair R0 and the second mirrored about the vertical axis (MY),
so that the two east edges abut and both west edges face the chip's lanes
and grid. The abstract carries no symmetry statement, so allow the mirrored
orientation in your placer. The TopMetal2 straps of both clusters of a pair
lie at the same heights and run to the east edge, so they join across it.
No signal wire of the cluster comes within 960 um of the east edge, where
only the slices' own wiring and the straps lie (routed cluster DEF).

The cluster uses every routing layer up to TopMetal2, so no chip net may
cross it. The 20.16 um along its west edge beside the receiver is the
receiver's halo, inside the outline.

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
a VDD and a VSS strap 5 um apart in every 124 um of height, with the first
VDD strap centred at y = 49.39 um and the first VSS strap at 70.39 um
(cluster flow). Feed them from the chip grid at their west ends only. The
east ends meet the mirrored neighbour's straps, which are a load and not a
supply. Every strap reaches the east edge. All but one pair reach the west
edge. The pair level with the lanes (VDD at y = 1041.39 um, VSS at
1062.39 um) starts 34.16 um in from it, east of the receiver's pins, and
takes no feed. Keep 5 um between a chip strap wider than 5 um and the
cluster's straps where they run side by side for more than 50 um (the kit's
rule TM2.bR). In release 1.5 the straps are 4 um apart, each VDD strap
0.5 um higher and each VSS strap 0.5 um lower.

The 16 VDD and 16 VSS feed points carry the currents below at the
workload's power at the typical corner (summed IR check, from the
sign-off runs' solver at each frequency, run 72). The two pairs nearest the
receiver carry three times the others, because the receiver's 36 mW
stand-in (Receiver, below) is drawn there.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 16 17 17

   * - VDD strap, y (um)
     - mA at 117.5 MHz
     - mA at 130 MHz
     - VSS strap, y (um)
     - mA at 117.5 MHz
     - mA at 130 MHz
   * - 49.39
     - 2.83
     - 3.07
     - 70.39
     - 2.99
     - 3.24
   * - 173.39
     - 3.04
     - 3.28
     - 194.39
     - 3.21
     - 3.46
   * - 297.39
     - 3.24
     - 3.48
     - 318.39
     - 3.37
     - 3.62
   * - 421.39
     - 3.62
     - 3.89
     - 442.39
     - 3.58
     - 3.85
   * - 545.39
     - 3.86
     - 4.14
     - 566.39
     - 3.82
     - 4.09
   * - 669.39
     - 3.79
     - 4.05
     - 690.39
     - 3.98
     - 4.24
   * - 793.39
     - 3.95
     - 4.19
     - 814.39
     - 4.20
     - 4.45
   * - 917.39
     - 13.10
     - 13.34
     - 938.39
     - 13.48
     - 13.71
   * - 1165.39
     - 12.62
     - 12.87
     - 1186.39
     - 11.21
     - 11.45
   * - 1289.39
     - 4.15
     - 4.41
     - 1310.39
     - 4.45
     - 4.72
   * - 1413.39
     - 3.98
     - 4.26
     - 1434.39
     - 4.20
     - 4.48
   * - 1537.39
     - 4.05
     - 4.34
     - 1558.39
     - 4.02
     - 4.30
   * - 1661.39
     - 3.88
     - 4.17
     - 1682.39
     - 3.73
     - 4.00
   * - 1785.39
     - 3.38
     - 3.64
     - 1806.39
     - 3.48
     - 3.74
   * - 1909.39
     - 3.23
     - 3.49
     - 1930.39
     - 3.18
     - 3.43
   * - 2033.39
     - 3.08
     - 3.35
     - 2054.39
     - 2.91
     - 3.15
   * - All 16
     - 75.8
     - 79.9
     - All 16
     - 75.8
     - 79.9

``VDDA`` takes 30.0 mA at both frequencies into its one pin, 10 um wide, at
y = 973 to 983 um.

Your grid must bring these currents to the strap ends within the kit's
current density limits (technology LEF, stated for 11 years at 105 C). A
feed point takes at most 13.7 mA, which needs at least 0.86 um of TopMetal2
at 16 mA/um or two TopVia2 cuts at 10 mA a cut. ``VDDA``'s 30 mA needs at
least 1.9 um of TopMetal2 or three TopVia2 cuts. Each net of the cluster
draws 80.3 mA in all at 130 MHz, about 4% more at the fast corner (an
estimate).

Inside the cluster no branch of either level's grid and no via array is
over its limit. The worst ratio of current to limit on each layer, over
both levels, is below (current density check). Signal and clock nets are
not judged, because the LEF gives no RMS or peak limit for them.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Layer
     - 117.5 MHz
     - 130 MHz
     - Where
   * - Metal1
     - 0.251
     - 0.275
     - a flop's supply pin on a rail in the cluster's own logic; the rails
       alone 0.167 and 0.184
   * - Via1 to Via4
     - 0.017
     - 0.019
     - the slice's rail stacks
   * - Metal4, Metal5
     - 0.027
     - 0.029
     - a receive SRAM's supply pin
   * - TopVia1
     - 0.012
     - 0.014
     - the slice's rail stacks
   * - TopMetal1
     - 0.064
     - 0.064
     - the receiver's VSS pin; the slices' pins at most 0.059
   * - TopVia2
     - 0.024
     - 0.024
     - onto the receiver's VSS pin
   * - TopMetal2
     - 0.188
     - 0.188
     - ``VDDA``'s strap; VDD and VSS at most 0.054, at the feeds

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
     - VDD 0.077%, VSS 0.040%
     - slice sign-off run
   * - Cluster, fed from the west ends
     - 2.0%
     - VDD 0.243%, VSS 0.281%, ``VDDA`` 0.072%
     - cluster sign-off run
   * - Both levels
     - 3.0%
     - VDD 0.320%, VSS 0.321%
     - summed IR check

``VDDA`` supplies the receiver alone at 1.2 V and 30 mA, through its own pin
on the west edge, and must not be joined to VDD. The cluster draws 91.4 mW
on the workload at the typical corner (cluster sign-off run), 91.9 mW with
its fill counted as grounded metal (fill power run), and 68.2 mW with the
clocks running and no rows arriving (idle power measurement). The workload
figure holds 9.83 mW for each slice (9.88 mW with fill), 11.12 mW for the
cluster's own logic (11.42 mW with fill) and a stand-in of 36 mW for the
receiver, whose sheet gives no VDD current, so the power and the IR figures
are estimates until the receiver's own figure is known. The 130 MHz grade
draws more (The 130 MHz grade, below).

These figures come from activity simulated without cell delays. With the
routed delays at the typical corner the same workload toggles 14.6% more
in each slice and 1.8% more in the cluster's own logic, from pulses that
unequal path delays make and that outlast the delay of the cell they enter
(run record Timing-annotated gate simulation). Plan your supplies on the
figures with glitches, with the fill, in mW:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Supply and load
     - 117.5 MHz, without glitches
     - 117.5 MHz, with glitches
     - 130 MHz, without glitches
     - 130 MHz, with glitches
   * - VDD, one slice
     - 9.88
     - 10.40
     - 10.91
     - 11.47
   * - VDD, the cluster's own logic
     - 11.42
     - 11.54
     - 12.36
     - 12.48
   * - VDD, the two receive SRAMs
     - 4.93
     - 4.93
     - 4.94
     - 4.94
   * - VDD, all
     - 55.87
     - 58.06
     - 60.92
     - 63.31
   * - ``VDDA``, the receiver (its sheet)
     - 36
     - 36
     - 36
     - 36
   * - Cluster
     - 91.87
     - 94.06
     - 96.92
     - 99.31

The receiver's VDD current is not in its sheet and not in the table. The
slices' figures take ``u_slice0``'s activity for all four, as sign-off
does; it toggles the most of the four. The simulator drops a pulse shorter
than the delay of the cell that it enters, the usual model; a figure
without that rejection, an upper bound, could not be made with it.

Clocks and timing budgets
-------------------------

``clk_core`` enters at the north edge. It runs at 117.5 MHz (8.5106 ns) in
the functional mode, or at 130 MHz in the grade (next section), and at
20 MHz (50 ns) in shift mode, with a setup uncertainty of 250 ps, a hold
uncertainty of 50 ps and 5% on-chip variation on cells and nets.
``rx_clk`` (62.5 MHz) comes from the receiver inside the cluster and never
reaches a pin.

Every budget counts from the mean arrival of ``clk_core`` at the cluster's
registers (1,312 clock sinks in the functional mode, 1,691 in shift mode).
That arrival is the insertion delay that your clock tree must allow for at
the ``clk_core`` pin, and it is the same at both frequencies. Release 1.3's
notes called it the mean at the port registers, which in 1.5 is 8 ps
earlier at slow (307 port registers, fill timing run).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (cluster sign-off run)
     - Slow
     - Typical
     - Fast
   * - Mean arrival of ``clk_core`` at the registers, functional mode
     - 2.431 ns
     - 1.531 ns
     - 1.035 ns
   * - Largest distance of a port register from that mean
     - 0.077 ns
     - 0.055 ns
     - 0.042 ns
   * - Mean arrival in shift mode
     - 2.439 ns
     - 1.536 ns
     - 1.038 ns
   * - Largest distance from that mean in shift mode
     - 0.084 ns
     - 0.060 ns
     - 0.045 ns

Each input is timed as driven by ``sg13g2_buf_4`` and each output loaded
with 20 fF. The least delay is 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Ports
     - Budget
     - Setup slack at slow, with fill
     - Hold slack at fast, without fill
   * - ``line_sync``
     - input delay 3.4 ns
     - +3.423 ns
     - +0.173 ns
   * - ``dose_in[127:0]``
     - input delay 3.8 ns
     - +3.405 ns
     - +0.087 ns
   * - ``status[7:0]``
     - output delay 3.8 ns
     - +1.885 ns
     - +0.270 ns
   * - ``pix_data[31:0]``, ``pix_row_start[3:0]``
     - output delay 4.25 ns
     - +2.527 ns
     - +0.111 ns
   * - ``dose_out[127:0]``
     - output delay 3.8 ns
     - +3.343 ns
     - +0.036 ns
   * - ``scan_in[11:0]`` in shift mode
     - input delay 10 ns
     - +37.220 ns
     - +0.238 ns
   * - ``scan_out[11:0]`` in shift mode
     - output delay 10 ns
     - +36.800 ns
     - +0.262 ns

The slack is the worst bit of each group, from flat timing of both levels:
setup on the fill extraction, the upper bound, and hold on sign-off's
extraction without fill, the lower bound. The budget table of the hand-off
set gives every bit of every cluster and slice port in both modes on the
fill extraction, with hold at slow too. Without fill the setup slack is 0.01
to 0.44 ns larger, and with fill the hold slack 0 to 0.04 ns larger. The dose
ports keep less hold than in 1.4, because the cluster flow now repairs their
hold to a margin of 0.05 ns in place of the flow's 0.15 ns, to save the power
of their hold cells.

``dose_out`` follows ``dose_in`` by exactly two cycles. ``rst_n`` and
``rx_rst_n`` are asynchronous and have no budget at the pins. Inside the
cluster each is bounded to 8.0 ns from its pin to its synchronizers.

The 130 MHz grade
-----------------

Release 1.5 is also signed off with ``clk_core`` at 130 MHz (7.6923 ns),
for a chip that runs the cluster faster. The grade keeps the setup
uncertainty of 250 ps, the hold uncertainty of 50 ps and the 5% on-chip
variation, and ``rx_clk`` and shift mode are unchanged. The cluster behaves
the same cycle for cycle, and the specification (Clocks, resets and modes,
130 MHz grade) gives what the cycles amount to against the fixed input
rate.

The port budgets stay in nanoseconds, because your side of each path does
not get faster, so the cluster's side keeps 0.818 ns less of every cycle.
After the setup uncertainty, 3.64 ns remain for each dose stage from or to
its pins, 3.19 ns to the pixel outputs and 4.04 ns from ``line_sync``. The
hand-off set carries the grade's functional constraints of both levels
(``lid_cluster_func_130.sdc`` and ``lid_slice_func_130.sdc``) and its
budget table (``budgets_130.csv`` and ``budgets_130.rst``), timed on the
same fill extraction as at 117.5 MHz. The shift constraints, GDS,
abstracts, timing views, netlists and SPEF are one set for both
frequencies.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup slack at slow with fill, 117.5 MHz
     - Setup slack at slow with fill, 130 MHz
     - Hold slack at fast without fill
   * - ``line_sync``
     - +3.423 ns
     - +2.604 ns
     - +0.173 ns
   * - ``dose_in[127:0]``
     - +3.405 ns
     - +2.587 ns
     - +0.087 ns
   * - ``status[7:0]``
     - +1.885 ns
     - +1.067 ns
     - +0.270 ns
   * - ``pix_data[31:0]``, ``pix_row_start[3:0]``
     - +2.527 ns
     - +1.709 ns
     - +0.111 ns
   * - ``dose_out[127:0]``
     - +3.343 ns
     - +2.525 ns
     - +0.036 ns
   * - ``scan_in[11:0]`` in shift mode
     - +37.220 ns
     - +37.220 ns
     - +0.238 ns
   * - ``scan_out[11:0]`` in shift mode
     - +36.800 ns
     - +36.800 ns
     - +0.262 ns

The setup slack comes from flat timing of both levels on the fill
extraction, as the two budget tables give it, and the hold slack from flat
timing on sign-off's extraction without fill. Hold does not depend on the
period, so it is the same at both frequencies, and shift mode runs at
20 MHz in both.

Inside the cluster, the queue pointers and the handshakes between
``clk_core`` and ``rx_clk`` are bounded to 7.0 ns in both directions. A
read pointer can step in consecutive ``clk_core`` cycles, so every bit of
one code must reach its synchronizer within one period of the grade less
the synchronizer's setup and the setup uncertainty (7.07 ns), and the same
bound serves both frequencies. Every path inside the cluster meets 130 MHz
with the fill: the worst setup at slow is +0.301 ns flat, a receive SRAM's
read into the cluster's link registers, and +0.430 ns inside a slice
(fill timing run at 130 MHz).

At 130 MHz the cluster draws 96.4 mW on the workload at the typical corner
(cluster sign-off run at 130 MHz) and 96.9 mW with its fill (fill power run
at 130 MHz). Of it each slice takes 10.85 mW (10.91 mW with fill), the
cluster's own logic 12.03 mW (12.36 mW with fill) and the receiver the same
36 mW stand-in. The feed points then carry the currents given under Supplies,
above, and the static IR drop over both levels is 0.351% on VDD (0.085% in the slice and 0.266% in the cluster),
0.328% on VSS and 0.072% on ``VDDA`` (summed IR check at 130 MHz). With the
clocks running and no rows arriving, the slice draws 6.75 mW and the
cluster's own logic 8.06 mW at 130 MHz (idle power measurement).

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
     - 117.5 MHz, or 130 MHz at the grade
   * - Shift
     - 1
     - 1
     - 20 MHz. A clock mux moves the ``rx_clk`` domain onto ``clk_core``.

Change ``test_mode`` only while ``rst_n`` is low, because it switches the
receive domain's clock through a plain multiplexer, and reset the cluster
again before functional operation. While ``test_mode`` is 1, every reset
synchronizer is bypassed and each domain takes its reset straight from
``rst_n``, so hold ``rst_n`` and ``rx_rst_n`` high while you shift. Every SRAM's memory enable is held low in
test mode. The chains are stitched after the floorplan, so the scan paths
exist only in the layout netlists, and the equivalence checks compare the
netlists with ``test_mode`` and ``scan_en`` at 0.

Scan chains
-----------

Every flop is a scan flop, the boundary flops on the receiver's pins
included. No chain ends on a synchronizer's first stage. Every clock gate
takes ``scan_en`` on its test enable, so it is open while the chains shift.
The spare flops (``spare_*_flop_1``) are scan flops that stand outside every
chain, with their clock and inputs tied.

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
     - 422
     - cluster flow, scan stitch report

The chains hold 8,491 flops, as in release 1.2 (424, 423, 423 and 421 in
chains 8 to 11 there), and the longest takes 850 shift cycles, 42.5 us at
20 MHz.

Clock gates and spare cells
---------------------------

Both levels gate their clocks with the kit's ``sg13g2_slgcp_1``, which
synthesis infers from the RTL's enables: 175 gates in each slice (171 in
release 1.4) and 77 in the cluster's own logic. Each gate's test enable is
on ``scan_en``, so hold ``scan_en`` high through every shift. The gates sit
inside the trees, and the insertion delays above already count them.
Inside each slice ``clk_core`` reaches the registers 1.069 ns after the
slice pin at slow on average (0.700 ns typical, 0.495 ns fast; 1.074 ns at
slow in release 1.4), and the cluster's tree allows for that (slice
sign-off run).

Spare cells for a metal-only change stand in both levels, named
``spare_<group>_<kind>_<n>``. Each group holds two inverters, two NAND2,
two NOR2, an ``a21oi``, an ``o21ai``, a ``mux2``, two buffers, a scan flop
with reset (``sg13g2_sdfrbp_1``) and its tie cells. Their inputs are tied and
their outputs open, and the flop's clock is tied low, so it is outside every
chain and off the clock tree. The pictures in the project's run records
(slice_spares.png and cluster_spares.png) show where they stand. Every
group of both levels is whole in release 1.5, at the places it held in 1.1
to 1.4.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Groups
     - Where (lower-left corner of each group, um)
   * - Slice
     - 8
     - (123.8, 226.8), (153.6, 491.4), (123.8, 759.8), (493.4, 306.2),
       (483.8, 491.4), (483.8, 680.4), (803.5, 351.5), (803.5, 638.8)
   * - Cluster
     - 4
     - (363.4, 226.8), (403.2, 718.2), (403.2, 1311.7), (393.1, 1810.6),
       all in the top region, since the slices and the channels hold no
       logic of the cluster

Masks of release 1.5
--------------------

Release 1.5 synthesizes and lays out both levels anew, so every mask of the
cluster and of the slice changes against 1.4, the base layers and the fill
included. A chip that holds 1.4 needs a full mask set. As before, the fill
datatypes join their layers' masks: Activ fill the Activ mask, metal fill
each metal's. ``eco/`` keeps digests of 1.5's filled layout as the base
of a later change in the metal layers alone, with the Activ fill among the
base layers. Such a change makes the metal fill again only on the layers
whose drawn shapes it touches.

Resets
------

``rst_n`` resets the whole cluster and ``rx_rst_n`` the receive side alone.
Both are active low and asynchronous, and each must be held low for at least
80 ns, five ``rx_clk`` and nine ``clk_core`` periods. Each domain, and each
slice, releases a reset through its own two-stage synchronizer, and
``rx_reset`` stays high at the receiver for 16 ``clk_core`` cycles after the
release has reached ``clk_core``. The cluster takes a ``line_sync`` from the
fourth rising edge of ``clk_core`` after ``rst_n`` rises and ignores earlier
ones (the second edge in test mode). After ``rst_n`` every slice blanks its
lines until a restart packet reaches it. A fall of ``rx_rst_n`` keeps every
committed packet and drops the packet being written, and returns the lane
enables to all on at once. The specification gives what each reset clears
and keeps (Resets), and the dose bus passes through either reset unchanged.
From release 1.2 a line starts at an edge at which ``line_sync`` is high and
was low at the edge before, so a trigger brought over from a slower clock may
be as wide as you like, and one pulse starts one line. ``line_sync`` counts as
low before the first edge at which it is taken, so a pulse that is high there,
or is held high through the reset, starts one line at that edge. Lines must
still start at least ``8 * W`` cycles apart, counted between their first
edges. Release 1.1 started a line at every edge at which ``line_sync`` was
high, so with 1.1 give it as a one-cycle pulse.

Fill and density
----------------

Both levels carry their own fill, and the cluster meets the kit's density
rules inside its outline: Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2, over the whole outline and in every window of 800 x 800 um
stepped by 400 um. The cluster sign-off run judges them on the merged GDS
with no marker, and its density deck gives the figures below over the
whole outline. Fill nothing over the cluster: its abstract blocks every
layer, and its timing, power and views already count its fill.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Layer
     - Cluster with fill
     - Kit rule
   * - Activ
     - 40.6%
     - 35 to 55% (AFil.g, g1), 25 to 65% in a window
   * - GatPoly
     - 25.3%
     - at least 15% (GFil.g)
   * - Metal1
     - 42.8%
     - 35 to 60% (M1.j, k), 25 to 75% in a window
   * - Metal2 to Metal5
     - 41.7 to 43.4%
     - 35 to 60% (Mn.j, k), 25 to 75% in a window
   * - TopMetal1
     - 35.9%
     - 25 to 70% (TM1.c, d)
   * - TopMetal2
     - 52.4%
     - 25 to 70% (TM2.c, d)

The layer density measurement on the filled GDS of the release run gives
the cluster's windows of 800 um: Activ 33.7 to 43.2%, Metal1 34.3 to
44.9%, Metal2 to Metal5 26.2 to 49.8%, TopMetal1 26.9 to 41.4% and
TopMetal2 42.3 to 56.7%, none under a minimum or over a maximum. The slice
alone reads Activ 39.8%, Metal1 to Metal5 40.2 to 44.8% and TopMetal1
34.4%.

Activ reaches its minimum because the rows hold decap cells in place of
most fill cells, and Activ fill stands only outside the cell outlines.
GatPoly meets its minimum without fill. Each level's fill keeps 0.42 um
inside its outline on Activ and Metal1 to Metal5 (1.1 um on Activ) and 3 um
on the top metals, and the cluster's fill stays the same distances outside
each slice. At the cluster's edges you therefore find no fill within those
distances, so your own fill outside the cluster, or the fill of a
neighbouring cluster, must keep its own space to drawn metal (0.42 um, 3 um
on the top metals) from the outline and may come no closer than that to
the edge. Every signal pin is kept 1 um clear of fill on every layer, out to
the edge, for your router's access. No fill stands inside the receiver's
outline, and none below TopMetal2 in its 20 um halo along the west edge.

Antennas across the slice edges
-------------------------------

The abstract of a hardened slice carries no antenna figures, so the
router's antenna check cannot see a net that crosses a slice's edge. On
release 1.4 the kit's antenna deck, in a stricter reading in which a driver
joined only by a higher metal does not count, found no gate at or over its
limit in the merged cluster GDS (strict antenna run). The deck reports only
nets at or over a rule's limit, so the worst ratio was known only to be
under 200. On release 1.5 the strict antenna run again found no gate at or over its
limit.

What rests on stand-ins and estimates
-------------------------------------

The slice and cluster sign-off runs give SIGNOFF PASS at 117.5 MHz and at
130 MHz, and flat timing across both levels, the summed IR drop, timing and
power with the fill at both frequencies, the scan shift through all 12
routed chains and the four-state reset check pass on the same routed
databases, as do the floorplan checks, the strict antenna run, the layer
density measurement, the fill seams and fill count checks and idle power at
both frequencies, all in the release run. The current density check of both
grids was added to the build of release 1.5 later and passes at both
frequencies on the same layout (run record Current density of the power
grid). Nothing is listed as open in the
sign-off configurations. The items below rest on stand-ins or estimates, or
are left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Receiver
     - A black box in DRC and LVS. Its LEF, Liberty and stub are the
       project's own, written from its sheet, its inputs carry no antenna
       gate area, and its power is the 36 mW stand-in. Timing, power and IR
       figures that involve it are estimates until the mixed-signal team's
       views replace them.
   * - Density
     - Met inside the outline on every layer, with the fill of both levels
       (Fill and density, above).
   * - Fill in timing and power
     - The fill extraction takes every fill shape as grounded metal, an
       upper bound; floating fill would add less. The cluster's own logic
       comes to 11.42 mW of its 11.5 mW with it at 117.5 MHz, 0.08 mW to
       spare, and to 12.36 mW of its 13.1 mW at 130 MHz.
   * - Power activity
     - Sign-off's figures come from a simulation without cell delays. The
       glitches that the routed delays add at the typical corner are
       measured (Supplies, above), with the simulator's pulse rejection; no
       upper bound without it was measured. With glitches the cluster's own
       logic misses its 11.5 mW goal at 117.5 MHz by 0.036 mW, and at
       130 MHz the slice misses 11.0 mW by 0.47 mW and the cluster 98.5 mW
       by 0.81 mW.
   * - Current density
     - Judged on the supply nets at the typical corner's workload power,
       against the kit's limits for 105 C. At the fast corner's current the
       worst ratio would be about 0.30 of the limit at 130 MHz (an
       estimate). The kit gives no figure for 125 C, and signal and clock
       nets are not judged.
   * - Timing views
     - Written without on-chip variation on clock-to-output, which the chip
       applies (Hand-off views, above).
