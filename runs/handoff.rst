Hand-off views
==============

Closed top
----------

make signoff's hand-off step in the closure clone (runs/vmm_closure.rst), on the routed lane (lane-route 3d380505) and the closed top (vmm-eco f2a6218e, vmm-closure bbd6b5b1). It passed, and the manifest names commit 6c42e99::

    VDD drop 6.27 mV, 1.000% of 0.63 V, limit 1.5%: within
    VSS drop 10.00 mV, 1.590% of 0.63 V, limit 1.5%: over
    VDD drop 7.30 mV, 0.950% of 0.77 V, limit 1.5%: within
    VSS drop 9.45 mV, 1.230% of 0.77 V, limit 1.5%: within

The top's timing reports read setup +8.9 ps and hold +3.3 ps in func at SS, setup +238.4 ps and hold +1.5 ps in func at FF, and hold +21.5 ps (SS) and +3.3 ps (FF) in shift, with no violating endpoint. The hand-off's own drops are those of the sixth top to the shown digits: the closure added 27 cells to the top's count, resized 16 and moved one clock buffer, and laid no supply wire. Its drop at SS with the workload's activity stays over the top's 1.5% on VSS, while the sign-off's, at its own power corner, reads 1.376% and passes. The lane's reports are unchanged.

Release 1.1 build, sixth routed top
-----------------------------------

make signoff's hand-off step in the release 1.1 build (runs/release_1_1.rst), on the routed lane (lane-route 3d380505) and the sixth routed top after its ECO (vmm-route 3aded9a1, vmm-eco f2a6218e). It passed, and the manifest names commit 068b027::

    collect: 46 files in build/handoff, commit 068b027
    sdc check: build/handoff_work/sdc/vmm_func_SS.sdc reads cleanly, 1101 ports and the worst slacks agree within 0.001 ps
    VDD drop 6.27 mV, 1.000% of 0.63 V, limit 1.5%: within
    VSS drop 10.00 mV, 1.590% of 0.63 V, limit 1.5%: over
    VDD drop 7.30 mV, 0.950% of 0.77 V, limit 1.5%: within
    VSS drop 9.45 mV, 1.230% of 0.77 V, limit 1.5%: within
    slices check: 681 registers where the flow's slice stage placed them

The top's timing reports read setup +7.4 ps and hold +2.5 ps in func at SS, setup +238.7 ps and hold +2.1 ps in func at FF, and hold +21.6 ps (SS) and +3.4 ps (FF) in shift, with no violating endpoint. The hand-off's own drop at SS with the workload's activity stays over the top's 1.5% on VSS (1.590%, against 1.600% on the fifth top), while the sign-off's, at its own power corner, reads 1.38% and passes. The lane's reports and drops are unchanged (VDD 0.32% and VSS 0.23% at SS).

Fifth routed top with its patches
---------------------------------

make signoff's hand-off step (`SIGNOFF_STEPS="scan-step handoff-step"`) in the release build, with the flow files of commit 61643e2, on the routed lane (lane-route 3d380505) and the fifth routed top after the ECO of commit 61643e2 (vmm-route 0fdb3ba4, vmm-eco e92a19a2). It passed. The manifest names the release build's commit at the time and marks it dirty, because the flow files were those of 61643e2::

    collect: 46 files in build/handoff, commit ea7ac2b-dirty
    sdc check: build/handoff_work/sdc/vmm_func_SS.sdc reads cleanly, 1101 ports and the worst slacks agree within 0.001 ps
    VDD drop 8.72 mV, 1.380% of 0.63 V, limit 1.5%: within
    VSS drop 10.10 mV, 1.600% of 0.63 V, limit 1.5%: over
    VDD drop 10.60 mV, 1.380% of 0.77 V, limit 1.5%: within
    VSS drop 11.20 mV, 1.450% of 0.77 V, limit 1.5%: within
    slices check: 681 registers where the flow's slice stage placed them

The top's timing reports read setup +16.2 ps and hold +2.8 ps in func at SS, setup +247.3 ps and hold +3.1 ps in func at FF, and hold +23.5 ps (SS) and +5.8 ps (FF) in shift, with no violating endpoint. The drop at SS with the workload's activity is over the top's 1.5% on VSS, as in the sign-off (1.518% at its own power corner). The lane's reports and drops are unchanged.

Release run
-----------

