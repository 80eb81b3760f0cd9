Rishiri-VMM specification
=========================

Rishiri-VMM is the Montgomery modular-multiply lane array of a server core's vector unit, built in ASAP7 for a 900 MHz core clock. It contains eight identical lane tiles, a top level and eight 256x64 single-port SRAMs, one under each lane. Each lane has a 52x52 radix-4 Booth multiplier and a 116-bit carry-save accumulator, and reads one operand limb a cycle from its own SRAM. The top sequences the work, broadcasts one limb a cycle to all lanes, and collects results. Four contexts of up to 4096 bits are kept in the SRAMs, so that a virtual machine can be switched out between instructions without its operands leaving the block. The ports, op packets and configuration are given in the interface document (Interface).

Arithmetic
----------

Limbs are unsigned 52-bit values. A modular multiplication computes

  T = (A B + Q M) / 2^(52k)

by product scanning, column by column. M is the modulus N premultiplied by its Montgomery constant, M = (-N^-1 mod 2^52) N, so M = -1 mod 2^52 and its limb m_0 is 2^52 - 1. Each quotient digit q_y is then the low digit of its finished column y, and no quotient multiplier is needed (Orup, "Simplifying quotient determination in high-radix modular multiplication", ARITH-12, 1995, section 3). k is the number of limbs of M. When A < 2M, B < 2M and 2^(52k) > 4M, the result T is below 2M, fits in k limbs, and is congruent to A B 2^(-52k) mod N. The core converts into and out of this form and makes the final reduction mod N. A 2048-bit modulus gives k = 41, a 4096-bit one k = 80.

Column y (0 <= y <= 2k-1) sums every product a_x b_z and q_z m_x with x + z = y and x >= 1 for the quotient terms, plus the carry from column y-1. For y < k its low digit is q_y, and q_y m_0 = q_y 2^52 - q_y clears the digit and adds q_y to the carry. For y >= k its low digit is the result digit r_(y-k). Limbs of A, B and M at index k or above are taken as zero.

Lanes and windows
-----------------

Lane j (0 to 7, west to east) holds every limb x of A and M with x = 7 - j (mod 8), the class of lane j. Lanes 1 to 7 also hold a copy of m_(8-j). The work is divided into windows W = 7 to 2k+6. In window W lane j accumulates column W - j, and every lane takes the same broadcast limb in the same cycle. The broadcast limbs of window W are of class c = (W + 1) mod 8. For a broadcast b_y lane j uses a_x with x = W - j - y, and for a broadcast q_z it uses m_x with x = W - j - z. A product is accumulated only when 0 <= x <= k-1, and a quotient product only when also x >= 8. The local limb lies in row (W - 7 - y) div 8 of the lane's class in every lane, so all lanes read the same SRAM word.

At the end of each window every lane resolves its carry-save pair, together with the chain digit that arrived from the west, into a 116-bit binary value. The low 52 bits go east over the registered lane chain, to be added by lane j+1 at the end of the next window, when that lane holds the same column. The rest, below 2^64, stays in the lane as the start of its next column and is fed back as one binary row of the compressor tree. Only the low 52 bits may be split off without resolving first, because the Booth rows' sign extension makes the upper halves of a carry-save pair wrong by 2^64 on their own. The chain input of lane 0 is zero during a multiplication.

The digit that leaves lane 7 at the end of window W is final for column W - 7. For W - 7 <= k - 1 it is q_(W-7): lane 7 adds it to its own rest (the fold, for q m_0), the top keeps it in a quotient row buffer, and every lane j >= 1 multiplies it by its copy m_(8-j) in the next window (the copy product). These products cannot wait for the SRAM, because they fall due in the window right after the digit is made. For W - 7 >= k the digit is the result digit r_(W-7-k).

Schedule
--------

The sequencer issues one slot a cycle. A slot is one of: a MAC slot (one broadcast limb, one local read in every SRAM), a row read (one skewed word from every SRAM into the limb buffer), a row write (one word into every SRAM), an idle slot, or a null slot that only ends a window. The lanes see MAC, null and idle slots, and treat read and write slots as idle. The reference model computes this schedule slot by slot, and the RTL issues exactly the same slots.

