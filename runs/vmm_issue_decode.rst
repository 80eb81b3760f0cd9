Issue decode on the issue_ready path
====================================

The sequencer now keeps issue_ready high after an op that does nothing (a NOP, an illegal op or a pass after the last), so that such an op takes one cycle (specification, Passes). Before, issue_ready fell after every take and the op register recognised the op a cycle later, so each of these ops took two. The decision has to be made in the cycle of the take, from the packet itself, so the legality decode and the test of the pass's window against 2k+6 now lie between issue_op, which arrives 610 ps into the cycle, and issue_ready's flip-flop, a port register. The top was laid out again in the working checkout with build/ empty at the start, through `make signoff THREADS=8`. The lane came out as lane-route 3d380505, byte for byte the release 1.2 tile, and its sign-off in that build gave ``SIGNOFF PASS lane: 28 passed``.

First layout, commit 5ffb0cd
----------------------------

The decode was written as the op register's own (2k+6 by an adder, an 8-bit compare with the window and a select on the window advance). Global routing's repair left one endpoint failing::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
          final |       0 |       9 |        2 |      0 |     9 |    +0.0% |  -54.862 |     -123.0 |      -54.9 |      1 | u_sequencer.issue_ready_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The path ran from issue_op[17] through 16 cells. The run was stopped at the start of detailed routing.

Second layout, commit a88f26d
-----------------------------

The compare was rewritten as k <= (window - 7) / 2, with the bound taken from the window registers, so that no adder lay behind issue_op. The placed top was worse, -152.7 ps with ideal clocks at detailed placement, again from issue_op[17]. ABC had mapped the compare as a ripple of majority cells (MAJx2 three times in the path) in 13 levels. ABC takes every input of the design to arrive at the clock edge, so from its side the path had more than 400 ps of slack and was mapped for area. The synthesized netlist alone, without wires, read -69.6 ps.

Third layout, commit 6f5e419
----------------------------

The decode and issue_ready's next value now sit in a module of their own (rtl/vmm_issue_decode.sv), which synthesis keeps apart, maps first for a 100 ps target and then flattens (delay_modules in flow/vmm/setup.tcl, flow/common/synth.tcl). With the speed script of the rest of the top the module gave +96.8 ps on the synthesized netlist, and with the abc pass's own script +202.5 ps in 9 levels, which is kept. The lane's netlist is unchanged byte for byte.

A second fault stopped the second layout's first attempt at the scan stage::

    Error: scan.tcl, 20 scan: tile lanes[5].u_lane does not take scan_in[5]

Placement had put two buffers in series between scan_in[5] and lane 5, and the check that each tile takes its own port counted every pin of a net, driver included, so it followed only one buffer. It now counts sinks (flow/vmm/chains.tcl, commit 0c277b2).

.. list-table::
   :header-rows: 1

   * - commit
     - stage
     - issue_op to issue_ready_reg at SS
     - design
   * - 5ffb0cd
     - vmm-groute, after repair
     - -54.9 ps
     - the only failing endpoint; hold +3.4 ps, 42 clock pins over 60 ps, latest flip-flop 591.8 ps
   * - a88f26d
     - vmm-synth, no wires, ideal clocks
     - -69.6 ps
     -
   * - a88f26d
     - vmm-place, ideal clocks (stage id not kept)
     - -152.7 ps
     - stopped
   * - 6f5e419
     - vmm-synth 15bcf8a7, no wires, ideal clocks
     - +202.5 ps
     -
   * - 6f5e419
     - vmm-place e49ceef2, ideal clocks
     - +90.9 ps, the worst endpoint of the design
     -
   * - 6f5e419
     - vmm-groute 754115f4, after repair
     - met; worst setup +10.1 ps elsewhere
     - hold -8.4 ps (TNS -10.2 ps), overflow 0, 1,637 hold buffers, 79 clock pins over 60 ps, latest flip-flop 630.2 ps, port registers 561.9 to 598.2 ps at SS with 84 outside 565 to 595 ps

Global routing of the third layout
----------------------------------

The global route met setup with 0 overflow, but its report puts the latest flip-flop at 630.2 ps at SS against the limit of 595 ps, and 79 clock-tree pins over 60 ps (the release 1.2 build's global route had 42 on the first layout's netlist, and 591.8 ps). The worst pin, 154.1 ps at clkbuf_2_3__f_u_row_buffers.buffers[2].srams[0].digit_clk/A, is a leaf buffer (BUFx12) driven by the delay cell clkdelay_1043, a BUFx2 31 um away that also drives the head of another delay chain 15 um away: the rebalance at global routing takes delay cells out of chains and hangs their loads on the cell before. The rebalance ended with 16 leaf groups between 600 and 640 ps. A fresh global route of the saved database, read with the same constraints, gave 97 flip-flops over 595 ps and the latest at 603.0 ps (u_broadcast.chain_first[48] and the write-back register u_collect.wb_data), so the estimate of the last tens of picoseconds moves with the route itself. Detailed routing was started on this database, since setup and overflow are met and the ECO trims the tree on extracted wires.

Detailed routing of the third layout
------------------------------------

vmm-route (4,374 s on eight threads) ended at 13 violations (19124 5305 4228 654 239 142 123 59 59 13 13 by round). On the extracted wires::

    route          setup SS    -44.0 ps  tns     -114.6 ps  hold FF    -27.5 ps  tns    -1588.5 ps
      SS flops  5183 sinks: insertion  525.1 to  610.4 ps, skew  85.3 ps
      latest flop at SS 610.4 ps against the limit of 595 ps

The setup misses are the enables of the row-buffer clock gates from u_row_buffers.restore_stage[3]_reg (-44.0 ps at buffers[0].srams[0].u_digit_gate.u_icg, four more from -20.0 to -11.4 ps), and the worst hold misses are operand inputs to u_operand.row (-27.5 ps at row[327]). The release 1.2 build's detailed route had 61 violations, setup -19.0 ps, hold -10.7 ps and the latest flip-flop at 594.6 ps. The ECO was started on this database.

ECO of the third layout
-----------------------

The ECO's trim by threshold-voltage flavour brought the latest flip-flop to 591.5 ps at SS. Its repair phase then sent 676 nets to the router, which ended at 1 violation after laying every signal wire again::

    trimmed        setup SS    -32.4 ps  tns      -52.9 ps  hold FF    -19.6 ps  tns     -745.1 ps
    eco            setup SS     -2.6 ps  tns       -3.0 ps  hold FF      0.8 ps  tns        0.0 ps
    eco: after routing, setup -2.6 ps into u_sequencer.issue_ready_reg/D, hold 0.8 ps into u_row_buffers.buffers[0].srams[0].digit[49]_reg/SI

The finish phase's setup repair then crashed the resizer while it tried to take out a buffer::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)
    eco: the finish phase failed with status 139

That repair is meant to size cells only, so it now skips buffer removal as well (flow/vmm/eco.tcl). The finish phase was started again by hand on the routed database (``ECO_FROM=finish flow/vmm/eco.sh``), outside make, so it leaves no stage stamp, and make redoes the whole ECO with the change.

That run ended with exit status 0 after one more repair round::

    eco_round_1    setup SS      6.4 ps  tns        0.0 ps  hold FF      2.2 ps  tns        0.0 ps
      latest flop at SS 591.7 ps against the limit of 595 ps

One router violation stays, on net _00859_, after its wires were laid again twice. The closure stage, the own checks and sign-off of the top were not run on this database in this build.
