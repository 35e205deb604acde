LID cluster release 1.0
=======================

Release 1.0 is the LID cluster as it goes to chip integration: the RTL of
the slice and the cluster, their testbench and reference model, the
constraints of both modes, the flow scripts that rebuild both levels from
RTL to GDS, and the hand-off set that ``make all`` writes into
``build/handoff/``. It is built from commit 4d0c0ea, tagged ``v1.0``.

What 1.0 contains
-----------------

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
------------------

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
------------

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