Elements of window W
  For each group n = 0, 1, ... with y = c + 8n <= k-1, the element b_y is in the window when max(0, W-k-6) <= y <= W-7, and q_y when max(0, W-k-6) <= y <= W-15. Elements are ordered by their position e (2n for b_y, 2n+1 for q_y). The newest quotient q_(W-15), if it is an element, is taken from the top's quotient row buffer. All other elements come from the SRAMs.

Limb storage of B and Q
  Element e of class c lies at position p = 21c + e, in SRAM p mod 8, word 21 + p div 8 of the context. Eight consecutive positions lie in eight different SRAMs. If the stored elements of window W span positions p0 to p1, the window needs ceil((p1 - p0 + 1) / 8) row reads, and read i fetches positions p0 + 8i to p0 + 8i + 7.

Slot order of window W
  A. One MAC slot for each stored element, by position. A MAC slot comes at least 2 slots after the row read that fetched its element.
  B. The MAC slot of the newest quotient, if any.
  C. Row writes due in this window, each at least 5 slots after the last slot of the window that made its last digit: first the quotient row r when W = 8r + 16 and 8r <= k-1, then the result row t when W = k + 8t + 16 and 8t <= k-1.
  D. If W < 2k+6, the row reads of window W+1.
  E. The copy MAC slot, broadcasting q_(W-8), when 0 <= W-8 <= k-1. It comes at least 4 slots after the last slot of window W-1.

  The last slot of window W is the copy slot if there is one, else the last MAC slot of A and B, else a null slot placed after D. It comes at least 2 slots after the last slot of window W-1. Where a rule above is not met, idle slots are inserted before the slot in question.

Passes
  A pass runs windows W0 to min(W0+7, 2k+6), where W0 is the window counter (7 at the first pass). A pass begins with the row reads of its first window unless it directly follows the pass before it in the same multiplication (same context and k, and the next window), whose slots D have fetched them. A NOP or an illegal op between two passes takes one cycle and does not break the run. A cycle in which no op runs counts as an idle slot. Any other op does break the run, and a rule that refers to a slot before the break is then taken as met, but the clear of a first pass still comes at least 5 cycles after the last MAC or null slot, with idle slots that the reference model does not count. The clear of a first pass rides on its first slot. After window 2k+6 the last pass writes the result rows not yet written, in order, each at least 5 slots after the last slot of the window that made its last digit. The pass ends with its last slot, and the next op is taken at the edge that ends that slot.

The quotient row r holds q_(8r) to q_(8r+7), each in SRAM (5i + 2r + 1) mod 8 for q_(8r+i). The result row t holds r_(8t) to r_(8t+7), each in the SRAM of lane 7 - (i mod 8) for r_i. The top keeps two row buffers of each kind and fills them in turn, so that a row can still serve the newest quotient after the next row has started.

Throughput
  Counted by the reference model, a 2048-bit multiplication (k = 41) takes 647 slots in 11 passes and a 4096-bit one (k = 80) 1945 slots in 20 passes. The array makes 8 limb products in every MAC slot. Of the 647 slots at k = 41, 492 are MAC slots, 98 are row reads, 12 are row writes and 45 are idle or null slots, most of them waiting for the quotient in the short early windows. The figure mm2048_cycles is measured by the testbench from the edge that takes the first pass to the edge that takes the op after the last pass, and its limit is 660 cycles at a digit width of 52 bits.

Lane
----

Each lane is a hardened tile with the pipeline below. Edges are counted from the edge n at which the lane samples a slot's inputs.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - contents
   * - n
     - operand registers
     - local limb (SRAM read data, zero unless bcast_mac), broadcast limb, slot controls
   * - n+1
     - tree register
     - two rows from Booth recoding, 27 partial products and the rest row, reduced by seven levels of full adders
   * - n+2
     - accumulator
     - carry-save pair, sum and carry, 116 bits each, updated by a 4:2 level from the tree register
   * - n+2
     - chain register and rest register
     - when the slot ends a window: the resolved value of the accumulator's next state plus the chain input
   * - n+2
     - accumulator restart
     - for lane 7 when folding: the low digit, loaded into the sum as the accumulator restarts
   * - n+3
     - tree register
     - the rest, as a feedback row
   * - n+4
     - accumulator
     - the rest included

