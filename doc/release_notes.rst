LID cluster release notes
=========================

Main after release 1.5
----------------------

Main is not a release. It mends eight faults of release 1.5's RTL that
change what the ports show, and lays out both levels anew. The outlines,
every signal pin and the floorplan are 1.5's, and every mask changes. The
cluster's VDD and VSS TopMetal2 straps, which are also its supply pins, stand
5 um apart instead of 4, each VDD strap 0.5 um lower and each VSS strap
0.5 um higher than in 1.5 (integration notes, Supplies), because 1.5's
straps break the kit's rule TM2.bR at each of their 17 pairs. No hand-off
set has been built from main, so the budget tables and the rest of the
integration notes still give release 1.5's figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What changes at the ports
   * - An early line in step, with a restart read ahead
     - The restart is judged out of step once the row in progress has been
       issued, and its rows come out on R and after. 1.5 could lose it, or
       put rows of another packet on its lines.
   * - A stripe configuration after a one-row packet that waits for its line
     - The row keeps its own width, and a disable turns off only the lines
       after it. 1.5 applied the configuration to that row (an underrun, or
       a blank line).
   * - Several stripe configurations between two row packets, lines 8W apart
     - Every row comes out. 1.5 underran with three or more at exactly 8W.
   * - Early line R in the cycle in which its restart is judged
     - Both sequence errors come. 1.5 gave only the first.
   * - Early line R of a one-row restart, with a second restart behind it
     - Both sequence errors come, and the second restart's rows come out.
       1.5 output the first restart's row on R + 1.
   * - ``rx_rst_n`` falling as a status clear acts
     - The clear acts on every flag at one edge or on none, and it is kept
       if it acts by the second ``clk_core`` edge after the fall
       (specification, Resets). 1.5 could clear some flags and keep others.
   * - A restart packet being read when a line underruns
     - A restart read after the packet of the failed row is judged out of
       step once its first run reaches the head, and its rows come out on R
       and after. 1.5 skipped it by its length and blanked its lines. A
       restart whose rows hold the failed row is discarded without an event,
       as in 1.5.
   * - A row whose payload ends late, then an on-time restart for the next
       line
     - Within the limit that the specification gives (Status events), the
       restart is accepted in time for that line and its rows come out.
       1.5 read it too late, judged it behind with a sequence error and
       blanked its lines, with configurations between the two packets or
       several words of late payload.
   * - A row packet with a wrong first row, then an on-time restart for
       the next line
     - Within the limit that the specification gives (Status events), the
       restart is accepted in time for that line and its rows come out.
       1.5 read the packets after the wrong one only once the last row had
       been issued, judged the restart behind with a second sequence error
       and blanked its lines.

Release 1.5
-----------

Release 1.5 adds a 130 MHz grade of ``clk_core`` (7.6923 ns) beside the
117.5 MHz of the requirements. Both levels are synthesized and laid out
anew at the grade's period, and the one layout is signed off at both
frequencies. The function, the outlines, every pin, the grid and the
floorplan are those of release 1.4. Every mask changes, so a chip that
holds 1.4 needs a full mask set. Release 1.5 is commit b62abdc, and its
release run was made on that commit.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Error-location decoder
     - The group and offset steps find the end of the run of reached
       bounds with an AND-OR of eight terms in place of a priority chain
       and a multiplexer, and the issue-cycle search for the first group is
       built the same way. Function, registers and cycles are unchanged,
       and the new module is proved equal to the old one.
   * - Constraints
     - Synthesis and every layout stage of both levels run at 7.6923 ns,
       set in one file. The crossings between ``clk_core`` and ``rx_clk``
       are bounded to 7.0 ns (8.0 ns in 1.4) in every stage and in
       sign-off. The grade has functional constraints of its own at both
       levels.
   * - Slice layout
     - The 64 read registers of each history SRAM are placed in a strip
       along its pin edge, so their read nets need no buffer. The clock
       tree names its root cell alone, and its leaves are inverters of
       drive 8 and 16. The slice has 175 clock gates (171).
   * - Cluster layout
     - The clock tree is built anew and balanced to the new slice. Hold at
       the dose bus ports is repaired to a margin of 0.05 ns in place of
       0.15 ns, which cuts their hold cells' power from 0.335 to
       0.119 mW.
   * - Fill
     - A clock net that feeds a tree cell is kept clear as trunk, and the
       slice's trunk keeps fill 5 um away (3 um). The receiver's 20 um halo
       is kept on its west edge alone, as its sheet asks.
   * - Sign-off
     - Each level has a second configuration at 130 MHz with its own power
       goals (slice 11.0 mW, cluster 98.5 mW, the cluster's own logic
       13.1 mW), beside those at 117.5 MHz, whose goals are unchanged.
   * - Masks
     - Every layer of both levels changes.
   * - Hand-off set
     - Every file is written anew from the new layouts. The set also holds
       the grade's functional constraints (``lid_cluster_func_130.sdc``,
       ``lid_slice_func_130.sdc``) and its budget table
       (``budgets_130.csv``, ``budgets_130.rst``), 33 files in all.

