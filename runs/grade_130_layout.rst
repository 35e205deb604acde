First layout at the 130 MHz grade
=================================

This record covers the first layout of both levels built at the 130 MHz
grade of ``clk_core`` (7.6923 ns): what was measured on release 1.4's
layout before it, the changes that the measurements called for, the
timing by cause at each stage, and the sign-off and own-check figures of
the routed layout at both frequencies. It is a development layout on main,
not a release; release 1.4 stays the release. Its pictures are
``grade_130_cluster.png`` and ``grade_130_slice.png`` in this folder.

Every stage was run in the project's build folder from the working tree
that commit caa91aa holds (layout inputs unchanged since), with 8 threads.
The sign-off runs are whole runs (``make signoff-slice``,
``make signoff-cluster``, ``make signoff-slice-130``,
``make signoff-cluster-130``), and the own checks ran on them
(``make flat-timing-130``, ``make fill-timing-130``, ``make fill-power-130``,
``make stage-groups``). Each run reports its period: 8.5106 ns for
``slice`` and ``cluster``, 7.6923 ns for ``slice_130`` and
``cluster_130``.

Offsets from the stages to the fill extraction, on 1.4's layout
----------------------------------------------------------------

Before the first grade synthesis, 1.4's stage databases were timed at
130 MHz at slow with ``make stage-groups`` (placement with ideal clocks,
clock tree and global route with propagated clocks) and set against the
same groups on sign-off's extraction and on the fill extraction of the
first part's run. The offset is the stage's worst slack less the fill
extraction's:

.. list-table::
   :header-rows: 1

   * - Group, slice
     - Clock tree
     - Global route
     - Sign-off
     - Fill
     - Offset, tree to fill
     - Offset, route to fill
   * - Error-location decoder
     - -0.071
     - +0.013
     - -0.045
     - -0.125
     - +0.054
     - +0.138
   * - History SRAM reads
     - +0.048
     - +0.096
     - +0.136
     - +0.082
     - -0.034
     - +0.014
   * - SRAM inputs
     - +5.557
     - +5.768
     - +5.758
     - +5.608
     - -0.051
     - +0.160
   * - Predict-and-correct
     - +0.268
     - +0.262
     - +0.311
     - +0.253
     - +0.015
     - +0.009

In the cluster the receive SRAM reads read +0.383 and +0.406 ns at the
tree and at global route against +0.429 ns with the fill. Global route read
better than the clock tree stage on 1.4, not 0.6 ns worse. So the decoder
reaches +0.3 ns with the fill when it reads at least +0.354 ns after the
tree or +0.438 ns at global route, and the predict-and-correct engine
keeps +0.2 ns when it reads at least +0.215 or +0.209 ns.

The history reads' buffers
--------------------------

Each history SRAM's 64 ``A_DOUT`` nets go to one register each
(``even_q``, ``odd_q`` of the history controller), and on 1.4's routed
slice 13 of them had a ``buf_1`` (0.18 to 0.27 ns); these were the 13
worst history reads. The timing-driven global placement had put 44 buffers
there, on registers 31 to 315 um from their pins, and the clock tree
stage's repair removed the 31 nearer ones. No net was over the
constraints' 64 fF with or without its buffer (at most 57 fF by the
placement estimate, 40 fF extracted), but the repair holds such nets to
about 49 fF, which it calls too narrow for what routing may add. The cause
is therefore the registers' distance from their pins, not the limit.

The slice's macro placement script now fences each SRAM's read registers
into a strip 15.12 um deep along its pin edge, just outside the 10 um halo
(``flow/slice/read_regions.tcl``). At placement every read net is
unbuffered with at most 18 fF, and the history reads read +0.315 ns with
ideal clocks. They kept +0.463 ns after the tree and +0.480 ns at global
route, well above the fill offset, so no early ``A_CLK`` was made: the
SRAM inputs keep their margin at both corners as they were, and the port
registers' trunk is untouched.

Error-location decoder
----------------------

