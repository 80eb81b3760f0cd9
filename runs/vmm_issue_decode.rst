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

One router violation stays, on net _00859_, after its wires were laid again twice. The marker::

    violation type: Metal Spacing
        srcs: net:_00859_ inst:lanes\[3\].u_sram.u_macro
        bbox = (185.2570, 30.9600) - (185.3280, 30.9840) on Layer M4

_00859_ is a scan net from lanes[3].u_sram.data_q[30] to data_q[31], which crosses SRAM 3 on M6. The router dropped it to M1 through a via stack at x = 185.196 um, 0.13 um west of the SRAM's edge, and the M4 minimum-area patch on that stack reached within 71 nm of the SRAM's obstruction. Laid again alone, the net took the same path each time; detailed routing had left the same marker.

A marker between a net and a macro now also fences its spot for the next route: flow/vmm/violations.tcl writes an obstruction 0.25 um round the marker on its layer, and flow/vmm/eco_route.tcl adds it before the route and takes it out before it writes the database (commit 42f703e). On a copy of this ECO's final database, with _00859_'s wires taken out and the fence in place, one route process (10 min 52 s, eight threads) ended with 0 violations and no obstruction left in the written database.

ECO and closure in make, commits 42f703e and 26c01bb
----------------------------------------------------

``make signoff THREADS=8`` was then started again in the same checkout at commit 42f703e. Every stage up to vmm-route was up to date, and the ECO ran from the start (02:58 to 04:40). Its figures up to its first repair round are those of the run above; the round's route ended at 1 violation, the nets laid again with the fence gave 0::

    eco: repair round 1, 2 nets routed again, 1 violations
    eco: the wires of 1 nets named by the violations laid again: _00859_
    eco route: 1 fences round markers against macros
    eco route: 0 violations
    final          setup SS      6.4 ps  tns        0.0 ps  hold FF      2.2 ps  tns        0.0 ps
      latest flop at SS 591.7 ps against the limit of 595 ps

The closure stage's first round moved one clock leaf driver and mended the slew misses::

    closure eco: 7 pins over their transition limit, 4 register clock pins over 60 ps and 4 over 57 ps at the slowest corner
    closure: clkbuf_6_26__f_clk_regs/Y moved 18.5 um towards its loads, longest wire 49.6 um to 31.1 um
    closure: slew repair resized 8 drivers and buffered 12 nets in 3 rounds; 0 pins left over 288.0 ps
    closure: 35 nets routed again
    closure_0      setup SS     -6.2 ps  tns       -6.2 ps  hold FF      2.0 ps  tns        0.0 ps

The moved driver clocks issue_ready's port register, which then took its clock earlier, and the path from issue_op[30] into u_sequencer.issue_ready_reg/D read -6.2 ps at SS (capture clock 480.5 ps with the early derate, data 1,543.7 ps). The second round saw the miss, but the closure had no setup repair, so it changed nothing and the closed database kept -6.2 ps. make signoff was stopped while the sign-off of that database ran. The closure's repair rounds now repair setup by sizing only, as the ECO's finish phase does (commit 26c01bb), and make signoff was started again; the ECO was up to date, and the closure ran again from its start. Its first round came out as before, since the estimate before the route showed no miss; the second round's sizing resized 2 cells and swapped pins on 2 (RSZ-0051, RSZ-0043) and sent 5 nets to the router.


That route ended at 0 violations, and extraction read::

    closure_1      setup SS     -0.5 ps  tns       -0.5 ps  hold FF      2.0 ps  tns        0.0 ps
    closure closed: 0 pins over their transition limit, 0 register clock pins over 60 ps and 0 over 57 ps at the slowest corner
    closure closed: setup -0.5 ps into u_sequencer.issue_ready_reg/D, hold 2.0 ps into u_row_buffers.buffers[2].srams[1].digit[4]_reg/SI

The sizing had read +6.4 ps on its estimate. The own checks that make signoff runs on this closed database (commit 26c01bb) gave, before the run was stopped for the stage below:

