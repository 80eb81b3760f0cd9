Floorplan and clocking
======================

Rishiri-VMM is laid out as eight hardened lane tiles (module vmm_lane) in one row under a top level (module vmm) that also holds the eight fakeram_256x64 SRAMs. The tiles are built once and placed eight times. Everything is ASAP7, timed at the slow corner SS (0.63 V, 100 C) with the fast corner FF for hold, in ps and fF as the kit's Liberty files give them. The specification (Lane, Top, Clocks and resets) gives the function that this document lays out.

Each figure below names the run that produced it as the make target and the first eight digits of its stage stamp, which is a hash of the stage's inputs, so that a figure can be traced to the exact netlist and settings.

Levels and layers
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
     - supply pins
   * - lane tile
     - M1 to M6
     - rails on M1 and M2, straps on M5 and M6
     - M6
   * - top
     - M1 to M7
     - rails on M1 and M2, straps on M5 and M6 outside the tiles, mesh on M7, M8 and M9
     - M9

The preferred directions of the technology LEF decide the pin layers. M4 and M6 run horizontally and carry the pins on the west and east edges, and M5 runs vertically and carries the pins on the south and north edges. Pins sit on the layer's tracks (pitch 48 nm on M4 and M5).

Lane tile
---------

Size
~~~~

The tile is sized from the synthesized netlist after its flip-flops have become scan flip-flops, so that the placed area already includes scan. The core holds these cells and the taps at 58% utilization, and the die is twice as tall as it is wide. The core edge sits 1.08 um inside the die on every side, which keeps the rows and the M1 and M2 tracks on the kit's grid (a multiple of 0.27 um in y and 0.108 um in x from the die origin). The width is chosen in whole sites so that the utilization comes nearest 58%, and the height follows from the 1:2 aspect of the die.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - cells after synthesis
     - 17,779, of which 15,928 logic, 1,849 buffers and 2 ties
     - lane-synth 369582eb
   * - flip-flops and clock gates
     - 817 and 10
     - lane-synth 369582eb
   * - cell area with scan flip-flops
     - 2,242.7 um2
     - lane-floorplan 574ddd9a
   * - tap area
     - 24.1 um2
     - lane-floorplan 574ddd9a
   * - core
     - 43.686 um by 89.370 um, 331 rows
     - lane-floorplan 574ddd9a
   * - die
     - 45.846 um by 91.692 um
     - lane-floorplan 574ddd9a
   * - utilization at sizing
     - 58.06%
     - lane-floorplan 574ddd9a
   * - utilization after placement
     - 56.35% (repair removed more synthesis buffers than it added)
     - lane-place 6c0c45ff

The synthesized tile is smaller than the 26,000 cells planned for it, so the die is about 46 um by 92 um rather than the 52 um by 104 um of the first estimate.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - order
   * - clk
     - south
     - M5
     - middle of the edge, where the top's clock branch arrives
   * - mem_rdata, mem_wdata
     - south
     - M5
     - west half, bits interleaved, facing the SRAM's pins
   * - bcast_limb, bcast_mac, bcast_last, bcast_fold, bcast_op, bcast_word, rst, scan_en, scan_in, scan_out
     - south
     - M5
     - east half
   * - chain_in
     - west
     - M4
     - bit i on the row of accumulator bit i
   * - chain_out
     - east
     - M4
     - bit i on the row of accumulator bit i
   * - res_out
     - north
     - M5
     - bit 0 at the west, spread over the edge

Slice placement
~~~~~~~~~~~~~~~

The registers of the datapath are placed from the slice map before global placement and then fixed. Bits run up the tile with bit 0 at the south, and each stage has its own column. A bit takes 2.6 rows (0.702 um) on average, so the 116 bits of the accumulator reach row 304 of the 331, and the sum and carry of one bit sit in two adjacent rows of the same column. The rest register holds bits 52 to 115 of the resolved value and the high words of the accumulator hold bits 64 to 115, so each is offset by that many bits. The script finds the registers by name pattern, snaps them to free sites of their row, and stops if a pattern matches no register.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - column from the west edge of the core
     - bits
   * - operand
     - local_limb, broadcast_limb
     - 1.0 um
     - 0 to 51
   * - tree
     - tree_sum, tree_carry
     - 29.0 um
     - 0 to 115
   * - accumulator
     - sum_low, sum_high, carry_low, carry_high
     - 32.5 um
     - 0 to 115
   * - rest
     - rest
     - 37.0 um
     - 52 to 115
   * - chain
     - chain_out
     - 41.5 um
     - 0 to 63

