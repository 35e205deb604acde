Slice first synthesis and the left-copy reach
=============================================

Run: slice synthesis at the slow corner with scan-capable flops, kept
registers and clock gates, on the slice RTL of the first complete version,
once for each accepted reach.

================= ======== ===============================
``LEFT_REACH``    Cells    Worst path estimate (8.26 ns)
================= ======== ===============================
32                9,646    met
64                9,850    met, 7.14 ns arrival
128               9,930    met
================= ======== ===============================

The plan expected about 15,000 cells and the reach to move the size most.
Neither holds here: the largest units are history control (2,615 cells with
the SRAM wrappers), the error-location decoder (2,111), the bit unpacker
(1,809) and the engine (1,410), and the copy window adds only about 300
cells between 32 and 128. No logic was added or removed to approach the
estimate.

Decision: ``LEFT_REACH`` is 128, the setting nearest the planned size. The
cases were regenerated for it, and the bench passes (32.0 pixels per cycle).
A distance above the reach can no longer be coded, so that decode error is
now checked only by the reference model's own tests at a reach of 64.

The synthesized netlist that the sign-off run reads holds 10,465 cells,
9,937 of them logic, with 1,700 registers (slice sign-off run, figure
``synth_cells``).