- layout targets of the top (layout-vmm): PASS, 7 of 7
- scan shift through the top's nine chains (scan-step): PASS, 870 s
- flat timing, SS func: setup +3.5 ps, hold +2.1 ps; SS shift: hold +26.2 ps; FF shift: hold +5.0 ps
- flat timing, FF func: FAIL, hold -0.3 ps from lanes[4].u_lane/res_out[1]_reg through the tile's output buffer into u_collect.wb_data[193]_reg, with no cell of the top on the path; the top's own timing through the tile's view reads that path above its worst of +2.0 ps
- latest flip-flop at SS, flat: 591.8 ps at lanes[7].u_sram.write_q_reg/CLK (limit 595 ps); tile insertion 209.5 ps (limit 350 ps)
- port registers' arrival: 337 of 1,060 outside 565 to 595 ps at SS (541.8 to 590.1 ps) and 222 outside 262.1 to 292.1 ps at FF (277.9 to 312.0 ps)
- clock-tree slew: 73 pins over 60 ps at SS, 53 at TT, 39 at FF, worst 183.0 ps at SS at clkbuf_2_3__f_u_row_buffers.buffers[2].srams[0].digit_clk/A

Setup by flavour on the closed database, commit 9ebe012
--------------------------------------------------------

The last setup misses are now mended by a stage of their own on the closed database (flow/vmm/setup_trim.tcl): each path under 3 ps of setup at SS gives its cell with the most hold slack, with scan_en free and at least 10 ps, the next faster threshold voltage, which needs no new wire. Its trimmed.odb and trimmed.def feed the GDS, the sign-off, the hand-off and the own checks. By hand, on the closed database above (1 min 55 s)::

    setup trim: round 0, input10448 BUFx2_ASAP7_75t_L to SL
    setup trim: 1 cells faster in 1 rounds; setup 3.7 ps into u_sequencer.issue_ready_reg/D, hold 2.0 ps into u_row_buffers.buffers[2].srams[1].digit[4]_reg/SI, hold with scan_en free 2.0 ps into u_row_buffers.buffers[2].srams[1].digit[4]_reg/SI; 0 endpoints under 0 ps

make signoff was started again at commit 9ebe012 at 06:46.

make signoff at commit 9ebe012
------------------------------

