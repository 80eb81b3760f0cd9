Design review
=============

The architecture was reviewed before design work against the requirements alone, by working concrete cases through it. Each row below is a fault that was shown with a failing case, with the fix that the specification now carries and the test or run that must show the fix. Rows 11 to 13 come from a second reading of the architecture and the requirements, row 14 from the four-state reset simulation, and row 15 from the flat timing of the closed top.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A context switch lost the state outside the accumulators. With k = 16, A = 2^52 and B = 2^364, lane 6 forms a_1 b_7 in the last window of a pass and its digit is still in the chain register when the context is saved, so q_8 came out 0 instead of 1. The wrap digit and digits waiting for a full quotient or result row were lost the same way, and a new multiplication inherited the old accumulators.
     - serious
     - SAVE writes every lane's chain register (lane 7's is the wrap digit), both quotient and both result row buffers and the window counter, besides both carry-save vectors. A first pass clears the accumulators, the chain and the row buffers.
     - Testbench run test=switch (a switch at every pass boundary of 2048- and 4096-bit multiplications, including this case); model test of the same.
   * - 2
     - Splitting a carry-save pair by shifting gave a remainder wrong by 2^64. For a = 1 and b = 2 in lane 7, Booth recodes b as -2 and +1, the pair is S = 2^116 - 6 and C = 8, and (S >> 52) + (C >> 52) + 1 = 2^64 where the true remainder is 0.
     - serious
     - A full 116-bit carry-propagate resolve at each window end, fed from the loop's next state beside the loop, with the binary rest fed back as a row of the compressor tree.
     - Lane testbench (tests/lane) with negative Booth digits at every position and this case; testbench runs test=mul2048 and test=mul4096 with such operands.
   * - 3
     - A 2048-bit target of 560 cycles could not be met. k = 41 needs six broadcasts per limb, 492 MAC slots with the lanes 84% busy, and the row reads, row writes and quotient waits add about 150 cycles.
     - serious
     - Target of 660 cycles at a 52-bit digit, scaled by 52/D. The schedule is fixed slot by slot in the specification, and the reference model counts it (648 slots).
     - Testbench run test=workload prints FIGURE mm2048_cycles (647) and FIGURE digit_bits (52), held by the sign-off goal; the model's count is also 647.
   * - 4
     - A top utilization of 52% of the top's placeable area was impossible. Its 16,000 cells need about 3,700 um2 at 52%, while the channels alone give 7,700 um2 and the strip beside the 42 um SRAMs about 14,000 um2.
     - serious
     - The top's utilization counts all its instances (cells, taps, SRAMs and tiles) over its core area, about 97,500 um2 at the estimates.
     - Floorplan check (make check-floorplan) in CI measures tile and top utilization and fails off target.
   * - 5
     - Top registers balanced to the tile clock pins launch about 180 ps before the tile flip-flops at the fast corner. The broadcast to lanes 3 and 4 missed hold by about 160 ps on about 560 pins.
     - moderate
     - The top's tree balances its registers and the SRAM clock pins to the tiles' flip-flops, using each tile's internal latency, within the 595 ps cap.
     - Flat timing across the hierarchy at the fast corner, and the insertion delay and skew report.
   * - 6
     - The per-stage budget was 45 to 85 ps too generous. SDFHx1 clock-to-output and setup is about 100 ps at SS with LVT (126 to 150 ps with RVT), and the derate applies to data and to the unshared clock path.
     - moderate
     - Budget restated as about 915 ps in a tile and 875 ps across a boundary. LVT or SLVT flip-flops in the tree and accumulate stages.
     - Placed timing at SS with scan flip-flops, clock gates, OCV and uncertainty, read per stage.
   * - 7
     - The configuration ring had no update stage, so the core's copies changed on every ring_clk edge, a multi-bit field could be read half old and half new, a ring reset forced defaults into the core in mid-pass, and bytes sent just after the ring reset were lost.
     - moderate
     - Configuration register, update command, transfer register and a request and acknowledge crossing. The clk side applies a configuration only between ops. A ring reset clears only the ring side. The first byte taken after a ring reset is stated.
     - Ring unit test (tests/ring), and testbench runs test=config and test=reset_ring with ring loads during multiplications, a ring reset alone in mid-traffic and a byte at the first edge after it.
   * - 8
     - Ports accepted transfers while the logic behind them was already in reset.
     - moderate
     - Superseded by row 12: the handshakes come from flip-flops cleared at the edge at which the synchronized reset reaches the logic, and transfers completed before that edge are discarded, as the interface document (Resets) states.
     - Testbench run test=reset_core: the handshakes at every edge, in mid-transfer, at the minimum length, and an op in the first cycle after the reset.
   * - 9
     - Loading row 0 of M wrote two words into seven SRAMs in one cycle (m_x into lane 7-x and its copy into lane 8-x).
     - moderate
     - That LOAD takes two memory cycles and holds opnd_ready low for one extra cycle.
     - Testbench run test=ports: LOAD of M row 0 followed at once by a multiplication, with an operand row offered in every cycle.
   * - 10
     - The explicit normalization kept the rest and passed the low digit, against the requirements, and a 52-bit chain was too narrow for a rest of up to 64 bits.
     - moderate
     - NORM keeps the low 52 bits in each lane and passes the rest east over a 64-bit chain, with lane 7's rest wrapping to lane 0. During a multiplication the chain carries the travelling digit.
     - Testbench run test=norm on accumulators holding 2^100 + 7, values near 2^116 and the wrap; model test of the same.
   * - 11
     - Port budgets assume the port registers are clocked like the vector register file, but nothing fixes their arrival. With every port register at 450 ps and the register file at 595 ps, new write-back data reaches the register file before its own edge and is captured a cycle early, at any frequency.
     - moderate
     - The port registers' clock arrival is given a target window matched to the register file at each corner (see the floorplan and clocking document), and the ports are timed against that arrival.
     - Insertion delay report of the port registers at both corners, once the clock tree is built.
   * - 12
     - Handshake outputs that fall combinationally when rst_n asserts change inside the core's sampling window, so the core can see an op both accepted and pending.
     - moderate
     - issue_ready, opnd_ready and wb_valid come from flip-flops cleared by the synchronized reset, and change only after clk edges.
     - Testbench run test=reset_core, checking the handshakes at every edge after rst_n falls and rises; four-state check (tests/xcheck).
   * - 13
     - A ring reset while an update was pending could clear the shadow bits while the clk side was still taking them, so the next instruction ran with a mixed or zero configuration.
     - moderate
     - The transfer register is not cleared by a ring reset and changes only while no request is open. A ring reset withdraws the request, so the clk side takes a whole configuration or none.
     - Ring unit test (tests/ring) sweeping the ring reset over a whole handshake in 0.37 ns steps (all old or all new, never mixed), and testbench run test=reset_ring.
   * - 14
     - At power-up both resets are asserted together, and the clk side leaves its reset about 20 ns before the ring reset has cleared the request flip-flop. A request that powers up set, with a random transfer register, was taken as a configuration, so every context could come up disabled. Found in the four-state reset simulation with the ring side started in that state.
     - moderate
     - The clk side takes no request from the third clk edge after ring_rst_n falls until the third clk edge after it rises, through a synchronizer of its own. ring_rst_n stays low for at least 4 ring_clk cycles, so the request falls about 10 ns before the rise, against the 1,111 ps bound on its path.
     - Ring unit test with both resets, and the testbench run that starts both resets together from a random state.
   * - 15
     - The two windows of row 11 do not agree under one tree. On the closed top the tiles' flip-flops arrive at a mean of 568.0 ps at SS and 294.4 ps at FF, a ratio of 0.518. A port register whose clock scales between the corners like theirs lies inside 565 to 595 ps at SS and inside 264.4 to 294.4 ps at FF only if it arrives between 565 and 568 ps at SS. The port registers' own ratios run from 0.491 to 0.537 (mean 0.510, which allows 565 to 577.6 ps), and their leaf groups spread over 550.3 to 587.2 ps at SS, so 214 lie outside the window at SS and 62 at FF.
     - moderate
     - None in this revision. The fast window takes the tiles' mean as the register file's arrival, while the slow window takes the register file's own 595 ps, 27 ps above the tiles' mean there, and the requirements give the register file's arrival at the slow corner only. Either the fast window is derived from 595 ps with the scaling of the block's own tree (278.4 to 308.4 ps on the closed top), or the port registers' branches are built with a lower fast-to-slow ratio than the tiles', which takes about 200 ps of RVT delay cells in each of them. The check keeps the windows as specified and the miss stays in signoff/pending.
     - scripts/sta_checks, port_registers at SS and FF (runs/vmm_closure.rst, What stays open).