What the chip sees change
~~~~~~~~~~~~~~~~~~~~~~~~~

At 117.5 MHz:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4
     - 1.5
   * - Cluster insertion delay at the ``clk_core`` pin, slow / typical /
       fast
     - 2.412 / 1.517 / 1.024 ns
     - 2.431 / 1.531 / 1.035 ns
   * - Cluster port skew, slow / typical / fast
     - 0.059 / 0.038 / 0.026 ns
     - 0.077 / 0.055 / 0.042 ns
   * - Cluster insertion delay in shift mode, slow
     - 2.428 ns
     - 2.439 ns
   * - Slice insertion delay at its pin, slow / typical / fast
     - 1.074 / 0.693 / 0.482 ns
     - 1.069 / 0.700 / 0.495 ns
   * - Worst port slack, setup at slow with fill / hold at fast without
       fill: ``line_sync``
     - +3.498 / +0.174 ns
     - +3.423 / +0.173 ns
   * - ``dose_in``
     - +3.012 / +0.237 ns
     - +3.405 / +0.087 ns
   * - ``status``
     - +2.035 / +0.257 ns
     - +1.885 / +0.270 ns
   * - ``pix_data``, ``pix_row_start``
     - +2.468 / +0.122 ns
     - +2.527 / +0.111 ns
   * - ``dose_out``
     - +3.183 / +0.122 ns
     - +3.343 / +0.036 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - +37.000, +36.730 / +0.208, +0.347 ns
     - +37.220, +36.800 / +0.238, +0.262 ns
   * - Cluster power on the workload, typical
     - 90.30 mW, 90.83 mW with fill
     - 91.37 mW, 91.87 mW with fill
   * - Cluster's own logic on the workload
     - 11.15 mW, 11.45 mW with fill
     - 11.12 mW, 11.42 mW with fill
   * - Slice power on the workload, typical
     - 9.55 mW, 9.61 mW with fill
     - 9.83 mW, 9.88 mW with fill
   * - Cluster with the clocks running and no rows, receiver stand-in
       included
     - 67.1 mW
     - 68.2 mW
   * - Slice, and the cluster's own logic, with the clocks running and no
       rows
     - 5.86 and 7.33 mW
     - 6.10 and 7.46 mW
   * - VDD current at the 16 west feed points, in all
     - 75.2 mA
     - 76.1 mA
   * - Static IR drop on VDD over both levels
     - 0.288%
     - 0.320%