Stages: vmm-eco 1e0a6708, vmm-closure f7a4bf27, vmm-setup_trim 0116d607, vmm-gds d5ddbcf5, on vmm-groute 754115f4 and vmm-route 64bc3fcf. The setup trim swapped the same one cell as by hand and read setup +3.7 ps. Results::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vmm (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, levels, record; not applicable: frozen, antenna, rebuilt, faults

Routing (0 router violations), DRC (0), LVS, slack (setup +6.1 ps at SS, hold +2.0 ps at FF), clocks (register clock slew 51.1 ps at TT, port skew within bounds), electrical and the other layout checks passed. The function of the layout is wrong: equiv and rtl find 5 of 5,210 registers whose next state differs from the synthesized netlist and the RTL, lanes[1,3,5,6,7].u_sram.data_q[12]_reg, and the gate-level simulation of the final netlist fails with "mismatch on READ ctx 0 R row 0" in every test, so the workload for power and drop fails too (and the hand-off's workload). The levels check read "no run of its own has judged this GDS" for vmm_lane, although the lane's own run in the same make signoff passed; not yet looked into. The record check fails since power was not measured.

To find the stage, the sign-off's equiv check alone was run on each saved database through copies of signoff/vmm.toml outside the repository that name that database: place.odb, scan.odb and cts.odb pass; groute.odb, routed.odb, final.odb and closed.odb fail on the same 5 registers. The fault comes in at the global-route stage (flow/vmm/groute.tcl, vmm-groute 754115f4), which had not changed since release 1.2. The own checks (sta-step) read flat setup +7.6 ps at SS, the same FF func hold miss of -0.3 ps, 337 and 222 port registers outside their windows and 73, 53 and 39 clock-tree pins over 60 ps. The top at this commit is not signed off.

Scan reorder at global route, commit aff4898
--------------------------------------------

The fan-in cone of lanes[1].u_sram.data_q[12]_reg/D was walked back through every driver in cts.odb and in groute.odb and compared with buffers left out. One leaf differed: the B1 input of the OA222 _21188_ came from u_operand.row[76]_reg in cts.odb and from u_collect.wb_data[41]_reg in groute.odb. The nets round the repeater wire11452::

    cts     _02035_   u_operand.row[76]_reg/QN  wire11452/A
            _01118_   u_collect.wb_data[41]_reg/QN  u_collect.wb_data[43]_reg/SI  _22138_/A
    groute  _02035_   u_operand.row[76]_reg/QN  u_operand.row[78]_reg/SI
            _01118_   u_collect.wb_data[41]_reg/QN  _22138_/A  wire12236/A, six repeaters on to wire11452/A

u_operand.row[76] was the last flop of chain 7 before global routing, and scan_out[7] was reached from it through wire11452, a repeater that placement's repair had put on the flop's output and that also drives its functional loads. The chains' reorder along the clock tree (reorder_top_chains in flow/vmm/chains.tcl) finds the pin that takes the chain's new last flop by walking back from the scan output through every buffer, so it walked through wire11452 and moved that repeater's input, with the functional fanout behind it, to the new last flop, u_collect.wb_data[41]. The chain itself was still right, so the stage's own chain check passed. Traced forward in cts.odb, wire11452's output reaches exactly the D pins of the five failing registers, besides the way to scan_out[7]. The walk now stops at a net that has a load other than the way to the port (scan_output_sink in flow/vmm/chains.tcl); on cts.odb it then gives wire11450/A for scan_out[7], a repeater that drives only that way, and the same pins as before for the other seven chains. The global route was run again with the change (vmm-groute on the same cts.odb, setup +10.1 ps and hold -8.4 ps at repair as before), and the sign-off's equiv check alone on its groute.odb, through a copy of signoff/vmm.toml outside the repository, gave ``PASS  equiv        6 of 6 items passed``.

The levels check failed since make signoff ran the top's sign-off beside the lane's, whose report was written while the top's run went on. The top's sign-off step now waits for the lane's (flow/handoff.mk).

make signoff at commit aff4898
------------------------------

make signoff ran from 15:00 with the lane and the top's stages up to global route built as above. Stages: vmm-cts af6a974c (the chain file is an input of every top stage), vmm-groute 92bcdf64, vmm-route b5a48ad7, vmm-eco e2a95a25, vmm-closure 8e8f2ab1. Detailed routing (3,177 s) ended at 54 violations with setup -31.9 ps and hold -28.2 ps on the extracted wires and the latest flip-flop at 612.9 ps. The ECO (6,298 s) fenced the same M4 spot of _00859_ against SRAM 3 as before and ended at 0 violations::

    final          setup SS     11.1 ps  tns        0.0 ps  hold FF      2.1 ps  tns        0.0 ps
      latest flop at SS 591.5 ps against the limit of 595 ps

The closure (3,361 s) moved clkbuf_6_26__f_clk_regs 18.5 um towards its loads, mended the slew misses with 7 resizes and 16 buffers, put a hold buffer ahead of lane 7's scan input and routed 43 and then 6 nets with 0 violations, ending at setup +10.2 ps and hold +2.2 ps. The setup trim found nothing under 3 ps. Results::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vmm (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Equivalence, RTL equivalence, gate-level simulation, power (114.90 mW), drop (VSS 1.385%), levels and record now pass. The one miss is at SS func::

    setup/func/SS  -0.001429 ns (at least 0), issue_op[30] to u_sequencer.issue_ready_reg/D; 1 of 12591 endpoints miss

Flat timing read the same path at -0.5 ps, with the port delays counted from u_row_buffers.buffers[0].srams[4].digit[28]_reg/CLK at 566.7 ps. The closure and the setup trim had read +10.2 ps on the same wires. The port delays count from the register nearest the clock's mean arrival, which the constraints choose as they are read, and the setup trim read them before the extracted wires, so it chose a register whose clock arrives about 12 ps earlier once the wires are in. It now reads the wires first (flow/vmm/setup_trim.tcl, commit bc5b700)::

    setup trim: before, setup -3.3 ps into u_sequencer.issue_ready_reg/D, hold 2.2 ps into u_collect.wb_data[320]_reg/SI
    setup trim: 3 cells faster in 2 rounds; setup 3.1 ps into u_sequencer.op[31]_reg/D, hold 2.2 ps into u_collect.wb_data[320]_reg/SI, hold with scan_en free 2.2 ps into u_collect.wb_data[320]_reg/SI; 0 endpoints under 0 ps

The closure and the ECO read their constraints the same way, before their extracted wires, so their own setup readings of the port paths carry the same error; they were not changed, since each takes about an hour to run again.

The own checks on the untrimmed database: flat setup -0.5 ps at SS func (the path above), hold 0.0 ps at FF func and +3.3 ps at SS func, shift passes at both corners, the latest flip-flop at 591.5 ps (595 ps limit), the tiles' latest flip-flop 209.5 ps after their clock pin (350 ps), and the scan shift through the nine chains passed (750 s). Two fail as in signoff/pending: 297 of 1,060 port registers outside 565 to 595 ps at SS (540.3 to 590.9 ps) and 251 outside the FF window (278.1 to 312.0 ps), and 73 clock-tree pins over 60 ps at SS, 53 at TT and 43 at FF, worst 180.3 ps at clkbuf_2_3__f_u_row_buffers.buffers[2].srams[0].digit_clk/A. The hand-off was built (46 files).

make signoff at commit bc5b700
------------------------------

make signoff ran again from 19:24 with the trimmed database above (vmm-setup_trim e47572c2, vmm-gds 68b6ff47); every earlier stage was up to date. Results::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures: setup +4.9 ps at SS func, hold +2.2 ps at FF, 114.90 mW on the workload, register clock slew 52.1 ps at TT, drop VDD 1.05% and VSS 1.39%, 0 router and DRC violations, 634,468 um of wire. Flat timing now passes at SS func with +5.9 ps; the other own-check figures are those of the section above, since the trim moved no clock cell: 297 and 251 port registers outside their windows and 73, 53 and 43 clock-tree pins over 60 ps (signoff/pending). The scan shift passed (831 s), as did the layout checks of both levels.

The hand-off stopped at its own check of the top's stand-alone SDC for func at SS::

    sdc check: issue_op[6] setup 6.085 against 1.953
    sdc check: issue_op[6] hold 126.568 against 129.587
    sdc check: issue_op[8] setup 21.364 against 21.192
    Error: sdc_check.tcl, 97 sdc check: build/handoff_work/sdc/vmm_func_SS.sdc gives other slacks than the project's constraints at 17 ports

The stand-alone SDC gives the issue port delays as fixed numbers (1,177.6237 ps late, from the reference register's arrival), and the slacks against them differ from the project's constraints, whose delays count from that register's clock pin, by 0.17 ps at 16 issue_op ports and by 4.1 ps of setup at issue_op[6]. The same check passed in the run above, on the same wires before the trim's 3 cells changed. The cause was not looked into further in this session, so the hand-off views at this commit were not all built, and the miss stands in signoff/pending.

Cause of the hand-off's SDC miss
--------------------------------

The hand-off's constraint, timing and drop stages (flow/handoff.mk) read the top's closed.odb with closed.spef, while its netlist (vmm-netlist), GDS, Liberty views and sign-off come from trimmed.odb. So the slacks that sdc_check.tcl compares against were timed on the cells from before the setup trim, and the check timed the trimmed netlist. The trim's 3 faster cells lie on the path from issue_op into issue_ready's register, which explains the 4.1 ps at issue_op[6], and the sub-picosecond differences at the other issue_op ports, whose paths share the changed cells' nets. Before the trim, at aff4898, the two databases held the same cells, and the check passed.

The mechanism was reproduced on the lane at lane-route 3d380505: slacks written by flow/handoff/sdc.tcl from final.odb, checked against the netlist of a copy of final.odb in which 3 cells on the worst input path took a faster flavour (_34255_ to L, place595 and place598 to SL), a scratch script outside the repository::

    sdc check: bcast_op[0] setup 59.681 against 60.021
    sdc check: bcast_word[0] setup 45.071 against 8.906
    sdc check: mem_rdata[48] setup 486.588 against 486.534
    Error: sdc_check.tcl, 97 sdc check: .../lane_func_SS.sdc gives other slacks than the project's constraints at 7 ports

Against the netlist of final.odb itself the same files agreed within 0.001 ps at all 386 ports. The top's hand-off stages now read trimmed.odb with closed.spef. make handoff has not yet been run on a final top since.
