Clock tree
==========

The base revision's tree was built on the placed database of commit f304aa6 (flow at commit 07d7748). The root is the ``clk_core`` pin at the south edge centre, the tree uses LVT BUFx4 to BUFx12 with clock wires estimated on M5, and the 13 SRAM clock pins are taken off the root before the tree is built.

SRAM clock pins
---------------

Left on the root, the tree builder gives the SRAMs a macro tree of their own. Hung afterwards on the nearest leaf net of the register tree, with the leaf buffer about 45 um from the ring macros' pins, the SRAMs came out 30 to 50 ps later than the registers around them, which every SRAM input would have had to make up in hold buffers. One level higher they were still about 30 ps late. Each SRAM now gets its own buffer in front of its clock pin, fed two levels above its nearest leaf. Measured on the tree's database with placement estimates at SS (the project's clock tree script):

.. list-table::
   :header-rows: 1

   * - Hook-up
     - SRAM arrival less the register median (ps)
   * - on the nearest leaf net (trial on the old outline)
     - +20 to +75
   * - own buffer one level above the leaf (trial on the old outline)
     - +10 to +53
   * - own buffer two levels above the leaf (this run)
     - -16 to +24

Registers
---------

The register tree misses the specification's limits. At SS the registers see 335 to 446 ps of insertion (400 allowed) and a skew of 111 ps (60 allowed); at FF the skew is 76 ps. Tracing the earliest and latest registers back to the root shows the cause::

    334.9 u_fc_head/u_requantizer/product_high[20]  8 stages, behind an ICG at (231, 99)
    445.5 u_fc_head/u_weights/read_data[96]         12 stages of BUFx12 on the ungated tree

The ungated trunk climbs north from the root in 12 um steps, swings west to x = 111 um and back east to the FC head, while the gated branches reach the same corner in eight stages through their ICG. The builder's latency balancing added 51 delay buffers but left the ungated registers in the north-east late. A larger buffer distance (60 um) and level balancing were tried on the same placement and gave 344 to 466 ps, no better. A trunk placed by the flow itself, which the builder then only completes below its taps, is the next step.

The skew costs hold buffers: repair after the tree found 3,543 hold endpoints at FF and inserted 9,662 buffers, 2.4% of the cell area. Setup was repaired to -0.7 ps at SS (429 endpoints, worst -141 ps in the rear extractor before repair).

.. list-table::
   :header-rows: 1

   * - Figure at placement estimates
     - Before repair
     - After repair
   * - setup WNS at SS (ps)
     - -141.2
     - -0.7
   * - hold WNS at FF (ps)
     - -114.7
     - -0.8
   * - cells, taps included
     - 116,670 with the tree
     - 126,420
   * - cell area (um²)
     - 29,013 with macros
     - 30,147 with macros