The multiplier digit width is 52 bits, so one limb product enters each lane in every MAC slot. The accumulate loop is the 4:2 level alone, and the carry-propagate resolve sits beside it, fed from the loop's next state. Clock gates hold the operand, tree, rest and feed-through registers when their slots carry nothing.

Lane ports, sampled at every clk edge:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - clk, rst
     - 1
     - in
     - south
     - clock and synchronous reset from the top
   * - bcast_limb
     - 52
     - in
     - south
     - broadcast limb of the slot
   * - bcast_mac
     - 1
     - in
     - south
     - accumulate the product of this slot in this lane
   * - bcast_last
     - 1
     - in
     - south
     - this slot ends a window
   * - bcast_fold
     - 1
     - in
     - south
     - with bcast_last: add the resolved low digit to the rest
   * - bcast_op
     - 3
     - in
     - south
     - 0 none, 1 clear, 2 normalize split, 3 normalize add, 4 restore, 5 save, 6 read
   * - bcast_word
     - 3
     - in
     - south
     - word for save and restore: 0 sum low, 1 sum high, 2 carry low, 3 carry high, 4 chain
   * - mem_rdata
     - 64
     - in
     - south
     - read data of the lane's SRAM
   * - mem_wdata
     - 64
     - out
     - south
     - save word, registered
   * - chain_in
     - 64
     - in
     - west
     - chain register of the lane to the west
   * - chain_out
     - 64
     - out
     - east
     - chain register
   * - res_out
     - 64
     - out
     - north
     - read data passed to the write-back register, registered
   * - scan_en, scan_in, scan_out
     - 1
     - in, in, out
     - south
     - scan chain

Operations, with effect at edge n: clear zeroes the accumulator, tree, rest and chain registers. Normalize split loads the chain register with the resolved value div 2^52, the sum with its low 52 bits and the carry with zero, with the chain input taken as zero. Normalize add loads the rest register with chain_in, which reaches the accumulator at n+2, and zeroes the chain register. Restore loads the named word from mem_rdata. Save loads mem_wdata with the named word. Read loads res_out with mem_rdata. The top issues clear, normalize, save and restore only when no product or rest is in the lane pipeline. The sum and carry high words hold bits 115 to 64 in their low 52 bits.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - sequencer
     - op decode, window and class counters, the slot program, SRAM address generation with skewed rows, LOAD, READ, SAVE, RESTORE and NORM sequences
   * - limb buffer and broadcast
     - limb buffer of three rows (24 limbs), refilled by row reads, and the broadcast register, fed from the buffer, the quotient row buffer or lane 7's chain register
   * - wrap
     - the register after lane 7's chain output, and lane 0's chain input (zero, or the wrap during NORM)
   * - row buffers
     - two quotient and two result row buffers, one digit per SRAM
   * - collect
     - write-back register, one 64-bit slot above each lane
   * - operand register
     - one 512-bit row with the rotation for the skewed B layout
   * - ring
     - configuration register on ring_clk, transfer register, request and acknowledge synchronizers, clk side configuration
   * - memory
     - eight fakeram_256x64 macros behind a wrapper, one per lane

A MAC slot for the copy product loads the broadcast register straight from lane 7's chain register, which holds the quotient from edge n+2 of the last slot of the window before. The copy slot's edge n is then at least 4 slots later. The row buffers take lane 7's chain register one edge later, which sets the 5 slots before a row write.

SRAM map
--------

Each context uses words 64c to 64c+63 of every SRAM. Word offsets within a context:

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 9
     - A, limb x of the lane's class in word x div 8
   * - 10 to 19
     - M, likewise
   * - 20
     - copy limb m_(8-j), lanes 1 to 7
   * - 21 to 41
     - B and quotient positions 0 to 167
   * - 42 to 51
     - R, limb x of the lane's class in word 42 + x div 8
   * - 52 to 61
     - SAVE words 0 to 9
   * - 62, 63
     - unused

Lane j holds the limbs of class 7 - j, so slot s of a row of A, M or R belongs to lane 7 - s. Row i of B is stored with limb 8i + s at position 21s + 2i, in SRAM (5s + 2i) mod 8, so loading it rotates the row.

