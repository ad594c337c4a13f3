Patch classifier specification
==============================

The patch classifier sorts the objects on one 256-pixel chute segment. Two cameras see each object, front and rear. For each view the block keeps the last 32 lines, cuts a 16x16 patch around each object at the object's angle, and runs a three-layer INT8 convolution stack on it. A fully connected head fuses the two views' 128 features into one of four classes, and a reject word for the object leaves on the east edge exactly 12,288 cycles after its reference cycle. The chip carries four copies of the block, one per segment, each hardened flat in ASAP7 and clocked at 1.0 GHz.

The ports, packet formats and outcomes are in the interface document (Patch classifier interface). This document covers the inside: units, arithmetic, memories, schedule, floorplan, power and clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``line_ring``
     - ``u_front_ring``, ``u_rear_ring``
     - pixel input registers, line counting, bank writes, line valid bits, first-beat cycles of the last four lines, end-of-line events, read port for the extractor (a ring write wins)
   * - ``patch_extractor``
     - ``u_front_extractor``, ``u_rear_extractor``
     - rotated nearest-pixel addressing, bank, word and byte select on the read cycle, patch word assembly, slot writes
   * - ``descriptor_input``
     - ``u_front_desc``, ``u_rear_desc``
     - two-beat framing; the front one also splits off configuration packets
   * - ``reorder_queue``
     - ``u_queue``
     - 32 entries for both views: insert, match, pair, time-out, extraction pick, dispatch pick, deadline compare, output order
   * - ``config_port``
     - ``u_config``
     - registers, weight memory accesses, readback buffer, counters, capability register
   * - ``conv_sequencer``
     - ``u_sequencer``
     - layer, tile and tap counters and memory addresses for both stacks in lockstep
   * - ``conv_stack``
     - ``u_front_stack``, ``u_rear_stack``
     - operand registers, ``MAC_LANES`` lanes, requantization, pooling, output word staging
   * - ``mac_lane``
     - ``MAC_LANES`` per stack
     - weight byte select, multiply, accumulate
   * - ``fc_head``
     - ``u_fc_head``
     - 128-byte feature register, 8 MAC lanes, hidden requantization, class layer, confidence, threshold
   * - ``reject_output``
     - ``u_reject``
     - output registers next to the east pins, readback in free cycles
   * - ``patch_normalizer``
     - in each extractor, final revision only
     - patch mean and variance, reciprocal square root by table, scale and offset for each slot
   * - wrappers
     -
     - ``ring_sram``, ``weight_sram``, ``activation_sram``, ``clock_gate``, ``reset_pipeline``

Data flow
---------

Pixels of each view enter their ``line_ring``, which writes line l into bank l mod 4 at word ((l / 4) mod 8) x 32 + beat. Descriptors enter ``descriptor_input``, which frames them and passes object descriptors to the queue and configuration packets to ``config_port``. The queue pairs front and rear entries, hands each entry to its view's extractor when a patch slot is free, and dispatches a complete pair to the sequencer. The extractor reads the 256 patch pixels from the ring, one per cycle, and writes the patch into its slot of the view's activation memory. The sequencer runs both stacks in lockstep through the three layers, and the stacks hand 64 pooled features each to the FC head. The head's result goes back into the queue entry of the pair, which sends the word at the deadline through ``reject_output``.

Network
-------

All arithmetic is exact integer arithmetic. ``>>`` is an arithmetic shift right (rounding toward minus infinity), and clamp(v, lo, hi) saturates.

Patch addressing
~~~~~~~~~~~~~~~~

Patch pixel (i, j), row i and column j from 0 to 15, sits at half-pixel offsets du = 2j - 15 and dv = 2i - 15 from the patch centre. With C = floor(1024 cos(2 pi a / 256) + 0.5) and S = floor(1024 sin(2 pi a / 256) + 0.5) for angle a:

- X = x + ((du C - dv S + 1024) >> 11)
- Y = (du S + dv C + 1024) >> 11
- line = closing - offset + Y

