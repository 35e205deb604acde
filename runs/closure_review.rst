Closure of the signed-off layouts
=================================

A reading of the layouts signed off at RTL freeze found the faults below.
Each section gives what was found, the change, and the figures before and
after. The final figures of both levels come from the release run (Release
1.0 run); the runs named here are the ones that decided each change.

Interface meetings
------------------

The interface description listed nine meetings that the specification left
open, and the testbench accepted either outcome there. Each is now settled
in the specification from the RTL, with its figure:

============================================ ==========================================
Meeting                                      Settled as
============================================ ==========================================
``rx_rst_n`` near a packet's last word       kept at E1 or earlier, dropped at E3 or
                                             later, either at E2 (E1 the first
                                             ``rx_clk`` edge after the fall)
A clear or lane request at that fall         lanes all on at once; a clear that has
                                             acted stays, one that has not is lost
Event and clear latencies                    slice event to flag 2 cycles; receive
                                             error 41.5 to 58.6 ns; clear 57.5 to
                                             74.6 ns after the header's capture
Restart accepted event                       the cycle after R is judged, not tied to
                                             line R
``line_sync`` high for several cycles        one line per edge, the later ones early
Read pointer lag of the overflow check       a read counts from the third ``rx_clk``
                                             edge after it, the fourth at worst
Receive SRAM write against read              a write follows the read of its word by
                                             more than 71 ns, a read its write by
                                             more than 34 ns
First ``line_sync`` in test mode             the second edge after ``rst_n`` rises
History reads in test mode                   SRAM reads undefined; ``test_mode``
                                             changes only while ``rst_n`` is low
============================================ ==========================================

The bench checks each as stated: the latencies as bounds (seen: receive
errors 41.6 to 49.7 ns, clears 57.5 to 65.9 ns, lanes 49.8 to 56.8 ns after
their capture edge), the reset window with a packet's last word captured at
E1 (kept), at E3 (dropped), at E2 with the setup time met (dropped) and at
E2 50 ps after the fall (either), and a stripe whose configuration packet a
reset hit compared again from its next restart, after the packet is sent
again. The events of the slices inside the cluster are not visible to the
bench, so it holds a slice of its own, driven and checked at its ports, for
the event cycles, the restart accepted event and the first edges after
reset.

The first runs failed in two places, and in both the specification was
wrong and the RTL was kept. A packet whose last word is captured at E2 with
the setup time met is dropped, not kept, because the receive domain stops
two edges after the fall. A slice that has accepted a restart is out of
step until line R, so an early line before R raises nothing and the restart
still waits, and an early line R raises a second sequence error when the
restart is judged again. The specification now states both, and the bench
checks them exactly, including the cycle of each sequence error.


Same-cycle status rule
----------------------

The same-cycle rule was pending, because a slice event and a clear were
thought impossible to place in one cycle from the ports. Both latencies
are fixed for a given clock phase, so run ``+test=same_cycle_clear`` places
the line whose row is missing at 17 offsets, from 8 cycles before the
clear's arrival at the status register to 8 after. Its log names the offset
that met the clear::

  23893.2 ns same_cycle_clear: offset 0 met the clear in the same cycle, cycle 2804: the underrun flags stay set

Four of the 17 trials met the clear, and at least one did for each of
seeds 1 to 8. A copy of the RTL in which the clear wins fails the run. The
row is removed from the open items, which are now empty.


Register names of unpacked arrays
---------------------------------

The slice's sign-off configuration exempted every register of
``u_errloc_decoder`` and ``u_hist_ctrl`` from the register-by-register
comparison with the RTL, because 197 registers (the error mask, the history
slot valid bits, the context word and the operand source selects) had next
states that differed from the RTL's. The reason given was that synthesis
used states unreachable from reset. That was not the cause.

The slice was synthesized again with each setting that could build logic on
unreachable or undefined states, and each netlist was compared alone with
``signoff run --only rtl`` on a scratch configuration without the entry,
from an unplaced DEF of the netlist. A netlist without a layout shows 261
differing registers where the routed one showed 197.

=============================== ====== ========== ================ ===========
Synthesis setting               Cells  Area (um2) Estimated slack  Differing
=============================== ====== ========== ================ ===========
as built                        10,467 461,494    -0.535 ns        261
only rewrites easy to prove     10,467 461,494    -0.535 ns        same netlist
unknown values kept by steps    10,467 461,494    -0.535 ns        261
equal arms under unknowns       15,730 507,161    -0.775 ns        261
lowest effort                   11,650 473,660    -1.811 ns        197
no late forms or choice trees   10,307 460,655    -0.482 ns        197
undefined values fixed on read  10,251 460,560    -0.526 ns        197
slot flags as a packed vector   10,459 462,582    -0.692 ns        0
array bits named by place       10,467 461,494    -0.535 ns        0
=============================== ====== ========== ================ ===========

No optimization setting changed the count. It went to zero only when the
history slot flags (``slot_valid``, an unpacked array of 64 bits) were named
differently. Synthesis named each bit of an unpacked array by its element,
while sign-off's reading of the RTL names it by its place in the whole
array, so the register that the netlist calls ``slot_valid[5]`` was paired
with another slot's flag. Every register whose next state reads the slot
flags through the history lookup (the context word, the operand sources,
the copy-up load of the error mask) differed with it.

