Top: the clock tree's upper nets on M6 and M7
==============================================

Fifth attempt at the clock-path slew (signoff/pending, clock_slew). The closed top (vmm-closure bbd6b5b1, release 1.2 build) has 104 clock-tree pins over the SDC's 60 ps at SS. This run reads where their wires lie, moves the tree's upper nets to the two least resistive signal layers, and judges the change at global route, as the earlier attempts were judged (runs/vmm_tree_split.rst, runs/vmm_closure.rst).

Cause read on the closed top
----------------------------

The routed DEF of the closed top (build/vmm/closed.def, wire lengths summed by layer from its NETS section) puts the clock nets on the lower layers: 7.80 mm on M2, 9.03 on M3, 9.49 on M4, 5.83 on M5, 2.55 on M6 and 0.22 on M7, leaf nets included. The platform's per-layer resistance (setRC.tcl of the ASAP7 platform) is 46.2 ohm/um on M2, 36.3 on M3, 20.3 on M4, 19.3 on M5, 11.9 on M6 and 12.5 on M7. The net behind the worst pin, delaynet_4_clk (a BUFx12 driving eight delay-chain heads and one buffer, 135.6 um across), has 209 um of wire: 14.0 um on M2, 31.2 on M3, 34.2 on M4, 67.2 on M5 and 62.2 on M6. Its driver's output reads 61.6 ps at SS and the heads 139 to 145 ps, so most of the edge is lost in the wire. Every net with a pin over 60 ps is driven by a BUFx12 or BUFx12f, or by a BUFx2 delay cell; a larger driver does not speed such a wire (runs/vmm_closure.rst, first closure version).

The global-route stage (flow/vmm/groute.tcl) already asked for the clock on M4 to M7 with `set_routing_layers -clock M4-M7`. The global router applies that range only to clock nets above the leaves, and M4 and M5 are no faster than each other.

Versions, judged at global route
--------------------------------

Each version ran the vmm-groute stage at eight threads in a clone of commit bbe38b3 whose earlier stages were copied from the closed top's build, so that make found them up to date (vmm-cts unchanged). The figures are the stage's own report after repair (build/vmm/groute_timing.txt), on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - clock on M4 to M7 (release 1.2 build, vmm-groute 5e023a15)
     - A: clock on M6 to M7
     - B: clock on M5 to M7
     - C: A, and the nets behind gates routed again on M6 to M7 after each round
     - D: A, every net routed afresh at the end, then C's step once
   * - clock-tree pins over 60 ps at SS or FF, worst
     - 98, 136.2 ps at clkdelay_35/A
     - 74, 143.0 ps at clkbuf_2_1__f_u_row_buffers.buffers[3].srams[2].digit_clk/A
     - 59, 149.5 ps at clkdelay_1519/A
     - 62, 285.4 ps at clkdelay_1087/A
     - 70, 145.8 ps at clkbuf_3_0_0_lanes[7].u_sram.data_clk/A
   * - setup at SS, hold at FF
     - +10.4 ps, -7.8 ps
     - +12.2 ps, +2.2 ps
     - +0.7 ps, -3.6 ps
     - +12.1 ps, -1.8 ps
     - -44.7 ps, -51.0 ps
   * - flip-flops at SS: earliest to latest, skew
     - 545.5 to 593.5 ps, 48.0 ps
     - 559.3 to 591.5 ps, 32.2 ps
     - 557.8 to 591.2 ps, 33.4 ps
     - 543.3 to 587.3 ps, 44.1 ps
     - 535.6 to 638.4 ps, 102.8 ps
   * - tiles' clock pins at SS, skew
     - 572.9 to 591.3 ps, 18.4 ps
     - 563.8 to 573.3 ps, 9.5 ps
     - 566.1 to 580.4 ps, 14.3 ps
     - 563.8 to 573.1 ps, 9.3 ps
     - 543.0 to 590.2 ps, 47.2 ps
   * - port registers outside 565 to 595 ps at SS; range at SS and at FF
     - 50; 562.1 to 586.1 ps, 280.2 to 312.1 ps
     - 8; 562.4 to 585.1 ps, 282.3 to 305.2 ps
     - 29; 562.2 to 588.6 ps, 280.1 to 309.6 ps
     - 8; 562.4 to 585.1 ps, 282.3 to 305.2 ps
     - 116; 551.8 to 638.4 ps, 281.3 to 342.8 ps
   * - hold buffers
     - 1,803
     - 1,857
     - 2,185
     - 1,822
     - 1,857
   * - overflow
     - 0
     - 0
     - 0
     - 0
     - 0

A moves the range to M6 and M7 and changes nothing else. The delay chains' feeding nets left the top of the list (delaynet_4_clk's heads fell from 136 ps to under 100 ps), the tree balanced more tightly on the faster wires, and the port registers came nearer their window at SS, for 54 more hold buffers. A was run twice and gave the same report both times.

