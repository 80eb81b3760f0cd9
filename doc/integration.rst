Integration
===========

Rishiri-VMM is handed to chip integration as one hard block, module vmm, built in ASAP7 for a 900 MHz core clock. It holds eight hardened lane tiles (module vmm_lane) in a row and eight fakeram_256x64 SRAMs along its south edge. The chip places vmm as a macro, feeds its supply from bumps above M9, clocks the block's neighbours at the arrival given below, and times the block with its Liberty or flat with its netlist and parasitics. The tile's views are handed over as well, for flat timing across the hierarchy and for rebuilding the tile.

The design is not signed off. signoff/pending lists every open item, and the block stays unsigned while that file has rows. Measured figures are kept in the targets table of the README and in the run records under runs/. This document gives the few figures that it needs from those records, each marked with the record that it comes from.

Views
-----

make handoff writes the views into build/handoff, one folder per level, with build/handoff/MANIFEST.tsv. The manifest lists each file with its SHA-256, the make target and stage that made it, the stage's input hash from its stamp, and the commit with a -dirty mark when the working tree differed from it.

.. list-table::
   :header-rows: 1

   * - view
     - files, for vmm and for vmm_lane
     - corners
     - made by
   * - layout
     - vmm.gds, vmm_lane.gds
     - none
     - the routed databases, streamed with the kit's cell GDS
   * - abstract
     - vmm.lef, vmm_lane.lef
     - none
     - write_abstract_lef on the routed database, pins and obstructions of every occupied layer
   * - timing model
     - vmm_slow.lib, vmm_typical.lib, vmm_fast.lib and the same for vmm_lane
     - SS, TT, FF
     - write_timing_model, one corner a session, extracted parasitics and propagated clocks
   * - netlist
     - vmm.v, vmm_lane.v
     - none
     - the routed database without taps, fill and decaps
   * - parasitics
     - vmm_SS.spef, vmm_TT.spef, vmm_FF.spef and the same for vmm_lane
     - SS, TT, FF
     - OpenRCX on the routed database
   * - constraints
     - vmm_func_SS.sdc to vmm_shift_FF.sdc and the same for vmm_lane, one for each mode and corner
     - SS, TT, FF
     - flow/handoff/sdc.tcl from the project's constraints
   * - timing reports
     - timing/ with one report for each mode and corner
     - SS, FF
     - flow/handoff/timing.tcl
   * - static drop reports
     - ir/ with one report for each corner
     - SS, FF
     - flow/handoff/ir.tcl
   * - register placement
     - vmm_lane/slices/
     - none
     - flow/common/place_slices.tcl with its map

The corners are the kit's SS at 0.63 V, TT at 0.70 V and FF at 0.77 V. Setup is judged at SS and hold at FF.

Limits of the views
~~~~~~~~~~~~~~~~~~~

The platform has one set of extraction rules, so the three SPEF files of a level hold the same extraction under three names. Only the Liberty differs between corners in flat timing.

The SRAM has a typical Liberty view only. Its own delays take a derate of 10% in place of the 5% of the cells, and every figure that rests on the SRAM's timing or power is an estimate.

The tile's Liberty views are written with a bare clock and no driving cell, and each takes one input edge at every input pin, which flow/lane/abstract.tcl sets: the slowest edge that the top may drive in the slow and typical views, where it is pessimistic for setup, and an ideal edge in the fast view, where it is pessimistic for hold. Every input of the views states that slow edge as its max_transition, which the top repairs to. The views' setup and hold checks are single numbers taken at that edge, so an edge slower than the limit at a tile pin is not seen by the view. On the second routed top, before the views stated their edge, the worst flat setup path ran through the tile's chain_in buffer on a slow edge that the view missed (runs/vmm_second_signoff.rst). On the third routed top the views were optimistic against flat timing in every class of boundary path, by up to 40 ps of setup on the tile-to-tile chain and 41 ps of hold on the broadcast at SS (runs/vmm_third_route.rst, Tile boundary). Time the boundary between the top and the tiles flat, with both netlists and both SPEF files, before relying on the tile's views.

The kit has no antenna rules, and its cell LEFs carry no antenna areas. The abstracts therefore have no antenna data, and none can be computed with this kit.