Synthesis now names array bits by their place in the whole array. The
netlist has the same cells, area and slack, only the names of array bits
change, and the slice's ``rtl`` check proves all 1,700 registers with no
entry. The ``[[retimed]]`` entry is removed.

Throughput at the stated ratio
------------------------------

The workload was coded at 1.918:1, better than the requirement's corner.
Its generator now aims at 1.90:1 or just below, with every header and
padding bit counted as the requirement counts it, and codes at 1.8985:1,
holding the link at 99.0%. The workload run still gives 32.0 pixels a
cycle against the goal of 31.9, so the link and framing design keep all
four slices busy at the stated ratio.


Logic without function
----------------------

The clock gate wrapper ``lid_clock_gate`` was in both file lists, and the
synthesis script kept instantiated clock gates, but nothing instantiated
it. The wrapper, its cell model and the script's handling are removed. The
netlists do not change.

The record of the mutant runs said that the history phase decode loads a
mask register that is overwritten before use. That sentence described the
surviving mutant, not the RTL. The RTL loads the error-mask register with
the copy-up word in phase 4 of a copy-up run's window (phase 5 when the word
comes from an SRAM), and the engine takes it in phase 7. The mutant ties the
phase compare of that load to 1, so the register is loaded in every phase of
a copy-up window. The loads of phases 0 to 3 are overwritten by the real
load, those of phases 5 and 6 repeat the real load's word or come where the
engine takes its operand from the write buffer or the forwarding path, and
that of phase 7 is overwritten by the next run's start. No state of the
stream, an error, a restart, a width change or test mode changes that. The
slot flags change only when a row starts, and a word that reaches the write
buffer during the window is the word that the engine was rebuilding, which
the lookup of phase 4 already found, so the engine then takes it from the
buffer and not from the mask register. The RTL's load is needed, so nothing
is removed. This reading was made by hand; no proof was run.

For the other survivors the bench now checks every event of its own slice
against the specification. The mutant that leaves ``line_sync_q`` without a
reset is caught there, by a ``line_sync`` in the first edges after reset.
The held entry kind and the line-event guard of an error entry change only
a cycle or an event that the specification does not give, so no port can
tell them apart. The mutant that lets the SRAM enable ignore ``test_mode``,
which the old test caught by changing ``test_mode`` in mid-run, survives
now that ``test_mode`` may change only in reset. The slice catches 90% of
all mutants and 95% of those in control logic, the cluster 100% of both
(release run), and the record of the mutant runs lists the survivors.


Continuous integration
----------------------

The CI entry installed pytest when missing but not NumPy, which the model
imports. It now installs both, and ``make`` and ``diff`` when missing, and
stops with a message on a Python older than 3.11.

The cluster's floorplan rules were checked only in its full flow, which CI
never reached. CI now places the cluster on a slice stand-in, whose outline
and pins come from the slice's floorplan generator on the frozen outline
and whose timing views come from the slice's port budgets, and runs the
cluster's floorplan check and its early sign-off on that placement. The
check covers the receiver halo (no cells, no routing below TopMetal2),
pin sides and layers, no east pins, the orientations of the slices and
SRAMs, the channels and their blockages, and the routing layers. It failed
on a north slice turned R0, a cell moved into the halo, a removed halo or
channel blockage, a pin on the east edge and a lane on Metal5. The planted
slice orientation is also a sign-off fault of the cluster.

On the stand-in, functional setup at placement is -0.50 ns on the scan
outputs of the slices, because each stand-in port is charged its whole
budget, against +1.02 ns with the real views. CI does not gate on it.

CI ran from a fresh clone of commit 4d0c0ea with an empty home folder,
held to 4 of the 15 cores while the release run used the rest: 13 steps
passed and none failed, in 688 s::

  --- signoff_slice_function passed in 251 s
  --- signoff_cluster_function passed in 291 s
  --- slice_place passed in 39 s
  --- slice_equivalence passed in 57 s
  --- cluster_place passed in 15 s
  --- cluster_floorplan_check passed in 0 s
  --- cluster_early passed in 7 s
  ci: 13 passed, 0 failed

A second run from a fresh clone of commit 8e2adb0, which adds only
documents and records, had all 15 cores and took 298 s, with the same 13
steps passing.

Measurements that sign-off does not make
----------------------------------------

The kit's antenna deck was run on the merged cluster GDS in the stricter
reading in which a driver that only a higher metal joins does not count
(strict antenna run, about 6 minutes). It found no gate at or over its
limit. On a copy of the GDS with every antenna diode removed, it found 26
gates over the limit, the worst at a ratio of 1,286 on Metal5, at slice
inputs and cluster nets, so it sees nets that cross a slice's edge.

Metal density was measured on both GDS in the kit's 800 um windows. Both
lie below the kit's minimum on Metal1 to Metal5 and TopMetal1, and no
window is above a maximum. The integration notes give the layers and areas
that the chip's fill must cover.
