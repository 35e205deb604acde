Mutant runs at both levels
==========================

Runs: ``signoff run signoff/cluster.toml --only coverage,mutants`` and the
mutants check of the slice's third whole run, on the bench as it first
passed, then again after the tests below were added.

Before::

  cluster  FAIL mutants  all: 83.333 % (at least 85), 25 of 30 caught
  slice    FAIL mutants  all: 80 % (at least 85), 24 of 30 caught

Cluster survivors were the queue space check (``read_seen[0]`` stuck at 0),
a lane input inverted at the receiver, and three paths that only test mode
uses. Slice survivors were the line-event guards of two queue entries, a
held entry kind, the slice enable in the bit unpacker, the late-end test of
a payload, a history phase decode, the SRAM enable's test-mode gate and the
reset of the ``line_sync`` input register.

Tests added, each seen to fail on the mutant it was written for: a check of
the lanes against the pins in every run; the queue filled to its exact limit
with either pointer parity; disabled slices fed restart packets with and
without errors; a sequence error followed by a restart for the next line;
payloads that end late by one, two and five words; a test-mode run that
checks reset release without synchronizers, the receive domain on
``clk_core`` and the history kept through test mode.

After (whole runs 10 and 11)::

  cluster  PASS mutants  all 100 %, control 100 %
  slice    PASS mutants  all 90 %, control 95 %

Four slice survivors stayed then, three of the 30 drawn and one of the 20
in control logic. The RTL was not changed for any mutant.

Later bench
-----------

The bench later gained a slice of its own, checked at its own ports, and
checks of every slice event against the specification. The runs of the
release then gave (release run)::

  cluster  PASS mutants  all 100 %, control 100 %
  slice    PASS mutants  all 90 %, control 95 %

``line_sync_q`` without a reset is now caught, by a ``line_sync`` in the
first edges after reset at the bench's own slice. Four slice survivors stay:

============================================= ==============================================
Survivor                                      Why no test tells it apart
============================================= ==============================================
the SRAM enable ignores ``test_mode``         SRAM reads in test mode are undefined, and
                                              ``test_mode`` changes only while ``rst_n`` is
                                              low, which empties the history
a held entry kind (``head_kind[1]`` at 0)     it drops only the sequence error of a wrong-row
                                              packet whose marker meets an early line in one
                                              cycle, where the specification does not say
                                              whether the packet was read in step
the line-event guard of an error entry        it moves the decode error and restart events of
                                              a bad first run one cycle earlier when they
                                              meet a line, a cycle that the specification
                                              does not give
the phase compare of the copy-up load         its extra loads of the error-mask register are
                                              overwritten or repeat the same word before the
                                              engine takes it (Closure of the signed-off
                                              layouts, Logic without function)
============================================= ==============================================

Restarts after an underrun or a late payload
--------------------------------------------

The mend of these two faults (run record Restarts after an underrun or a
late payload) added an owed decode error entry to the segment decoder. The
slice's mutant run on its RTL, with the new bench runs, gave::

  slice    PASS mutants  all 90 %, control 90 %

The four survivors above stay, and one of the new logic joins them:

============================================= ==============================================
Survivor                                      Why no test tells it apart
============================================= ==============================================
an early line that cuts the last row of a     the owed entry is then written once the cut
late payload no longer drops its owed error   row's last run has left the head and is
(``owed_tag == row_tag`` stuck at 0)          discarded out of step without an event. It only
                                              delays the next packet's first run by two
                                              cycles, so a restart there is still judged at
                                              least 4 cycles before the next line that is not
                                              early, and the specification gives no cycle
                                              for judging it
============================================= ==============================================

A wrong first row, and a restart that holds an underrun's row
-------------------------------------------------------------

The mend of these two faults (run record of the same name) owes the
sequence error of a wrong first row and drops a restart that holds the row
that underran. The draw changed with the RTL. The slice's mutant run on the
mended RTL, with the two new bench runs, gave (run 67)::

  slice    PASS mutants  all 90 %, control 95 %

Four survivors stay, all listed above: the SRAM enable's ``test_mode`` gate
(mutant 7), the held entry kind (22), the line-event guard of an error
entry (27) and the phase compare of the copy-up load (101). The owed
error's cut test, a survivor of the earlier draw, was not drawn this time.
Three mutants fell in the owed entry's logic, among them the owed sequence
error's kind held at 0, which ``slice_pins`` caught, and none survived.