In shift, case analysis holds every clock gate's test enable at 1, and OpenSTA passes no clock through a gate held so. The registers behind those gates then have neither a clock arrival nor timed paths in an OpenSTA session, and the shift reports count them apart.

The platform ships no layout for fakeram_256x64, so vmm.gds holds each SRAM as an empty cell. The chip merges the SRAM's own layout in its place.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - signal layers inside
     - supply pins
   * - vmm
     - 473.958 um by 179.820 um
     - M1 to M7
     - VDD and VSS on M9
   * - vmm_lane
     - 45.846 um by 91.692 um
     - M1 to M6
     - VDD and VSS on M6

Signal pins sit on the die edge on the tracks of their layer (pitch 48 nm on M4 and M5). Pins on M5 are 0.024 um wide and 0.24 um deep, pins on M4 0.24 um deep and 0.024 um wide. Positions below are measured from the south-west corner of the die. The LEF is the reference for every pin.

.. list-table:: Pins of vmm
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - clk, rst_n
     - south
     - M5
     - centre, at 237.0 um and 237.5 um
   * - issue_valid, issue_ready, issue_op[31:0], opnd_valid, opnd_ready
     - south
     - M5
     - the gap between SRAMs 3 and 4, 240.4 um to 270.5 um
   * - opnd_data[511:0]
     - south
     - M5
     - slot s in the gap west of the SRAM of lane 7-s, 2.1 um to 443.1 um
   * - scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - chain k at the west end of the gap east of the SRAM of lane k, 31.2 um to 463.5 um
   * - wb_data[511:0]
     - north
     - M5
     - slot s above lane 7-s, 14.3 um to 459.7 um
   * - wb_valid, wb_ready
     - north
     - M5
     - centre, at 236.0 um and 238.0 um
   * - ring_clk, ring_rst_n, ring_in[7:0], ring_out[7:0], scan_en, scan_in[8], scan_out[8]
     - west
     - M4
     - 6.5 um to 66.9 um from the south edge, below the tile row

.. list-table:: Pins of vmm_lane
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place
   * - mem_rdata[63:0], mem_wdata[63:0]
     - south
     - M5
     - west half, bits interleaved, 1.1 um to 22.3 um
   * - clk
     - south
     - M5
     - 22.9 um
   * - bcast_limb[51:0], bcast_mac, bcast_last, bcast_fold, bcast_op[2:0], bcast_word[2:0], rst, scan_en, scan_in, scan_out
     - south
     - M5
     - east half, 23.6 um to 44.7 um
   * - chain_in[63:0]
     - west
     - M4
     - bit i at the row of accumulator bit i, 2.3 um to 46.6 um
   * - chain_out[63:0]
     - east
     - M4
     - at the same heights as chain_in
   * - res_out[63:0]
     - north
     - M5
     - 1.4 um to 44.5 um

Supply
------

The top's supply pins are its M9 straps. Straps of 1.8 um on M8 and M9 at a pitch of 7.2 um form the block's mesh, with VDD and VSS alternating, so that each rail takes a quarter of both layers. The mesh reaches the tiles' M6 straps through M7 straps of 0.544 um every 10.8 um (Floorplan and clocking, Power grid).

The block expects the chip's bumps directly above M9, on a 50 um grid for each rail. The VDD grid starts 25 um from the die's south-west corner in x and y, and the VSS grid is offset from it by half a pitch in both directions. Each bump has a 16 um pad that meets every M9 strap of its rail beneath it. The drop analysis feeds each such strap in three points 6 um apart under the pad, and scripts/bump_sources.tcl writes these points from the floorplan into signoff/vmm_power.toml (make vmm-bumps). A chip grid with bumps elsewhere changes the drop and needs the analysis again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in func
     - period in shift
     - setup uncertainty
     - hold uncertainty
   * - clk
     - south, centre
     - 1,111 ps
     - 10,000 ps
     - 35 ps
     - 8 ps
   * - ring_clk
     - west
     - 10,000 ps
     - 10,000 ps
     - 300 ps
     - 8 ps