At 130 MHz, against release 1.4's layout timed at the grade, which was not
released for it (run record 130 MHz grade on release 1.4's layout):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at 130 MHz
     - 1.4's layout
     - 1.5
   * - Sign-off
     - fails, setup -0.045 ns in the slice's error-location decoder
     - passes at both levels
   * - Worst setup at slow with fill, slice / cluster / flat
     - -0.125 / +0.429 / -0.125 ns
     - +0.430 / +0.301 / +0.301 ns
   * - Slice power on the workload, typical
     - 10.55 mW, 10.61 mW with fill
     - 10.85 mW, 10.91 mW with fill
   * - Cluster's own logic on the workload
     - 12.06 mW, 12.39 mW with fill
     - 12.03 mW, 12.36 mW with fill
   * - Cluster power on the workload, typical
     - 95.20 mW, 95.78 mW with fill
     - 96.38 mW, 96.92 mW with fill
   * - Slice, and the cluster's own logic, with the clocks running and no
       rows
     - 6.49 and 7.91 mW
     - 6.75 and 8.06 mW
   * - Static IR drop on VDD over both levels
     - 0.316%
     - 0.351%

The port budgets stay in nanoseconds at 130 MHz, so each port's setup slack
is 0.818 ns below its figure at 117.5 MHz: +2.604 ns at ``line_sync``,
+2.587 ns at ``dose_in``, +1.067 ns at ``status``, +1.709 ns at the pixel
outputs and +2.525 ns at ``dose_out`` (budget table at 130 MHz). Hold does
not depend on the period, so it is the same at both frequencies. The
integration notes (The 130 MHz grade) give what the chip must meet there.

Your clock tree must allow for the new insertion delay at the ``clk_core``
pin, 19 ps later at slow than in 1.4, and the budget tables of the hand-off
set give every port's slack anew. The hold at the dose ports falls because
the cluster flow now repairs it to the smaller margin, which keeps the
cluster's own logic within its 11.5 mW with the fill (11.55 mW on the first
layout at the grade). The slice's power rises with its clock network (2.61
to 2.90 mW at 117.5 MHz), whose leaves are now stronger. Scan chains (8 of
850 flops, 423, 423, 423 and 422), the spare cell places and the pins are as
in 1.4.

After the release, the build of 1.5 gained a check of the power grid's
current density at both levels and both frequencies, with no change to the
layout. No branch of either grid is over the kit's limit. The integration
notes (Supplies) now give the current at each feed point at both
frequencies, what your grid must carry into them, and the worst density of
each layer. The titles of the two budget tables of the hand-off set now
name their frequency and period, and their rows are unchanged.

The build then gained a simulation of the routed netlists with their
delays, which found no design fault, so the layout stands. It measures the
power of glitches, which the integration notes (Supplies) now give at both
frequencies beside the figures without them: each slice draws 0.52 mW more
at 117.5 MHz and 0.57 mW more at 130 MHz, and the cluster 2.20 and
2.38 mW more. Plan your supplies on the figures with glitches. With them the
cluster's own logic misses its 11.5 mW goal at 117.5 MHz by 0.036 mW, and
at 130 MHz the slice misses 11.0 mW by 0.47 mW and the cluster 98.5 mW by
0.81 mW.

Release 1.4
-----------

Release 1.4 brings the cluster within the kit's density rules inside its
outline. Decap cells take the place of most fill cells in the rows of both
levels, both levels are routed anew, and each level carries Activ fill
outside its cells and metal fill on every metal layer, TopMetal2 at the
cluster. The function, the outlines, every pin, the grid and the clock
trees are those of release 1.3. Every mask changes, so a chip that holds
1.3 needs a full mask set. Release 1.4 is commit 7542ca7, and its release
run was made on that commit.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Rows
     - The row gaps hold ``sg13g2_decap_8`` and ``sg13g2_decap_4`` before
       the detailed router, and ``sg13g2_fill_2`` and ``sg13g2_fill_1``
       where no decap cell fits. The cells of the logic stand where they
       stood in 1.3.
   * - Routing
     - Both levels are routed anew around the decap cells' Metal1. The
       worst paths and their slack are those of 1.3.
   * - Fill
     - Activ fill outside the cells, and metal fill on Metal1 to TopMetal1
       (TopMetal2 too at the cluster), on the kit's fill datatype in each
       level's top cell, kept clear of the clock wires, the pins, the
       receiver and its halo.
   * - Masks
     - Every layer of both levels changes. The fill datatypes join their
       layers' masks, so the Activ fill changes the Activ mask.
   * - Sign-off
     - The cluster's sign-off judges the kit's density rules on the merged
       GDS; DRC and LVS read the filled GDS of both levels.
   * - Hand-off set
     - Both GDS hold their fill. The slow and typical views and SPEF of
       both levels, and the budget table, come from an extraction with the
       fill as grounded metal; the fast corner's come from sign-off's
       extraction without fill, as before.

