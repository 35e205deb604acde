Slice sign-off, first whole runs
================================

Three whole runs of ``signoff run signoff/slice.toml`` on the routed slice,
each after the fix that the one before called for.

First run
---------

Every layout and timing check stopped with an error: the receiver macro
``lid_rx_phy`` is named in the RTL list that the slice's configuration
shares with the cluster, and had no LEF or Liberty there. Fix: the
configuration names the receiver's views.

Second run
----------

``rtl``, ``mutants`` and ``record`` failed. Setup slack was 0.659 ns and
hold slack 0.036 ns at the fast corner. The hold figure into the SRAM data
inputs read about 0.07 ns better at the estimate before routing than after
extraction. Fix: the hold margin of repair went from 0.1 to 0.15 ns, and the
run was repeated with ``--record``.

Third run
---------

::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  rtl          5 of 6 items passed
          fail registers: 197 of 1696 registers' next states differ from the RTL:
          u_errloc_decoder.mask[0], ...
  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

=============================== ============ ============
Figure                          Second run   Third run
=============================== ============ ============
Setup slack, slow (ns)          0.659        0.843
Hold slack, fast (ns)           0.036        0.049
Router violations               0            0
DRC violations                  0            0
Cell area (um2)                 ..           213,119
Utilization                     ..           54.9%
IR drop, VDD                    ..           0.05%
Power, workload                 ..           14.9 mW
=============================== ============ ============

The ``rtl`` failure lies in synthesis, not in the layout: the routed netlist
equals the synthesized one (``equiv`` passes), and the project's equivalence
run proves the routed netlist equal to the RTL from reset. The registers
that differ (the error mask, the history slot valid bits and the context
selection) were taken then to differ only in states that are never reached
from reset, and were listed under ``[[retimed]]`` in the slice's
configuration, after which a rerun of ``--only rtl`` on the same layout
passed (6 of 6 items). The cause was found later to be the names of
unpacked array bits, and no register is listed any more (Closure of the
signed-off layouts).

The mutant survivors are listed in the run record of the mutant runs.