B keeps M5 for the vertical wires. It left fewer pins over than A but a worse hold and setup figure and 328 more hold buffers than A.

Why the gated trees kept their slow wires
-----------------------------------------

After A's global route, of the 255 clock nets above the leaves with 20 um or more of guides on M4 to M7, 70 still had more than 30% of that length on M4 and M5: every one of them lies behind a clock gate (the row-buffer, broadcast-row, operand-row and collect gates) or in a delay chain under one. The global router reports 2,396 clock nets, but it laid those nets on the lower layers whatever the range (see Why the range did not hold, below). The worst pin of A sits on one of them, clknet_0_u_row_buffers.buffers[3].srams[2].digit_clk: a BUFx12 beside the row-buffer gate of SRAM 2 at (194, 45) um drives six loads between x = 157 and 221 um over 30.8 fF of wire, laid as a staircase of M2 and M3 guides; its output reads 46.6 ps and its loads 141 to 143 ps at SS.

A route of its own for those nets (flow code tried in C and D, not kept: every clock net that drives no register, SRAM or tile clock pin and spans 20 um or more, marked for the incremental global route by taking its driver off the net and putting it back, and routed with both layer ranges at M6 to M7) was probed first on A's global-route database. Routed afresh, that database left 63 pins over 60 ps, and with the 237 such nets routed again on M6 and M7, 18 (worst 145.7 ps); the probe's timing was not read. Inside the stage the step did not carry over. In C, which ran it after the first route, after each balance round and after the chains' reordering (and, in a second version with the same figures, after repair's rounds as well), the incremental routes left some clock nets on long detours: clknet_0_u_row_buffers.buffers[3].srams[3].digit_clk, 55 um across, had 31.2 fF of wire, 142 um of M3 guides and 285.4 ps at clkdelay_1087/A, where a fresh route of the same placement gave it 15.9 fF and 34.3 ps. D routed every net afresh after repair and then ran the step once; the signal nets' new routes undid the repair and the balance (latest flip-flop 638.4 ps, setup -44.7 ps, hold -51.0 ps). Neither is kept.

After detailed routing
----------------------