In the release run (runs/release_1_0.rst), make signoff built the hand-off from a clean clone of commit 1bc68cb, on the routed lane (lane-route 3d380505) and the fourth routed top after its ECO (vmm-route 18b83980, vmm-eco 82906831). The manifest marks the commit dirty, because the top's placement stage copies its picture over runs/vmm_place.png::

    collect: 46 files in build/handoff, commit 1bc68cb-dirty
    sdc check: build/handoff_work/sdc/vmm_func_SS.sdc reads cleanly, 1101 ports and the worst slacks agree within 0.001 ps
    VDD drop 7.55 mV, 1.200% of 0.63 V, limit 1.5%: within
    VSS drop 11.30 mV, 1.800% of 0.63 V, limit 1.5%: over
    VDD drop 8.94 mV, 1.160% of 0.77 V, limit 1.5%: within
    VSS drop 10.10 mV, 1.310% of 0.77 V, limit 1.5%: within
    slices check: 681 registers where the flow's slice stage placed them

The top's timing reports read setup +1.0 ps and hold -1.7 ps (two endpoints) in func at SS, setup +235.7 ps and hold +1.8 ps in func at FF, and hold +21.8 ps (SS) and +5.0 ps (FF) in shift, the same worst slacks as the sign-off run. The drop at SS with the workload's activity is over the top's 1.5% on VSS. The lane rebuilt from the same inputs (lane-route 3d380505) and its sign-off figures match the recorded ones, so its reports are those of the third top's hand-off below.

Third routed top
----------------

make handoff ran on the routed lane (lane-route 3d380505) and the third routed top after its ECO (vmm-route 104bf521), with the tree at commit 31b891f plus the README and run-record edits that came after it, so the manifest marks the commit dirty. It wrote 46 files into build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under three corner names, a stand-alone SDC for each mode and corner, timing and drop reports, and the register placement script with its map, for both levels::

    collect: 46 files in build/handoff, commit 31b891f-dirty
    sdc check: build/handoff_work/sdc/vmm_func_SS.sdc reads cleanly, 1101 ports and the worst slacks agree within 0.001 ps
    slices check: 681 registers where the flow's slice stage placed them

Each of the twelve stand-alone SDC files read without a message in a fresh OpenSTA session and gave the same port slacks as the project's SDC. The timing reports give the same worst slacks as the sign-off run:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - vmm func
     - +7.1 ps
     - +5.4 ps
     - +242.5 ps
     - +1.1 ps
   * - vmm shift
     - +691.6 ps
     - +21.0 ps
     - +848.6 ps
     - +1.1 ps
   * - vmm_lane func
     - +3.7 ps
     - +27.7 ps
     - +88.4 ps
     - +8.0 ps
   * - vmm_lane shift
     - +8,890.9 ps
     - +46.6 ps
     - +9,182.3 ps
     - +17.8 ps

The hand-off's own static drop, from OpenROAD's analyze_power_grid with 4 mW for each SRAM, the workload's toggle counts for the cells and the tiles at their own power, differs a little from the sign-off's:

.. list-table::
   :header-rows: 1

   * - level
     - VDD at SS
     - VSS at SS
     - VDD at FF
     - VSS at FF
     - limit
   * - vmm_lane
     - 0.32%
     - 0.23%
     - 0.35%
     - 0.23%
     - 0.5%
   * - vmm
     - 1.66%
     - 1.81%
     - 1.70%
     - 1.59%
     - 1.5%

Its worst VSS points at SS are the SRAM of lane 0 (11.41 mV) and the clock branch buffers along the south edge at 2.7 um (11.2 mV), where the sign-off also finds its worst points. make handoff-selftest then ran on the same build and saw each check refuse its bad input::

    slice: the netlist has no register for accumulator ^sum_middle\[(\d+)\]
    sdc check: build/handoff_work/selftest/vmm_lane_func_SS.sdc gives other slacks than the project's constraints at 193 ports
    sdc check: constraints/lane_func.sdc does not say on its first line that it is generated
    handoff-selftest: every check refused its bad input

Release 1.2 build
-----------------

make signoff's hand-off step in the release 1.2 build (runs/release_1_2.rst) rebuilt the closed top's hand-off from a clean clone of commit b708e09: 46 files, every report, SDC, Liberty, LEF and netlist the same bytes as in the closure clone, the SPEF files different only in their *DATE line and the GDS files in their header's time stamp. Its figures are those of the section above.
