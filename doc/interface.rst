Interface
=========

Rishiri-VMM is driven by a core through three valid/ready ports: an issue port for 32-bit op packets, an operand port that carries one 512-bit row of eight limbs, and a write-back port that returns one 512-bit row. A configuration ring on its own clock sets which contexts and which areas the core may use. This document gives everything that can be seen at the ports, and the outcome wherever two requests meet on one context, row or resource. The arithmetic and the cycle-by-cycle schedule of a multiplication are given in the specification (Schedule), and the reference model follows both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - clk
     - 1
     - in
     -
     - core clock, 900 MHz
   * - rst_n
     - 1
     - in
     - async
     - core reset, active low
   * - issue_valid
     - 1
     - in
     - clk
     - op packet offered
   * - issue_ready
     - 1
     - out
     - clk
     - op packet taken when both are 1
   * - issue_op
     - 32
     - in
     - clk
     - op packet
   * - opnd_valid
     - 1
     - in
     - clk
     - operand row offered
   * - opnd_ready
     - 1
     - out
     - clk
     - operand row taken when both are 1
   * - opnd_data
     - 512
     - in
     - clk
     - operand row, limb slot s in bits 64s+63 to 64s
   * - wb_valid
     - 1
     - out
     - clk
     - result row offered
   * - wb_ready
     - 1
     - in
     - clk
     - result row taken when both are 1
   * - wb_data
     - 512
     - out
     - clk
     - result row, limb slot s in bits 64s+63 to 64s
   * - ring_clk
     - 1
     - in
     -
     - configuration ring clock, 100 MHz, asynchronous to clk
   * - ring_rst_n
     - 1
     - in
     - async
     - ring reset, active low
   * - ring_in
     - 8
     - in
     - ring_clk
     - ring byte from the previous block
   * - ring_out
     - 8
     - out
     - ring_clk
     - ring byte to the next block
   * - scan_en
     - 1
     - in
     -
     - scan shift enable, 0 in functional operation
   * - scan_in
     - 9
     - in
     -
     - scan chain inputs
   * - scan_out
     - 9
     - out
     -
     - scan chain outputs

All three ports follow the usual valid/ready rules. A sender holds its data stable while valid is 1 and ready is 0, and may not withdraw valid before the transfer. Ready may depend on nothing but registers. Every output changes only after a clk edge.

Limbs are unsigned 52-bit values in 64-bit containers. On the operand port the upper 12 bits of each container are ignored for the areas A, B and M, and stored as given for the save area. On the write-back port they read as zero for A, M and R.

Op packet
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - opcode
     - 0 NOP, 1 LOAD, 2 READ, 3 MUL, 4 SAVE, 5 RESTORE, 6 NORM, 7 to 15 illegal
   * - 27:26
     - context
     - context 0 to 3
   * - 25
     - first
     - MUL only: the first pass of a multiplication
   * - 25:22
     - area
     - LOAD and READ only: 0 A, 1 B, 2 M, 3 R, 4 SAVE
   * - 22:16
     - limbs
     - MUL only: k, the number of limbs of M, 2 to 80
   * - 19:16
     - row
     - LOAD and READ only: row 0 to 9

Bits that an opcode does not use must be zero. An op that breaks any rule of this section or of the configuration is illegal. An illegal op is taken from the issue port and dropped, and changes nothing. An illegal LOAD does not consume an operand row.

.. list-table::
   :header-rows: 1

   * - op
     - legal when
   * - NOP
     - always (context and other bits zero)
   * - LOAD
     - area A, B or M, or SAVE when save_access is 1
   * - READ
     - area R, A or M when operand_read is 1, or SAVE when save_access is 1
   * - MUL
     - 2 <= k <= 80
   * - SAVE, RESTORE
     - always
   * - NORM
     - always (context and other bits zero)

LOAD, READ, MUL, SAVE and RESTORE are also illegal when their context is not enabled by ctx_enable.

Storage
-------

Each context has the areas below. A row is eight limbs or words. Limb x of A, M or R is limb slot x mod 8 of row x div 8. B and the quotient digits share one area in a skewed layout that is not visible at the ports, and the quotient digits cannot be read.

