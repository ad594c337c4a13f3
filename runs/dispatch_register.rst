Dispatch register
=================

The first placement (run record First placement) had its worst paths in both revisions from the queue's dispatch pick through the admission test into the sequencer, which formed its first activation address and control registers in the dispatch cycle itself::

    Startpoint: u_queue/dispatch_choice[12]$_SDFF_PP0_
    Endpoint: u_sequencer/ctl_act_write_slot$_SDFF_PP0_
    worst slack max -64.3        (final revision)

The sequencer now starts from a registered dispatch. Its busy count and slot release still run from the dispatch cycle, and the stacks hand each pool region to the FC head in its last store cycle, so every cycle rule at the ports is unchanged: all eleven testbench runs pass in both revisions, and the mutant check at this commit caught 28 of 30 and 16 of 20 in control.

.. list-table::
   :header-rows: 1

   * - Figure
     - base before
     - base after
     - final before
     - final after
   * - WNS at SS (ps)
     - -5.5
     - -1.7
     - -64.3
     - -2.8
   * - TNS at SS (ps)
     - -56.0
     - -1.7
     - -395.7
     - -13.1
   * - worst hold at FF before the tree (ps)
     - -11.0
     - -10.1
     - -12.0
     - -10.6
   * - utilization
     - 48.0%
     - 47.8%
     - 50.6%
     - 50.2%

The worst base path now runs from the sequencer's slot release through the queue's slot bookkeeping into the extractor's job registers, and the worst final path from the sequencer's drain control into a requantizer product register. Both are within a few ps and are left to repair after the clock tree. Hold is not repaired before the tree, and the clock tree, routing and sign-off timing have not been run.

.. image:: place_base.png