What the chip sees change
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3
     - 1.4
   * - Fill over the cluster
     - none; the chip's fill could not reach inside the abstract
     - none needed: the cluster meets the kit's density rules inside its
       outline
   * - Cluster insertion delay at the ``clk_core`` pin, slow / fast
     - 2.412 / 1.024 ns
     - 2.414 (with fill) / 1.024 ns
   * - Worst port slack, setup at slow with fill / hold at fast without
       fill: ``line_sync``
     - +3.582 / +0.173 ns
     - +3.498 / +0.174 ns
   * - ``dose_in``
     - +3.042 / +0.237 ns
     - +3.012 / +0.237 ns
   * - ``status``
     - +2.284 / +0.257 ns
     - +2.035 / +0.257 ns
   * - ``pix_data``, ``pix_row_start``
     - +2.801 / +0.122 ns
     - +2.468 / +0.122 ns
   * - ``dose_out``
     - +3.365 / +0.122 ns
     - +3.183 / +0.122 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - +37.160, +37.020 / +0.207, +0.347 ns
     - +37.000, +36.730 / +0.208, +0.347 ns
   * - Cluster power on the workload, typical
     - 90.16 mW
     - 90.30 mW, 90.83 mW with fill
   * - Slice power on the workload, typical
     - 9.53 mW
     - 9.55 mW, 9.61 mW with fill
   * - Static IR drop on VDD over both levels
     - 0.283%
     - 0.288%

The 1.3 column's slacks come from its sign-off extraction, which held no
fill. Setup with fill is the bound to design to, since the fill stands
beside every wire; the budget table of the hand-off set gives every port
on the fill extraction. The power rises by the decap cells' leakage
(0.025 mW a slice) and, with fill, by the fill's capacitance, most of it on
the dose bus (0.26 mW). Scan chains, idle power and the clock trees are as
in 1.3.

Release 1.3
-----------

Release 1.3 is a new layout of both levels, for clock insertion delay and
power. It keeps the function of release 1.2, whose line sync rule now
stands in the RTL and the testbench, and it keeps both outlines, every pin
and the power grid. Every mask changes, so a chip that holds 1.2 needs a
full mask set. Release 1.3 is commit 353aba0, and its release run was made
on that commit.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - RTL and testbench
     - ``line_sync_dist`` holds the register ``previous`` of 1.2's patch,
       and the testbench is 1.2's patched bench, which is now the locked
       one. Nothing else changes, and the function at the pins is that of
       1.2.
   * - Clock gates
     - The slice keeps 171 gates for 1,026 bits (206 for 1,294). The
       registers of ``pc_engine``'s history, context and mask words and of
       ``slice_ctrl``'s ``since_line`` load through multiplexers again,
       since their gates cost more than they saved. The cluster keeps its
       77 gates, and its receive side stays ungated.
   * - Clock trees
     - Both trees are built anew from stronger cells: the slice's port
       registers are clocked 1.074 ns after its pin at slow (1.588 ns), and
       the cluster's 2.412 ns after its pin (2.668 ns).
   * - Receive SRAM reads
     - The registers of the read data stand at the SRAMs' pins, and the
       read clock arrives 0.35 ns ahead of them, so these paths have
       +1.252 ns at slow (+0.435 ns).
   * - Layout
     - Every layer of both levels changes. The spare cell groups stand
       where they stood in 1.1 and 1.2, all of them whole again.
   * - Hand-off set
     - Every file is written anew from the new layouts.