.. list-table::
   :header-rows: 1

   * - area
     - rows
     - LOAD
     - READ
     - contents
   * - A
     - 0 to 9
     - yes
     - yes
     - multiplicand, limbs 0 to 79
   * - B
     - 0 to 9
     - yes
     - no
     - multiplier, limbs 0 to 79
   * - M
     - 0 to 9
     - yes
     - yes
     - premultiplied modulus, limbs 0 to 79
   * - R
     - 0 to 9
     - no
     - yes
     - result, limbs 0 to k-1 of the last multiplication
   * - SAVE
     - 0 to 9
     - yes
     - yes
     - saved state, word w of each lane in row w

Row w of SAVE holds word w of lane 7-s in slot s. Lane words 0 to 4 are the lane's accumulator and chain register, words 5 to 8 are the quotient and result row buffers of the top, and word 9 of lane 0 holds the window counter. The specification (Context save) gives each word. Rows of R beyond the last written row, and words 9 of lanes 1 to 7, hold whatever was stored there before. Nothing clears the storage, and a reset leaves it as it was.

Ops
---

Ops run one at a time, in the order in which they were taken. An op is taken when the sequencer can start it, so issue_ready stays 0 while an op runs and rises in the last cycle of that op. The next op is then taken at the edge that ends that cycle.

LOAD
  Takes one operand row and writes its eight limbs into the named row of the context. The operand port has a one-row register of its own, so a row can be taken before its LOAD arrives, and opnd_ready is 1 whenever that register is empty. A LOAD waits for a row if none is held. Rows are matched to LOADs in order. Loading row 0 of M also writes the copy limbs m_1 to m_7 that lanes 1 to 7 keep beside their own class, so that LOAD takes two cycles of the memories, and opnd_ready stays 0 for one cycle more than for any other row.

READ
  Reads the named row of the context and offers it on the write-back port. Rows are offered in the order of their READs. A READ waits while the write-back register holds a row that has not been taken, so at most one row is in flight.

MUL
  Runs one pass of a Montgomery multiplication T = (A B + Q M) / 2^(52k) in the named context, at most eight windows. A pass with first = 1 clears the accumulators, the lane chain and the row buffers, and starts at the first window. A pass with first = 0 continues the multiplication held in the lanes and the sequencer. A 2048-bit multiplication with k = 41 takes ceil(2k/8) = 11 passes, and a 4096-bit one with k = 80 takes 20. A pass after the last one does nothing. The last pass writes the result into R, rows 0 to (k-1) div 8. Limbs k and above of the last row are not defined. The specification (Arithmetic) states the operands' conditions, under which T < 2M and T is congruent to A B 2^(-52k) mod N. Every pass of one multiplication must name the same context and k.

SAVE
  Waits until the last pass has left the lane pipeline, then writes the lanes' accumulators and chain registers, the quotient and result row buffers and the window counter into the SAVE area of the context.

RESTORE
  Reads them back from the SAVE area of the context, so that a MUL with first = 0 continues the saved multiplication.

NORM
  Waits until the last pass has left the lane pipeline, then normalizes every accumulator. Each lane resolves its carry-save pair into one 116-bit value v_j, keeps v_j mod 2^52, and passes v_j div 2^52 (below 2^64) east over the chain to lane j+1, where it is added. The rest of lane 7 wraps through the top to lane 0. After NORM lane j holds (v_j mod 2^52) + (v_(j-1) div 2^52), with j-1 taken mod 8, and every chain register is zero. NORM does not name a context.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - LOAD or READ issued while a pass runs
     - waits, since ops run in order; it sees the context as the pass left it
   * - LOAD into A, B or M of a context between two passes of its multiplication
     - later windows read the new limbs; the result is the reference model's for that order and is in general not a Montgomery product
   * - READ of R before the last pass
     - returns the rows written so far and old contents elsewhere
   * - two MUL sequences interleaved on different contexts without SAVE and RESTORE
     - the lanes hold one multiplication; a pass with first = 0 continues whatever they hold
   * - SAVE right after a pass
     - waits for the pipeline to drain, then saves a state from which RESTORE and the next pass give the same result as an uninterrupted run
   * - RESTORE of a context never saved
     - loads whatever its SAVE area holds
   * - back-to-back passes of one multiplication
     - no cycle is lost between them; the reads that the next window needs are issued by the pass before
   * - operand row offered with no LOAD pending
     - held in the operand register until a LOAD takes it
   * - LOAD of M row 0
     - two memory cycles; opnd_ready is 0 for one extra cycle
   * - READ with wb_ready held at 0
     - the row stays offered; the sequencer stops at the next READ
   * - NORM during a multiplication
     - changes the accumulators as stated; a later pass continues from the changed values
   * - configuration update while an op runs
     - applied only between ops, whole or not at all

