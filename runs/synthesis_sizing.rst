Synthesis and sizing
====================

The first full synthesis of the base revision (commit 098a730, ORFS with the project's settings, 16 lanes) counted 149,159 cells and 30,778 um² with the macros, about three times the 48,000-cell estimate. The units' own mapped counts showed where the cells were.

.. list-table::
   :header-rows: 1

   * - Unit (mapped ASAP7 cells, 16 lanes)
     - Estimate
     - First RTL
     - After the area pass
   * - ``conv_stack``, each
     - 12,900
     - 23,559
     - 17,685
   * - ``fc_head``
     - 6,000
     - 14,324
     - 10,972
   * - ``reorder_queue``
     - 11,000
     - 31,850
     - 28,824

The area pass kept every result and cycle at the ports (all ten testbench runs pass in both revisions before and after). In the stacks the requantizer now multiplies only non-negative accumulators and tests the bits above its clamp window, the lanes use radix-4 Booth products, and registers are clock-gated instead of muxed. The FC head keeps its features in two rotating chains with no read mux. In the queue the fields that matching does not need come over one shared bus a cycle after insertion, and time-outs run from two central slots per view.

The queue stays far above its estimate. Each of its 32 entries carries about 150 flops of state (timestamps, first-beat cycle, ready cycle, deadline, result and links), and the 32-way compare, age matrix and four oldest-picks come on top. The estimate did not hold that state.

MAC_LANES is the plan's size lever, to be set within 12 to 24 nearest 48,000 base cells. Every lane count is above that, so it is 12, the smallest. The synthesis of commit 01fe853 then gave:

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - Area with macros (um²)
     - Flops
   * - base
     - 115,224
     - 27,264
     - 16,379
   * - final
     - 120,753
     - 27,960
     -

This is within the specification's ceiling of 104,000 cells times 1.5 for the synthesized netlist, but it is 2.4 times the base estimate. The outline was sized from these figures (First placement).

Not done: a further queue reduction (a central ready list, the pair ID read from the front entry), which the unit notes list.
