Current density of the power grid
=================================

These runs judge the supply grid of release 1.5's layout against the kit's
current density limits, at both levels and both frequencies. The layout is
unchanged. No branch of the grid and no via array is over its limit, the
worst being 0.27 of it, so release 1.5's layout stands and the check joins
``make signoff``. Every figure below comes from ``make signoff`` on a clean
clone of commit 72b282a with an empty build folder and the locked files
beside it (run 50 in the table of runs). Every step passed, in 4,960 s,
``make all`` then built the hand-off set, and the rebuilt layout equals
release 1.5's digests::

  LOCK PASS
  SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster: 33 passed; not applicable: frozen
  SIGNOFF PASS slice_130: 32 passed; not applicable: frozen, levels
  SIGNOFF PASS cluster_130: 33 passed; not applicable: frozen
  every step passed
  PASS base equals the released digests (22 base layers, 69 back end layers, 1 placement)

Limits
------

The kit's technology LEF gives a DC average limit for every routing and cut
layer above the contacts, which the check reads from the kit where it is
installed. The kit's process specification (SG13G2 Process Specification,
section 2.15, Maximum Current Densities) states them for a lifetime of
11 years at 105 C.

========================= ===========
Layer                     Limit
========================= ===========
Metal1                    1 mA/um
Metal2 to Metal5          2 mA/um
TopMetal1                 15 mA/um
TopMetal2                 16 mA/um
Via1 to Via4              0.4 mA a cut
TopVia1                   1.4 mA a cut
TopVia2                   10 mA a cut
========================= ===========

The specification also gives absolute limits for lines at the narrowest
widths (0.36 mA on Metal1 from 0.16 to 0.36 um, 0.6 mA on Metal2 to Metal5
from 0.2 to 0.3 um). The LEF's figures per width are lower there, and the
check uses them as given. The LEF gives no RMS or peak limit, so signal and
clock nets are not judged.

Method
------

Sign-off's IR run solves each supply net at the workload's power at the
typical corner, and writes the current of every branch of its resistor
network. ``scripts/current_density.py`` reads those files and the run's
database, in which the open OpenROAD's Python finds every special wire, via
array, block pin and supply pin of the net (``scripts/grid_shapes.py``).

- A branch along one layer is matched to the shape that holds both ends,
  preferring the grid's own wires, then macro pins, cell pins and via
  enclosures, and is judged by the width across it. A branch that does not
  run along an axis takes the shape's narrow side, and one whose ends lie in
  two touching shapes takes the narrower of the two.
- A branch between two layers is matched to the nearest via array on the
  cut layer between them, within 12 um of both ends. An array's current is
  the sum of the magnitudes of its branches, shared equally by its cuts.
  The solver's table holds at least one branch for every via array of
  every net here, so each array is judged from its own branches, and none
  from the segments that meet it.
- A branch that matches no shape, a line that does not parse, a missing
  file or net, or a layer without a limit fails the check. So does a net
  whose feed points (cluster) or whose via arrays up to the TopMetal1 pins
  (slice) do not carry the net's whole current within 1%.

The slice's TopMetal1 straps are its supply pins and the sources of its own
IR run, so they carry no current there. The cluster's run treats them as
wires and carries the slice's current along them, so they are judged there,
as the macro pin rows of ``u_slice0`` to ``u_slice3``.

The sum of magnitudes over a macro's via arrays can exceed the macro's own
current, because current also passes through the macro's pins from one
strap to another. This is seen on slices 0 and 2, which lie nearest the
feeds, and on the receive SRAMs.

Results
-------

Worst ratio of current to limit on each layer, over VDD and VSS, with the
branch or array that sets it::

  current-density (117.5 MHz)
  PASS current density of slice at 117.5 MHz: worst ratio 0.1350
  PASS current density of cluster at 117.5 MHz: worst ratio 0.2511
  current-density-130
  PASS current density of slice at 130 MHz: worst ratio 0.1495
  PASS current density of cluster at 130 MHz: worst ratio 0.2746

.. list-table::
   :header-rows: 1
   :widths: 14 13 13 13 13 34

   * - Layer
     - Slice, 117.5 MHz
     - Slice, 130 MHz
     - Cluster, 117.5 MHz
     - Cluster, 130 MHz
     - Where
   * - Metal1
     - 0.135
     - 0.150
     - 0.251
     - 0.275
     - a cell's supply pin on the rail, 0.26 um finger (slice VSS at
       ``u_pc_engine.mask_bits[59]``, cluster VDD at
       ``u_pix_out.pix_data[2]``)
   * - Metal1 rails alone
     - 0.106
     - 0.117
     - 0.167
     - 0.184
     - 0.44 um rails between two TopMetal1 straps
   * - Via1 to Via3
     - 0.017
     - 0.019
     - 0.014
     - 0.015
     - rail stacks, 5 cuts (slice) and 10 cuts (cluster)
   * - Metal4
     - 0.002
     - 0.002
     - 0.027
     - 0.029
     - SRAM supply pins (history SRAMs, receive SRAM 1)
   * - Via4
     - 0.017
     - 0.019
     - 0.014
     - 0.015
     - rail stacks; onto the SRAM pins at most 0.0035
   * - Metal5
     - 0.002
     - 0.002
     - 0.004
     - 0.004
     - SRAM straps (slice), stack landings (cluster)
   * - TopVia1
     - 0.012
     - 0.014
     - 0.010
     - 0.011
     - rail stacks, 2 and 4 cuts
   * - TopMetal1
     - none
     - none
     - 0.064
     - 0.064
     - the receiver's VSS pin, 6 um; the slices' pins at most 0.054 and
       0.059 (``u_slice0`` VDD, 2.2 um)
   * - TopVia2
     - none
     - none
     - 0.024
     - 0.024
     - onto the receiver's VSS pin, 24 cuts
   * - TopMetal2
     - none
     - none
     - 0.188
     - 0.188
     - ``VDDA``'s strap, 30 mA in 10 um; VDD and VSS at most 0.054 at the
       feed at y = 937.89 um

