Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner (setup) and the worse of slow and fast (hold), in ns; area is
the standard cell area, with the SRAMs where a row says so. A dash means the
run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - slice, reach 64
     - placement, ideal clocks
     - +0.883
     - 0
     - -0.522, no tree
     - -
     - -
     - 455,551 with SRAMs
     - :doc:`slice_synthesis_reach`
   * - 2
     - slice, reach 128
     - routed, GDS, views
     - +0.890
     - 0
     - +0.077
     - 0
     - 0 (router)
     - 513,324 with SRAMs
     - :doc:`slice_signoff_first`
   * - 3
     - slice
     - sign-off, first
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`slice_signoff_first`
   * - 4
     - slice
     - sign-off, second
     - +0.659
     - 0
     - +0.036
     - 0
     - 0
     - -
     - :doc:`slice_signoff_first`
   * - 5
     - slice
     - sign-off, third
     - +0.843
     - 0
     - +0.049
     - 0
     - 0
     - 213,119
     - :doc:`slice_signoff_first`
   * - 6
     - both
     - mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`mutants`
   * - 7
     - cluster
     - placement, generated slice outline
     - -0.215
     - -1.11
     - -0.356, no tree
     - -
     - -
     - 154,015
     - :doc:`cluster_layout`
   * - 8
     - cluster
     - routed, GDS
     - +0.925
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 171,053
     - :doc:`cluster_layout`
   * - 9
     - cluster
     - sign-off, first to third
     - +0.920
     - 0
     - +0.038 first, +0.107 after
     - 0
     - 0
     - 171,053
     - :doc:`cluster_layout`
   * - 10
     - slice
     - sign-off, fourth: SIGNOFF PASS
     - +0.843
     - 0
     - +0.049
     - 0
     - 0
     - 213,119
     - :doc:`signoff_pass`
   * - 11
     - cluster
     - sign-off, fourth: SIGNOFF PASS
     - +0.920
     - 0
     - +0.107
     - 0
     - 0
     - 171,053
     - :doc:`signoff_pass`
   * - 12
     - both, flat
     - flat timing and summed IR drop
     - +0.842
     - 0
     - +0.049
     - -
     - -
     - -
     - :doc:`signoff_pass`

``signoff.csv`` holds the figures that the sign-off command recorded for
each level, against which every later run is compared.