ring_clk is asynchronous to clk. The two domains meet only at the configuration handshake, whose request and acknowledge each pass a two-flip-flop synchronizer and are bounded by one clk period without clock latency. Either clock may run slower than its func period, in any ratio. The 10 ring_clk cycles of an update need clk no slower than ring_clk.

The port budgets count from the clock's mean arrival at the block's registers, which the project's constraints take at the one register nearest that mean. The port registers are the top's flip-flops on the paths from the input ports and to the output ports. A neighbour's budgets hold when it clocks its own registers at the arrival of these port registers. The specification (Clocks and resets) holds them between 565 and 595 ps at SS, and at FF within 30 ps below the latency that the same tree gives the tiles' flip-flops there. The vector register file on the same spine is clocked at 595 ps at SS.

Each generated SDC names the register from which its port delays count and its arrival at that corner, in a comment above each port delay. The timing reports give the arrival at all port registers, at the tiles' clock pins and at the SRAMs' clock pins, early and late at SS and FF.

Figures from the final top at commit bc5b700 (vmm-setup_trim e47572c2, runs/vmm_issue_decode.rst), from the hand-off's timing reports (late arrival at SS, early at FF, with the derates) and from flat timing for the tiles' flip-flops:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival at SS
     - arrival at FF
   * - port registers
     - 540.3 to 590.9 ps, 297 of 1,060 outside 565 to 595 ps
     - 278.1 to 312.0 ps, 251 outside 262.2 to 292.2 ps
   * - SRAM clock pins
     - 405.1 to 438.8 ps
     - 206.5 to 235.2 ps
   * - tile clock pins
     - 361.1 to 378.4 ps
     - 181.5 to 207.6 ps
   * - tiles' flip-flops
     - mean 566.2 ps, latest 591.5 ps over all flip-flops
     - mean 292.2 ps

The SRAMs are clocked about 150 ps before the flip-flops at SS on purpose, so that their inputs' 50 ps hold time needs no buffers.

These arrivals are open (signoff/pending). The window is the one that the neighbours must meet, and the spread is what the block still has to close. The two windows admit a register whose clock scales between the corners like the tiles' flip-flops only between 565 and 568 ps at SS (design review, row 15). The register file's own arrival at FF is not given by the requirements, and the chip team should state it.

Ports
-----

Every port is timed with a BUFx4_ASAP7_75t_R driving it and 4 fF of load. Delays count from the clock's arrival as above. An input's maximum is the time after the clock edge at which the neighbour's data arrives at the pin, and an output's maximum is the time that the neighbour needs after the pin before its own clock edge.

.. list-table:: Budgets of vmm
   :header-rows: 1

   * - ports
     - direction
     - clock
     - max
     - min
     - first or last cell at the port
   * - issue_valid, issue_op
     - in
     - clk
     - 610 ps
     - 0 ps
     - logic before a register
   * - opnd_valid
     - in
     - clk
     - 500 ps
     - 0 ps
     - logic before a register
   * - opnd_data
     - in
     - clk
     - 500 ps
     - 0 ps
     - the operand register
   * - wb_ready
     - in
     - clk
     - 610 ps
     - 0 ps
     - logic before a register
   * - issue_ready, opnd_ready, wb_valid, wb_data
     - out
     - clk
     - 555 ps
     - 0 ps
     - a register
   * - ring_in
     - in
     - ring_clk
     - 4,000 ps
     - 0 ps
     - logic before a register
   * - ring_out
     - out
     - ring_clk
     - 4,000 ps
     - 0 ps
     - a register
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - clk
     - 610 ps, 555 ps in func, 3,000 ps in shift
     - 0 ps
     - a tile's scan register, a register
   * - scan_in[8], scan_out[8]
     - in, out
     - ring_clk
     - 4,000 ps in func, 3,000 ps in shift
     - 0 ps
     - a register
   * - rst_n, ring_rst_n
     - in
     - none
     - 1,111 ps and 10,000 ps to the first synchronizer stage, without clock latency
     - no hold check
     - the synchronizer's first flip-flop
   * - scan_en
     - in
     - none
     - held by case analysis, 0 in func and 1 in shift
     -
     -

The interface document (Ports) gives the function of each port. Every output of vmm comes straight from a register through buffers.

The tile's budgets split each path between the tile and the top (Floorplan and clocking, Lane I/O budgets). They matter to the chip only for flat timing and for rebuilding the tile.