What the chip sees change
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2
     - 1.3
   * - Cluster insertion delay at the ``clk_core`` pin, slow / typical /
       fast
     - 2.667 / 1.661 / 1.111 ns
     - 2.412 / 1.517 / 1.024 ns
   * - Cluster port skew, slow / typical / fast
     - 0.069 / 0.040 / 0.025 ns
     - 0.059 / 0.038 / 0.026 ns
   * - Cluster insertion delay in shift mode, slow
     - 2.683 ns
     - 2.428 ns
   * - Slice insertion delay at its pin, slow / typical / fast
     - 1.588 / 0.970 / 0.630 ns
     - 1.074 / 0.693 / 0.482 ns
   * - Worst port slack at slow / hold at fast: ``line_sync``
     - +3.538 / +0.134 ns
     - +3.582 / +0.173 ns
   * - ``dose_in``
     - +2.958 / +0.138 ns
     - +3.042 / +0.237 ns
   * - ``status``
     - +2.376 / +0.294 ns
     - +2.284 / +0.257 ns
   * - ``pix_data``, ``pix_row_start``
     - +2.366 / +0.148 ns
     - +2.801 / +0.122 ns
   * - ``dose_out``
     - +3.196 / +0.147 ns
     - +3.365 / +0.122 ns
   * - ``scan_in``, ``scan_out`` in shift mode
     - +37.080, +36.670 / +0.168, +0.248 ns
     - +37.160, +37.020 / +0.207, +0.347 ns
   * - Scan chains 8 to 11
     - 424, 423, 423, 421
     - 423, 423, 423, 422
   * - Cluster power on the workload, typical
     - 95.77 mW
     - 90.16 mW
   * - Cluster's own logic, with the clocks running and no rows
     - 8.03 mW
     - 7.33 mW
   * - Slice power on the workload, typical
     - 10.75 mW
     - 9.53 mW
   * - Slice, with the clocks running and no rows
     - 5.32 mW
     - 5.86 mW
   * - VDD current at the 16 west feed points, in all
     - 79.8 mA
     - 75.1 mA
   * - Static IR drop on VDD over both levels
     - 0.314%
     - 0.283%

The 1.2 column gives the figures that 1.2's integration notes gave, the
insertion delays and port slacks from the release run of 1.1, whose layout
1.2 changed only on the line sync path. Your clock tree must allow for the
new insertion delay at the ``clk_core`` pin, and the budget table of the hand-off set gives every port's slack
anew. Chains 0 to 7 keep 850 flops each, and the chains hold 8,491 flops
in all, as in 1.2. The slice's idle power rises because the registers that
went back to their multiplexers are clocked at rest too.

Release 1.2
-----------

Release 1.2 changes one rule of the function. A line starts only at a
``clk_core`` edge at which ``line_sync`` is high and was low at the edge
before, so a line trigger that the chip brings over from a slower clock may
be several cycles wide and still starts one line (specification, Line
timing). The change is made in the metal layers alone, on spare cells of
release 1.1's routed cluster. The slice, its GDS, its views and its
sign-off are those of 1.1. Release 1.2 is commit 88c1b26, and its release run
was made on that commit. It can still be rebuilt from that commit, but its
testbench is no longer the locked one, since the lock now holds 1.2's
patched bench, so its lock check fails there.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - ``line_sync``
     - A pulse of any length starts one line, at its first high edge, and
       ``pix_row_start`` follows 36 cycles after that edge as before.
       ``line_sync`` counts as low before the first edge at which the
       cluster takes it after a reset, so a pulse high at that edge, or held
       high through the reset, starts one line there. Lines must still start
       at least ``8 * W`` cycles apart. At its own ports the slice keeps the
       rule of 1.1.
   * - RTL
     - ``line_sync_dist`` gains the register ``previous``, which holds the
       middle stage a cycle longer, and its last stages load ``middle &
       ~previous``. The released RTL and testbench stay as they were, and the
       change stands as a patch in ``eco/`` that ``make`` applies to a copy.
   * - Layout
     - Three spare cells of the cluster's group 3 are wired in:
       ``spare_3_flop_1`` as ``previous``, ``spare_3_inv_1`` and
       ``spare_3_nor2_1``. Ten nets are routed again, three of them new. No
       cell is added, removed or moved, and nothing above Metal5 changes.
   * - Scan chains
     - ``spare_3_flop_1`` joins chain 8 after the middle stage, so chain 8
       holds 424 flops (423 in 1.1). The other chains are unchanged.
   * - Hand-off set
     - The cluster's GDS, LEF, timing views, SPEF, netlist and constraints
       are written from the ECO's layout. The slice's files are those of 1.1.

