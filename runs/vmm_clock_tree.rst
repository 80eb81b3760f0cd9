Top: clock tree balanced to one arrival
=======================================

The top's first tree (runs/vmm_first_route_attempt.rst) clocked its flip-flops from 406.7 to 617.6 ps at SS, over the 595 ps limit, and needed 8,916 hold buffers. The tree was rebuilt in five runs of vmm-cts on the same placement and scan chains, each read from the sink-group report of the stage and from the clock paths of the latest leaf groups.

Causes
------

- The tree builder balances the register tree against its deepest clock gate with chains of delay buffers. The collect gate drove 512 flip-flops spread over 444 um of the north strip, so its own subtree took 350 ps, and everything else was padded towards it.
- With the gate split into eight copies, the builder still put eight BUFx12 ahead of the register tree (200 ps) and its root and first branches at mid-height, over the tiles, because the write-back registers in the north strip widened its sink box. Nets over a tile have no horizontal layer below M8.
- Hanging the tiles and SRAMs on the nearest early buffer of the tree loaded those buffers with 200 um wires, which slowed whole subtrees by 40 to 80 ps after they had been measured.
- Padding with hold buffers (HB1 to HB4) met the target at SS but not at FF, where they are relatively slower than the tree's BUFx12: the tiles spread over 85 ps at FF against 13 ps at SS.

Fixes
-----

- Gates whose registers spread over more than 200 um get one copy for each 60 um stretch, placed amid their share (collect in 8, operand in 4).
- The SRAMs, the tiles and the eight write-back gates of the north strip leave the tree builder. Each gets its own branch from a buffer beside the clk pin, with a repeater every 60 um at most, up the nearest channel for the north strip. The write-back gates get a buffer and one leaf buffer for every 16 registers.
- The latest leaf group, the branch to tile 7, sets the arrival. A delay line of BUFx12 at the root brings it to 575 ps, and chains of BUFx2 ahead of each gate, branch root and leaf buffer bring every other group up to it, first a whole domain at once, then each leaf.
- Hold repair takes a 5 ps margin instead of 10 ps, since most of the repairs were on scan inputs between neighbours of one chain.

Figures
-------

All at placement parasitics, late arrivals at SS and early ones at FF, tiles counted to their latest flip-flop from the views (max clock tree path with the 5% derate).

.. list-table::
   :header-rows: 1

   * - run
     - top flip-flops at SS
     - at FF
     - tiles at SS
     - SRAM pins at SS
     - padding cells
     - hold buffers
     - setup, hold after repair
   * - first tree (aa97ddb)
     - 406.7 to 617.6 ps
     - 208.7 to 344.3 ps
     - 474.9 to 543.2 ps
     - 505.8 to 558.9 ps
     - none
     - 8,916
     - +16.7 ps, +6.7 ps
   * - hold-buffer padding, tiles on tree buffers
     - 590.0 to 652.8 ps
     - 292.3 to 357.5 ps
     - 599.8 to 617.4 ps
     - 610.3 to 626.1 ps
     - 1,511
     - 12,339
     - -6.8 ps, +2.3 ps
   * - branches from the root, BUFx2 leaf padding
     - 557.1 to 618.0 ps
     - 288.5 to 346.7 ps
     - 581.2 to 596.6 ps
     - 580.3 to 596.2 ps
     - 2,526
     - 9,738
     - -5.9 ps, +4.8 ps
   * - domain padding, density 0.40, 5 ps hold margin (vmm-cts bc68eacd)
     - 546.3 to 585.1 ps
     - 283.8 to 309.7 ps
     - 566.2 to 580.4 ps
     - 569.0 to 579.8 ps
     - 1,144
     - 7,251
     - +13.7 ps, +0.6 ps
   * - north strip on branches (scratch run of the commit that adds this record)
     - 551.0 to 584.7 ps
     - 275.5 to 306.6 ps
     - 565.6 to 581.6 ps
     - 564.8 to 577.7 ps
     - 1,640
     - 8,223
     - +13.5 ps, -2.4 ps

Not yet checked
---------------

These are placement estimates. The routed arrivals, the port registers' window and the flat insertion to every tile flip-flop are measured by scripts/sta_checks once the top is routed. Global routing of these databases still overflows by about 10,000, at SRAM 3 and over tile 3 (runs/vmm_routing_congestion.rst).