.. list-table:: Budgets of vmm_lane
   :header-rows: 1

   * - ports
     - direction
     - max
     - min
   * - bcast_*, rst
     - in
     - 400 ps
     - 60 ps
   * - mem_rdata
     - in
     - 290 ps
     - 190 ps
   * - chain_in
     - in
     - 180 ps
     - 20 ps
   * - chain_out
     - out
     - 906 ps
     - 0 ps
   * - mem_wdata
     - out
     - 400 ps
     - 0 ps
   * - res_out
     - out
     - 600 ps
     - 0 ps
   * - scan_in, scan_out
     - in, out
     - 400 ps and 600 ps in func, 3,000 ps in shift
     - 60 ps, 0 ps

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints place each port delay against a register's clock pin, which they pick on the built tree with a procedure of this project's sign-off tool. The chip's flow cannot run that procedure, so flow/handoff/sdc.tcl evaluates the project's constraints on the final database with its SPEF and writes each delay as a plain number. On the top that is trimmed.odb, which the netlist, GDS and timing views also come from, with closed.spef, since the setup trim changes flavours only. An input's delay becomes its budget plus the register's arrival and an output's its budget less that arrival, taking the late arrival for a maximum and the early one for a minimum. The arrival differs between corners, so each mode has one file for each corner. The files keep the clocks, uncertainties, case analysis, driving cells, loads, derates and exceptions, and set the clocks propagated.

flow/handoff/sdc_check.tcl reads each file in a fresh OpenSTA session with the netlist, the corner's Liberty and the SPEF, refuses any message while reading it, and requires every port's setup and hold slack to agree with the project's constraints within 0.01 ps. make handoff runs it on all twelve files.

Resets
------

