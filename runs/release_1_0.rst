Release 1.0
===========

Release 1.0 is commit 1bc68cb. make signoff rebuilt both levels from a clean clone of it, with build/ empty, on eight threads:

::

    git clone <repository> vmm && cd vmm && make signoff THREADS=8

It ran from 19:50 to 23:15 (12,276 s wall time) and ended with exit status 2, because the top's sign-off run and the flat timing checks failed. Every other step passed::

    signoff: verdict-vmm fail
    signoff: handoff-step pass
    signoff: sta-step fail
    signoff: scan-step pass
    signoff: verdict-lane pass
    signoff: layout-lane pass
    signoff: layout-vmm pass
    signoff: flush-step pass
    signoff: xcheck-step pass
    signoff: failed: verdict-vmm sta-step

The design is not signed off. The fourth routed top that this run built, and why it misses what it misses, is described in runs/vmm_fourth_route.rst.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vmm (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The lane also gave SIGNOFF PASS with `signoff run signoff/lane.toml --release` in the same clone (27 checks, 641 s). The lock check is not applicable in a clone outside the project's own checkout, since the shared lock is not beside it; `signoff lock` in the project's checkout gave LOCK PASS at the same commit.

The top failed only on hold slack, by 1.7 ps at SS in both modes on two endpoints (lanes[4].u_sram.u_macro/rd_out[42] into u_row_buffers.buffers[3].srams[4].digit[42]_reg). Open, with rows in signoff/pending: the drop (VSS 1.547% against 1.5% at the SRAM of lane 0; VDD passes), the clock slew at two register clock pins at TT (68.5 ps against 60 ps) and 84 pins over their slew limit at SS (worst 0.634 ns against 0.32 ns). Setup, equivalence, RTL, crossings, structure, gate-level simulation, bench, coverage, power, routing, LVS and DRC passed; DRC, as the command runs it, draws 173 of the die's 864 windows. The hold miss now has its row in signoff/pending too, so that a run of the same database gives SIGNOFF OPEN.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets, lane (scripts/check_layout)
     - PASS, 6 of 6
   * - layout targets, top
     - PASS, 7 of 7: utilization 52.65%, channels 11.610 um, pins by edge, SLVT 6.8%, routing layers
   * - scan shift of the tile
     - PASS, 817 flip-flops
   * - scan shift of the top, nine chains
     - PASS, 2,000 s
   * - four-state reset simulation
     - PASS
   * - flat timing, SS func
     - FAIL: setup +1.0 ps, hold -1.7 ps
   * - flat timing, FF func
     - FAIL: setup +235.3 ps, hold -0.7 ps
   * - flat timing, SS and FF shift
     - PASS: hold +21.8 ps and +5.0 ps
   * - insertion delay in a tile, flat and alone
     - PASS: 209.2 ps and 238.5 ps against 350 ps
   * - insertion delay to any flip-flop, SS
     - FAIL: 601.8 ps against 595 ps
   * - port registers' arrival
     - FAIL: 784 of 1,060 outside 565 to 595 ps at SS (522.8 to 577.9 ps), 194 outside at FF
   * - clock-tree slew, 60 ps
     - FAIL: 64 pins over at SS (worst 113.7 ps), 31 at TT, 26 at FF
   * - hand-off (make handoff inside make signoff)
     - PASS: 46 files with their manifest (runs/handoff.rst)

Against the third top
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third top (vmm-route 104bf521)
     - release 1.0 (vmm-route 18b83980, vmm-eco 82906831)
   * - router violations before and after the ECO
     - 29, 159
     - 0, 2,597
   * - setup SS, hold FF after the ECO (flow's report)
     - +7.1 ps, +1.1 ps
     - +1.0 ps, -0.9 ps
   * - sign-off hold
     - pass
     - -1.7 ps at SS
   * - latest flip-flop, flat, SS
     - 666.3 ps
     - 601.8 ps
   * - port registers outside the window at SS
     - 759
     - 784
   * - clock-tree pins over 60 ps at SS
     - 123, worst 167.6 ps
     - 64, worst 113.7 ps
   * - register clock pins over 60 ps at TT (sign-off)
     - 3, 63.7 ps
     - 2, 68.5 ps
   * - pins over their slew limit at SS (sign-off)
     - 103, worst 1.01 ns
     - 84, worst 0.634 ns
   * - drop, VDD and VSS (sign-off)
     - 1.639%, 1.675%
     - within 1.5%, 1.547%
   * - hold buffers after the ECO
     - 2,207
     - 1,793

The clean rebuild gave the same figures as the builds that judged these changes at global routing (vmm-groute 85bd02e1 against the build of its own in runs/vmm_fourth_route.rst), so the stages repeat at a fixed thread count.

Release bars and the record
---------------------------

`signoff run signoff/vmm.toml --release` ran in the same clone after make signoff (-j 4, 2,663 s) and failed, as it must while the top has open items, since the release bars fail an open item::

    SIGNOFF FAIL vmm (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The command refuses --record together with --release ("write it in a run of your own"), so the top's figures were written to runs/signoff.csv by a further whole run with --record on the same databases. That run (-j 6, 2,101 s) gave the same verdict, with the record check not applicable since it writes the record.
