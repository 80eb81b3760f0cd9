Top: global routing congestion at the middle of the south strip
===============================================================

Global routing of the top overflowed by 6,239 to 11,626 in every run of this series, always in the same place. The overflow was read from the congestion report of a three-round global route (-allow_congestion) on each candidate, summed in 30 by 15 um bins, and the nets of the worst bins were traced to their pins.

Causes
------

- Scan and ring ports were spread over the whole west edge, beside the tile row. Nets from the south strip to them were buffered on straight lines through the channels and crossed the tiles, where no horizontal layer below M8 is free (capacity 0 over 80 GCells a row). scan_out[7] also missed its func budget from the far end of the block.
- The clock tree's root and first branches stood at mid-height over the tiles, because the write-back gates in the north strip widened the builder's sink box.
- The remaining overflow sat over SRAM 3 (x 195 to 225 um, y 0 to 60 um), in GCells with 6 horizontal tracks, which is M6 alone over an SRAM that blocks M1 to M4. The sequencer and broadcast cluster spans x 150 to 310 um, and the centred SRAMs 3 and 4 stood inside it.
- Spreading the cluster did not help: placement density 0.30 with two sites of padding gave 10,146 against 10,139 at 0.40 with one site.

Fixes
-----

- Scan ports of chains 0 to 7 under their tiles on the south edge, and the west pins at the height of the south strip.
- The north strip's gates on branches of their own up the channels (runs/vmm_clock_tree.rst).
- SRAMs of lanes 0 to 3 flush with their tile's west edge and lanes 4 to 7 with its east edge, which widens the middle gap from 41 to 70 um.
- Layer adjustment 0.15 on M2 to M7 in place of 0.25.

.. list-table::
   :header-rows: 1

   * - candidate (three rounds of global routing)
     - overflow
     - M2
     - M4
     - M6
   * - density 0.40, scan ports on the west edge
     - 11,626
     - 5,033
     - 3,483
     - 2,793
   * - the same, padding by domain, 5 ps hold margin
     - 10,451
     - 4,198
     - 3,263
     - 2,669
   * - scan ports under their tiles
     - 9,774
     - 3,615
     - 3,358
     - 2,523
   * - north strip on branches, density 0.40
     - 10,139
     - 3,238
     - 3,848
     - 2,769
   * - north strip on branches, density 0.30, two sites of padding
     - 10,146
     - 4,065
     - 3,464
     - 2,324
   * - SRAMs flush with their tiles' outer edges, adjustment 0.25
     - 4,719
     - 1,371
     - 1,565
     - 1,458
   * - the same, adjustment 0.15
     - 444
     - 47
     - 184
     - 212

The candidates ran as scratch copies of the stages. The full flow with the last setting follows in the run table.
