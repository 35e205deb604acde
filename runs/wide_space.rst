Space beside wide TopMetal2 lines
=================================

The cluster's VDD and VSS TopMetal2 straps, 16 um wide, stood 4 um apart
across the whole die. The kit's rule TM2.bR asks for 5 um beside a
TopMetal2 line wider than 5 um where two lines run side by side for more
than 50 um, so every one of the 17 strap pairs broke it. The sign-off DRC
runs the kit's deck with its recommended rules on, TM2.bR among them, and
passed (run 69).

Before
------

On the layout of commit 6edd304 (run 71, ``make cluster-gds`` and then
the wide-space check on the merged GDS):

.. code-block:: text

   TopMetal2: 43 merged shapes, 35 of them wider than 5.0 um in part
   17 spaces under 5.0 um over more than 50.0 um, 17 of them beside a wide line
   rule/TM2.bR: 17 at (1258.56, 59.89), (1258.56, 183.89), (1258.56, 307.89) and 14 more in lid_cluster
   FAIL TM2.bR

Each marker is the 4 um gap between the top edge of a VDD strap and the
bottom edge of its VSS strap (y = 57.89 to 61.89 um for the first pair).

The kit's own runner, given its four tables that hold recommended rules
(``topmetal2``, ``mim``, ``pad`` and ``npnsubstratetie``) with those rules
on, reported no marker on the same GDS, although its log shows TM2.bR
executed. Its deck checks the rule as a separation between all TopMetal2
and the lines that survive shrinking by half the width limit. A pair of
lines that are both wide is then in both inputs, and the separation
reports nothing between them. The same separation in KLayout's Python
module, on three rectangles (a wide line, a narrow one and a second wide
one, each 4 um from the first), gave one marker, for the narrow line alone.
The sign-off DRC runs the same deck: the log of its back-end rules in run
72 shows ``RECOMMENDED enabled: true`` and ``Executing rule TM2.bR``. The
kit's main rules for wide lines of Metal1 to Metal5 (M1.e to M5.e, M1.f to
M5.f) use the same form, so the sign-off DRC cannot see such a pair on
those layers either. No project check covers them.

Fix
---

The floorplan generator sets the space between the straps of a pair to
5 um (commit 7da9a31). Each pair stays centred where it was, so each VDD
strap moves 0.5 um down and each VSS strap 0.5 um up, and the feed points
of the drop analysis in the cluster's sign-off configuration follow them.
Nothing below TopMetal2 changed: the cluster's placement, clock tree and
routing came out as before, with the same cells, slacks and power.

The wide-space check (``make wide-space``, commit 4d0904b) reads the
rule's values from the kit's rule file and judges every pair of TopMetal2
lines on the merged cluster GDS, inductor areas aside. Its planted fault
(``make wide-space-fault``) draws a line 6 um wide 4 um above a strap over
60 um in a copy of the GDS. It passes only when the check reports TM2.bR
beside that line. Both run in ``make signoff``. Commit ecdfe39 takes the
layout reader from the seams check's script; on run 72's build both targets
printed the same lines after it, and a missing GDS failed.

After
-----

``make signoff`` at commit 4d0904b without ``--record``, the locked files
beside the checkout (run 72), on the build of run 71, whose slice has the
same inputs. The cluster was built again from its floorplan on.

.. code-block:: text

   0 spaces under 5.0 um over more than 50.0 um, 0 of them beside a wide line
   PASS TM2.bR
   rule/TM2.bR: 1 at (2467.12, 80.39) in lid_cluster
   PASS the planted line is found
   SIGNOFF PASS slice: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS cluster: 33 passed; not applicable: frozen

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 69 (straps 4 um apart)
     - Run 72 (5 um apart)
   * - TM2.bR markers, wide-space check
     - 17 (run 71, same layout)
     - 0
   * - Setup, cluster and flat, at 117.5 / 130 MHz
     - +1.159 / +0.341 ns
     - +1.159 / +0.341 ns
   * - Hold, cluster and flat
     - +0.052 ns
     - +0.052 ns
   * - Static IR drop, VDD over both levels, 117.5 / 130 MHz
     - 0.300% / 0.329%
     - 0.300% / 0.329%
   * - Cluster power, 117.5 MHz, with fill
     - 91.006 mW, 91.520 mW
     - 91.006 mW, 91.520 mW
   * - Cluster's own logic, 117.5 MHz, with fill
     - 11.048 mW, 11.350 mW
     - 11.048 mW, 11.350 mW
   * - Current density, worst ratio, 117.5 / 130 MHz
     - 0.242 / 0.266
     - 0.242 / 0.265

Every one of the 33 steps of ``make signoff`` passed (5,623 s), and the
record check found every main figure within 2% of run 69's record at both
levels and both frequencies. The integration notes now give run 72's
feed point currents at the straps' west ends (Supplies).

Not run: the timed gate simulation (``make gate-sim``) on this layout,
since no cell, wire or delay below TopMetal2 changed; the hand-off set
(``make all``). Release 1.5's layout has the same grid, so its straps break
TM2.bR in the same 17 places; the check was not run on its GDS.
