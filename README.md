# Rishiri-VMM

Rishiri-VMM is the Montgomery modular-multiply lane array of a server core's vector unit, in ASAP7 at 900 MHz. Eight hardened lane tiles, each with a 52x52 radix-4 Booth multiplier and a 116-bit carry-save accumulator, sit in a row under a top level that sequences the work, broadcasts one limb a cycle to all lanes and collects results. Eight 256x64 SRAMs along the south edge hold the operands of four 4096-bit contexts, so that a context can be saved and restored between instructions without its operands leaving the block.

<img src="runs/vmm_place.png" width="640" alt="top level after detailed placement: eight lane tiles, the SRAM row along the south edge and the sequencer between them">

The design is not signed off. Both levels are placed at the 1.111 ns clock with no negative slack at the slow corner, the testbench passes on the RTL with mutants within their bars at both levels, and CI covers the lock, design, testbench and mutant checks, the unit tests and the flow through placement. The lane is routed and its whole sign-off run passes 25 checks and fails coverage and record (runs/lane_route_signoff.rst). The top is stitched for scan and has a clock tree, but its tree's skew and the hold buffers it brings overflow global routing, so the top is not routed yet (runs/vmm_first_route_attempt.rst). Open items stand in signoff/pending, and the lane's SLVT share is over its limit.

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| 2048-bit multiplication, cycles at a 52-bit digit | 660 | 647 | testbench workload run, CI rehearsal | 76517dd |
| multiplier digit width | 26 to 52 bits | 52 | lane-synth | b1fea0b |
| lane cells (estimate 26,000) | 52,000 planned, 1.5x at synthesis | 17,779 | lane-synth | b1fea0b |
| top cells of its own (estimate 16,000) | 32,000 planned, 1.5x at synthesis | 19,108 | vmm-synth 042c07e6 | 76517dd |
| lane placed setup slack at SS, ideal clocks | >= 0 (5% of the period at this stage) | +37.6 ps | lane-place 6c0c45ff | b1fea0b |
| top placed setup slack at SS, ideal clocks | >= 0 | +104.9 ps | vmm-place 0c1dcd95 | 76517dd |
| lane utilization, aspect | 58%, 1:2 | 58.06% at sizing, 56.35% placed, 45.846 x 91.692 um | lane-floorplan 574ddd9a, lane-place 6c0c45ff | b1fea0b |
| top utilization (all instances over core) | 52% | 51.99% at sizing, 52.27% placed | vmm-floorplan 0cbcb501, vmm-place 0c1dcd95 | 76517dd |
| channels between tiles | at most 12 um | 11.610 um | vmm-floorplan 0cbcb501 | 76517dd |
| SLVT share per level | at most 35% | lane 39.8% (open) | lane-synth | b1fea0b |
| lane insertion delay from its clock pin, SS | 350 ps | 186 to 239 ps, mean 211.8 ps | lane-route 3d380505, signoff lane.full | c322186 |
| block insertion delay to any flop, SS | 595 ps | 617.6 ps (open: register tree skew 211 ps) | vmm-cts, runs/vmm_first_route_attempt.rst | aa97ddb |
| lane setup and hold, func and shift, SS and FF, extracted | >= 0 | setup +3.7 ps, hold +8.0 ps | signoff lane.full | c322186 |
| lane static IR drop | 0.5% | 0.32% | signoff lane.full | c322186 |
| lane DRC and routing | clean | 0 violations | signoff lane.full | c322186 |
| top setup and hold after the clock tree, SS and FF | >= 0 | +16.7 ps, +6.7 ps (placement parasitics, not routed) | vmm-cts | aa97ddb |
| top routing, static IR drop (1.5%) | no overflow, 1.5% | global route overflow 6,239 (open); IR not measured | vmm-route (stopped) | aa97ddb |

Figures are copied from the run records in runs/. A figure with no run has not been measured.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, floorplan and clocking, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model, bit-exact at the limb level, with the cycle-by-cycle schedule |
| tb/ | self-checking top-level testbench |
| tests/ | model tests, lane, ring and sequencer unit tests, the four-state reset check, the scan shift simulations of the tile and the top, simulation models |
| constraints/ | SDC per level and mode |
| flow/ | the Tcl flow, per level: setup, floorplan, pins, power grid, slice placement, placement, scan stitching, clock tree, routing, GDS, timing views; make fragments for the own checks and the hand-off |
| scripts/ | own checks: floorplan targets of placed databases (CI), layout targets of final databases, flat timing and clock arrival; the bump feed points of the top |
| signoff/ | sign-off configuration per level and the locked limits |
| runs/ | run table, run records and layout pictures |

## Tools

The build needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from that command counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, the design, the testbench, the mutants and coverage of both levels with `signoff run --only`, runs the model and unit tests, takes the lane through placement and checks its constraints, runs `signoff run --early` on both levels, and checks the floorplans of the placed lane and of the top placed with the lane's views from placement (`LANE_VIEWS=place`). Without that setting the top's views of the lane come from the routed tile.

The sign-off of the whole design, which takes hours and runs outside CI:

    make signoff THREADS=8

It rebuilds both levels to GDS and their hand-off views, runs `signoff run` on the lane and on the top, and runs the project's own checks: the layout targets on both final databases (scripts/check_layout), flat timing across the hierarchy with the insertion delay and port register limits (scripts/sta_checks), the scan shift simulations of the tile and of the top, and the four-state reset simulation. It fails unless every level gives SIGNOFF PASS and every own check passes.

Other targets, by level and stage:

    make lane-synth lane-floorplan lane-place lane-scan lane-cts lane-route lane-flush lane-abstract lane-netlist
    make vmm-synth vmm-floorplan vmm-place vmm-scan vmm-cts vmm-groute vmm-route vmm-netlist vmm-abstract
    make handoff vmm-bumps check-floorplan check-layout-lane check-layout-vmm sta-checks vmm-scan-shift

Each stage writes its database under build/ and is redone only when the content of its inputs changes. The routed databases are build/lane/final.odb and build/vmm/final.odb with their GDS, DEF and SPEF. make handoff collects the GDS, LEF, Liberty for each corner (written one corner a session), netlist, SPEF and SDC of both levels, with the slice placement script and its map, in build/handoff. build/ may be a link to a cache folder.
