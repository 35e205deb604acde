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

Four slice survivors stay, three of the 30 drawn and one of the 20 in
control logic, each with its reason. ``line_sync_q`` without a
reset cannot be seen: the input register clocks zeros through every reset,
which lasts at least nine cycles. A held entry kind and the line-event
guard of an error entry change only which of two merged status events a
restart raises, and the cluster shows the same flag either way. The history
phase decode loads a mask register that is overwritten before use. The
RTL was not changed for any mutant.
