Design review
=============

The plan was reviewed before design work began by readers who had only the requirements and the plan. Each finding below came with a concrete failing case, and the plan was fixed before the RTL was written. A second reading of the plan against the requirements added the cases in the second table. The test or run named in the last column is the one that shows each case. Testbench runs are named as ``+test=<run>`` in the design files.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - Weight memories in a staircase bury the pins of the rear and FC weight macros (80 to 98 M4 pins 0.28 to 0.56 um from another macro), and the FC head's pocket (983 um²) is smaller than the head.
     - high
     - New macro table: every pin face opens onto at least 14 um of core, no two 84 um macros on opposite edges share a column, each stack's memories face each other across its lanes, and a region budget table.
     - Floorplan check of the placed design in CI (pin-face clearance and region density), with its fault case; global route of the first floorplan with no unreachable macro pin.
   * - 2
     - The unpaired time-out fires before a legal partner can arrive (skew 24, the rear descriptor 256 cycles after its line), and a skew change strands waiting entries.
     - high
     - Each entry latches its time-out line at insertion and times out 260 cycles after the other view's first line at or past it ends.
     - Run ``timeout``: skew exactly 24 with the partner at the 256-cycle limit, with contiguous and gapped lines, one classified word each; a skew rewrite while an entry waits, one unpaired word.
   * - 3
     - Two objects closing on one line cannot both leave exactly 12,288 cycles after the line on a one-word port.
     - high
     - The reference cycle adds the beat index of the centre column. Unpaired and readback words use free cycles. A classified word always keeps its cycle, and two classified words never share a deadline. Only unclassified words can slip, marked late.
     - Run ``outputs``: two objects on one later closing line at different columns, both exact; two in one beat, the classified one exact and the other late.
   * - 4
     - A pair can be dispatched before its patch slot is written (four descriptors in 8 cycles, the fourth extraction ends after dispatch), so L1 reads the previous patch.
     - medium
     - Extractors take pair-completing descriptors first. Dispatch needs both slots complete, else the overrun word.
     - Run ``burst``: four descriptors in 8 cycles against the reference model.
   * - 5
     - After a reset in mid-traffic, stale ring lines and cleared line stamps are used as if valid.
     - medium
     - A valid bit per ring line, cleared by reset and set by a complete line. A patch over an invalid row gets the overrun word. A descriptor whose closing line has no first-beat cycle is dropped and counted.
     - Run ``reset``: reset at the minimum length in mid-line, a descriptor in the first accepted cycle for a line that ended in reset, and a patch spanning the gap.
   * - 6
     - The kit's SRAM models OR each write into the old word, and fakeram7_64x256 has only an empty stub.
     - medium
     - Project models of all three macros (plain overwrite, read data in the cycle after an enabled read), named for sign-off. The wrappers register read data.
     - Run ``ring`` over more than 32 lines with an object after line 32, on RTL and in the sign-off gate-level simulation.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 7
     - A weight update during a pair gives a classified word computed from a mix of old and new weights. An access to the FC weights can also take a weight word from the FC head.
     - high
     - Any weight memory access opens a weight update. The pairs in the stacks and the head are abandoned with overrun words at their deadlines, and nothing is dispatched until WEIGHT_COMMIT. The stacks and the head are idle whenever the configuration port owns their memories.
     - Run ``config``: a weight write while a pair is in the stacks, expecting the overrun word, and classified words again after the commit.
   * - 8
     - Slow lines are legal at the ports, but at 1,500-cycle lines and a skew of 24 the earlier view's patch holds a slot for 37,312 cycles, so four slots sustain one pair per 9,328 cycles, and at 12 lanes a late descriptor breaks the latency table.
     - medium
     - Open. The longest line period and line span are not given by the requirements. The interface promises throughput and latency only in the rated regime (line starts 256 cycles apart, span at most 255 cycles). Outside it, pairs that run out of slots or time get overrun words at their deadlines, never late words, so the ejectors stay on time.
     - Run ``slow_lines``: 1,500-cycle lines with one pair classified and one refused for time, whose overrun word still leaves at its deadline. The slot exhaustion at skew 24 is not run, because it needs about 150,000 cycles.
   * - 9
     - The reference cycle had two readings: which view counts as later when timestamps are equal, and whether gapped beats move it.
     - medium
     - The interface defines it once: each view's reference is its closing line's first-beat cycle plus the centre beat index, and the later of the two counts. Gaps do not move it.
     - Run ``pairing``: views with equal timestamps whose lines start at different cycles, and gapped lines.
   * - 10
     - First-layer padding and the pixel-to-operand conversion were open, so the RTL and model could agree on one reading while the network was trained with another.
     - medium
     - The specification writes the L1 equation: padding on the bottom and right as in TensorFlow's "same" at stride 2, and operand = pixel - 128. Confirming it against vectors from the customer's trained network is still open, because no such vectors exist yet.
     - Every classified word of every run compares the RTL with the reference model, which implements the written equation.
   * - 11
     - The object ID of a paired word was undefined when the two views' IDs differ.
     - low
     - A paired word carries the front ID. An unpaired word carries its own ID and marks its view in status bit 3.
     - Run ``pairing``: different IDs in the two views.
