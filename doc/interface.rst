Patch classifier interface
==========================

The block takes two pixel streams and two descriptor streams on its west edge and returns one reject word per object on its east edge. Everything runs on ``clk_core``. All four input streams and the output stream are AXI4-Stream without ``tready``, so the block never stalls a sender and the receiver must take every word.

Cycle numbering
---------------

A transfer is "in cycle c" when ``tvalid`` is high at the rising edge of ``clk_core`` that ends cycle c. Cycle counts in this document are differences between such cycles, so they do not depend on where counting starts.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - south
     - clock, 1.0 GHz in ``func``, 100 MHz in ``scan_shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``front_pix_tvalid``
     - in
     - 1
     - west
     - front pixel beat valid
   * - ``front_pix_tdata``
     - in
     - 64
     - west
     - eight pixels, pixel 8k+n in bits 8n+7 to 8n
   * - ``front_pix_tuser``
     - in
     - 33
     - west
     - bit 0 line start, bits 32 to 1 line timestamp
   * - ``front_desc_tvalid``
     - in
     - 1
     - west
     - front descriptor or configuration beat valid
   * - ``front_desc_tdata``
     - in
     - 64
     - west
     - packet beat
   * - ``front_desc_tlast``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``rear_pix_tvalid``, ``rear_pix_tdata``, ``rear_pix_tuser``
     - in
     - 1, 64, 33
     - west
     - rear pixel stream, as the front one
   * - ``rear_desc_tvalid``, ``rear_desc_tdata``, ``rear_desc_tlast``
     - in
     - 1, 64, 1
     - west
     - rear descriptor stream (object descriptors only)
   * - ``reject_tvalid``
     - out
     - 1
     - east
     - output word valid
   * - ``reject_tdata``
     - out
     - 32
     - east
     - reject word, or readback data
   * - ``reject_tuser``
     - out
     - 1
     - east
     - 0 for a reject word, 1 for a readback word
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs, low until scan is inserted

The west pins are ordered from south to north as rear pixels, rear descriptors, front descriptors, front pixels. The committed pin order file in the flow holds the exact positions for both revisions.

Pixel streams
-------------

A line is 32 beats of eight pixels, 256 pixels in all. The first beat of a line has ``tuser[0]`` set. Every beat of the line carries the line timestamp in ``tuser[32:1]``. Beats of one line may come back to back or with gaps, and successive line starts are at least 256 cycles apart. Both views take their timestamps from one counter, and each view's timestamps rise by exactly one from line to line.

A line is complete when its 32nd beat arrives with no line start in between. A line that starts again before its 32nd beat is incomplete and is never used. Beats after the 32nd and before the next line start are ignored. When a line start carries a timestamp that is not one more than the previous line's, the ring of that view treats all its older lines as invalid.

The first-beat cycle of a line is the cycle of its first beat. The block keeps it for the four most recent lines of each view.

Descriptor and configuration packets
------------------------------------

Every packet is two beats, the second with ``tlast``. A packet of any other length is discarded and counted as a framing error. A view sends at most one packet every two cycles. Bits 63 and 62 of the first beat give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
     - Streams
   * - 0
     - object descriptor
     - front and rear
   * - 1
     - configuration write
     - front only
   * - 2
     - configuration read
     - front only
   * - 3
     - reserved, discarded and counted as a framing error
     -

A configuration packet on the rear stream is discarded and counted as a framing error.

Object descriptor:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - object ID
   * - 0
     - 23:16
     - centre column x, 0 to 255
   * - 0
     - 31:24
     - angle, in steps of 360/256 degrees, counterclockwise
   * - 0
     - 36:32
     - centre line offset, the number of lines from the centre row back to the closing line, 0 to 22
   * - 0
     - 61:37
     - reserved, zero
   * - 1
     - 31:0
     - closing line timestamp
   * - 1
     - 63:32
     - reserved, zero

Configuration write: the first beat holds the address in bits 11 to 0 and the second beat holds 64 bits of data. Configuration read: the first beat holds the address in bits 11 to 0, and bit 12 selects the upper 32 bits of the addressed 64 bits. The second beat is ignored.

Timing contract at the ports
----------------------------

The descriptor of an object refers to its closing line by timestamp. Its last beat arrives at most 256 cycles after the last beat of that line, and its patch lies within the 23 lines that end at the closing line. The view skew of an object, the difference between its two closing-line timestamps, is at most the configured skew (24 or less), in either direction.