The pixel is the ring's pixel at (line, X) when X is 0 to 255 and line is from closing - 22 to closing. Any other pixel is 0 and needs no ring read. A pixel whose line is in that window but is not a valid line in the ring makes the patch invalid, so its pair gets the overrun word.

For example, at angle 0 (C = 1024, S = 0) pixel (0, 0) sits at X = x - 7 and Y = -7, and pixel (15, 15) at X = x + 8 and Y = 8, since offsets of half a pixel round up.

First layer input
~~~~~~~~~~~~~~~~~

In the base revision the first-layer operand of pixel p is p - 128 (the pixel with its top bit inverted). The final revision normalizes each patch first (Normalization below). The first layer pads with operand 0.

Layers
~~~~~~

- L1, 3x3 stride 2, 16x16x1 to 8x8x8: out1[y][x][o] = rq1(b1[o] + sum over ky, kx of w1[ky][kx][o] a[2y + ky][2x + kx]). Row and column 16 are padding, so output (0, 0) reads inputs 0 to 2 in both directions. This is the padding of TensorFlow's "same" at stride 2, all on the bottom and right.
- L2, 3x3 stride 1, 8x8x8 to 8x8x8: out2[y][x][o] = rq2(b2[o] + sum over ky, kx, c of w2[ky][kx][c][o] out1[y + ky - 1][x + kx - 1][c]), with zero padding on all sides.
- L3, the same with 16 output channels, then the 4x4 mean pool: feature[py][px][o] = (sum over dy, dx from 0 to 3 of out3[4py + dy][4px + dx][o] + 8) >> 4.
- Feature index f = 64 v + 16 (2 py + px) + o, with v = 0 for front and 1 for rear.
- Hidden: h[u] = rqh(bh[u] + sum over f of wh[u][f] feature[f]) for u from 0 to 23.
- Class: s[k] = bc[k] + sum over u of wc[k][u] h[u] for k from 0 to 3, in 32 bits.

Weights are signed INT8, biases signed 32-bit, accumulators 32-bit two's complement. The requantization of a layer with multiplier M (8 bits, unsigned) and shift R (5 bits) is rq(acc) = clamp((acc M + r) >> R, 0, 127), with r = 2^(R - 1) for R above 0 and r = 0 for R = 0. The product acc M is formed in 40 bits.

Class and confidence
~~~~~~~~~~~~~~~~~~~~

The class is the k with the largest s[k], the lowest k on a tie. The confidence is min(255, (s[class] - s2) >> Q), where s2 is the largest of the other three scores and Q is the confidence shift in the FC head's requantization word. The reject bit is set when the confidence is above the class's threshold in THRESHOLD.