The Booth recoding, the partial products and the compressor tree fill the space between the operand and tree columns. The 4:2 level of the accumulate loop sits between the tree and accumulator columns, and the resolve adder between the accumulator and rest columns, so that the chain leaves from the east edge.

Power grid
~~~~~~~~~~

Rails on M1 and M2 follow the rows. Straps of 0.12 um on M5 and 0.288 um on M6 run at a pitch of 5.4 um, and the M6 straps are the tile's supply pins, which the top reaches with its M7 straps.

Lane I/O budgets
----------------

The budgets split each boundary path between the tile and the top. They count from the mean clock arrival at the registers, as the sign-off's port rules require, and are the same in shift mode, where the 10 ns period leaves them slack. A path inside a tile has about 915 ps of logic and wire at SS (1,111 ps less 35 ps of uncertainty, about 100 ps of SDFHx1 clock to output and setup, and the 5% derates on data and on the clock paths that are not shared), and a path across a tile boundary about 875 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - delay
     - max
     - min
     - derivation
   * - bcast_*, rst
     - input
     - 400 ps
     - 60 ps
     - From the top's broadcast register through about 250 um of buffered wire. The register's clock to output with its inverter took 86 ps, and the pins of the farthest tile were reached at 343 ps (vmm-place 591f2ebd). The tile keeps 676 ps for the operand mux.
   * - mem_rdata
     - input
     - 290 ps
     - 190 ps
     - SRAM clock to output of 218 ps, which takes 10% derate as a typical-only view (240 ps), and about 60 um of wire. The minimum is 218 ps less 10%. In the placed top the pins were reached at up to 321 ps, above the budget, because the read data also feeds the top's own logic and the top has had no timing repair yet (vmm-place 591f2ebd).
   * - chain_in
     - input
     - 180 ps
     - 20 ps
     - The west tile's chain register drives its chain_out pin within 170 ps, and the 12 um channel adds about 10 ps. Most of the cycle, 896 ps, is left for the resolve adder that chain_in feeds.
   * - chain_out
     - output
     - 906 ps
     - 0 ps
     - The complement of chain_in. The chain register must reach the pin within 170 ps (1,076 ps less 906 ps). The placed tile reaches it in 132 ps (lane-place 6c0c45ff).
   * - mem_wdata
     - output
     - 400 ps
     - 0 ps
     - About 60 um to the SRAM, the wrapper's write-data mux, the SRAM's 50 ps setup with its derate, and room for about five hold buffers at the SRAM pins. The registered output needs far less than the 676 ps left in the tile.
   * - res_out
     - output
     - 600 ps
     - 0 ps
     - The write-back register sits in the north strip right above the tile. The tile keeps 476 ps to bring the registered data up to 90 um north.
   * - scan_in, scan_out
     - input, output
     - 400 ps, 600 ps in func, 3 ns in shift
     - 60 ps, 0 ps
     - In func the scan paths run to and from top registers like the broadcast and the read data, and are timed so, with no exception. In shift they take the 3 ns of the top's scan ports.

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF.

Timing budget per stage
-----------------------

The table gives the worst slack at SS of the paths that end in each stage's registers after detailed placement, with ideal clocks, scan flip-flops, clock gates, 5% derates and the setup uncertainty (lane-place 6c0c45ff). No path has negative slack.

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
     - budget
     - worst slack
   * - operand
     - bcast_limb, mem_rdata
     - operand registers
     - 676 ps from bcast, 786 ps from mem_rdata
     - 300.2 ps
   * - tree
     - operand registers
     - tree registers
     - 915 ps
     - 151.9 ps
   * - accumulate
     - tree and accumulator registers
     - accumulator registers
     - 915 ps
     - 120.5 ps
   * - resolve, rest
     - accumulator's next state, chain_in
     - rest register
     - 915 ps, 896 ps from chain_in
     - 132.4 ps
   * - resolve, chain
     - accumulator's next state, chain_in
     - chain register
     - 915 ps, 896 ps from chain_in
     - 160.9 ps
   * - chain output
     - chain register
     - chain_out
     - 170 ps
     - 37.6 ps

The tile's worst slack was 60.1 ps with only the slice registers placed, 42.6 ps after global placement, 36.9 ps after repair and 37.6 ps after detailed placement, always on chain_out. The clock tree is not built yet, so these figures leave out insertion delay and skew.

Lane layout
-----------

After detailed placement the tile is stitched for scan, given its clock tree, repaired at both corners and routed. Each stage reads the database of the one before and writes its own, and the figures below are at SS for setup and at FF for hold, with 5% derates and the clock uncertainty.

Scan chain
~~~~~~~~~~

