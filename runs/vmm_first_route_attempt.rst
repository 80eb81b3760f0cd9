Top: scan, clock tree and a first routing attempt
=================================================

The top was stitched for scan, given its clock tree and repaired at both corners, and global routing was started (make vmm-scan vmm-cts vmm-route THREADS=8, stages of commit a5882f1 with the channel blockages of the commit that adds this record). Routing did not converge and was stopped, so there is no routed database, GDS or sign-off run of the top yet.

Scan and clock tree
-------------------

Nine chains are stitched by placement. Chains 0 to 7 each run through a band of the top's clk flip-flops and then one tile's own chain of 817, 1,464 or 1,465 flip-flops in all, and chain 8 holds the 27 ring_clk flip-flops and ends on a ring output register, not on a synchronizer's first stage. The tiles and SRAMs are taken off the clock tree before it is built and then hung on the buffer whose arrival best matches their target: the mean register arrival for the SRAMs, and that less the tile's internal latency (191.3 ps at SS) for the tiles.

.. list-table::
   :header-rows: 1

   * - sink group
     - arrival at SS
     - skew at SS
     - arrival at FF
     - skew at FF
   * - top flip-flops (5,183)
     - 406.7 to 617.6 ps
     - 210.9 ps
     - 208.7 to 344.3 ps
     - 135.6 ps
   * - SRAM clock pins (8)
     - 505.8 to 558.9 ps
     - 53.1 ps
     - 277.6 to 294.9 ps
     - 17.3 ps
   * - tile pins plus internal latency (8)
     - 474.9 to 543.2 ps
     - 68.3 ps
     - 243.4 to 279.9 ps
     - 36.5 ps

After repair the setup slack is +16.7 ps at SS and the hold slack +6.7 ps at FF, but repair needed 8,916 hold buffers and the latest flip-flop arrives at 617.6 ps, 23 ps over the 595 ps limit.

Routing
-------

The first global route overflowed by 22,758 (M2 18,750), all of it over the tiles: the placer had put logic in the channels and side strips beside the tiles, and over a tile no horizontal layer below M8 is free. Soft placement blockages over those strips (hard ones would cover the taps) brought a congestion-tolerant global route down to 6,239 (M2 2,345, M4 1,804, M6 1,840). The rest sits in the middle of the south strip (x 160 to 240 um), where the top's logic is packed at 60 to 72% local density with about 6,000 of the hold buffers, while the rest of the strip is 1 to 3% full.

Next
----

The hold buffers follow the register tree's skew of 211 ps, which comes from the gated and ungated branches and from the delay buffers that the tile and SRAM hook-ups load. The tree is to be rebuilt as the specification's trunk along the south strip with one branch per tile, its skew brought down, the port registers' 565 to 595 ps window checked, and the centre's density lowered before routing again.