Normalization (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extractor sums the 256 pixels of the patch as it reads them (pixels that read as 0 count as 0), giving P = sum of p and Q2 = sum of p squared. Then:

- mean = (P + 128) >> 8
- var = max(0, (Q2 >> 8) - mean squared)
- scale = RSQRT[min(255, var >> 8)], with RSQRT[n] = min(255, floor(2048 / sqrt(256 n + 128) + 0.5))
- offset = mean x scale

The first-layer operand of pixel p is clamp((p scale - offset + 32) >> 6, -128, 127). A patch with a standard deviation of s pixel levels therefore gets operands of about 32 (p - mean) / s. The table and the scale are computed in the extractor at the end of the patch, and the multiply-subtract is applied in the stack as the first layer reads its operands.

Memories
--------

Writes are whole words, because the macros have no write mask. Each wrapper registers the macro's read data, so the data of a read issued in cycle c is available from a register in cycle c + 2. The macro itself is the instance ``u_macro`` inside its wrapper.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Instances
     - Contents
   * - fakeram_256x64
     - 16.72 x 42.0
     - 8
     - ``u_front_ring.u_bank[0..3].u_sram``, ``u_rear_ring.u_bank[0..3].u_sram``
     - line l in bank l mod 4, word ((l / 4) mod 8) x 32 + beat
   * - fakeram_256x128
     - 16.72 x 84.0
     - 3
     - ``u_front_stack.u_weights``, ``u_rear_stack.u_weights``, ``u_fc_head.u_weights``
     - stack and head weights, below
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - ``u_front_stack.u_activations``, ``u_rear_stack.u_activations``
     - words 0 to 31 four patch slots of 8 words, 32 to 47 L1 output, 48 to 63 L2 output

A patch slot word w holds patch rows 2w and 2w + 1, pixel (i, j) in byte 16 (i mod 2) + j. An activation word of L1 or L2 output holds four pixels of eight channels, pixel n (raster order, n = 8 y + x) at word n / 4 and channel c of it at byte 8 (n mod 4) + c.

Stack weight memory (bytes little-endian, byte b in bits 8b + 7 to 8b):

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 8
     - L1, word 3 ky + kx, byte o = w1[ky][kx][o]
   * - 16 to 87
     - L2, word 16 + 8 (3 ky + kx) + c, byte o = w2[ky][kx][c][o]
   * - 88 to 159
     - L3, word 88 + 8 (3 ky + kx) + c, byte o = w3[ky][kx][c][o] for o from 0 to 15
   * - 160, 161
     - L1 biases, b1[o] in word 160 + o / 4, bits 32 (o mod 4) + 31 to 32 (o mod 4)
   * - 162, 163
     - L2 biases, likewise
   * - 164 to 167
     - L3 biases, likewise
   * - 168
     - requantization: bits 7:0 M1, 12:8 R1, 23:16 M2, 28:24 R2, 39:32 M3, 44:40 R3

FC head weight memory:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 191
     - hidden weights, wh[u][f] in word 64 (u / 8) + f / 2, byte 8 (f mod 2) + (u mod 8)
   * - 192 to 197
     - class weights, wc[k][u] in word 192 + u / 4, byte 4 (u mod 4) + k
   * - 198 to 203
     - hidden biases, bh[u] in word 198 + u / 4, lane u mod 4
   * - 204
     - class biases, bc[k] in lane k
   * - 205
     - bits 7:0 Mh, 12:8 Rh, 20:16 confidence shift Q

Unused bytes are ignored. The rest of each memory is unused.

Schedule, throughput and latency
--------------------------------

The twin stacks run in lockstep on one pair. The lanes of a stack compute ``MAC_LANES`` (L) consecutive outputs in (pixel, channel) order, channel fastest. Each cycle one weight word, one kernel tap for every output channel, is read and broadcast to all lanes. Each lane selects its channel's byte and takes its activation from a small operand register file that the stack refills from the activation memory, input channel fastest, so that one word read serves several cycles. The multiply and the accumulate are in separate pipeline stages. L3 visits its output pixels one pool region at a time, so the pool needs only 16 sums.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kernel taps K
     - Outputs N
     - Cycles
   * - L1
     - 9
     - 512
     - 9 ceil(512 / L)
   * - L2
     - 72
     - 512
     - 72 ceil(512 / L)
   * - L3
     - 72
     - 1,024
     - 72 ceil(1,024 / L)

T_conv(L) = 9 ceil(512 / L) + 72 ceil(512 / L) + 72 ceil(1024 / L) + F, with a pipeline fill F of 24 cycles in the base revision and 36 in the final revision, which adds the scale stages on the first layer's operands. The sequencer is busy for exactly T_conv cycles after a dispatch. It releases the pair's patch slots exactly 9 ceil(512 / L) + 16 cycles after the dispatch, once the first layer has read them. The FC head runs on one pair while the stacks compute the next, and takes at most T_fc = 420 cycles from the stacks' last feature to its result in the queue entry (416 in the RTL).

.. list-table::
   :header-rows: 1

   * - Lanes
     - T_conv (base)
     - T_conv x lanes
     - objects/s at 1.0 GHz
   * - 12
     - 9,699
     - 116,388
     - 103,000
   * - 16
     - 7,224
     - 115,584
     - 138,000
   * - 24
     - 4,902
     - 117,648
     - 204,000

The rated figure is one pair per 8,192 cycles at 16 lanes, so T_conv x lanes must stay at most 131,072, which holds with at least 10% to spare at every lane count from 12 to 24.

The latency budget at 12 lanes, the worst case in the rated regime:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - descriptor after the reference cycle (a line spans at most 255 cycles, then at most 256 cycles to the descriptor)
     - 511
   * - fixed wait to dispatch
     - 1,024
   * - T_conv(12), final revision
     - 9,711
   * - FC head
     - 420
   * - queue to port
     - 4
   * - total
     - 11,670
   * - slack to 12,288
     - 618

The admission test (interface, section Dispatch and admission) reserves T_conv + 424 cycles, so an admitted pair always has its result before its deadline. Two classified words cannot share a deadline: only consecutively admitted pairs could, since a third pair would finish after the first one's deadline, and the admission test refuses a deadline equal to the previous one.

With slower lines the promise weakens. A descriptor can then come up to one line period plus 256 cycles after its reference cycle, and a patch of the earlier view holds its slot for up to the skew times the line period. At 1,500-cycle lines and a skew of 24 four slots sustain one pair per 9,328 cycles, and at 12 lanes a descriptor late in its line leaves too little time before the deadline. Such pairs get overrun words at their deadlines, never late words. The rated regime therefore fixes line starts at 256 cycles apart.

Queue and extraction timing
---------------------------

The outcome of a pair near a limit depends on a few exact cycle rules, which the RTL and the reference model share. Cycles are port cycles: t is the cycle of a descriptor's last beat, e the cycle of a line's last beat.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - entry visible to matching, extraction and time-out
     - t + 4
   * - ring write of a pixel beat that was on the port in cycle c
     - c + 1
   * - end-of-line pulse from the ring to the queue
     - e + 2
   * - entry times out (other view's line at or past its time-out line)
     - e + 260
   * - unpaired word may leave
     - from e + 264, in the first free cycle
   * - pair ready
     - t of the later descriptor + 1,024
   * - reject word of a pair
     - deadline, the queue presenting it to ``reject_output`` one cycle before

An extraction starts in cycle s, the first cycle in which the view's extractor is idle, one of its four slots is free, and an entry of that view needs a patch (paired entries first, then the earliest inserted; the lowest free slot). Its 256 pixel steps follow in patch raster order, step k no earlier than cycle s + 1 + k. A step that reads the ring waits a cycle whenever the ring writes the same bank in that cycle. A step whose pixel is 0 by the window rules reads nothing and never waits. The slot is complete 4 cycles after the last step, or 10 in the final revision, whose scale and offset settle 6 cycles after the last word. The extractor is idle again in the cycle after the last step.

A pair is dispatched in cycle d, the first cycle at or after its ready cycle in which the stacks are free and no weight update is open, and in which no ready pair with an earlier later descriptor is waiting. The stacks are free again in cycle d + T_conv. The admission test in cycle d needs both slots complete by cycle d. The slots of an admitted pair are free again from d + 9 ceil(512 / L) + 16, and those of a refused pair from d + 1.

Unit interfaces
---------------

Inside the block all timing is on one free-running 16-bit cycle count, ``cycle``, which counts every clock from reset. First-beat cycles, ready cycles and deadlines are kept on it, modulo 2^16, and compared for equality or as 16-bit differences.

``line_ring`` to ``reorder_queue``: the four most recent lines' timestamps (low 8 bits), their first-beat cycles (port cycle) and a valid bit each; and an end-of-line pulse with the line's timestamp (low 8 bits), two cycles after the port cycle of the line's last beat, for complete lines only.

``reorder_queue`` to ``patch_extractor``: a job (entry, slot, x, angle, offset, closing line low 8 bits) that the extractor takes when idle; back, a done pulse with the entry and an invalid flag.

``patch_extractor`` to ``conv_stack``: a 256-bit slot word write with its address, held until the stack grants it. In the final revision the extractor also gives the scale and offset of each of its four slots.

``reorder_queue`` to ``conv_sequencer``: a dispatch pulse with the pair's entry and its two slots, when the sequencer is ready. Back, the slot release pulse.

``conv_stack`` to ``fc_head``: 16 pooled features at a time with the pool region; the sequencer marks the last and passes the pair's entry.

``fc_head`` to ``reorder_queue``: the result (entry, class, confidence, reject).

``config_port``: the tolerance, skew and thresholds, the weight update state and its opening pulse, and a weight memory access port to each stack and the head (select, write enable, address, 128-bit data), whose read data returns two cycles after the access.

``reorder_queue`` and ``config_port`` to ``reject_output``: the queue's word for each cycle has the port; a readback word goes out in a cycle in which the queue has none.

Floorplan
---------

The macros follow the plan's arrangement. The front ring macros form a row along the north edge from x = 0 to 97 um and the rear ring macros the mirrored row along the south edge, each pair facing across a 15 um channel that carries both pin faces. The front activations abut the last front ring macro, and the rear weights sit below them at x = 113 um. The rear activations and the FC weights sit flush with the east edge, and the front weights stand 40 um west of the FC weights, which leaves the FC head its pocket next to the reject pins. Each stack's weight and activation memories face each other across its lanes. Every macro pin face has at least 14 um of open core in front of it, and rows are cut 2 um around every macro.

The outline is sized from the placed cells of the final revision. At placement in the first outline (commit 7c75ad4) its cells and taps took 16,939 um², which at 54% needs 31,370 um² of free core. With 12,944 um² of macros the core needs 44,310 um². A 3:2 die whose core sits 1.08 um inside it has a core area of 1.5 h² + 1.08 h for a core height h, so h is 171.5 um, and rounded to whole 0.27 um rows that is 636 rows. The core is then 258.66 x 171.72 um and the die 260.82 x 173.88 um. Placed in this outline (commit recorded in the run table), the final revision measures 53.6% and the base 51.1%. The outline and the pin positions are frozen with the RTL.

The west pins run from south to north as rear pixels (just north of the rear ring row), rear descriptors and front descriptors (around the middle), and front pixels (just south of the front ring row). The reject pins are on the east edge between the rear activations and the FC weights, and ``clk_core`` is at the centre of the south edge with the reset and scan pins east of it. The flow's floorplan plan holds the exact positions.

Power
-----

M1 and M2 carry the rails, M5 and M6 the straps over cells and macros, and M8 and M9 a mesh with the block's supply pins on M9. Signals stay on M1 to M7. The static drop limit is 2% per rail, with the macros at 2.0 mW (256x64), 3.5 mW (256x128) and 2.5 mW (64x256) at one access per cycle.

Clocking and reset
------------------

Everything runs on ``clk_core``, so there are no clock-domain crossings. The clock root is at the south edge centre, and the SRAM clock pins hang on the register tree. The tree is held to the figures below at the slow and fast corners, in both modes, measured from the ``clk_core`` port on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - Insertion delay to any register or SRAM clock pin
     - 400 ps
   * - Skew between register clock pins
     - 60 ps
   * - SRAM clock pin arrival from the mean register arrival
     - within 60 ps either way

The skew figure takes 6% of the period on top of the 30 ps setup uncertainty, and the SRAM window keeps the 50 ps input hold of the macros within reach of a few delay cells. Clock gates (``clock_gate``, an ICG cell) cover each stack's lanes, the FC head, the extractors and each queue entry, and their test enable is ``scan_en``. Full scan uses 16 chains with ports declared in the RTL. In ``scan_shift`` the clock runs at 10 ns.

``rst_n`` passes through ``reset_pipeline``, two registers and a registered fan-out, so the internal reset follows ``rst_n`` two cycles later. All control registers reset synchronously, so a reset of two cycles clears them all. Data registers without a reset carry nothing that a valid bit does not qualify.

Freeze
------

The RTL of both revisions is frozen at commit 7c75ad4. The outline and the pin positions are frozen with it, as the floorplan plan and pin order of the flow hold them at commit f304aa6. A later change to either needs a reason from a report, a review or a failing test, and is listed here with that reason.
