Lane: routed tile and its first whole sign-off run
==================================================

The lane was stitched for scan, given its clock tree, repaired at both corners, routed, filled and streamed to GDS (make lane-scan lane-cts lane-route lane-flush, stage stamps lane-scan a4e0acfe, lane-cts 0d00db2b, lane-route 3d380505, commit c322186), and then run through the whole sign-off: signoff run signoff/lane.toml -j 6 --out build/signoff/lane.full. The run took 6 minutes 54 seconds and ended::

    SIGNOFF FAIL lane: 25 passed, 7 not applicable; failed: coverage, record

Figures of that run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, worst mode and corner
     - +3.7 ps (func, SS, chain_out[51])
     - >= 0
   * - hold slack, worst mode and corner
     - +8.0 ps (FF)
     - >= 0
   * - mean clock latency at SS
     - 211.8 ps
     - 350 ps
   * - clock skew, port register skew
     - 20.1 ps, 10.2 ps
     - port skew 55.6 ps
   * - clock slew
     - 16.5 ps
     - 60 ps
   * - utilization, cell area
     - 57.34%, 2,214.5 um2
     -
   * - router violations, DRC
     - 0, 0 (8,820 stock markers in rules that stock blocks also break, not judged)
     - 0
   * - static IR drop
     - 0.32%
     - 0.5%
   * - power on the workload
     - 6.52 mW
     -
   * - mutants caught
     - 96.7% of all, 85.0% in control
     - 85%, 70%

Failures and causes
-------------------

coverage failed on one item: run test=switch,seed=4 of the testbench failed in the coverage build with "ring_out 80 after a data byte, expected a data byte" at cycle 93. The same run passed in the bench and gate-level checks. The testbench had been changed to drive ring_in from a module-level copy made after each ring step, and in the coverage build the ring saw the copy one ring cycle late. The ring input is driven directly again, and the coverage check passes on the top with that change (43 s, 3 of 3 items). The copies stay on the handshake and data ports, where they are needed.

record failed because runs/signoff.csv has no row for the lane yet. It needs one run with --record once the other checks pass.

Still open: the SLVT share of 39.8% against 35%, and a setup margin of 3.7 ps that a swap from SLVT to LVT must keep.