A went on to detailed routing (vmm-route at eight threads in the same clone, 2,741 s against the release 1.2 build's 3,493 s). The clock-pin figures below come from an analysis session on each routed database with its extracted SPEF at SS, the top with the tiles' slow views, counting every pin that carries the clock (the larger of the rising and falling slew); they are not the project's own check, which reads the final database flat across the tiles (scripts/sta_checks).

.. list-table::
   :header-rows: 1

   * - after detailed routing, extracted, SS
     - clock on M4 to M7 (release 1.2 build, routed.odb of vmm-route 3aded9a1)
     - A: clock on M6 to M7
   * - router violations
     - 61
     - 20
   * - setup at SS, hold at FF (stage report)
     - -19.0 ps, -10.7 ps
     - -11.0 ps, -8.2 ps
   * - clock-tree pins over 60 ps, worst
     - 111 of 9,720, 144.2 ps at clkdelay_35/A
     - 87 of 9,922, 126.4 ps at u_row_buffers.buffers[3].srams[3].digit[11]_reg/CLK
   * - flip-flops at SS: earliest to latest, skew
     - 525.5 to 594.6 ps, 69.1 ps
     - 546.2 to 606.0 ps, 59.8 ps
   * - flip-flops later than 595 ps at SS
     - 0
     - 267
   * - tiles' clock pins at SS
     - 566.3 to 587.6 ps
     - 563.5 to 575.9 ps

The delay-chain heads left the list, as at global route. The flip-flops over 595 ps are row-buffer registers (u_row_buffers.buffers[3].srams[3] and srams[7], buffers[1].srams[3]), whose gated trees the global router laid on the lower layers; on global-route parasitics no flip-flop of the tree was later than 591.5 ps.

After the ECO's trim
--------------------

The ECO stage (flow/vmm/eco.sh) started on A's routed database in the same clone. Its first phase, the trim by flavour (flow/vmm/trim.tcl), had ended when this record was written; its report (build/vmm/eco_timing.txt) against the release 1.2 build's:

.. list-table::
   :header-rows: 1

   * - ECO trim by flavour, extracted
     - clock on M4 to M7 (release 1.2 build)
     - A: clock on M6 to M7
   * - clock buffers changed, rounds
     - 68 in 565
     - 46 in 455
   * - summed window and limit violation before and after
     - 19,158 ps, 5,108 ps
     - 12,908 ps, 4,096 ps
   * - port registers outside the trim's windows (566 to 594 ps at SS, 262.5 to 290.5 ps at FF)
     - 321 at SS, 446 at FF
     - 345 at SS, 303 at FF
   * - other flip-flops over 592 ps; latest flip-flop at SS
     - 0; 590.6 ps
     - 0; 590.3 ps
   * - setup at SS, hold at FF after the trim and the hold trim
     - -19.0 ps, -10.7 ps
     - -11.2 ps, -4.4 ps

The trim brought every flip-flop of A under 592 ps, so the 267 late flip-flops after detailed routing do not stand after it. The whole ECO then ended on A (2,905 s against the release 1.2 build's 7,405 s):

.. list-table::
   :header-rows: 1

   * - after the ECO (final.odb, extracted)
     - clock on M4 to M7 (release 1.2 build)
     - A: clock on M6 to M7
   * - nets routed again, incremental route and repair round; violations
     - 136 and 34; 0
     - 88 and 13; 0
   * - setup at SS, hold at FF (stage report)
     - +7.5 ps, +2.1 ps
     - +11.1 ps, +2.4 ps
   * - latest flip-flop at SS
     - 591.1 ps
     - 590.6 ps
   * - clock-tree pins over 60 ps at SS (analysis session as above), worst
     - 111 of 9,720, 144.4 ps at clkdelay_35/A
     - 88 of 9,922, 126.5 ps at u_row_buffers.buffers[3].srams[3].digit[11]_reg/CLK

Closure and make signoff on A
-----------------------------

The closure stage (flow/vmm/closure.tcl) then ran on A's final database in the same clone, and after it `make signoff THREADS=4`, whose earlier stages make found up to date. The closure's own report ended at setup +10.9 ps at SS and hold +2.4 ps at FF, against +8.9 and +1.9 ps for the release 1.2 build. On the way it moved the clock buffer clkbuf_2_0__f_u_row_buffers.buffers[3].srams[3].digit_clk 27.1 um towards its loads, which shortened that buffer's own longest wire from 48.4 to 28.4 um and lengthened the gated net that feeds it. The project's flat checks (scripts/sta_checks, sta-step of make signoff) read the closed top with the tiles' netlists:

.. list-table::
   :header-rows: 1

   * - closed top, flat checks
     - clock on M4 to M7 (release 1.2 build, runs/release_1_2.rst)
     - A: clock on M6 to M7
   * - flat timing, SS func: setup, hold
     - +8.9 ps, +2.3 ps (pass)
     - +10.9 ps, -4.0 ps (fail)
   * - flat timing, FF func: setup, hold
     - +236.3 ps, +1.0 ps (pass)
     - +253.2 ps, -2.0 ps (fail, in the result boundary class)
   * - flat timing, SS and FF shift: hold
     - +21.5 ps, +3.3 ps
     - +20.6 ps, +5.3 ps
   * - latest flip-flop at SS (limit 595 ps)
     - 594.1 ps (pass)
     - 638.5 ps at u_row_buffers.buffers[3].srams[3].digit[10]_reg/CLK (fail)
   * - port registers outside the window at SS; at FF
     - 214; 62
     - 176; 230
   * - clock-tree pins over 60 ps at SS, TT and FF; worst at SS
     - 104, 53, 47; 144.6 ps
     - 83, 50, 42; 147.0 ps at clkbuf_2_0__f_u_row_buffers.buffers[3].srams[3].digit_clk/A

The worst clock pin and the late flip-flop both lie behind the buffer that the closure moved. The sign-off run of the top in the same make signoff (3,171 s) gave SIGNOFF FAIL: slack (hold -2.7 ps at SS from opnd_data[6] to u_operand.row[6]_reg/D, 3 of 12,588 endpoints), levels (the tile's GDS had not yet been judged by its own run in that build folder when the top's check read it) and record (power 62.7 mW against the recorded 114.7 mW, which follows from the same missing tile run). The other own checks of make signoff passed.

What was kept
-------------

Not A. A release build from a clone with A was started and stopped in the tile's route stage once the flat checks above had read A's closed top: it fails three own checks that the release 1.2 build passes (flat hold at SS and FF, latest flip-flop) and puts 230 port registers outside the FF window against 62, for 21 fewer slow clock pins at SS.

Why the range did not hold
--------------------------

The record above said that the global router lays the nets behind clock gates as signals. An analysis session on A's global-route database (the top with the tiles' slow views, on global-route parasitics) read it again. Those nets are clock nets above the leaves in the database (signal type CLOCK already after the tree; clknet_0_u_row_buffers.buffers[3].srams[2].digit_clk drives four BUFx12 and two BUFx2 and no register), which is what the router's clock range applies to. A fresh global route of the whole database with `-clock M6-M7` still gave that net 56 um of M4 guides and 114 um of M5, while the root net clknet_0_clk went to M6; with a layer adjustment of 0 on M6 and M7 the root net went to M4 and M5 instead. The router's layer assignment treats the range as a preference that it leaves where the upper layers are busy, whatever the gate. The next attempt (runs/vmm_resistance_aware.rst) starts from that.