The 817 scan flip-flops form one chain from scan_in to scan_out, stitched by placement after detailed placement: up the east half of the tile, which holds the scan pins, row by row in alternating directions, then down the west half. SDFH has QN only, and in shift its next QN is the complement of SI, so each flip-flop inverts: the k-th flip-flop from scan_in shows scan_in inverted k times, and scan_out gives scan_in 817 edges later, inverted. The stage lists the chain in order with each flip-flop's parity, and every later stage traces the wired chain through buffers and inverters and stops if it differs from that list. The clock gates' test enables stay on scan_en.

scan_in gets an input buffer, the output buffer of scan_out takes the last flip-flop in place of the placeholder tie, and scan_en, which buffer_ports leaves out because case analysis holds it, gets a buffer and a tree of 11 more from repair_design. The extra load on each flip-flop's QN took the worst slack from 37.6 ps to 20.9 ps (lane-scan a4e0acfe).

lane-flush shifts 1,117 random bits through the routed netlist in Icarus, with cell models from the slow Liberty and the project's clock gate model, and checks the last 300 at scan_out against the list's length and parity. It passes on the routed tile, and fails when the list's parity is flipped.

Clock tree
~~~~~~~~~~

The tree is built from BUFx12 and BUFx12f in LVT, with the clock wires estimated as M5 (19 ohm/um against the platform's 51), and has 99 buffers. The SDC is then read again with the tree marked as built, so that the port budgets count from the registers' mean clock arrival. Timing repair runs with both Liberty sets loaded and with scan_en free and the shift mode's 0 ps minimum at scan_in, so that the shift paths, which func's case analysis hides, get hold repair too: it resized 5 cells to a faster Vt for setup and added 114 hold buffers, with 10 ps of margin on both.

.. list-table::
   :header-rows: 1

   * - stage
     - insertion delay at SS
     - skew at SS
     - insertion delay at FF
     - skew at FF
     - run
   * - clock tree, placement parasitics
     - 197 to 246 ps
     - 49 ps
     - 110 to 139 ps
     - 29 ps
     - lane-cts 0d00db2b
   * - routed, extracted
     - 186 to 239 ps
     - 53 ps
     - 105 to 135 ps
     - 30 ps
     - lane-route 3d380505

Insertion delay runs from the clk pin to the flip-flops' clock pins, early to late with the derates, and stays under the 350 ps that the specification allows a tile.

Routing
~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6, with the platform's 0.25 adjustment on each layer. Global routing has no overflow, and fill (FILLER and DECAP cells of all three flavours) goes in before detailed routing so that the router sees it. Detailed routing on four threads ends with no violation after eight passes. The kit has no antenna rules. The GDS merges the three flavours' cell GDS into the streamed DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - worst hold slack
     - cell area, utilization
     - run
   * - detailed placement, ideal clocks
     - 37.6 ps
     - not timed
     - 2,200 um2, 56%
     - lane-place 6c0c45ff
   * - scan chain, ideal clocks
     - 20.9 ps
     - 15.1 ps
     - 2,205 um2, 56%
     - lane-scan a4e0acfe
   * - clock tree and repair
     - 10.4 ps
     - 9.4 ps
     - 2,239 um2, 57%
     - lane-cts 0d00db2b
   * - global routing
     - 7.2 ps
     - 9.6 ps
     - 2,239 um2, 57%
     - lane-route 3d380505
   * - detailed routing, extracted
     - 2.5 ps
     - 8.0 ps
     - 2,239 um2, 57%
     - lane-route 3d380505

No stage has negative slack. The worst setup path after routing is still the chain register to chain_out.

Top level
---------

Size
~~~~

The top's utilization counts all its instances, that is cells, taps, SRAMs and tiles, over its core area, and is 52%. The width is set by the tile row: a west and an east strip of 10.8 um, eight tiles and seven channels. The height then follows from the utilization, in whole rows, and the core edge sits 2.16 um inside the die.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - run
   * - cells after synthesis
     - 19,108, of which 17,146 logic, 1,961 buffers and 1 tie, with 5,210 flip-flops and 47 clock gates
     - vmm-synth 042c07e6
   * - cell area with scan flip-flops
     - 3,277.1 um2
     - vmm-floorplan 0cbcb501
   * - SRAMs and tiles
     - 39,247.6 um2
     - vmm-floorplan 0cbcb501
   * - taps
     - 329.6 um2
     - vmm-floorplan 0cbcb501
   * - core
     - 469.638 um by 175.500 um
     - vmm-floorplan 0cbcb501
   * - die
     - 473.958 um by 179.820 um
     - vmm-floorplan 0cbcb501
   * - utilization at sizing
     - 51.99%
     - vmm-floorplan 0cbcb501
   * - utilization after placement
     - 52.27%
     - vmm-place 0c1dcd95

Tiles, channels and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles stand in one row, unrotated, at a pitch of 57.456 um. The pitch is the largest multiple of 0.432 um, the grid that the sites and the M4 and M5 tracks share, that leaves a channel of at most 12 um, so the tile pins land on the top's tracks and each channel is 11.610 um. The chain crosses each channel on M4 from one tile's east edge to the next tile's west edge at the same height.

The SRAMs form a row flush with the south edge of the core, one under each tile. The SRAMs of lanes 0 to 3 are flush with their tile's west edge and those of lanes 4 to 7 with its east edge, which leaves a gap of about 70 um in the middle for the sequencer and the broadcast. Centred SRAMs split that cluster, and the wires across SRAM 3, which blocks M1 to M4, had M6 alone, so global routing overflowed there (runs/vmm_routing_congestion.rst). An SRAM's pins are all on one edge, so the SRAMs of lanes 4 to 7 stand in orientation N, with their pins on the west edge, and those of lanes 0 to 3 in FN, with their pins on the east edge. Every SRAM then faces the open part of the strip under its own tile, and SRAM 3 faces the sequencer. In N, SRAM 3's pins faced the channel west of tile 3, its address and control wires went round its north corners, and the router's last 92 violations stayed at those corners (runs/vmm_first_signoff.rst). A halo of 1.08 um keeps rows and taps away from every tile and SRAM.

The south strip between the SRAM row and the tiles is 71.280 um high and holds the sequencer and broadcast in the middle and the SRAM address and data logic beside each SRAM. Over the tiles no horizontal layer below M8 is free, so no net may leave the south strip towards a pin beside the tile row. The west pins therefore stay at the height of the south strip, and the clock reaches the north strip up the channels. The north strip above the tiles is 12.528 um high and holds the write-back register, one 64-bit slot above each tile. The west strip holds the ring and the scan logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - clk, rst_n
     - south
     - M5
     - centre
   * - issue_valid, issue_ready, issue_op, opnd_valid, opnd_ready
     - south
     - M5
     - the centre gap between SRAMs 3 and 4
   * - opnd_data slot s
     - south
     - M5
     - the gap west of the SRAM of lane 7-s, which stores that slot
   * - wb_data slot s
     - north
     - M5
     - above lane 7-s
   * - wb_valid, wb_ready
     - north
     - M5
     - centre
   * - scan_in and scan_out of chain k (k from 0 to 7)
     - south
     - M5
     - the west end of the gap east of the SRAM of lane k, under the tile that starts the chain
   * - ring_clk, ring_rst_n, ring_in, ring_out, scan_en, scan_in[8], scan_out[8]
     - west
     - M4
     - the height of the south strip

Placement
~~~~~~~~~

The top is placed with its tiles and SRAMs fixed, at a target density of 0.40 with one site of padding on each side of every cell, so that the clock tree's and hold repair's buffers find room among the registers. Soft blockages keep logic out of the channels and side strips beside the tiles, and out of a band 4.32 um wide along each SRAM's top edge and beside the top 8.64 um of its side edges, where the router left its last violations on all three routed tops. Synthesis maps all constants to one tie cell of each kind, so after global placement every load gets a tie cell of its own beside it: the one TIELO of the third routed top drove lanes 0 to 6's bcast_fold across the die at 1 ns of slew. After detailed placement its worst slack at SS is 116.2 ps with ideal clocks (vmm-place 4211d700). The sequencer and the broadcast gather in the middle of the south strip, between SRAMs 3 and 4.

Scan chains
~~~~~~~~~~~

Nine chains are stitched by placement after detailed placement. Chains 0 to 7 each run through the tile of the same number, whose scan_in pin takes the chain's scan_in port as in the RTL, and then through a band of the top's clk flip-flops, so that each has 1,464 or 1,465 flip-flops. Chain 8 holds the 27 ring_clk flip-flops and ends on a ring output register. No chain ends on a synchronizer's first stage: where a band would, its last flip-flop that is not one moves to the end. Every later stage traces the chains against their list. tests/scan_top shifts random bits through all nine chains at once in the gate-level netlists of the top and the tiles.

At stitching each band is snaked down from its tile to its scan_out port. Once the clock is balanced at global routing, each band is reordered along the clock tree: its flip-flops are sorted depth first by the tree's cells from the root to their leaf driver, siblings latest first, and the flip-flops of one leaf are walked from the nearest. A shift then mostly stays under one leaf driver, and otherwise passes to a near branch whose unshared clock path, and so the derate that hold must cover, is short. The snaked order crossed leaf groups at almost every flip-flop and needed 5,790 hold buffers on scan inputs. When a band's last flip-flop changes, only the buffers that lead to nothing but its scan_out port move to the new one, since a repeater on the old last flip-flop's output can also carry that flip-flop's functional loads. The reordered list is build/vmm/scan_order.txt, which the later stages and tests/scan_top read.

Clock tree
~~~~~~~~~~

The tree builder builds the tree of the top's registers from BUFx12 and BUFx12f in LVT, with the clock wires estimated as M5. Before it runs, the stage changes three things that it handles badly:

- A clock gate whose registers spread over more than 200 um gets a copy for each 60 um stretch, placed amid its share. The collect gate becomes eight copies and the operand gate four.
- The SRAMs, the tiles and the eight collect gates of the north strip leave the tree. Each gets a branch of its own from a buffer beside the clk pin. The branch climbs to a row 6 um above the SRAMs and runs along it, with a repeater every 60 um at most and a last one 8 um short of its pin, and the branches to the north strip climb the nearest channel. On the third top the branches ran along the core's bottom row, where their buffers, clustered at like distances from the root and far from both rails' bumps, had the worst static drop, and the SRAM pins, 50 um from their last repeater, saw 100 ps of slew. A collect gate drives one buffer, which drives a leaf buffer for every 16 registers.
- The tree's latest group sets the arrival. A delay line of BUFx12 at the root brings it to 575 ps at SS, and chains of BUFx2 ahead of each gate, branch and leaf buffer bring every other group up to it, first whole domains and then single leaf groups. Small buffers keep their ratio to the tree's buffers between corners, where hold buffers used as padding spread the fast corner by 80 ps.

After the tree is built, every leaf net whose sinks spread over more than 60 um is split along its longer side, each part with a copy of its driver. Then every tree buffer whose farthest load lies more than 60 um away is moved towards its loads, to the point where its input wire and its longest output wire are about as long. The tree builder had left the west end's last buffers next to their driver and 150 um from their loads, which then saw 150 ps of slew and came about 50 ps after the rest (622 ps at global routing); with the move, the tree's latest group is a tile branch and the flip-flops spread over 38 ps at the tree stage instead of 63 ps. The repeaters that repair_clock_nets put half-way down such nets otherwise clocked their registers about 100 ps after their neighbours. A leaf group that the padding took past the target gives delay cells back.

The collect and operand gates' copies share their gate's enable net, so repair_design runs after the split. The enable of the eight collect copies, driven by one INVx1, otherwise had a slew of 1.3 ns at SS after routing.

A tile counts to its latest flip-flop, that is its clock pin plus the maximum clock tree path of its view with the 5% derate. The SRAMs are aimed 150 ps earlier than the flip-flops at SS, because each SRAM input has a hold time of 50 ps, which took about three hold buffers a pin, while the write paths have over 800 ps of setup slack. A lead of 80 ps at SS, as on the third routed top, shrinks to 20 to 45 ps at FF and still left 632 hold buffers on the write data. Setup repair then runs with both corners loaded and scan_en free and 10 ps of margin. Hold repair waits for global routing, where the chains are reordered first. runs/vmm_clock_tree.rst gives the runs that led here.

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at SS
     - arrival at FF
   * - top flip-flops (5,183)
     - 552.8 to 583.7 ps
     - 280.3 to 319.4 ps
   * - SRAM clock pins (8)
     - 573.2 to 578.7 ps
     - 293.1 to 308.9 ps
   * - tiles' latest flip-flops (8)
     - 565.0 to 575.7 ps
     - 279.2 to 295.1 ps

These are at placement parasitics after repair (vmm-cts 0cd2a3b3), where the setup slack is +13.1 ps at SS and the hold slack +1.0 ps at FF, with 8,175 hold buffers. With the SRAMs aimed early and no hold repair, the stage gives flip-flops at 552.8 to 584.2 ps and SRAM pins at 483.5 to 501.9 ps at SS (vmm-cts 7c51b8b3).

Routing
~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. The global router holds to that range only where the upper layers are free: leaf nets, which reach registers, route on M2 and M3 like signals, and the router's layer assignment left many inner nets on M2 to M5 as well, the first levels of the row-buffer and operand-row trees behind their clock gates among them, even with a range of M6 to M7 (runs/vmm_clock_layers.rst). That range, tried through closure, left fewer slow clock pins but failed the flat hold and the insertion delay, and is not in the flow. The router's resistance-aware layer assignment (global_route -resistance_aware) does put those nets on M6 and M7, and left 19 slow clock pins after detailed routing against 111, but the platform's wire capacitance, which the global-route estimate takes, is 22% low on M6 and 47% low on M7 against the extracted wires, so a tree balanced on it came out up to 32 ps late (runs/vmm_resistance_aware.rst). The stage therefore sets the estimate's capacitance on M2 to M7 to a fit over the extracted top (0.157, 0.156, 0.203, 0.208, 0.214 and 0.216 fF/um, with the platform's resistance, scripts/fit_layer_cap), and every route that lays clock wires is resistance-aware: the first, the tree's moves and splits, the rebalance rounds, the scan reorder, and the ECO's and the closure's incremental routes. A tree buffer whose loads read over 45 ps at SS takes the next larger buffer of its flavour, up to BUFx24, in up to two rounds ahead of the rebalance. The router's incremental route inside repair_design stopped with GRT-0183 (heap underflow) after resistance-aware routes, so repair runs on placement parasitics with the router idle, and the block is routed afresh after it, then hold is repaired once more on the routed estimate and the block routed afresh again. From an empty build/ this left 1 clock pin over 60 ps at global route against 79, and 0 after detailed routing, extracted, with the latest flip-flop at 590.4 ps; the ECO, closure and sign-off have not yet been run on it (runs/vmm_clock_slew_route.rst). Mending the slow clock nets on the routed top does not serve either: a clock net whose pins change is routed again among the finished signal wires, longer and on lower layers than the route stage laid it, and the tree's latest flip-flop has only about 4 ps under 595 ps for an added stage (runs/vmm_clock_repeaters.rst). The tree's default rules come off before global routing, and every layer takes an adjustment of 0.10 rather than the platform's 0.25, because the wires across the middle of the south strip overflowed by 444 at 0.15 (runs/vmm_routing_congestion.rst). Global routing then has no overflow.

With global-route parasitics the flip-flops arrived about 90 ps later than the tree stage had estimated, and up to 100 ps apart, because the estimate took every clock wire as M5 (runs/vmm_clock_rebalance.rst). The clock is therefore balanced again after global routing. Tree buffers far from their loads are moved towards them again on these parasitics, and leaf nets whose farthest sink sees more than 45 ps of slew at SS are split, aiming under the typical corner's clock-pin limit of 60 ps. Then, in up to six rounds with incremental global routing between them, every domain and leaf group gives back the delay cells that make it late and early groups get more, towards 575 ps. The chains are reordered along the tree, and timing is repaired on the same parasitics, with the scan enable free. Since the sixth top, three more steps serve the slew and drop limits: repair here keeps a 25% slew margin, since detailed routing lays the middle of the south strip 1.3 to 2 times a net's span; the tree's cells stay locked while repair's buffers are legalised, so that the balanced tree keeps its places; and a tree buffer in the core's bottom 10 um with three or more others within 3 um goes 60% of the way towards its own loads as the tree is built, since eight such buffers stacked between SRAMs 3 and 4 gave the fifth top's worst ground drop (runs/vmm_sixth_route.rst). On the third top this added 2,102 hold buffers where the second top had 9,320 (runs/vmm_third_route.rst). The third top also put repeaters from repair_clock_nets on clock nets over 80 um at this point. Those BUFx6f cells, on the nets that feed split leaf drivers far from the tree, made their groups later, up to 665 ps, and left 128 clock pins over 60 ps at SS, so the step was taken out again. The stage's report ends with the clock pins over 60 ps and the port registers' arrival against the 565 to 595 ps window at SS, so that both are judged before detailed routing. With the moves and the raised branches, global routing gave setup +8.9 ps, hold -0.6 ps, the latest flip-flop at 593.7 ps, 21 of 1,060 port registers outside the window and 57 clock pins over 60 ps, against 622.0 ps and 148 pins before, with 1,488 hold buffers (runs/vmm_fourth_route.rst).

Fill goes in before detailed routing, which runs on eight threads and stops after ten rounds. The first routed top kept 92 violations at the north-east corner of SRAM 3, and with extracted parasitics its setup slack is -47.8 ps at SS and its hold slack -60.0 ps at FF, with the flip-flops' clock at 543.5 to 681.6 ps at SS (runs/vmm_first_signoff.rst). The clock comes out about 90 ps later than at placement parasitics, because its padding and leaf nets route on M2 to M4 through the middle of the south strip rather than on M5 as estimated.

The ECO stage works on the routed database with its extracted parasitics. It first trims the clock by flavour (flow/vmm/trim.tcl): a clock buffer that serves only flip-flops takes a slower or faster threshold voltage, which moves its registers by a few ps at SS without moving a cell or a wire, since the three flavours share one layout. The search brings the port registers towards their windows at SS and FF and keeps every other flip-flop at 592 ps or less; the two windows pull against each other, since a step of flavour moves FF by about a third of SS. Then cells with 25 ps of setup slack take a slower flavour where hold misses. Only then does it remove the fill and run repair_design (10% margins on slew and capacitance) and setup and hold repair with the scan enable free, place the new and resized cells, and route the changed nets again incrementally. For more than 600 nets it lays every signal wire but the clock's again from the global route's guides. Violations left after a route have the nets that their markers name laid again and routed in a new process, twice at most, and only more than 50 left after that make it lay every signal wire again: the sixth top's incremental route ended at 1 violation, which twelve more rounds on unchanged wires kept and one net laid again cleared (runs/vmm_sixth_route.rst). A marker between a net and a macro also fences its spot: a routing obstruction 0.25 um round the marker, on its layer, that the next route process adds before it routes and takes out before it writes the database (flow/vmm/violations.tcl, used by the closure stage too). On the top with the issue decode, a scan net crossing SRAM 3 kept one M4 spacing violation against the SRAM's edge through two such routes without the fence, since it was laid again on the same path each time, and none with it (runs/vmm_issue_decode.rst). Each detailed route of the ECO runs in a new process (flow/vmm/eco.sh drives the phases of flow/vmm/eco.tcl and the routes of flow/vmm/eco_route.tcl), since the router keeps its state between calls in one session: on the sixth top a route stopped by DRT-1231 (a pin of an unchanged flip-flop with no access point inside the worker that routed its net again) left its markers and half-done round, and the next call in that session began from them and stalled at 2,798 violations. A cell so named is now listed, and the next process routes the unrouted database afresh without the wires of that cell's nets. Extraction runs on a copy of the database in a child process (flow/vmm/extract.tcl), since extract_parasitics drops the detailed router's patches from the database that it reads, and the fifth top's ECO, which extracted in its own session and wrote the database after, lost 18,633 Min_Area patches on M2 and failed the sign-off's routing, DRC and LVS. After extraction it repairs again while setup or hold misses, by sizing for setup and with hold buffers, in up to two rounds that route only what they change, since the router can lay a changed net far round the middle cluster (runs/vmm_fifth_route.rst). Hold is then mended by flavour once more, and the result is the final database. The clock keeps its wires throughout: on the second routed top a clock balance in the ECO changed about 300 cells, and the incremental route of 1,135 nets stalled at 889 violations in the middle cluster (runs/vmm_second_signoff.rst); on the fourth, 305 hold and 57 slew buffers, 722 nets, stalled at 2,597 (runs/vmm_fourth_route.rst).

The closure stage (flow/vmm/closure.tcl, driven by flow/vmm/closure.sh) reads the ECO's database with its extracted parasitics and repairs, on those wires, three classes that the ECO's estimates missed on the sixth top (runs/vmm_closure.rst). A net with a pin over 90% of its transition limit at SS takes a larger driver of the same function and flavour where the driver's own output is slow, kept only if the driver's inputs stay within the limit, and otherwise a BUFx6f half way from the driver to its slow loads, since the delay of a wire alone falls with the square of its length. A clock-tree buffer whose register sinks read over 57 ps at the slowest corner moves to the point between its source and its loads where its longest wire is shortest, if that shortens it by 5 um or more. A tile input with less than 10 ps of hold through the tile's view at FF gets a BUFx2 ahead of it where setup leaves 40 ps, since flat timing read the path from scan_in[7] into lane 7's first scan flip-flop 8.3 ps lower than this stage's timing through the view. Setup that these changes take away is repaired by sizing only (repair_timing without buffering, gate cloning or buffer removal), as in the ECO's finish phase: on the top with the issue decode, the first round's move of a leaf driver clocked issue_ready's port register earlier, and the path from issue_op then read -6.2 ps at SS once routed (runs/vmm_issue_decode.rst). The stage then places only what changed, routes it in a process of its own, extracts a copy and repeats once more while a pin is over its limit or setup or hold misses, and ends with hold by flavour as the ECO does. Its repair_timing -hold estimates the wires itself, and after the first route it read the worst hold at +2.1 ps where extraction gave -1.0 ps. A last stage (flow/vmm/setup_trim.tcl) reads the closed database with its parasitics, before the constraints so that the port delays count from the same register as at sign-off, and mends setup under 3 ps at SS by flavour: on each failing path, the cell with the most hold slack (with scan_en free, at least 10 ps) takes the next faster threshold voltage, round by round, which needs no new wire. Its trimmed.odb and trimmed.def are the top's final database and DEF.

Power grid
~~~~~~~~~~

Rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch feed the top's cells. Straps of 0.544 um on M7 at a 10.8 um pitch cross the whole core and reach the tiles' M6 pins, and straps of 1.8 um on M8 and M9 at a 7.2 um pitch form the mesh, with the supply pins on M9. Each rail so takes a quarter of M8 and M9. The first mesh, 1.6 um every 21.6 um, dropped 3.15% on VDD and 3.75% on VSS at the SRAMs in the die's corners, mostly along M8 and M9 (0.4 ohm a square), and 1.8 um stays under the width at which the deck asks for vias of two cuts. The SRAMs' M4 rails meet M5 straps of their own every 1.08 um. With a strap pair every 5.4 um, the SRAM of lane 0 read 5 mV more on VSS than the grid beside it (runs/vmm_second_signoff.rst). Over each SRAM, M7 straps of 0.544 um every 2.7 um replace the mesh's pair every 10.8 um and take the current from M8 down to M6. Without them the release top's SRAM in the south-west corner dropped 1.547% on VSS, about 2 mV of it inside the grid over the SRAM, where the current spread along the M6 straps from two M7 straps; on regridded copies of that layout the denser straps gave 1.38% (runs/vmm_fifth_route.rst). Signal wires use about 2% of M7 over the SRAMs. The vias between M6 and M7 take a cut pitch of 0.078 um and those between M8 and M9 0.114 um, because the default arrays break the deck's via spacing.

The static IR-drop analysis feeds the mesh from the chip's bumps, taken on a 50 um grid for each rail, with the VSS grid offset from the VDD grid by half a pitch in both directions. Each bump has a 16 um pad, which meets every M9 strap of its rail beneath it in three points 6 um apart. scripts/bump_sources.tcl writes these points from the floorplan into the sign-off configuration (make vmm-bumps).

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - setup uncertainty
     - hold uncertainty
   * - clk
     - 1,111 ps
     - 10,000 ps
     - 35 ps
     - 8 ps
   * - ring_clk
     - 10,000 ps
     - 10,000 ps
     - 300 ps
     - 8 ps

Each level has one constraint file for each mode and a shared file that both modes read. The top limits the transition on every clock path to 60 ps, the typical corner's limit at clock pins, and the tree is built to meet it at SS. scripts/clock_slew.tcl, in each flat session of scripts/sta_checks, reads the slew at every pin of the clock trees of the top and the tiles at SS, TT and FF in both modes and fails where one is over. The tile's Liberty views state their input edge as each input's max_transition, 80 ps on the data inputs and 60 ps on clk, so that the top repairs its nets to the tiles to that edge. The slow and typical views are written with that edge at every input and the fast view with an ideal one, so that each is pessimistic for the check that reads it. The mode file sets the period and the value of scan_en, which case analysis holds at 0 in func and at 1 in shift. Cells and nets take derates of 5% early and late, and the SRAM, which has a typical view only, 10% on its own delays. Port delays are set after the clocks, the case analysis and the loads, against the mean clock arrival at the registers.

The top's port budgets are those of the interface (Ports): 610 ps on issue_valid, issue_op and wb_ready, 500 ps on opnd_valid and opnd_data, 555 ps on issue_ready, opnd_ready, wb_valid and wb_data, 4 ns on ring_in and ring_out against ring_clk, and 3 ns on the scan ports in shift. Scan chains 0 to 7 are on clk and chain 8 on ring_clk.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - hold
   * - rst_n to its synchronizer
     - 1,111 ps, without clock latency
     - none
   * - ring_rst_n to its synchronizer
     - 10,000 ps, without clock latency
     - none
   * - ring request and transfer register to clk
     - 1,111 ps, without clock latency
     - none
   * - clk acknowledge to ring_clk
     - 1,111 ps, without clock latency
     - none

The transfer register holds still while the request is open, and the clk side takes it only after the request has passed two flip-flops, so one clk period bounds both the request and the data.

Insertion delay is at most 350 ps inside a tile and 595 ps from the top's clk pin. The tiles' timing views are written from the routed tile, with its extracted parasitics and its clock tree propagated, at the slow, typical and fast corners, one corner to a session, with a bare clock and no driving cell (lane-abstract 8c84f297). Clock to chain_out[0] is then 319 ps at the slow corner and 176 ps at the fast one, the tile's own insertion delay included.