Where the current gathers, at 117.5 MHz (130 MHz in parentheses):

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Place
     - Current
     - Worst ratio
   * - West feed points, VDD
     - 76.1 mA over 16 points (80.3), 2.8 to 4.2 mA each, 13.1 and 12.7 mA
       at y = 917.89 and 1165.89 um beside the receiver (13.4, 12.9)
     - TopMetal2 0.051 (0.052)
   * - West feed points, VSS
     - 76.1 mA (80.3), 2.9 to 4.5 mA each, 13.5 and 11.3 mA at
       y = 937.89 and 1185.89 um (13.7, 11.5)
     - TopMetal2 0.053 (0.054)
   * - Receiver's VDD pins
     - 30 mA, the 36 mW stand-in, through 12 TopVia2 arrays (sum of
       magnitudes 30.5 mA)
     - TopVia2 0.019, 0.19 mA a cut; TopMetal1 pins 0.052
   * - History SRAMs' supply pins, each
     - 0.92 mA (1.03) through 612 Via4 arrays from the Metal5 straps
     - Via4 0.0005, Metal5 0.002, Metal4 pins 0.002
   * - Receive SRAMs' supply pins, each
     - 6.3 and 6.7 mA of VDD in branch magnitudes through 208 Via4 arrays,
       most of it passing along the pins between stacks
     - Via4 0.0035, 0.0014 mA a cut; Metal4 pins 0.027 (0.029)
   * - Slices' TopMetal1 pins
     - 8.2 mA into each slice (9.0), through 96 TopVia2 arrays of VDD and
       104 of VSS
     - TopVia2 0.018, TopMetal1 0.054 (0.059), both at ``u_slice0``
   * - ``VDDA`` strap and pin
     - 30 mA at both frequencies, in a TopMetal2 strap 10 um wide
     - 0.188, the highest ratio on any strap

The via arrays up to the slice's TopMetal1 pins carry 8.171 mA of the
slice's 8.175 mA at 117.5 MHz and 9.024 of 9.000 mA at 130 MHz, and the
cluster's feed points 76.12 of 76.08 mA, within the check's 1%.

Fast corner
-----------

The IR runs take typical power. ``make current-density-fast`` measures each
level's workload power at the fast corner (1.32 V, -40 C) on the same
activity and the extraction without fill, against the same at typical, and
scales the worst ratio by the larger of the supply current ratios of the
level's total and of its own logic (current is power over the supply). The
receiver's fixed 36 mW does not follow the corner. These are estimates.

=================== ================ ================ ====================
Level and frequency Own logic        Total            Worst ratio at fast
=================== ================ ================ ====================
Slice, 117.5 MHz    current x1.118   current x1.129   0.135 to 0.152
Slice, 130 MHz      current x1.117   current x1.129   0.150 to 0.169
Cluster, 117.5 MHz  current x1.091   current x1.041   0.251 to 0.274
Cluster, 130 MHz    current x1.090   current x1.044   0.275 to 0.299
=================== ================ ================ ====================

The fast corner lies at -40 C, far below the 105 C at which the limits are
stated. The kit gives no figure for the slow corner's 125 C, where the
power is lower; the worst ratio leaves a factor of 3.3 at 130 MHz with the
fast corner's current.

Planted fault
-------------

``make current-density-fault`` necks ``VDDA``'s strap to 1 um, half the
layer's minimum width, for 14 um east of its pin, in a copy of the
cluster's routed DEF, runs sign-off's drop alone on that copy
(``signoff run signoff/cluster.toml --only ir``, with the copy named in the
configuration's ``cluster_def``), and runs the check on that run::

  PASS  ir           3 of 3 items passed, 134 s
  VDDA TopMetal2: 3 branches, limit 16 mA/um, worst ratio 1.8750
  reported: VDDA TopMetal2 grid at (4.00, 978.00) to (11.00, 978.00): 1.875 times its limit
  reported: VDDA TopMetal2 grid at (11.00, 978.00) to (18.00, 978.00): 1.875 times its limit
  PASS planted fault: VDDA TopMetal2 in [4.0, 977.5, 18.0, 978.5] is 1.875 times its limit

No fault that the rules allow shows here. At TopMetal2's minimum width of
2 um, ``VDDA``'s 30 mA gives 15 mA/um, 0.94 of the limit. The via fault
that a grid check usually plants, one array cut to a single cut, cannot
pass a limit either, because the heaviest array carries 5.7 mA against
10 mA for one TopVia2 cut, and the heaviest array on Via1 to Via4 carries
0.06 mA against 0.4 mA for one cut. The neck is the smallest fault that
crosses a limit. While the check was written, a copy of the slice's VDD
table with one line that does not parse and one branch outside every shape
was also seen to fail it, with three problems reported.

What was not run
----------------

Signal and clock nets are not judged (no RMS or peak limit in the LEF).
The check judges the solver's branches as the IR run places them. It does
not look inside the macros: the SRAMs and the receiver are judged at their
pins, and the receiver's VDD current is its stand-in figure. Each SRAM's
``VDD!`` and ``VDDARRAY!`` pins are on VDD, and the solver spreads the
macro's current over all of them.