Checks of 1.1 whose outcome changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One check of the released testbench expects another outcome under the new
rule, and the patched testbench holds the new one. In run ``status``, a
``line_sync`` held high for three cycles started three lines in 1.1, the
second and third early lines with a sequence error on every stripe, and
moved the line number on by three. In 1.2 it starts one line, its rows come
out with no flag, and the line number moves on by one. Every other check of
the released testbench keeps its outcome, and the workload still sends
one-cycle pulses, so throughput and power are measured as in 1.1. The
verification plan (Release 1.2 bench) lists the checks that the patch
adds.

Masks
~~~~~

Nine masks change against the released 1.1 cluster GDS, found by comparing
the two GDS layer by layer. Shapes count drawn polygons and paths, and
instances count placed vias and cells in the top cell, each as added and
removed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Shapes
     - Instances
   * - Metal1
     - none
     - +5 / -4
   * - Via1
     - none
     - +5 / -4
   * - Metal2
     - +35 / -25
     - +25 / -13
   * - Via2
     - none
     - +20 / -9
   * - Metal3
     - +24 / -8
     - +33 / -12
   * - Via3
     - none
     - +13 / -3
   * - Metal4
     - +18 / -7
     - +21 / -7
   * - Via4
     - none
     - +8 / -4
   * - Metal5
     - +4 / -2
     - +8 / -4

On Metal1 and Via1 only the via cells at the new pin connections change.
Every base layer, TopMetal1, TopVia1, TopMetal2 and TopVia2, and the whole
slice GDS are those of 1.1.

Figures
~~~~~~~

Every figure of 1.1 is met again. Setup at slow is +0.435 ns at the cluster
and +0.434 ns flat, hold +0.093 ns at the cluster and +0.067 ns flat, power
on the workload 95.77 mW with 11.82 mW of own logic, and idle power of the
own logic 8.03 mW. The new paths have at least +0.156 ns of hold at fast and
+5.29 ns of setup at slow. The README's table and the run record (Release
1.2 run) give the rest.

What is open
~~~~~~~~~~~~

Everything that 1.1 lists as open stays so. The worst setup path of the
cluster, from a receive SRAM's read data through a small repair buffer, is
left for the next release that may change every layer (physical plan,
Release 1.2).

Release 1.1
-----------

Release 1.1 recovers power. It keeps the RTL, the function, the outlines,
the pins and the testbench of 1.0, and changes only how the design is built.
It is commit 8af36eb, and its release run was made on
commit 86e6619, which differs only in the tool notes and in the constraint
reader of the CI's slice stand-in.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Change
   * - Clock gates
     - Synthesis turns register enables into the kit's latch clock gate with
       a test enable (``sg13g2_slgcp_1``), up to 8 bits a gate: 206 gates
       for 1,294 of the slice's 1,700 registers and 77 for 592 of the
       cluster's 1,690. The layout joins each gate's test enable to
       ``scan_en``, so every chain shifts with its gates open, and places
       each gate at the middle of its registers before the tree is built.
       The SRAM clocks and the shallow ``rx_clk`` capture branch are not
       gated.
   * - Clock tree
     - The tree is built of inverters and buffers through the gates, with
       gated and free registers balanced. The slice's insertion delay rises
       from 1.130 to 1.588 ns at slow, because a gate and the buffer behind
       it add about 0.3 ns to the branches that set the tree's depth.
   * - Spare cells
     - Groups of spare gates and a spare scan flop with reset, named
       ``spare_*``, inputs tied, outputs open, outside the chains and off the
       clock tree: 8 groups (136 cells with their tie cells) in the slice
       and 4 (68) in the cluster's top region, for metal-only changes.
   * - Hand-off views
     - Each corner's timing view and SPEF come from that corner's sign-off
       extraction (max RC at slow, min RC at fast), and agree with flat
       timing on it within 1% plus 20 ps.
   * - Merged GDS
     - The cluster GDS defines each standard cell and SRAM cell once.

Power
~~~~~

