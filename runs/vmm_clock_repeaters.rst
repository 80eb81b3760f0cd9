Clock slew: repair of the whole clock network at the closure stage
==================================================================

A seventh attempt at the clock-tree slew (signoff/pending, clock_slew), this one on the routed database, as a scripted stage on the extracted wires. It ran in an experiment clone of commit 3582a73 whose build held the release 1.2 build's stages up to the ECO (the same final.odb and final.spef), on eight threads, with only flow/vmm/closure.tcl changed, in three trials. None is kept, and the change is not in the flow.

Where the slow pins are
-----------------------

On the closed top of release 1.2, at SS on its extracted wires (an analysis session with the tiles' slow view; wire lengths from the DEF), 97 input pins of the clock network over 60 ps sit on 29 nets. The flat check in make signoff counts 104 clock pins over 60 ps on the same database, and this stage, on the ECO's database before its own repairs, 104 input pins:

.. list-table::
   :header-rows: 1

   * - nets
     - driver, its own output slew
     - loads
     - slowest load
   * - delaynet_1, 2 and 4 of clk (the delay chains' sources)
     - BUFx12, 36 to 62 ps
     - 6 to 15 delay-chain heads, 49 to 77 um from the driver, 80 to 209 um of wire
     - 64 to 144.6 ps
   * - the first net under 9 row-buffer and operand-row clock gates (clknet_0_u_row_buffers.*, clknet_0_u_operand.row_clk_2)
     - BUFx12, 36 to 56 ps
     - 5 to 12 delay-chain heads, 41 to 54 um away, 105 to 182 um of wire, up to 59 um of it on M3
     - 68 to 120.5 ps
   * - 6 nets inside delay chains (clkdelay_split_*)
     - BUFx2, 62 to 74 ps
     - 2 to 4 heads of later chains, 20 to 46 um away
     - 62 to 76 ps
   * - 10 upper tree and branch nets (clknet_1_0_0_clk, clknet_2_2_0_clk, clk_regs, clknet_0_clk_regs, two level-5 nets of clk_regs, the SRAM and tile branches)
     - BUFx12 or BUFx12f, 29 to 38 ps
     - 1 to 5 loads, 36 to 89 um away, 81 to 137 um of wire
     - 61 to 90.5 ps
   * - one register leaf under the gate of row buffer 1, SRAM 5
     - BUFx12, 35 ps
     - 15 flip-flops within 26 um
     - 62.5 ps

Except behind the BUFx2 cells, the driver's own output is fast and the wire makes the slew: the same pins read nearly as slow at FF (131.8 ps at the worst), so a larger driver does not cure them.

The change
----------

The closure stage mended register clock pins only, by moving their leaf drivers. The second trial extended it to every input pin of the clock network over 57 ps at the slowest corner (the SDC's 60 ps less the stage's 3 ps margin), grouped by driving net:

- a driver whose own output was over 60% of the target, with the wire adding no more than a quarter of the target, took the next larger cell of its kind (BUFx2 to BUFx3);
- on any other net, a BUFx12f repeater took the slow loads, at the point between the driver and their centre where the longer of its input wire and its longest output wire is shortest; slow loads more than 50 um apart were split at their median into two groups, each with its own repeater;
- a round that changed the clock left hold repair to the next round, which first trims the moved arrivals by flavour (the ECO's trim, with the ECO's bounds) on the newly extracted wires; two rounds after the first route.

The first trial also upsized BUFx12 drivers whose output was over 34 ps. Its repair phase upsized 27 drivers, added 8 repeaters, and then needed 338 hold buffers for 251 endpoints against arrivals that the new nets' missing wires made early; it was stopped in its route and not measured. The rule above (wire share) came from reading its list: the BUFx12 upsizes could not shorten the wire.

Second trial: repeaters ahead of the slow loads
-----------------------------------------------

The second trial's first round resized 10 BUFx2 drivers and added 32 repeaters on 35 nets; its route of 146 nets ended with 0 violations. On the extracted wires after that route, read by the stage:

.. list-table::
   :header-rows: 1

   * - at SS unless named
     - ECO's database (release 1.2)
     - after the clock repairs, extracted
   * - clock-network input pins over 60 ps
     - 104 (worst 144.4 ps at clkdelay_35/A)
     - 26 (worst 157.2 ps, at the input of the repeater on clknet_1_0_0_clk)
   * - latest flip-flop clock arrival
     - 591.1 ps
     - 653.4 ps, against the limit of 595 ps
   * - flip-flop skew, SS and FF
     - 49.7 ps, 51.6 ps
     - 103.1 ps, 76.4 ps
   * - tiles' clock pins, SS
     - 565.9 to 588.9 ps
     - 565.3 to 627.1 ps
   * - setup at SS, hold at FF (TNS)
     - +7.5 ps, +2.1 ps
     - -6.1 ps, -39.2 ps (-6,778.8 ps)

The second round's trim by flavour then changed 88 clock buffers and left 1 flip-flop over 592 ps, but 445 port registers outside their window at SS and 487 at FF (221 and 63 on the ECO's database). The run was stopped there, before the second round's route, and not kept.

Why the repeaters cost so much
------------------------------

Each of the 32 repeaters cost 22.7 to 38.5 ps at SS between its input and its output (read on the routed database with its extracted wires: for example 25.4 ps on delaynet_4_clk and 33.0 ps on the operand row gate's net), while the wire delay that it took away was smaller; and repaired nets lie in series: the register tree's trunk has two repeaters (on clk_regs and clknet_0_clk_regs), and two of its level-5 nets a third. The latest flip-flop after the round, lanes[2].u_sram.data_q[35]_reg at 653.4 ps, is clocked through two repeaters: the one on clknet_1_0_0_clk, whose input read 157.2 ps (the slowest pin left) and which took the clock from 146.6 ps at its driver's output to 237.1 ps at its own, and the one on delaynet_4_clk (348.0 to 378.8 ps). The tree's latest flip-flop stood 3.9 ps under the 595 ps limit on the ECO's database, so no branch can take a stage more.

Third trial: repeaters in place of delay-chain heads
---------------------------------------------------

So that each chain keeps its number of stages, the third trial let a BUFx12f take the place of a group of slow heads of delay chains: the heads' loads moved onto the repeater's output and the heads were removed. Where the slow loads were not delay cells, the driver was moved where its input wire and its longest output wire are about equal (as the closure stage moves leaf drivers), or left. Its first round resized 10 BUFx2 drivers, replaced 67 heads by 22 repeaters, moved 5 drivers and left 14 pins; the route of 132 nets ended with 0 violations. Extracted:

.. list-table::
   :header-rows: 1

   * - at SS unless named
     - ECO's database (release 1.2)
     - after the third trial's first round, extracted
   * - clock-network input pins over 60 ps
     - 104 (worst 144.4 ps)
     - 35 (worst 151.6 ps at clkdelay_953/A, a head that had not been slow)
   * - latest flip-flop clock arrival
     - 591.1 ps
     - 683.7 ps
   * - flip-flop skew, SS and FF
     - 49.7 ps, 51.6 ps
     - 155.2 ps, 104.4 ps
   * - setup at SS, hold at FF (TNS)
     - +7.5 ps, +2.1 ps
     - -44.4 ps, -59.8 ps (-2,110.5 ps)

The second round's trim then left 865 flip-flops over 592 ps and 477 and 488 port registers outside their windows; the run was stopped there.

The latest flip-flop, u_row_buffers.buffers[0].srams[0].digit[10]_reg, read 566.7 ps on the ECO's database and 683.7 ps here. Along its clock path (analysis sessions at SS on both databases), the 117 ps came from wires laid again and from the cells that their slow transitions slowed (clkbuf_1_0_0_clk 16.3 ps more, clkdelay_953 12.2 ps more): the input of clkbuf_1_0_0_clk, which the trial had moved 11.3 um, went from 118.9 ps (slew 33.8 ps) to 152.6 ps (slew 128.4 ps), and the wire from the row-buffer gate's first buffer to the head clkdelay_953 from 4.9 ps to 49.4 ps (slew 41.3 to 151.6 ps). Those nets had been routed again. Their wires, read from the DEF of each database:

.. list-table::
   :header-rows: 1

   * - net
     - route stage's wire (ECO's database)
     - routed again by the closure
   * - clknet_0_clk (the root's output)
     - 54.9 um, 48.7 um of it on M4, 2.0 um on M2 and M3
     - 138.7 um, 47.5 um of it on M2 and M3
   * - clknet_1_0_0_clk
     - 100.7 um, 48.1 um on M2 and M3
     - 165.4 um, 61.8 um on M2 and M3
   * - the first net under row buffer 0, SRAM 0's gate (three heads fewer)
     - 112.5 um, 3.5 um on M2 and M3
     - 176.2 um, 27.3 um on M2 and M3

Why
---

A clock net whose pins change on the routed top is routed again among finished signal wires, and the router lays it longer and lower than the route stage did, which routed it with the layers still free: 34 to 45 ps more on single nets here. That, and the 23 to 39 ps that each added stage costs at SS, against 3.9 ps of insertion delay left under 595 ps, is why neither form of the repair can hold the tree's balance on the routed top. A repair there would have to keep the trunk's wires as they are (the router lays again every net whose pins change), so the slow nets have to be mended before detailed routing: heads of delay chains within reach of their drivers and short first nets under the gates at the tree, judged at global route with a capacitance estimate that matches extraction (runs/vmm_resistance_aware.rst).
