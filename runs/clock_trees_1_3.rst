Release 1.3 clock trees
=======================

Release 1.3 rebuilt the clock trees of both levels for insertion delay and
power. Each idea was judged at the clock tree stage on the placed database
(a script that builds the tree and reports it, at the slow corner with the
placement estimate, and the workload's activity from sign-off's power run),
and only then in a full run. The tree report (``make tree-reports``) gives
the stages, cells and delays of each level on sign-off's extraction.
Trial figures are in their own units: the placement estimate reads the
slice's insertion about 0.3 ns above sign-off, and clock power at slow, so
only differences between trials count.

The slice's tree of release 1.2
-------------------------------

On the release 1.2 slice and its sign-off extraction, the tree reached its
registers through 14 or 15 stages::

  level  branch cell                    count   delay ns   fanout
  1      free   sg13g2_inv_2                1      0.115      1.0
  2      free   sg13g2_inv_2                1      0.144      1.0
  3      free   sg13g2_inv_2                1      0.127      2.0
  ...
  9      free   sg13g2_buf_4               13      0.169      2.6
  10     free   sg13g2_inv_2               27      0.064      1.2
  13     free   sg13g2_slgcp_1            188      0.161      1.0
  14     gated  sg13g2_inv_2              208      0.064      1.1
  15     gated  sg13g2_inv_4               71      0.064      6.9

The first ten stages, most of them ``sg13g2_inv_2`` and ``sg13g2_buf_2``
with one or two loads a stage apart, took about 1.04 ns before the first
gate. Each gate drove an ``sg13g2_inv_2`` and then a larger inverter with
its registers, two stages that the free registers were balanced to. Of the
clock network's 3.83 mW, the tree above the gates (326 cells) took 2.81 mW,
the 206 gates 0.53 mW and the 438 cells behind them 0.49 mW.

Slice trials
------------

================================================== ======= ========= =======
Tree cells (300 um apart)                           Stages  Arrival   Clock
                                                            (trial)   (trial)
================================================== ======= ========= =======
release 1.2's list, drive 2 to 16                   969     1.884     2.978
gates left to drive their registers                 788     1.581     3.190
inverters of drive 4 to 16, root ``buf_16``         739     1.496     -
inverters of drive 8 and 16, root ``buf_16``        562     1.154     2.876
the same, ``buf_8`` behind each gate                542     1.104     2.691
the same, ``buf_4`` behind each gate                660     1.091     2.646
================================================== ======= ========= =======

A gate of drive 1 cannot drive its eight registers: with the gates left
bare, the tree builder reported up to 643 ps of slew at the registers and
0.27 to 0.59 ns through a gate. Small cells a stage apart made the trunk
slow, and drive 8 and 16 inverters took it to the core's middle in five
stages. A ``buf_4`` behind each gate, where the builder does not need a
``buf_16``, cost less than a ``buf_8`` for the same arrival. The slice's
flow now builds its tree from these cells.

The first full run with the new tree failed sign-off's capacitance check on
30 pins: the slice's constraints held every net to 64 fF, the end of the
history SRAMs' delay tables, and the drive 16 cells drove up to 210 fF. The
tree builder does not read that limit. The constraints now hold only the
SRAMs' outputs to 64 fF, and every other cell keeps its Liberty's limit of
0.3 pF. With the ten losing enables back on their multiplexers as well
(clock gating record, Release 1.3), the slice's sign-off run gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Slice, sign-off, slow corner unless stated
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
   * - Mean arrival at the 51 port registers
     - 1.588 ns
     - 1.074 ns
   * - Port skew
     - 0.058 ns
     - 0.038 ns
   * - Clock network power on the workload, typical
     - 3.83 mW
     - 2.61 mW
   * - Slice power on the workload, typical
     - 10.75 mW
     - 9.53 mW
   * - Worst setup slack, slow
     - +0.764 ns
     - +0.774 ns
   * - Worst hold slack, fast
     - +0.067 ns
     - +0.051 ns

The tree above the gates now has 175 cells and takes 2.07 mW, the 171
gates 0.39 mW, and the 251 leaf buffers behind them 0.15 mW.

The cluster's tree
------------------

