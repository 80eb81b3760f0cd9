Top: first routed database and whole sign-off run
=================================================

The top was routed with the router bounded to ten rounds (vmm-route on commit ae41ab0, from vmm-groute fc835483, 57.6 minutes on eight threads), streamed to GDS, and run whole through sign-off with `signoff run signoff/vmm.toml --record -j 8` (24.6 minutes). The run gives SIGNOFF FAIL: 19 checks pass (among them bench, coverage, mutants, gatesim, placement, macros, grid, power, structure, sdc, constrained, exceptions, corners and parasitics), and equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks and electrical fail. The figures are in runs/signoff.csv, and every miss stands in signoff/pending.

Routed database
---------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - router violations after ten rounds
     - 92, all at the north-east corner of SRAM 3
   * - setup at SS, hold at FF (flow, extracted)
     - -47.8 ps, -60.0 ps
   * - top flip-flops' clock at SS, extracted
     - 543.5 to 681.6 ps (589.4 ps at most at placement parasitics)
   * - SRAM pins and tiles' latest flip-flops at SS
     - 566.6 to 594.6 ps, 557.3 to 599.3 ps
   * - wire, vias
     - 637,347 um, 428,616
   * - power at the workload
     - 114.3 mW

Sign-off lines
--------------

::

    fail setup/func/SS: -0.047788 ns (at least 0), u_sequencer.slot_row_select[2]_reg/QN to lanes[1].u_sram.data_q[20]_reg/D; 34 of 12591 endpoints miss
    fail hold/func/FF: -0.059951 ns (at least 0), u_operand.row[224]_reg/QN to u_row_buffers.buffers[0].srams[1].digit[1]_reg/SI; 755 of 12588 endpoints miss
    fail slew/func/TT: 195.68 ps (at most 60), u_sequencer.slot_newest_select[4]_reg/CLK; 217 of 5210 pins over
    fail port_skew/func/SS/clk: 0.070367 ns (at most 0.05555), u_collect.wb_data[282]_reg/CLK at 0.5064, mean 0.5768
    fail slew/func/SS: 542 pins over; worst u_collect.u_row_gate.u_icg/ENA 1.307 ns (at most 0.32)
    fail drop/VDD: 3.1544 % (at most 1.5), 22.1 mV at lanes[7].u_sram.u_macro (452.672, 23.328)
    fail drop/VSS: 3.7451 % (at most 1.5), 26.2 mV at lanes[0].u_sram.u_macro (21.32, 22.944)
    fail shorts: 14 shorts: VDD to net5407, net6930 to net7819, lanes[3].u_sram.address_q[3] to net6531, ...
    fail macros: 8 of 2160 macro inputs differ from the synthesised netlist: lanes[7].u_lane/scan_in, ...

Own checks
----------

scripts/check_layout passes all seven checks on the routed top (utilization 53.05%, channels 11.610 um, macros, pins, SLVT 5.6%, signal wires on M1 to M7 and supply on M8 and M9). scripts/sta_checks, flat with the tiles' netlists and each instance's SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - worst setup
     - worst hold
   * - SS func
     - -84.6 ps, u_broadcast.chain_first[55] to lanes[0].u_lane/rest[60]
     - -60.4 ps, u_operand.row[224] to a row-buffer scan input
   * - SS shift
     - +653.5 ps
     - -30.2 ps, u_row_buffers.capture_target[2] to capture_sram[5]
   * - FF func
     - +246.9 ps, issue_valid to u_sequencer.op_mul
     - -60.0 ps, u_operand.row[224] to a row-buffer scan input
   * - FF shift
     - +815.5 ps
     - -44.8 ps, u_row_buffers.capture_target[2] to capture_sram[5]

The tiles' flip-flops are at most 227.7 ps after their clk pins (limit 350 ps). The block's latest flip-flop is at 681.6 ps (limit 595 ps), and 959 of the 1,060 port registers lie outside 565 to 595 ps at SS.

Causes and next steps
---------------------

- The clock arrives 90 ps later after routing than at placement parasitics, and its leaf slews reach 196 ps at TT: the clock wires were estimated as M5, but the padding chains and leaf nets route on M2 to M4 through the crowded middle of the south strip. The tree is to be built with the layer and the leaf slew that routing gives, and balanced again on global-route parasitics.
- The collect gate's copies share one unbuffered enable net from the middle of the block (1.3 ns slew); the split needs a repair of the enable nets.
- Hold repair ran only before routing, so the routed top keeps misses of up to 60 ps; flow/vmm/eco.tcl, written but not run, is the repair on the routed database.
- The router's leftovers, the shorts and the DRC markers all sit at the corner of SRAM 3 now flush with tile 3's west edge, where the middle cluster meets the SRAM's pins.
- The drop is worst at the SRAMs in the die's corners, where the bump grid leaves the M4 rails of the SRAMs far from a feed point.
- The equivalence and RTL checks compare the tiles' scan inputs, which layout rewires, and [[inserted]] takes ports only (an entry naming lanes*.u_lane/scan_in is refused as matching no port). The tiles are to take scan_in straight from the top's scan_in ports in the RTL, with the top's band stitched after the tile.
- The crossings entry for the resets in shift matched nothing, since shift is not searched. It was dropped, and `signoff run --only crossings` on the same database then passes (6 of 6).