Configuration ring
------------------

The ring carries bytes from block to block on ring_clk. A byte with bit 7 = 0 is a data byte. It shifts its seven low bits into the block's configuration register, and the seven bits that fall out leave on ring_out as a data byte in the next cycle. A byte with bit 7 = 1 is a command. It leaves on ring_out unchanged in the next cycle and does not move the configuration register. Command 0x80 is idle, and command 0x81 is update. Other commands are passed on and ignored. After a ring reset the configuration register holds the clk side's reset values (0x2F).

A chain of blocks is therefore one long shift register for data bytes, and every block sees each command. To configure n blocks, the host sends n data bytes, the one for the last block first, and then one update command.

.. list-table::
   :header-rows: 1

   * - configuration bit
     - name
     - core reset value
     - function
   * - 3:0
     - ctx_enable
     - 1111
     - context c may be named only while bit c is 1
   * - 4
     - save_access
     - 0
     - LOAD and READ of the SAVE area are legal
   * - 5
     - operand_read
     - 1
     - READ of A and M is legal
   * - 6
     - none
     -
     - shifted through, has no effect

On update the block copies bits 5 to 0 of its configuration register into a transfer register and raises a request to the clk side. The transfer register changes only while no request is open. The clk side takes the whole transfer register between two ops, acknowledges, and the request is withdrawn. An update that arrives while a request is still open is held. An update that has to wait is carried out at the first ring_clk edge at which the ring side sees neither its earlier request nor its acknowledge, and copies the configuration register as it stood before that edge. A configuration takes effect for the first op taken after it is applied. From an update command at ring_in to its effect, allow 10 ring_clk cycles while no op runs. An op that runs delays it to the op's end.

Resets
------

Each reset is synchronized in its own clock domain by two flip-flops and then acts synchronously.

rst_n resets the clk side: the sequencer, the lanes, the operand register, the write-back register, the row buffers and the clk side of the configuration, which returns to its reset values. The accumulators and chain registers are cleared and the window counter is set to the first window, as by a first pass. The memories keep their contents. The ring is not disturbed.

- rst_n must stay low for at least 4 clk cycles.
- issue_ready, opnd_ready and wb_valid are driven by flip-flops. They are 0 from the third clk edge after rst_n falls, and stay 0 until rst_n has risen.
- Transfers completed at the first three edges after rst_n falls are discarded: an op or operand row taken there is dropped, and a result row taken there was the last one. An op in progress stops, and may leave a row of the memories partly written.
- After rst_n rises, issue_ready and opnd_ready are 1 from the third clk edge on, so an op offered at once is taken at the fourth edge.

ring_rst_n resets the ring side (the configuration register, ring_out and the request) and drops an update that is held. It leaves the transfer register and the clk side alone, so the clk side keeps its configuration, and a request that was open is withdrawn. If the clk side takes the transfer register while the request is being withdrawn, it takes a whole configuration.

- ring_rst_n must stay low for at least 4 ring_clk cycles.
- ring_out carries idle from the third ring_clk edge after ring_rst_n falls.
- ring_in is ignored until the third ring_clk edge after ring_rst_n rises, and the byte sampled at that edge is the first one taken.

The clk side takes no request from the third clk edge after ring_rst_n falls until the third clk edge after it rises. At power-up both resets must be asserted, and a request flip-flop that powers up set is then cleared by the ring reset before the clk side can take it.

A reset of either side alone never leaves the other side waiting: a request left open by a clk-side reset is taken again after it, and an acknowledge left open by a ring-side reset is withdrawn before the next request.

Scan
----

scan_en = 1 selects scan shift, in which both clocks run at 10 ns and every clock gate is open. The chains are stitched in layout. Chains 0 to 7 each pass through one lane and a part of the top on clk, and chain 8 holds the ring_clk flip-flops. In the RTL scan_out is tied to 0.