The decoder's group and offset steps now find the end of the run of
reached bounds as an AND-OR selection instead of an eight-deep priority
chain and a multiplexer (commit 407d40a). Every binomial table rises with
the offset, so the reached bounds always form a run from 0. No register
was added, and an induction proof of the old module against the new one
(Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct``) proved all 6,255 compared
signals equal; with the selection of offset 7 planted wrong, it left one
unproven. The issue-cycle search for the first group is built the same
way. The enables of ``group`` and ``remainder`` were left as they were: at
the first grade placement the decoder read +0.587 ns after the tree and
+0.658 ns at global route, above the +0.354 and +0.438 ns that the
offsets ask for, so no shared gate was needed.

The clock tree stage
--------------------

On the grade's placement the tree builder stopped with no tree when both
the buf_16 root and a buf_4 cell behind each gate were named (tool log
excerpts in ``tools/``). In trials on the same placement either option
alone built a tree (the root alone 337 cells, latency 0.840 to 1.099 ns;
the leaf alone 544 cells), and so did neither. The flow names the root
alone. The slice's mean arrival at its 51 port registers is 1.069 ns at
slow in sign-off (1.074 ns in 1.4, about 1.11 ns allowed), port skew
0.024 ns. Its clock network takes 3.20 mW at 130 MHz against 2.88 mW in
1.4, since the leaves behind the gates are now inverters of drive 8 and
16.

Timing by cause at the stages of the grade's layout
---------------------------------------------------

``make stage-groups`` at 130 MHz, worst setup slack at slow in ns; no
stage of either level has a failing endpoint:

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Clock tree
     - Global route
   * - Slice: history SRAM reads
     - +0.315
     - +0.463
     - +0.480
   * - Slice: predict-and-correct
     - +0.537
     - +0.536
     - +0.797
   * - Slice: error-location decoder
     - +0.611
     - +0.587
     - +0.658
   * - Slice: links and ports
     - +0.724
     - +0.881
     - +1.188
   * - Slice: SRAM inputs
     - +5.875
     - +5.577
     - +5.730
   * - Cluster: receive SRAM reads
     - +0.205
     - +0.281
     - +0.308
   * - Cluster: links and ports
     - +0.888
     - +0.693
     - +0.954
   * - Cluster: dose stages
     - +2.880
     - +2.206
     - +2.228
   * - Cluster: SRAM inputs
     - +6.232
     - +5.664
     - +5.683

The predict-and-correct engine keeps its ``offset`` decode as it was,
since +0.536 ns after the tree is well above the +0.215 ns bar. The
cluster's global route had no overflow with the 7.0 ns crossing bound in
every stage, the grade's synthesis and the new slice abstract; the
overflow of the first part's trial, with 1.4's slice views, was not made
again and its congestion map was not read.

Synthesis at the grade gave the slice 7,842 cells (7,816 in 1.4) and the
cluster 3,735 (3,783), both met by synthesis's own estimate.

Sign-off at both frequencies
----------------------------

.. list-table::
   :header-rows: 1

   * - Configuration, period
     - Verdict
     - Setup at slow
     - Hold
     - Power
   * - ``slice_130``, 7.6923 ns
     - SIGNOFF PASS, 31 passed, record renewed. The first run failed only the open row of 1.4's miss, with nothing failing under it, and the record
     - +0.490 ns
     - +0.082 ns
     - 10.853 mW, clock network 3.200 mW
   * - ``cluster_130``, 7.6923 ns
     - SIGNOFF PASS, 32 passed, record renewed, counting each slice at the ``slice_130`` run's 10.853 mW. The first run failed only the same kind of open row and the record (``excepted_endpoints`` 1,836 against 1,904), with ``levels`` open on the first slice run
     - +0.319 ns
     - +0.045 ns (``rx_clk``, into ``A_DIN`` of a receive SRAM)
     - 96.518 mW, own logic 12.166 mW

Mean clock arrival at the port registers at slow: slice 1.069 ns (goal at
most 1.30 ns), port skew 0.024 ns (0.058); cluster 2.424 ns (2.45).

At 117.5 MHz the same layout passes, with its figures recorded anew
(``--record``):

.. list-table::
   :header-rows: 1

   * - Configuration, period
     - Verdict
     - Setup at slow
     - Hold
     - Power
   * - ``slice``, 8.5106 ns
     - SIGNOFF PASS, 31 passed (record renewed)
     - +1.308 ns (1.4: +0.774, goal at least +0.764)
     - +0.082 ns (1.4: +0.051)
     - 9.830 mW (9.530; goal 10.5), clock network 2.897 mW (3.5)
   * - ``cluster``, 8.5106 ns
     - SIGNOFF PASS, 32 passed (record renewed)
     - +1.137 ns (1.4: +1.252, goal at least +0.435)
     - +0.045 ns (+0.064)
     - 91.497 mW (90.164; goal 94.5), own logic 11.242 mW (11.112; 11.5)

