Runs
====

One row per run that decided something. Slack is in ps at the slow corner (setup) and the fast corner (hold), with the parasitics that the stage estimates (placement, or global routing from the global route on), unless the row names sign-off. Utilization is standard-cell area over the core less the macros. Cell counts are those of the ORFS synthesis report. The commit is the one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synthesis at 16 lanes
     - 098a730
     - base
     - synthesis
     - 149,159
     -
     -
     -
     -
     -
     - 30,778 with macros
     - Synthesis and sizing
   * - synthesis at 12 lanes
     - 01fe853
     - base
     - synthesis
     - 115,224
     -
     -
     -
     -
     -
     - 27,264 with macros
     - Synthesis and sizing
   * - synthesis at 12 lanes
     - 01fe853
     - final
     - synthesis
     - 120,753
     -
     -
     -
     -
     -
     - 27,960 with macros
     - Synthesis and sizing
   * - first placement
     - 0833ab7
     - base
     - detailed placement
     - 116,055
     - -5.5
     - -56.0
     - -11.0
     - not routed
     - not routed
     - 16,193 cells, 48.0%
     - First placement
   * - first placement
     - 0833ab7
     - final
     - detailed placement
     - 123,006
     - -64.3
     - -395.7
     - -12.0
     - not routed
     - not routed
     - 17,078 cells, 50.6%
     - First placement
   * - placement with the dispatch registered
     - 7c75ad4
     - base
     - detailed placement
     - 114,992
     - -1.7
     - -1.7
     - -10.1
     - not routed
     - not routed
     - 16,115 cells, 47.8%
     - Dispatch register
   * - placement with the dispatch registered
     - 7c75ad4
     - final
     - detailed placement
     - 121,471
     - -2.8
     - -13.1
     - -10.6
     - not routed
     - not routed
     - 16,939 cells, 50.2%
     - Dispatch register
   * - placement in the 636-row outline
     - f304aa6
     - base
     - detailed placement
     - 114,507
     - -0.6
     - -1.0
     - -12.2
     - not routed
     - not routed
     - 16,069 cells, 51.1%
     - Outline in the specification, Floorplan
   * - placement in the 636-row outline
     - f304aa6
     - final
     - detailed placement
     - 120,575
     - 0.5
     - 0.0
     - -13.6
     - not routed
     - not routed
     - 16,859 cells, 53.6%
     - Outline in the specification, Floorplan
   * - clock tree and repair
     - 07d7748
     - base
     - clock tree
     - 126,420
     - -0.7
     - -1.5
     - -0.8
     - not routed
     - not routed
     - 30,147 with macros
     - Clock tree
   * - global route and repair
     - 07d7748
     - base
     - global route
     - 126,828
     - -9.2
     - -17.2
     - 3.3
     - 0 on M2 to M7
     - not routed
     - 30,181 with macros
     - Clock tree
   * - detailed route and sign-off
     - 00c8f81
     - base
     - GDS, whole signoff run
     - 126,828
     - -17.4 (sign-off)
     - -145 (sign-off, in all)
     - -11.9 (sign-off)
     - 0 on M2 to M7
     - 0 (router and DRC)
     - 17,238 cells, 54.8%
     - First routed base and sign-off
   * - clock tree on the flow's own trunk
     - 0083b8a
     - base
     - clock tree
     - 122,837
     - 0.1
     - 0.0
     - 1.7
     - not routed
     - not routed
     - 29,877 with macros
     - First routed base and sign-off
   * - global route on the flow's own trunk
     - 0083b8a
     - base
     - global route
     - 123,830
     - -0.5
     - -0.5
     - 0.8
     - 0 on M2 to M7
     - not routed
     - 29,951 with macros
     - First routed base and sign-off