Context save
------------

.. list-table::
   :header-rows: 1

   * - save word
     - lanes
     - contents
   * - 0 to 3
     - all
     - the lane's carry-save pair as it stands, as sum bits 63 to 0, sum bits 115 to 64, carry bits 63 to 0 and carry bits 115 to 64, and zero above bit 51 in words 1 and 3. Only (sum + carry) mod 2^116 is defined, and the reference model gives it as the sum with a zero carry.
   * - 4
     - all
     - chain register (in lane 7 this is also the wrap digit)
   * - 5, 6
     - all
     - quotient row buffers 0 and 1, the digit destined for this lane's SRAM, and zero above
   * - 7, 8
     - all
     - result row buffers 0 and 1, the digit destined for this lane's SRAM, and zero above
   * - 9
     - lane 0
     - window counter in bits 7 to 0, and zero above. A counter below 7 runs as the reference model runs it.

The limb buffer is not saved. A pass after RESTORE begins with the reads of its first window. Nothing is added to the accumulate loop for the save: words leave through the lane's save register and return through the restore path of the operand stage.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - clk
     - 1.111 ns
     - south edge, centre
     - every lane and most of the top
   * - ring_clk
     - 10 ns
     - west edge
     - configuration ring, asynchronous to clk

Setup uncertainty is 35 ps on clk and 300 ps on ring_clk, hold uncertainty 8 ps on both. rst_n and ring_rst_n are synchronized in their own domains and distributed synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset. The lanes get a registered reset, rst, from the top. The port handshakes come from flip-flops that the synchronized reset clears. The request and acknowledge between the ring and clk each pass a two-flip-flop synchronizer, and the transfer register is held stable while a request is open. The modes are func and shift. In shift both clocks run at 10 ns, scan_en is 1 and every clock gate is open through its test enable.

Insertion delay is at most 350 ps from a tile's clock pin to its flip-flops and at most 595 ps from the block's clk pin to any flip-flop. The top's registers hang on a tree built by the tree builder. Each tile and each SRAM gets a branch of its own, a buffer beside the clk pin and repeaters every 60 um on the way to its clock pin. A delay line of clock buffers at the root and short chains of small buffers ahead of each clock gate, branch and leaf buffer then bring every group of registers to the same arrival. The top's own registers and the SRAM clock pins are balanced to the tiles' flip-flops, not to the tile pins, because a top register clocked 350 ps early fails hold on the broadcast at the fast corner. Port registers sit on one branch, so that their arrivals agree within 30 ps. The port budgets count from the mean clock arrival at the port registers, and the vector register file on the same spine is clocked at 595 ps. The port registers' arrival is therefore held between 565 and 595 ps at the slow corner, and at the fast corner within 30 ps below the latency that the same tree gives the tiles' flip-flops there. With an earlier arrival, new write-back data could reach the register file before its own edge.

Size
----

The first estimate planned about 26,000 cells for each lane and about 16,000 for the top's own logic, about 224,000 synthesized cells in all. The lane synthesizes to 17,779 cells at a 52-bit digit, the widest digit that the requirements accept, so its planned size is corrected to about 18,000 cells and the block's to about 162,000 synthesized cells. Nothing was left out to reach this: no logic is added to fill the estimate and no function is cut. The lane's cell ceiling is 36,000 and the top's own 32,000. The outlines are fixed: the lane at 45.846 um by 91.692 um (4,204 um2 at most) and the top at 473.958 um by 179.820 um (85,228 um2 at most).

RTL freeze
----------

The RTL is frozen as it stands at commit 6f5e419, the last commit that changed rtl/. It was first frozen at e7edf7e, and the one change since, to the sequencer's issue_ready, is in the top alone. The first routed top called for one change at the tiles' scan inputs, which the RTL already took from the top's scan_in ports. Layout now stitches each chain from that port through its tile and then through the top's band, so the RTL is unchanged, and the routed top's equivalence, RTL and crossing checks pass against it (runs/vmm_second_signoff.rst). A later change to rtl/ needs a reason from a sign-off report, a review finding or a failing test, and the commit that makes it names that reason.
