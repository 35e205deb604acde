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

The whole cluster runs of both attempts failed one density rule; the
second one's report gives::

  fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
  coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
  window_bbox_um    : (0.000,800.000) - (800.000,1600.000)
  ratio_percent     : 24.672

The window holds the receiver, its halo, the upper receive SRAM and part of
a slice, so little of it can take Metal5 fill. Measured on the cluster's
own GDS against the first layout, the second attempt's window lost 0.30
points of Metal5 with the new placement and 0.05 with the trunk rule (the
fill of the old script on the new layout, and of the new one). The fill script kept 20 um of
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

Sign-off at both frequencies
----------------------------

Whole runs on the layout of commit b2b97ec, figures recorded anew in
``runs/signoff.csv`` (commit b62abdc):

.. list-table::
   :header-rows: 1

   * - Configuration, period
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Mean clock arrival, slow
   * - ``slice``, 8.5106 ns
     - PASS, 32 passed
     - +1.308 ns
     - +0.082 ns
     - 9.830 mW, clock network 2.897 mW
     - 1.069 ns, port skew 0.024 ns
   * - ``cluster``, 8.5106 ns
     - PASS, 32 passed
     - +1.119 ns
     - +0.027 ns
     - 91.371 mW, own logic 11.116 mW
     - 2.431 ns
   * - ``slice_130``, 7.6923 ns
     - PASS, 31 passed
     - +0.490 ns
     - +0.082 ns
     - 10.853 mW, clock network 3.200 mW
     - 1.069 ns
   * - ``cluster_130``, 7.6923 ns
     - PASS, 32 passed
     - +0.301 ns
     - +0.027 ns
     - 96.379 mW, own logic 12.026 mW
     - 2.431 ns

Own checks on the same build: flat timing at both frequencies passed
(setup +1.119 and +0.301 ns, the receive SRAM read; hold +0.027 ns on
``rx_clk`` and +0.036 ns on ``clk_core`` at ``dose_out[6]``; receiver hold
with the 0.8 ns launch +0.436 ns). With the fill at 117.5 MHz (``make
fill-timing``, ``make fill-power``, both PASS): setup +1.249 ns in the slice
and +1.119 ns in the cluster, hold +0.116 ns in the slice, port skew
0.024 ns, the slice 9.877 mW with its clock network 2.908 mW, the cluster
91.865 mW with its own logic 11.423 mW. At 130 MHz with the fill (``make
fill-timing-130``, ``make fill-power-130``, both PASS): setup +0.430 ns in
the slice and +0.301 ns in the cluster, the slice 10.905 mW with its clock
network 3.213 mW, the cluster 96.921 mW with its own logic 12.361 mW. The
IR sum gives 0.320% on VDD over both levels (0.077% + 0.243%) and 0.321% on
VSS, the scan shift check passes all 12 chains (8 of 850, 3 of 423, 1 of
422), and idle power is 6.10 mW for the slice and 7.46 mW for the cluster's
own logic at 117.5 MHz.

Worst paths
-----------

``make path-groups``: setup at slow on the fill extraction and hold at fast
on sign-off's extraction, which gives the lower bound. Hold does not depend
on the period, so both frequencies give the same hold paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, 117.5 / 130 MHz
     - Path, and what limits it
   * - Slice
     - +1.249 / +0.430 ns
     - ``u_errloc_decoder.order[0]`` to ``remainder[7]`` and ``remainder[6]``
       (+1.274 / +0.455 ns): 31 cells of the binomial step, with the
       capture clock 0.113 ns earlier than the launch
   * - 
     - +1.272 / +0.454 ns
     - ``u_pc_engine.offset[6]`` to ``mask_bits[63]``: the 8 chained
       pixels, 33 cells, 0.671 ns of it in one ``sg13g2_xor2_1``
   * - Cluster and flat
     - +1.119 / +0.301 ns
     - receive SRAM 0 ``B_DOUT[21]``, ``[19]`` and ``[20]`` to
       ``u_link_tx`` ``data_word`` (+1.121 / +0.303, +1.122 / +0.304 ns):
       the SRAM's read time, with no cell between pin and register

.. list-table::
   :header-rows: 1

   * - Level
     - Hold, fast
     - Path, and what limits it
   * - Slice
     - +0.082, +0.089, +0.090 ns
     - ``u_hist_ctrl`` ``sram_address[3]`` and ``buffer_data[20]``,
       ``[22]`` into the history SRAMs' ``A_ADDR`` and ``A_DIN``: the
       SRAM's hold time
   * - Cluster
     - +0.027, +0.055, +0.056 ns
     - ``sram_write_data[31]`` and ``[7]`` into the receive SRAM's
       ``A_DIN`` on ``rx_clk``, then ``dose_in[44]`` into the dose stage
   * - Flat
     - +0.027, +0.036, +0.041 ns
     - the receive SRAM's ``A_DIN[31]``, then ``dose_out[6]`` and
       ``[2]``, whose hold cells the dose ports' smaller margin removed

Not run on this build
---------------------

The strict antenna run, the layer density measurement, the fill seams and
fill count checks and the 1.9:1 workload at the grade ran only in the
release run (run record Release 1.5 run). 

Clock gate groups
-----------------

``make gate-groups`` set each enable's gate against the multiplexer that
would replace it, from a trial of commit 3f96d24 built without gates in a
checkout of its own (``make cluster-gds SYNTH_GATE_MIN_BITS=100000``, then
sign-off's power check alone; the trial slice draws 14.27 mW against
9.83 mW)::

  slice    175 gates on 105 enables, 1035 gated registers; 103 enables save, 2 cost more (-3.0 uW together)
  cluster   77 gates on 22 enables, 592 gated registers; 22 enables save

The two that cost more are ``u_pc_engine.step`` (3 registers, 2.8 uW) and
``u_errloc_decoder.group`` (3 registers, 0.2 uW). The slice's gates save
3.49 mW against the trial, the cluster's 1.93 mW.
