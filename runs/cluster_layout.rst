Cluster placement, routing and first sign-off runs
==================================================

Placement with a generated slice outline
----------------------------------------

Before the slice had a routed abstract, the cluster was placed with a slice
outline generated from its planned size and pins. Setup missed by 0.435 ns
on the scan paths that pass through the slices from the north pins: each
slice port was charged its whole budget, and the 3.4 and 3.8 ns port budgets
left about 1.2 ns for 2.2 mm of wire. Moving the slices' scan pins to the
east end of the north pin group cut the wire and the miss to 0.215 ns. The
functional paths had at least +0.88 ns.

Layout with the slice's views
-----------------------------

The flow then read the routed slice's LEF and per-corner Liberty. Cells that
the placer put in the 40 um channels overflowed global routing (2,919
overflows), so the channels carry soft placement blockages. The rx_clk
capture flops and the clock mux sit in a 50 x 125 um strip by the receiver,
on a branch of one buffer and five leaves: 0.527 ns of latency at slow and
0.227 ns at fast (flow report), under the 0.6 ns that a 0.8 ns launch
allows.

===================== ========= ========= ========= ==================
Stage                 WNS (ns)  Hold slow Hold fast Other
===================== ========= ========= ========= ==================
placement, ideal      +1.018    -0.391    -0.183    no tree
clock tree            +0.946    +0.239    +0.136
global route          +0.902    +0.367    +0.132    overflow 0
routed, extracted     +0.925    +0.341    +0.115    0 router violations
===================== ========= ========= ========= ==================

First sign-off runs
-------------------

The first whole run failed ``parasitics``: the eight lane nets had been
drawn as special wires, so extraction skipped them. They are now ordinary
2 um TopMetal2 wires drawn after detailed routing. Hold was 0.038 ns at the
fast corner, so the repair margin went to 0.15 ns; the next runs held
0.107 ns. Those runs failed only ``levels``, because the slice's own run
still said FAIL, and the row stood in the list of open items until the
slice passed.