rst_n resets the clk side and ring_rst_n the ring side. Both are asynchronous at the pins, each synchronized by two flip-flops in its own domain, and both act synchronously inside (interface document, Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - minimum length
     - after release
   * - rst_n
     - low
     - 4 clk cycles
     - issue_ready and opnd_ready are 1 from the third clk edge, and an op offered at once is taken at the fourth
   * - ring_rst_n
     - low
     - 4 ring_clk cycles
     - ring_in is taken from the third ring_clk edge

Both resets must be asserted at power-up. The tiles get a registered reset, rst, from the top.

Scan and modes
--------------

The block has two modes. In func scan_en is 0, clk runs at 1,111 ps and ring_clk at 10,000 ps. In shift scan_en is 1, both clocks run at 10,000 ps and every clock gate is open through its test enable. Case analysis holds scan_en in both modes, so the block's constraints time no path from it.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - contents
   * - 0 to 7
     - scan_in[k], scan_out[k]
     - clk
     - tile k, then a band of the top's clk flip-flops
   * - 8
     - scan_in[8], scan_out[8]
     - ring_clk
     - the ring_clk flip-flops, ending on a ring output register

The chains are stitched in layout, and in the RTL scan_out is tied to 0. The flip-flops are SDFH with QN outputs, so each inverts, and the chain lists written by the scan stages give each flip-flop's parity. tests/scan_top shifts random bits through all nine chains in the gate-level netlists.

Power and static drop
---------------------

Power is taken at the workload, the testbench run that design.json names workload (+test=workload +seed=3). It loads four contexts, runs eight 2048-bit multiplications with their passes back to back and reads their results. The run is simulated on the routed netlists of the top and the tiles at the first clock's period of 1,111 ps. flow/handoff/workload.sh builds that run with toggle counting on every net of both netlists and flow/handoff/toggles.py turns the counts into an activity per net, in transitions per clk period. The simulator counts the eight tiles as one module, so the tile's activity is the mean over the eight. The counts give no time at 1, so every net's duty is taken as 0.5.

flow/handoff/ir.tcl analyses each rail with OpenROAD's analyze_power_grid at SS and FF, on these terms.

- Cells take their Liberty power at the workload's activity.
- Each SRAM takes 4 mW on top of its own Liberty power, and each tile its own power at the workload from the tile's analysis at the same corner.
- The top is fed at the bump points of signoff/vmm_power.toml, and the tile at its own supply pins.
- Resistances are the platform's setRC.tcl up to M7. That file stops at M7, so M8 and M9 take the resistance of the platform's extraction rules at their minimum width.

.. list-table::
   :header-rows: 1

   * - level
     - drop limit, either rail
   * - vmm
     - 1.5% of the supply
   * - vmm_lane
     - 0.5% of the supply
   * - a cell inside a tile
     - 2% in all, the top's share and the tile's own

The reports give the power by group, the worst drop and its share of the supply on each rail, and the ten worst cells. Figures of the project's sign-off, from the run records: the tile dropped 0.32% at 6.52 mW on the workload (runs/lane_route_signoff.rst), and the fourth routed top, in the release run, dropped 1.547% on VSS, over the top's 1.5%, at the SRAM of lane 0, while VDD passed (runs/release_1_0.rst). The hand-off's own drop reports, with the workload's activity at each corner, read VDD 1.20% and VSS 1.80% at SS, and VDD 1.16% and VSS 1.31% at FF. On the sixth routed top (release 1.1 build) and on the closed top after it the sign-off's drop reads VDD 0.92% and VSS 1.38%, within the top's 1.5%, and the hand-off's own reads VDD 1.00% and VSS 1.59% at SS and VDD 0.95% and VSS 1.23% at FF (runs/handoff.rst). On the final top with the issue decode (runs/vmm_issue_decode.rst) the sign-off's drop reads VDD 1.05% and VSS 1.39%.

Register placement
------------------

The tile's datapath registers are placed from a map before global placement and then fixed (Floorplan and clocking, Slice placement). build/handoff/vmm_lane/slices holds the script, its procedures and the map. The script reads the tile's netlist on its floorplan, places every register that the map names in its row and column, fixes it, and stops if any line of the map matches no register of the netlist:

::

    env DB=floorplan.odb MAP=slice_map.tsv OUT=slices.odb openroad -no_init -exit place_slices.tcl

DB may also be a DEF, for which the script reads the kit's LEFs from $FLOW_HOME. make handoff runs it on the tile's floorplan and checks that every register lands where the flow's slice stage put it. make handoff-selftest runs it on tests/cases/slice_map_bad.tsv, whose second line names a register that the netlist lacks, and requires it to stop.

Rebuilding
----------

::

    make handoff THREADS=4
    make handoff-selftest
    make signoff THREADS=8

make handoff brings the tile and the top up to date through their abstract and netlist stages and then runs make handoff-views, which makes the workload's activity, the constraints and their checks, the timing and drop reports and the register placement check, each as a stage with its own stamp under build/handoff_work, and collects the views. make handoff-views alone collects the views of the builds as they stand. make handoff-selftest feeds the hand-off's checks three bad inputs, tests/cases/slice_map_bad.tsv, a generated SDC with one output delay 10 ps longer, and the project's own SDC, and fails unless each is refused. make signoff runs the whole sign-off and the project's own checks, each step as soon as its inputs are built and up to three at a time, and only SIGNOFF PASS from it counts.

Open items
----------

signoff/pending lists what is open on the top's final database (vmm-setup_trim e47572c2 at commit bc5b700, runs/vmm_issue_decode.rst): port register arrival (297 of 1,060 outside the window at SS, 251 at FF) and the hand-off's check of the top's stand-alone SDC for func at SS, which found other slacks than the project's constraints at 17 issue_op ports, so make handoff stopped there. At that commit the hand-off's constraint, timing and drop stages read the closure's database, whose cells on those ports' paths the setup trim later made faster, against the trimmed database's netlist. They read the trimmed database now, and make handoff has not yet run on a final top with that change. The clock-tree slew misses the SDC's clock-path limit of 60 ps on that database (73 pins over at SS, 53 at TT and 43 at FF in the project's own check; 66, 41 and 33 in a sign-off run that applies the limit, which the installed command does not), and is listed with its figures under Known issues in the README. On that database both levels give SIGNOFF PASS, flat timing passes at SS and FF in both modes, and the insertion limits pass. Figures that this document gives as release 1.0's come from the fourth top (runs/release_1_0.rst). The design is not signed off while that file has rows. The targets table of the README gives the measured figures and the runs that measured them.