Both goal checks passed: slice mean arrival 1.069 ns and port skew
0.024 ns, cluster mean arrival 2.424 ns. The cluster's hold is the
``rx_clk`` path from ``sram_write_data`` into a receive SRAM's ``A_DIN`` at
fast, as in 1.4.

Own checks at 130 MHz
---------------------

Flat timing (``make flat-timing-130``, PASS): setup +0.319 ns at slow
(receive SRAM ``B_DOUT`` into ``link_tx`` ``data_word``), hold +0.082 ns on
``clk_core`` and +0.046 ns on ``rx_clk`` at fast, receiver hold with the
0.8 ns launch +0.436 ns.

With the fill (``make fill-timing-130``, FAIL): setup at slow +0.418 ns in
the slice and +0.313 ns in the cluster, hold met at fast in both, port skew
met. Both levels miss the rule that the fill moves the mean arrival at the
port registers by at most 5 ps: the slice's rises by 6.4 ps (1.0629
against 1.0565 ns) and the cluster's by 7.3 ps (2.4159 against 2.4086 ns).
1.4's trees stayed within it (+1.80 and +1.63 ps).

The cause was found by taking single nets' parasitics from the fill
extraction into the one without fill and timing the arrival again. In the
slice, 4.45 of the 6.31 ps come from the five root nets that every
register shares: the root buffer now stands 6.7 um from the clock pin, and
its 96 um Metal5 segment, with no other wire near it, gains 4.5 fF (+16%)
from fill on the other layers at the 3 um column distance. In the cluster,
5.71 of the 7.30 ps come from one net, ``clknet_leaf_10_clk_core``, which
drives the tree buffer of the 53 dose stage port registers and also one
clock gate; the fill script counts a net that reaches any clock pin as a
leaf, so this trunk net kept only the leaf distances and gained 15.7 fF
(+39%) along a 432 um Metal4 run. In trials that regenerated and extracted
the fill and timed only the arrival at slow, counting as trunk every clock
net that drives a tree cell took the cluster to +1.85 ps, and that with a
5 um column for the slice's trunk took the slice to +0.35 ps, at 4.4% of
the slice's metal fill. Setup, hold, power, density windows and DRC of
those trials were not measured; the fix is for the next layout.

Power with the fill (``make fill-power-130``, PASS): slice 10.917 mW
(target 11.0) with its clock network at 3.220 mW (3.9), the cluster's own
logic 12.503 mW (13.1), the cluster 97.113 mW (98.5).

Own checks at 117.5 MHz with the fill
-------------------------------------

Timing (``make fill-timing``, FAIL on the same arrival rule as at 130 MHz):
setup at slow +1.237 ns in the slice and +1.131 ns in the cluster, hold at
fast +0.117 and +0.132 ns, flat timing passed; the mean arrival at the port
registers rises by 6.4 ps in the slice and 7.3 ps in the cluster.

Power (``make fill-power``, FAIL): the slice 9.889 mW (target 10.5), its
clock group 2.915 mW (3.5); the cluster 92.039 mW (94.5); but the
cluster's own logic takes 11.550 mW against 11.5 mW, 11.243 mW without the
fill. The new layout's own logic is 0.13 mW above 1.4's in sign-off
(11.112 mW) and the fill adds 0.31 mW, as in 1.4. This is the miss that
the review's finding on the cluster's own logic power foresaw; its levers
(the tree's cells, downsizing on slack, gates on the receive side) have
not been tried yet.

The slice's clock network with the fill is read from the clock group of
the fill power runs (2.915 mW at 117.5 MHz, 3.220 mW at 130 MHz, both
under their goals); no step judges that figure on its own yet.

Not run for this layout
-----------------------

Idle power at both frequencies,
the fill seams and fill count checks, IR sum, scan shift, the gate group
report, the hand-off views and ``make all`` were not run on this layout
yet, and neither was a whole ``make signoff`` from a clean clone.
