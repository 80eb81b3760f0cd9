Lane: first synthesis and placement
===================================

The lane was synthesized from the full RTL at a digit width of 52 bits and taken through the floorplan, the slice placement, global placement, repair and detailed placement at the 1.111 ns clock (make lane-synth lane-floorplan lane-place, stage stamps lane-synth 369582eb, lane-floorplan 574ddd9a, lane-place 6c0c45ff, RTL of commit 3794b87, flow of commit b1fea0b).

Cell count and digit width
--------------------------

Synthesis gave 17,779 cells, of which 15,928 are logic cells, 1,849 buffers and 2 ties, with 817 flip-flops and 10 clock gates::

    all_cells 17779
    logic_cells 15928
    buffers 1849
    flops 817
    gates 10

The estimate was 26,000. A digit width of 52 bits is the widest the specification allows and gives the most cells, so it is kept: a narrower digit would move the count further from the estimate and halve the throughput. The tile is therefore 45.846 um by 91.692 um instead of the 52 um by 104 um of the first sizing.

Placed timing
-------------

Worst setup slack at SS with ideal clocks, scan flip-flops, clock gates, 5% derates and 35 ps of uncertainty::

    slice          worst slack     60.1 ps  tns        0.0 ps
    global_place   worst slack     42.6 ps  tns        0.0 ps
    repair         worst slack     36.9 ps  tns        0.0 ps
    detail_place   worst slack     37.6 ps  tns        0.0 ps

The worst path is the chain register to chain_out, which the lane budget holds to 170 ps. The tree stage has 151.9 ps, the accumulate loop 120.5 ps and the resolve 132.4 ps to the rest register and 160.9 ps to the chain register.

Open items from this run
------------------------

ABC placed 39.8% of the cells in SLVT (7,083 of 17,779), over the 35% allowed. A run with LVT and RVT only missed by 19.2 ps at placement, so the intended fix is a swap from SLVT to LVT by slack once the clock tree is built. Hold was not analysed, and there is no clock tree, global route or detailed route yet.
