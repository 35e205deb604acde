Fill power with the decap and fill cells
========================================

These runs measured power with the fill on the build of release 1.4, with
no layout change, after the fill power run was changed to read every cell
of each level.

Cause
-----

The fill power run read sign-off's netlist (``layout/final.v``), which
leaves out every cell without signal pins. The decap cells are such cells,
and they leak, so the run without fill lay under sign-off's figure by their
leakage (slice 9.530 against 9.555 mW), and the figures with fill were
sign-off's figure plus the change that the fill made (run record Release
1.4 run).

Fix
---

The fill extraction now writes a netlist of every instance from the same
database (``layout/final_all.v``), which differs from sign-off's netlist by
the decap and fill cells alone: 37,326 in the slice and 52,459 in the
cluster. The power run reads it, and ``make fill-power`` judges the run's
own figures with fill against the targets and requires the run without fill
to come within 1% of sign-off's. The core clock's period
(``FILL_POWER_PERIOD``, 8.5106 ns) and each level's activity
(``FILL_SLICE_ACTIVITY`` and ``FILL_CLUSTER_ACTIVITY``, the sign-off runs'
``activity/activity.tcl``) are options. The run fails unless the
constraints give the core clock that period and every clock of the
activity runs within 1% of its period.

Results
-------

Power on the workload at typical, in mW::

  total 9.555 mW against sign-off's 9.555 mW: +0.00%, within 1% met
  total 90.302 mW against sign-off's 90.301 mW: +0.00%, within 1% met
  own logic 11.150 mW against sign-off's 11.149 mW: +0.01%, within 1% met

=========================== ======== ============ =========== ======
Figure                      Sign-off Without fill With fill   Target
=========================== ======== ============ =========== ======
Slice, before               9.555    9.530        9.611 [1]_  10.5
Slice, now                  9.555    9.555        9.611       10.5
Cluster's own logic, before 11.149   11.113       11.451 [1]_ 11.5
Cluster's own logic, now    11.149   11.150       11.452      11.5
Cluster, before             90.301   90.165       90.829 [1]_ 94.5
Cluster, now                90.301   90.302       90.830      94.5
=========================== ======== ============ =========== ======

.. [1] sign-off's figure plus the change that the fill made in the run

The decap cells leak 0.025 mW in each slice and 0.037 mW in the cluster's
own logic. Every other row of the instance tables is unchanged, so each
figure with fill moved by at most 0.001 mW, and every target is met.

Failures
--------

A copy of the slice's sign-off run whose report gives 3% more power
(``make fill-power FILL_SLICE_RUN=...``) failed the agreement::

  total 9.555 mW against sign-off's 9.841 mW: -2.91%, within 1% missed
  FAIL fill power: 1 problem

``make fill-power FILL_POWER_PERIOD=7.6923`` on the workload of 117.5 MHz
failed at both levels. The cluster's functional constraints then set the
period themselves, which they no longer do::

  FAIL fill power: the activity runs clk_core at 8.5120 ns, not at its 7.6923 ns
  FAIL fill power: the constraints give clk_core 8.5106 ns, not the 7.6923 ns asked for

A missing activity file (``FILL_CLUSTER_ACTIVITY``) failed the cluster's
runs::

  FAIL fill power: missing .../build/signoff_cluster_full/activity/missing.tcl

What was not run
----------------

No layout stage, sign-off run or hand-off target ran. The runs at 7.6923 ns
used the activity of the 117.5 MHz workload, so they show the check and not
a figure of that grade.