On the workload at 1.8985:1, at the typical corner (sign-off's power check),
and with the clocks running and no rows arriving (idle power measurement),
in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Cluster 1.0
     - Cluster 1.1
   * - Power on the workload (target: slice 11.5, cluster 100)
     - 14.40
     - 10.75
     - 113.36
     - 95.76
   * - Cluster's own logic (target 13.1)
     -
     -
     - 14.83
     - 11.81
   * - Clock network
     - 3.33
     - 3.83
     - 2.96
     - 2.53
   * - Flip-flops and latches
     - 7.87
     - 3.84
     - 8.50
     - 6.22
   * - Combinational
     - 0.98
     - 0.86
     - 3.38
     - 3.07
   * - Idle, slices waiting for a line
     - 12.01
     - 5.32
     - 11.48 own logic
     - 8.02 own logic

The cluster's power holds the four slices, the receiver's stand-in of 36 mW
and the receive SRAMs.

What is open
~~~~~~~~~~~~

Everything that 1.0 lists as open stays so, but for the timing views, which
now come from the sign-off extraction. The slice's insertion delay is 0.46 ns
above 1.0's, and the integration notes give the new figures that the chip's
tree balances against.

Release 1.0
-----------

Release 1.0 is the LID cluster as it goes to chip integration: the RTL of
the slice and the cluster, their testbench and reference model, the
constraints of both modes, the flow scripts that rebuild both levels from
RTL to GDS, and the hand-off set that ``make all`` writes into
``build/handoff/``. It is built from commit 4d0c0ea.

What 1.0 contains
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - Hand-off set
     - For each level its GDS (the cluster's merged, with the slices and the
       receive SRAMs in it and the receiver as a named empty cell), LEF
       abstract, Liberty at slow, typical and fast, routed netlist, SPEF per
       corner and resolved SDC of the functional and shift modes. The
       receiver's LEF, Liberty at three corners and Verilog stub. The
       budget table of every cluster and slice port.
   * - Documents
     - The specification, the interface description, the physical plan,
       the verification plan, the design review table and the integration
       notes, which you read first.
   * - Records
     - The table of runs and a record of each run that decided something,
       with the layout pictures and excerpts of the sign-off reports.

What is signed off
~~~~~~~~~~~~~~~~~~

``make signoff`` on a clean checkout of commit 4d0c0ea, with an empty build
folder, rebuilt both levels from RTL to GDS and gave SIGNOFF PASS at each
level: the slice with 32 checks passed and the cluster with 33, the
cluster's including the slice's level, its goals and its planted fault.
``signoff run --release`` then passed at each level on the same layouts.
The project's own checks passed on them: flat timing across both levels in
both modes at slow and fast, also with a 0.8 ns receiver launch, the summed
IR drop with the current of each feed point, the scan shift through all 12
chains, the four-state reset check, the floorplan checks of both levels,
the strict antenna run (no marker) and the metal density measurement.
``make all`` then built and checked the hand-off set. The figures are in the
README's table and in the record of the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slice
     - Cluster
   * - Setup slack at slow
     - +0.293 ns
     - +0.885 ns
   * - Hold slack, worst corner
     - +0.091 ns
     - +0.079 ns
   * - Flat timing, setup and hold
     - +0.292 ns and +0.079 ns
     -
   * - Static IR drop, VDD
     - 0.050%
     - 0.347%, 0.397% summed
   * - Die
     - 948.48 x 1001.70 um
     - 2517.12 x 2105.46 um
   * - Throughput at 1.8985:1
     -
     - 32.0 pixels a cycle

What is open
~~~~~~~~~~~~

Nothing is listed as open in the sign-off configurations. What rests on
stand-ins or is left to the chip:

* The receiver's LEF, Liberty and stub are written from its sheet, and its
  VDD power is a 36 mW stand-in, so the power and VDD IR figures are
  estimates for that macro. It is a black box in DRC and LVS.
* The metal density of both levels is below the kit's minimum on Metal1 to
  TopMetal1, and the chip's fill must cover it.
* The timing views come from the nominal extraction and carry no on-chip
  variation on clock-to-output. Time the chip flat for the final check.
* Four slice mutants survive, 90% and 95% being caught, each with the reason
  why no port shows it.
