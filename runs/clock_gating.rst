Clock gating of both levels
===========================

Release 1.1 infers latch clock gates from the RTL's enables. Five things
decided the result. Figures come from the runs named in each paragraph; the
sign-off figures are those of the whole runs that recorded
``runs/signoff.csv`` for release 1.1.

Synthesis gated nothing at first
--------------------------------

With the kit's ``sg13g2_slgcp_1`` free and named as the gate, synthesis of
the slice put in no gate and reported that no enable could be taken (the
log lines are in the tool notes' log excerpts).
Each unit alone (``link_in``, ``hist_ctrl`` and the rest, with a plain
clock constraint) got gates, for example 56 gates for 256 bits in
``link_in``. A wrapper of ``lid_reset_sync`` and ``link_in`` got none, and
with the synchronizer's bypass mux taken out it got the 56 again. A
five-line test design then showed the cause: the enable is refused when the
registers' reset is reached through a ``set_max_delay`` exception, which the
constraints put on ``rst_n`` and the test-mode bypass puts in front of every
register. Synthesis now reads ``constraints/slice_synth.sdc`` and
``constraints/cluster_synth.sdc``, which time the resets as inputs at the
mean clock arrival; layout and sign-off keep the limit. Synthesis then gave
the slice 206 gates for 1,294 bits and the cluster 77 for 592, none of them
keeping a multiplexer.

The cluster's receive side (``rx_parser``, ``rx_frontend``) gets no gate.
Most of its registers load every cycle, but 25 of the parser's registers and
the front end's ``aligned`` load through an enable, and the register record
of the cluster's synthesis lists them as kept with their multiplexers. The
synthesis timing report (``build/cluster/synth/paths.txt``) shows why. Its
worst paths start at ``u_rx_parser.write_first`` on the rising edge of
``clk_core`` and end at the parser's enabled registers, ``config_clear[0]``
with +0.28 ns and ``packet_store`` with +0.70 ns at the 8.51 ns period, and
no path of the report is timed on ``rx_clk``. Synthesis reads the receive
side through the test input of its clock mux, which carries ``clk_core``,
because the synthesis constraints leave ``test_mode`` free and ``rx_clk``,
created on the receiver's output pin, reaches no register of the synthesis
netlist. The parser's enables are therefore the latest paths of the design
at half the receive period, and synthesis keeps the multiplexer of a late or
untimed enable. Three trials of synthesis alone (their netlists were not
used) support this. With the ``clk_core`` input of the mux disabled, the
receive side left the timing report, so it was untimed, and still got no
gate. Naming ``rx_rst_n`` a reset, or leaving out the limits on the
crossings, changed nothing. Synthesis's own summary counts none of these
registers among its late or untimed enables, so it does not state the cause
itself. A later full-layer release can define ``rx_clk`` where synthesis
sees it and hold ``test_mode`` at 0 in the synthesis constraints, then
compare the gates that it gets. That was not tried here.

Group size
----------

``scripts/gate_groups.py`` reports each enable's registers, gates, the
power of its gate and the tree cells behind it, and what its registers save
against the mean free register, from sign-off's power by instance. On the
slice sign-off run::

  registers  groups  gates  gate+tree uW  registers uW  saved uW
          2       4      4          10.4           7.7      18.4
          3       1      1           4.8           6.3       2.6
          4      66     66         118.5           7.4    1079.7
         16      22     44         149.0         235.1    1223.3
         32       6     24         264.9         623.8     -12.0
         44       1      6          93.1         232.8    -125.0
  a free register takes 4.57 uW on the workload

Every size saves on average, so the minimum is one bit (synthesis forms no
single-bit group). A minimum of two bits left 11 more bits on multiplexers
and 188 more cells. The rows of 32 and 44 bits, seven groups of
``pc_engine`` (context, history and mask words) that load in most cycles,
cost 12 and 125 uW more than they save, 0.14 mW together. Release 1.1 and
1.2 stated 0.64 mW here and in the physical plan, which the table does not
give. They stayed gated, since the slice met its target. In the cluster all
22 enables save. Release 1.3 judges each enable by itself (below).

Clock tree
----------

Through the gates the tree builder kept to buffers of the ``sg13g2_buf_1``
family, and the slice's tree came out at 2.39 to
2.69 ns, against 1.02 to 1.19 ns in 1.0, which was built of ``sg13g2_inv_8``.
Trials on the placed slice, at global placement's estimate:

================================================= ============== ========== =======
Tree cells                                        Latency (ns)   Skew (ns)  Cells
================================================= ============== ========== =======
builder's choice                                  2.39 to 2.69   0.301      492
inverters and buffers, drive 2 to 16              1.50 to 1.79   0.291      699
the same, 300 um between cells                    1.28 to 1.59   0.312      707
inverters alone                                   1.30 to 1.60   0.295      855
================================================= ============== ========== =======

The flow now names inverters and buffers from drive 2, and the slice places
its cells 300 um apart. Sign-off then gives the slice 1.588 ns at its port
registers at slow, with 0.058 ns of port skew, against 1.130 and 0.052 ns in
1.0; a gate and the buffer behind it add about 0.3 ns to the gated branches.
The cluster gives 2.667 ns and 0.069 ns, against 2.713 and 0.071 ns.

Gates in the cluster's channels
-------------------------------

The first cluster layout with gates failed the cluster floorplan check::

  FAIL channel cells: 111 repeaters, diodes and filler, other cells: _2364_

Repair after global placement had left an ``a22oi`` in the horizontal
channel, whose blockage is soft so that the links' repeaters can stand
there. ``flow/cluster/channel_gates.tcl`` now moves every gate in a channel
to the top region before detailed placement and again after the tree's
repair (136 and 14 gates on the release run's layout), and the check passes.

Power
-----

================================ ========== ========== ========== ==========
Figure (mW, workload, typical)   Slice 1.0  Slice 1.1  Cluster    Cluster
                                                       1.0        1.1
================================ ========== ========== ========== ==========
``power_mw``                     14.40      10.75      113.36     95.76
``clock_power_mw``               3.33       3.83       2.96       2.53
``sequential_power_mw``          7.87       3.84       8.50       6.22
``combinational_power_mw``       0.98       0.86       3.38       3.07
``macro_power_mw``               2.21       2.21       98.53      83.95
own logic (power less macros)    12.19      8.54       14.83      11.81
================================ ========== ========== ========== ==========

The slice's clock network grows by 0.5 mW with the gates and the buffers
behind them, while its flip-flops lose 4.0 mW. The idle power measurement
(``make idle-power``: clocks running, resets released, no packets, no
``line_sync``, activity from a simulation of the routed netlists, power at
typical) gives the slice 12.01 mW in 1.0 and 5.32 mW in 1.1, and the
cluster's own logic 11.48 mW and 8.02 mW. That method counts the receiver's
36 mW stand-in apart and, like sign-off's power check, leaves glitches out.

Release 1.3: each enable, with its multiplexer
----------------------------------------------

The report now gives a row for each enable, and sets its registers against
the mean free register of their own clock, since the receive side's free
registers take far less than those on ``clk_core``. It also counts the
multiplexer that would come back without the gate, from a trial: the same
sources synthesized with no gate (``SYNTH_GATE_MIN_BITS=100000`` in a
checkout of its own), laid out to GDS and run through sign-off's power
check alone. For each gated register the trial's netlist holds the cells
between the register's own output and its data pin, its enable multiplexer
(an ``a22oi`` and an inverter, or a ``mux2``), and the trial's power by
instance gives those cells and the register running free. A gate saves
what the trial's register and multiplexer take, less what the gated
register, the gate and the tree cells behind it take on the layout.

On the release 1.2 slice (10.75 mW) and the no-gate trial (15.04 mW)::

  free registers on clk_core: 406, 4.66 uW each on the workload
  clock    registers gates gate+tree registers    saved muxes trial regs trial mux    saved  first register
  clk_core        43     6      95.5     222.9   -118.2    90      232.3       4.7    -81.4  u_pc_engine.mask_bits[21]
  clk_core        44     6      93.1     232.8   -121.1    92      237.1      13.1    -75.7  u_pc_engine.history[24]
  clk_core        32     4      84.1     183.8   -118.9    66      184.5      11.1    -72.3  u_pc_engine.context_bits[0]
  clk_core        38     5      72.3     200.6    -96.0    77      204.4       9.7    -58.8  u_pc_engine.history[40]
  clk_core        32     4      64.0     173.1    -88.1    64      178.2       6.6    -52.3  u_pc_engine.context_bits[29]
  clk_core        32     4      63.7     165.0    -79.7    67      171.1       6.7    -50.9  u_pc_engine.history[0]
  clk_core        16     2      40.9      84.8    -51.3    34       89.1       2.6    -34.1  u_pc_engine.mask_bits[10]
  clk_core        15     2      26.7      79.2    -36.0    27       79.9       5.3    -20.6  u_pc_engine.history[72]
  clk_core         8     1      13.8      43.4    -19.9    16       44.4       1.8    -10.9  u_pc_engine.context_bits[10]
  clk_core         8     1      14.4      44.2    -21.3    19       46.3       3.7     -8.6  u_slice_ctrl.since_line[0]
  120 enables save, 10 cost more than they save (-465.7 uW together)

(Power in uW; the other 120 rows are in ``build/gate_groups_slice.tsv``.)
The ten enables that lose hold every bit of ``pc_engine``'s ``history``,
``context_bits`` and ``mask_bits`` and ``slice_ctrl``'s ``since_line``.
Their registers take as much gated as free, because they load in nearly
every cycle, so the gate, the buffer behind it and the tree above it are
pure cost, and the multiplexers that replace them take 2 to 13 uW a group.
Synthesis now leaves these four registers on their multiplexers, by name
and with the reason (the tool notes' synthesis section), and
the RTL does not change. Synthesis then builds 171 gates for 1,026 bits
(206 for 1,294 before), and on the release 1.3 slice every one of the 104
enables saves, the least by 2.6 uW.

On the cluster every one of its 21 enables saves, with the multiplexer
counted: the mean free register takes 6.70 uW on ``clk_core`` and 2.74 uW
on ``rx_clk``, and the smallest saving is 38.2 uW (``u_rx_ctrl``'s
``clear_receive``). The rows stand in ``build/gate_groups_cluster.tsv`` of
that run.

Release 1.3: the receive side
-----------------------------

Synthesis now reads the cluster's constraints with the clock mux's test arm
cut (``constraints/cluster_synth.sdc``), so that ``rx_clk`` reaches the
receive side and times it, as sign-off's functional constraints do. Its
worst path into the parser then has +7.16 ns on ``rx_clk`` (the ``clk_core``
paths through the test arm, +0.28 ns before, are gone). Cutting the arc is
enough for that, and the test inputs stay free, so that their own paths
are still timed.

The receive side still gets no gate. Synthesis's own summary counts its
enabled registers neither among the gated ones nor among the late or
untimed enables, with the rest timed on ``rx_clk`` as above. It warns of a
race on the registers that the clock mux clocks, in
``rx_frontend``, ``rx_parser``, the write side of ``rxbuf_queues`` and the
synchronizers on that clock: in test mode a change of ``clk_core`` both
clocks them, through the mux, and releases their reset, through the reset
bypass. None of the registers behind the mux gets a gate, so the race is
the likely cause; synthesis does not say so itself, and this was not proved
by a trial. The summary and one of the warnings stand in the tool notes'
log excerpts. Naming ``rx_rst_n`` a reset changed nothing (trial
synthesis). Removing the race
would change the RTL, which this release does not, so the receive side
stays ungated; its free registers take 2.74 uW each on the workload.

The layout flow now reads the functional constraints from the clock tree
on, with the test arm cut and both test inputs at 0, so its setup and hold
repair works on ``rx_clk`` as sign-off does. Hold in the test modes is
repaired apart afterwards, with both test inputs free again
(``flow/cluster/test_hold.tcl``), after the tree and after global routing,
so that the scan paths and the capture cycles of test mode keep their hold
margin.

The flow's final report and the cluster's sign-off run of release 1.3 then
find the same worst receive-side paths on ``rx_clk``:

.. list-table::
   :header-rows: 1
   :widths: 16 52 16 16

   * - Check
     - Path
     - Flow
     - Sign-off
   * - setup, slow
     - ``u_rx_parser.write_stripe[0]`` to ``u_rx_parser.pending_clear[0]``
     - +8.644 ns
     - +8.540 ns
   * - hold, fast
     - ``u_rxbuf_queues.sram_write_data[9]`` to ``u_rxbuf_sram1``
       ``A_DIN[9]``
     - +0.092 ns
     - +0.064 ns

The flow reads its own extraction, and sign-off scales nominal capacitance
by 0.88 at fast, which accounts for the 0.03 to 0.1 ns between them. In
release 1.2 the flow and synthesis timed these registers on ``clk_core``,
where the parser's enables had +0.28 ns.


Enables counted again
---------------------

The report of release 1.4 listed 23 cluster enables where the record of
release 1.3 above gives 21. Both reports were read, and the netlists behind
them. The report grouped the gates by the net at their enable pin. Two of
the cluster's enables, the read enables of queues 0 and 2 (``_0395_`` and
``_0431_``, from ``u_link_tx``), reach some of their gates through a fanout
buffer that the layout's repair put in (``fanout3465`` and ``fanout3433``),
so each gave two rows: 6 and 12 registers where the enable has 18. The
1.3 release build's netlist holds the same two buffers, and the same
script gives 23 rows on it, so the 21 of the 1.3 record came from another
netlist, which was not kept. Its smallest saving, 38.2 uW at
``clear_receive``, is what the 21 whole enables give.

The report now traces each enable back through buffers (not inverters)
before grouping. On the 1.3 and the 1.4 release builds it gives 21 cluster
enables on 23 nets, the two queue enables saving 48.9 and 46.6 uW, and 101
slice enables on 104 nets, every one saving. The slice's earlier figure of
104 counted nets too.
