Top: first synthesis and placement
==================================

The top was synthesized with the lanes and SRAMs as black boxes and placed in its floorplan with the eight tiles and eight SRAMs fixed (make vmm-synth vmm-floorplan vmm-place, stage stamps vmm-synth 042c07e6, vmm-floorplan 0cbcb501, vmm-place 0c1dcd95, commit 76517dd, in the CI rehearsal of that commit). The tiles were represented by the placed lane's views from before its clock tree.

Synthesis gave 19,108 cells of the top's own, of which 17,146 are logic cells, with 5,210 flip-flops and 47 clock gates. The estimate was 16,000 and the planned size 32,000. The floorplan reports::

    top: die 473.958 x 179.820 um, core 469.638 x 175.500 um, tile pitch 57.456 um, channel 11.610 um
    top: cells 3277.1 um2, taps 329.6 um2, srams and tiles 39247.6 um2, utilization 51.99%

Worst setup slack at SS with ideal clocks::

    floorplan      worst slack    122.2 ps  tns        0.0 ps
    global_place   worst slack    107.3 ps  tns        0.0 ps
    repair         worst slack    107.3 ps  tns        0.0 ps
    detail_place   worst slack    104.9 ps  tns        0.0 ps

The floorplan check passed: utilization 52.27% of all instances, channels 11.610 um, 550 pins on the south edge, 514 on the north and 37 on the west.

The picture (vmm_place.png) shows the sequencer and broadcast gathered in the middle of the south strip and the write-back register along the north edge. The SRAM address and data registers, which the floorplan puts beside each macro, were pulled towards the middle as well, and the read data reached the lane pins at up to 321 ps in an earlier placement against a lane budget of 290 ps (vmm-place 591f2ebd, an uncommitted state of the sequencer). Timing across the tile boundary is not meaningful until the lane's views are written after its clock tree, because the views carry the unbuffered gated clock nets. No clock tree, routing or hold analysis was run.
