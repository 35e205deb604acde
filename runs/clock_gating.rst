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
and 188 more cells. Six groups of 32 to 44 bits in ``pc_engine`` (context,
history and mask words) load in most cycles and cost 0.64 mW more than they
save; they stay gated, since the slice meets its target. In the cluster all
22 enables save.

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