The rated regime, for which throughput and latency are promised, has line starts exactly 256 cycles apart, every line spanning at most 255 cycles, and one object pair per 8,192 cycles at 16 lanes (the period scales as 131,072 divided by the lane count). Slower lines are legal. They are handled by the same rules, but their objects can run out of patch slots or miss the admission test and then get overrun words (see the specification, section Schedule, throughput and latency).

Reference cycle and deadline
----------------------------

For each view the object's view reference is the first-beat cycle of its closing line in that view, plus the beat index of its centre column (x divided by 8, rounded down). The reference cycle of a paired object is the later of its two view references. This settles the case of equal timestamps in both views: the view whose reference comes later in time counts. Beat gaps do not move the reference cycle, because it is counted from the first beat.

The deadline is the reference cycle plus 12,288. A paired object's reject word is on the port in exactly its deadline cycle, classified or not, unless it is displaced as described under Output order.

Reject word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - object ID
     - the front descriptor's ID for a paired object, the entry's own ID for an unpaired one
   * - 15:14
     - class
     - 0 to 3, zero unless classified
   * - 13:6
     - confidence
     - 0 to 255, zero unless classified
   * - 5
     - reject
     - confidence above the class's threshold, zero unless classified
   * - 2:0
     - outcome
     - 0 classified, 1 overrun, 2 unpaired
   * - 3
     - view
     - for an unpaired word, the view of the ID (0 front, 1 rear), otherwise zero
   * - 4
     - late
     - the word left after its deadline

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pair admitted and its result ready
     - classified word at the deadline
   * - no free patch slot, a patch row not valid or overwritten, a slot incomplete at dispatch, admission test failed, the pair abandoned by a weight update, or no dispatch before the deadline
     - overrun word at the deadline
   * - time-out without a partner
     - unpaired word in the first free cycle from the time-out on, with no timing promise
   * - two words due in one cycle
     - the classified one keeps its cycle (two classified words never share a deadline), otherwise the pair whose later descriptor came first keeps it; the other leaves later, marked late
   * - queue full (32 entries in use)
     - descriptor dropped and counted, no word
   * - closing line has no first-beat cycle (it started during reset or is not among the four most recent lines)
     - descriptor dropped and counted, no word
   * - framing error
     - packet discarded and counted, no word

Pairing
-------

Each descriptor takes a queue entry. A new descriptor pairs with the oldest waiting entry of the other view whose centre column differs by at most the x tolerance and whose closing-line timestamp differs by at most the skew. Descriptors whose last beats are in the same cycle on both streams are taken front first, so the rear one sees the front one as a candidate. A descriptor that finds no partner waits. Its time-out line is its own timestamp plus the skew in force when it arrived.

A waiting entry times out 260 cycles after the last beat of the first complete line of the other view whose timestamp is at or past its time-out line. A partner whose last beat comes up to 256 cycles after that line's last beat still pairs, because the time-out takes effect after it. Once timed out, the entry pairs with nothing and its unpaired word leaves in the first free cycle at least 264 cycles after that line's last beat. A later change of the skew does not move the time-out line of a waiting entry.

Timestamps in the queue are compared on their low eight bits, as differences modulo 256.

Dispatch and admission
----------------------

A pair is ready 1,024 cycles after the last beat of its later descriptor. The stacks take one pair at a time, and after a dispatch they are busy for exactly T_conv cycles (specification, section Schedule, throughput and latency). When the stacks are free and no weight update is open, the ready pair whose later descriptor came first is dispatched. In that cycle, d, it is admitted only if both of its patches are complete and valid, if d + T_conv + 424 is at most its deadline, and if its deadline differs from that of the previously admitted pair. A pair that is not admitted is not run, and gets the overrun word. A pair still waiting at its deadline also gets the overrun word.