Release 1.2's cluster tree reached its registers through 27 to 30 stages:
a trunk of 17 stages to the slices' clock pins, then chains of small buffers
that held the cluster's registers back to the slices' insertion delay. With
the slice's views of 1.3, the cluster waits about 0.5 ns less. Trials at the
clock tree stage, on two placements (the second after synthesis changed):

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Tree cells (root ``buf_16``, 300 um apart unless stated)
     - Placement
     - Arrival (trial)
     - Clock (trial)
   * - release 1.2's list, 160 um apart
     - first
     - 2.702
     - -
   * - inverters of drive 8 and 16, ``buf_4`` leaves
     - first
     - 2.529
     - 2.566
   * - the same, skew limit 0.6 ns
     - first
     - 2.353
     - 2.568
   * - the same with ``buf_4`` in the tree
     - first
     - 2.645
     - 2.296
   * - drive 8 and 16 inverters, ``buf_2`` and ``buf_4``, ``buf_2`` leaves
     - first
     - 2.367
     - 1.960
   * - inverters of drive 8 and 16, ``buf_4`` leaves
     - second
     - 2.540
     - 2.378
   * - the same with ``buf_4`` in the tree and ``buf_2`` leaves
     - second
     - 2.595
     - 1.911
   * - inverters of drive 8 and 16, ``buf_2`` leaves
     - second
     - 2.401
     - 2.353

The trials scatter by a tenth of a nanosecond from one placement to the
next, so each choice was confirmed by a full run. Inverters alone with
``buf_4`` leaves gave the cluster 2.308 ns of mean arrival at its port
registers in sign-off, but its own logic took 11.905 mW against 11.5, with
2.755 mW in the clock network. The list with ``buf_2`` in the tree came out
at 2.75 ns in the flow's own estimate and was not signed off. Inverters of
drive 8 and 16 with ``buf_4`` in the tree and ``buf_2`` leaves gave 2.412
ns and 11.112 mW, and stays.

That tree first failed sign-off's gate-level run of the bench in test mode
(``STATUS 00100000 after a word at one clk_core edge``, four seeds). Its
root buffer on ``rx_clk`` sat between the receiver's pin and the clock mux,
and the flow's capture branch, which took the one load of ``rx_clk`` for the
mux, hung the capture flops on that buffer, before the mux. In test mode
they then ran on ``rx_clk`` and took the bench's word twice, and in shift
mode a path from them to the parser crossed clocks with +0.367 ns. The
branch now finds the mux by name and takes out any buffer between the pin
and the mux, and the run passed all 24 gate-level runs. With the root buffer
gone, the capture flops' ``rx_clk`` latency is 0.553 ns at slow and 0.239 ns
at fast (0.525 and 0.226 in 1.2).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Cluster, sign-off, slow corner unless stated
     - 1.2
     - 1.3
   * - Stages from the pin to the registers
     - 27 to 30
     - 18 to 19 (``clk_core``), 17 to 21 (``rx_clk``)
   * - Tree cells, gates apart
     - 457
     - 382
   * - Arrival at the slices' clock pins (tree report)
     - 1.23 to 1.29 ns
     - 1.30 to 1.41 ns
   * - Mean arrival at the cluster's port registers
     - 2.668 ns
     - 2.412 ns
   * - Port skew
     - 0.069 ns
     - 0.059 ns
   * - Clock slew, worst register pin at typical
     - 95.9 ps (65.0 ps in 1.1)
     - 108.7 ps
   * - Clock network power on the workload, typical
     - 2.53 mW (1.1)
     - 1.98 mW
   * - Cluster's own logic on the workload, typical
     - 11.82 mW
     - 11.11 mW
   * - ``rx_clk`` latency of the capture flops, slow
     - 0.525 ns
     - 0.553 ns

The stages, cells and pin arrivals of the 1.2 column come from the tree
report on the cluster built at 4ee849a with 1.2's tree settings, the other
figures from 1.2's release run. The trunk to the slices' pins is a little
slower than in 1.2, since it now
holds ``buf_4`` stages, and the cluster's registers still wait for the
slices' port registers; the mean arrival falls by the slice's 0.51 ns less
the trunk's 0.1 to 0.2 ns.

Receive SRAM reads
------------------

The 32 registers that take each receive SRAM's read data stand in a strip
along its pin edge, 10 to 30 um from the pins, and each ``B_DOUT`` drives
its register with no cell between, at most 27 um away (final layout). The
clock tree gave ``B_CLK`` its own branch, so the flow moves ``B_CLK`` up
that branch until it arrives at least 0.25 ns before the mean of its
registers: one move on each SRAM, to 0.351 and 0.369 ns before them (flow
log of the clock tree stage). The read data's worst setup slack at slow is
+1.261 ns in the flow's final report, the cluster's worst path, against
+0.435 ns through a ``sg13g2_buf_1`` and 430 um of wire in 1.2.
