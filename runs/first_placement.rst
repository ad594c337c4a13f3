First placement
===============

Both revisions were taken through floorplan, scan insertion, power grid and placement at commit 0833ab7 with four threads.

The outline follows the synthesized cell areas. The final revision's 15,300 um² of synthesized cells, with about 20% for scan flops, repair buffers and taps, need about 34,000 um² of free core at 54%, and the macros take 12,943 um². A 3:2 core of 652 rows (265.14 x 176.04 um, die 267.3 x 178.2 um) gives 33,732 um² of free core. The macro placement keeps the plan's rules: every pin face has at least 14 um of open core, each stack's memories face each other across its lanes, and the FC weights and rear activations sit flush with the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - final
   * - cells after placement
     - 116,055
     - 123,006
   * - utilization
     - 48.0%
     - 50.6%
   * - SLVT share
     - 23.1%
     - 22.5%
   * - WNS at SS (ps)
     - -5.5
     - -64.3
   * - TNS at SS (ps)
     - -56.0
     - -395.7
   * - worst hold at FF before the tree (ps)
     - -11.0
     - -12.0
   * - scan chains
     - 16 of 1,023 to 1,024 flops
     - not checked

Timing is before the clock tree, with estimated parasitics, 5% derates and 30 ps of uncertainty. Repair brought the base from -219.6 ps to -0.4 ps before the last legalization::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -219.645 |   -68207.7 |    -8231.8 |    166 | u_rear_stack/u_activations/u_macro/addr_in[1]
    worst slack max -5.5
    tns max -56.0
    Design area 29137 um^2 62% utilization.

The worst path in both revisions runs from the queue's dispatch pick through the admission test into the sequencer, whose first activation address and control register are formed in the dispatch cycle itself. Registering the dispatch between the queue and the sequencer removes it, at one cycle inside the latency budget. That change is still to be made, and the final revision needs it to reach the base's slack.

The placed-design check passed on both: all macros on their plan positions and orientations, every region at or below 57% density, no cell within 2 um of a macro, the ring channels under 5% filled, all 397 pins on their committed edge, layer and position, signals up to M7 and supply pins on M9. Its fault case (a turned ring macro and a moved activation macro) failed as intended. ``signoff --early`` on the base database passed lock, placement (taps), sdc, constrained and exceptions.

.. image:: place_base.png