Each view has four patch slots. A waiting descriptor's patch is extracted as soon as a slot is free and its extractor is idle, paired entries first and then the oldest. A slot is released when the first layer of its pair has read it, when its pair is not admitted, or when its entry times out or emits its word.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CAPABILITY
     - read
     - see bits
     - 7:0 MAC lanes per stack, 11:8 revision (0 base, 1 final), 31:16 0x5043
   * - 0x001
     - MATCH
     - read, write
     - 0x0000_1808
     - 7:0 x tolerance, 12:8 skew (a written value above 24 is held as 24)
   * - 0x002
     - THRESHOLD
     - read, write
     - 0xFFFF_FFFF
     - 8c+7:8c reject threshold of class c
   * - 0x003
     - WEIGHT_COMMIT
     - write
     -
     - any write closes the weight update
   * - 0x004
     - STATUS
     - read
     - 0
     - 0 weight update open, 13:8 queue entries in use
   * - 0x005
     - DROP_COUNT
     - read
     - 0
     - 15:0 descriptors dropped, 31:16 framing errors
   * - 0x006
     - CLASSIFIED_COUNT
     - read
     - 0
     - classified words sent
   * - 0x007
     - OVERRUN_COUNT
     - read
     - 0
     - overrun words sent
   * - 0x008
     - UNPAIRED_COUNT
     - read
     - 0
     - unpaired words sent
   * - 0x200 to 0x3FF
     - front stack weights
     - read, write
     - none
     - word = address bits 8 to 1, half = address bit 0
   * - 0x400 to 0x5FF
     - rear stack weights
     - read, write
     - none
     - as above
   * - 0x600 to 0x7FF
     - FC head weights
     - read, write
     - none
     - as above

Counters wrap. Writes to read-only or unused addresses are ignored, and reads of unused addresses return zero. Only the low 32 bits of a register are used, and its readback is in the low half (bit 12 of the read packet clear).

The weight memories hold 128-bit words. A write to the low half (address bit 0 clear) goes to a holding register. A write to the high half writes the holding register and the new data together as one word. A read returns the 32 bits of the addressed word that address bit 0 and read bit 12 select.

Weight update
-------------

Any access to a weight memory opens a weight update. At that moment the pair in the stacks and the pair in the FC head, if any, are abandoned and get overrun words at their deadlines. While the update is open no pair is dispatched. A write to WEIGHT_COMMIT closes it. A pair can therefore never be computed from a mix of old and new weights, and the FC head never loses a weight word to a configuration access.

Readback
--------

A configuration read returns one readback word, ``reject_tuser`` = 1, in the first cycle at least 8 cycles after the read packet's last beat in which no reject word leaves. Readback words leave in the order of their reads. Up to four can wait. A read that finds four waiting is discarded and counted as a framing error.

Output order
------------

The port carries at most one word per cycle. A word due at its deadline has the cycle. A displaced word (late) and unpaired words wait and leave in the next cycles with no due word, the word of the earliest-inserted entry first. Readback words take the cycles that no reject word wants.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - descriptors of both views complete in one cycle
     - front first, then rear, which can pair with the front one
   * - a ring write and an extractor read on the same ring macro in one cycle
     - the write goes ahead, the read waits one cycle
   * - the stack and the extractor on the activation memory
     - the stack goes ahead, the extractor's word waits; the stack leaves the port free at least every other cycle
   * - a configuration access and the stacks or FC head on a weight memory
     - cannot meet: the access opens a weight update, which stops the stacks and the head first
   * - a readback word and a reject word
     - the reject word goes ahead
   * - a time-out and a partner descriptor
     - a partner whose last beat is up to 256 cycles after the line that triggers the time-out pairs
   * - two entries time out in one cycle
     - both unpaired words wait, the earlier-inserted entry first

Reset
-----

``rst_n`` is synchronous and active low. It must be low for at least 2 cycles. The block acts on a transfer in cycle c only if ``rst_n`` is high in cycles c - 1 and c, so the first cycle in which every port accepts a transfer is the second cycle with ``rst_n`` high. No port accepts a transfer while the logic behind it is in reset.

Reset clears every control register: the ring's line valid bits and first-beat cycles, the descriptor framing, the queue, the patch slots, the sequencer and FC head state, the readback buffer, the configuration registers (to their reset values) and the counters. It does not clear the SRAM contents. A line that was being received when reset began is incomplete, and a descriptor that refers to a line whose first beat came before the reset ended is dropped, because that line has no first-beat cycle. A pair whose patch needs a line that ended during reset gets the overrun word. ``reject_tvalid`` is low from the fourth cycle after ``rst_n`` goes low (cycle c + 3 when ``rst_n`` is first low in cycle c) until the first word after the reset.
