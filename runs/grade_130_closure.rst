Closure of the 130 MHz grade
============================

The first layout at the grade (run record First layout at the 130 MHz
grade) met every sign-off goal at both frequencies but missed two of the
project's own checks: the fill moved the mean clock arrival at the port
registers by more than 5 ps at both levels, and with the fill the cluster's
own logic took 11.550 mW against its 11.5 mW target at 117.5 MHz. This
record gives the changes that closed both, a density miss that the second
change brought and its fix, and the figures of the layout that came out.

The runs were made in the project's build folder with 8 threads, from the
working tree of the commits named below. The sign-off runs are whole runs
and report their own period: 8.5106 ns for ``slice`` and ``cluster``,
7.6923 ns for ``slice_130`` and ``cluster_130``.

Fill beside the clock trunk
---------------------------

The cause was found on the first layout: in the slice, the five root nets
that every register shares gained up to 16% from fill at the 3 um column,
and in the cluster one net that drives the tree buffer of the 53 dose stage
port registers, and also one clock gate, was counted as a leaf and gained
39% along a 432 um Metal4 run. Commit 23f1100 counts a clock net that
drives a tree buffer or inverter as trunk, whatever else it reaches, and
gives the slice's trunk a 5 um column; the cluster keeps 3 um, since 5 um
there would cost about 94,000 um² of TopMetal2 fill over the slices for
0.8 ps in the trial on the first layout.

``make fill-timing`` at 117.5 MHz, slow corner, mean arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Without fill
     - With fill, first layout
     - With fill, now
     - Rule
   * - Slice, 51 port registers
     - 1.0565 ns
     - +6.4 ps
     - 1.0569 ns, +0.4 ps
     - within 5 ps
   * - Cluster, 307 port registers
     - 2.4233 ns
     - +7.3 ps
     - 2.4246 ns, +1.3 ps
     - within 5 ps

The slice lost 4.4% of its metal fill: Metal2 to Metal5 now cover 24.4 to
30.8% of the die as fill, TopMetal1 28.6% (``build/slice/fill/fill.log``),
and the slice's sign-off passes its density rules.

The cluster's own logic power
-----------------------------

The cluster's own logic is all of the cluster but its macros. On the first
layout sign-off gave it 11.242 mW and the fill 0.31 mW more. The sign-off
power report by cell group shows where it goes (mW, sign-off, 117.5 MHz):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Scan flip-flops
     - 1,691
     - 6.17
   * - Clock tree and clock gates
     - 474
     - 2.48
   * - Repair buffers and inverters, 1.35 mW of them the dose bus's
       repeaters between its stages
     - 1,074
     - 1.73
   * - Hold cells
     - 647
     - 0.41
   * - Port buffers
     - 314
     - 0.24
   * - Logic, decap cells and diodes
     - 
     - 0.21

Against 1.4, the clock tree takes 0.11 mW more (13 more ``sg13g2_buf_4``
in the trunk that holds the cluster's registers back to the slices'
insertion), and the rest is within 0.03 mW.

Two attempts were made, each judged by sign-off's power run on a new
layout from the clock tree on:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Own logic, sign-off
     - Result
   * - First layout
     - 11.242 mW
     - 
   * - The router's power recovery (``repair_timing -recover_power 100``)
       after the repair on the global routes
     - 11.243 mW
     - 149 buffers removed, 40 inserted, 190 cells resized, 163 of them
       down, and no power saved: the cells that it can touch switch little.
       Taken out.
   * - Hold repair at the dose ports to a margin 0.1 ns below the flow's
       0.15 ns (commit 9b011bb)
     - 11.116 mW
     - kept

The flow's hold margin of 0.15 ns is set for the receive SRAMs' inputs,
which sign-off reads about 0.1 ns below the flow at fast. Sign-off timing of
the first layout at fast showed every dose port at +0.198 to +0.293 ns of
hold, with a delay cell on every ``dose_in`` bit and two buffers on every
``dose_out`` bit, and without those cells ``dose_out[0]`` would have kept
about +0.10 ns. The hook ``flow/cluster/port_hold.tcl`` gives the repair a
minimum external delay of 0.1 ns at these ports alone, so they are repaired
to 0.05 ns. The dose ports' hold cells took 0.335 mW before and 0.119 mW
after. A first version of the hook gave the outputs a minimum output delay
of -0.1 ns, which raises their hold requirement: it added 30 buffers and
0.04 mW before the sign was corrected.

After it, the dose ports keep +0.056 ns of hold at fast in sign-off
(+0.060 ns in shift mode), and the worst hold of the cluster is
+0.027 ns, ``u_rxbuf_queues.sram_write_data[31]`` into the receive SRAM's
``A_DIN[31]`` at fast on ``rx_clk`` (+0.045 ns on the first layout). That
path's hold cells were repaired to the same 0.15 ns margin as before, and
its slack moved with the placement around it.

The Metal5 window west of the slices
------------------------------------

The new layout's first whole cluster run failed one density rule::

  fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
  coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
  window_bbox_um    : (0.000,800.000) - (800.000,1600.000)
  ratio_percent     : 24.672

The window holds the receiver, its halo, the upper receive SRAM and part of
a slice, so little of it can take Metal5 fill. Measured on the cluster's
own GDS, the window lost 0.30 points of Metal5 with the new placement of
the hold cells and 0.05 with the trunk rule. The fill script kept 20 um of
halo on all four sides of the receiver, although its option and the
receiver's sheet name the west edge alone. With the halo on the west edge
(commit b2b97ec), the window gained 0.45 points on the cluster's GDS and the
cluster's sign-off passed its density rules.

Congestion
----------

The global route of the final cluster ends with no overflow at any layer.
Its first routing left four gcell edges one track short through the extra
iterations, which two clock leaf nets cleared by giving up their
non-default rule. After the repairs, incremental routing left one edge one
track over the adjusted capacity, with free tracks on it, at (525.6, 547.2)
um, the mouth of the channel between the top region and the south-west
slice (``congestion_post_repair_timing.rpt``). The same map on the first
grade layout with 7.0 ns in every stage showed no overflow either; the
overflow of the trial on 1.4's layout did not recur with the new slice's
abstract.
