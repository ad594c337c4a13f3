First routed base and sign-off
==============================

The base revision was routed from the clock tree of the Clock tree record (flow at commit 07d7748, with the fill and GDS fixes of commit 00c8f81) and given to a whole ``signoff run`` in both modes. Global routing had no overflow on M2 to M7, with M2 at 57% of its capacity. Detailed routing on eight threads took 2 h 53 min and 38 GB, and converged in seven iterations::

    iteration      0       1      2      3     4    5    6   7
    violations  39,734  7,080  5,694    50     7    7    7   0

Most of the first iteration's markers were M2 end-of-line keep-outs (13,302) and rechecks. The result is 828,098 um of signal wire and 1,395,880 vias, with nothing on M8 or M9.

.. image:: route_base.png
   :width: 480

Sign-off
--------

``signoff run`` passed 25 checks and failed three, each in signoff/pending with its figure. Passed checks include bench, gate simulation (24 runs on both netlists), coverage, mutants, equivalence of the final netlist to the synthesized one, crossings, routing (no marker, no open or short), DRC, LVS, the power grid, power (96.8 mW, 68.2 of it in the SRAMs, at TT) and IR drop (0.97%, against 2%). The SRAM figures rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func SS
     - -17.4 ps, 21 endpoints
     - a queue entry's view bit to another entry's slot update, 0.88 ns of logic; the routed wires came out slower than global routing's -9.2 ps estimate
   * - slack, hold FF and TT, both modes
     - -11.9 ps (17 endpoints) and -1.3 ps (2)
     - the tree's skew: extractor to ring SRAM address, and a weight read register to a queue scan input
   * - electrical, slew
     - 46 pins at up to 408 ps (320 allowed)
     - ``scan_en`` to the scan enables of the age matrix
   * - rtl
     - 110 registers and 16 macro inputs
     - synthesis maps the stacks' ``broadcast`` and ``write_bytes`` arrays to wide memories whose flops then carry other registers' names, and drops the constant ``write_address[5]``

The project's scripts on the routed database: the scan flush passes on all 16 chains (1,023 to 1,024 flops) and fails the broken chain 5 as it must; the four-state reset check passes; the layout check passes (die 260.82 x 173.88 um, 3:2, 54.8% with the tree and hold buffers, SLVT 21.8%). The clock tree check fails, with the extracted parasitics: 448.5 ps of insertion at SS (400 allowed) and a register skew of 114.2 ps at SS and 80.1 ps at FF (60 allowed). The SRAMs sit within -19 to +26 ps of the register mean.

Next tree
---------

A trunk built by the flow, with region taps and separate branches for the clock gates and a balancing step that places delay buffers ahead of the early groups, now stands in the clock tree stage. On the same placement, with placement estimates after repair, it gives 336.6 to 378.9 ps of insertion and 42.3 ps of skew at SS, 33.3 ps at FF, SRAMs 8 to 23 ps ahead of the registers, and 5,782 hold buffers instead of 9,662 (setup +0.1 ps, hold +1.7 ps). Global routing on it had no overflow and read -0.5 ps of setup and +0.8 ps of hold after repair, against -9.2 and +3.3 ps with the earlier tree. It has not been routed in detail yet, so the sign-off figures above belong to the earlier tree.
