Release 1.2 build
=================

make signoff rebuilt both levels from a clean clone of commit b708e09, with build/ empty, on eight threads, from 22:05:20 to 04:19:09 (22,429 s of wall time):

::

    git clone <repository> vmm && cd vmm && make signoff THREADS=8

It builds the closed top: the sixth routed top's stages (runs/vmm_sixth_route.rst) and the closure stage on the extracted wires after its ECO (runs/vmm_closure.rst). Every database came out byte for byte as in the clone that had built the closed top from the release 1.1 build's stages: the lane's final.odb, and the top's groute.odb, routed.odb, final.odb (after the ECO) and closed.odb. The lane's three Liberty views are the same bytes too. The stages ran on eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - lane route
     - 1,538
   * - top clock tree
     - 134
   * - top global route
     - 1,858
   * - top detailed route (61 violations at SRAM 3's east edge, as before)
     - 3,493
   * - top ECO
     - 7,405
   * - top closure (two rounds, 0 violations after each route)
     - 3,795
   * - scan shift of the top (scan-step)
     - 1,247
   * - flat timing and clock arrival (sta-step)
     - 381

Other runs on the machine during the build: the global-route experiments of runs/vmm_tree_split.rst in another clone on four threads (22:10 to 01:25), CI in a third clone at commit 826e619 (791 s, passed), `signoff run signoff/lane.toml --release` in this clone from 00:55, and `signoff run signoff/vmm.toml --release` in this clone from 03:31, while make signoff's own sign-off of the top ran. No stage input changed during the build, and no stage was run twice.

Results
-------

make signoff ended with exit status 2::

    signoff: verdict-vmm pass
    signoff: handoff-step pass
    signoff: sta-step fail
    signoff: scan-step pass
    signoff: verdict-lane pass
    signoff: layout-lane pass
    signoff: layout-vmm pass
    signoff: flush-step pass
    signoff: xcheck-step pass
    signoff: failed: sta-step

sta-step failed only on the two own checks below.

The sign-off verdicts in make signoff::

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's run took 1,948 s. `signoff run signoff/lane.toml --release` on the same build, in a folder of its own, took 686 s on four jobs::

    SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

`signoff run signoff/vmm.toml --release`, in a folder of its own, took 3,641 s on four jobs, alongside make signoff's own run of the top for its first 23 minutes::

    SIGNOFF PASS vmm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both compare the figures recorded in runs/signoff.csv, which were recorded on the same databases.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets, lane (layout-lane)
     - PASS, 6 of 6: utilization 56.72%, 45.846 by 91.692 um, 386 pins, SLVT 32.6%, 681 slice registers on their columns
   * - layout targets, top (layout-vmm)
     - PASS, 7 of 7: utilization 52.74%, channels 11.610 um, 1,101 pins by edge, SLVT 6.9% (1,900 of 27,520 cells), signals up to M7
   * - scan shift of the tile (flush-step)
     - PASS
   * - scan shift of the top, nine chains (scan-step)
     - PASS, 1,247 s
   * - four-state reset simulation (xcheck-step)
     - PASS
   * - flat timing, SS func
     - PASS: setup +8.9 ps, hold +2.3 ps
   * - flat timing, FF func
     - PASS: setup +236.3 ps, hold +1.0 ps
   * - flat timing, SS and FF shift
     - PASS: hold +21.5 ps and +3.3 ps
   * - insertion delay in a tile, flat and alone
     - PASS: 209.1 ps and 238.5 ps against 350 ps
   * - insertion delay to any flip-flop, SS
     - PASS: 594.1 ps at lanes[0].u_lane/carry_low[16]_reg/CLK against 595 ps
   * - port registers' arrival
     - FAIL: 214 of 1,060 outside 565 to 595 ps at SS (550.3 to 587.2 ps), 62 outside 264.4 to 294.4 ps at FF (277.8 to 307.2 ps)
   * - clock-tree slew, 60 ps
     - FAIL: 104 pins over at SS (worst 144.6 ps at clkdelay_35/A), 53 at TT, 47 at FF
   * - hand-off (handoff-step)
     - PASS: 46 files with their manifest; the hand-off's own drop report reads VSS 1.59% at SS against the top's 1.5%, as on the closed top (runs/handoff.rst), where the sign-off's reads 1.38%

These are the closed top's figures of runs/vmm_closure.rst, and both misses stand in signoff/pending with their causes: the two corners' port windows admit a register that scales like the tiles' flip-flops only between 565 and 568 ps at SS (the design review, row 15), and four changes at the tree have not cleared the slow clock pins (runs/vmm_tree_split.rst). The design is therefore not signed off.

Compared with the closure clone's hand-off, every report, SDC, Liberty, LEF and netlist under build/handoff is the same bytes, the six SPEF files differ only in their *DATE line, and the two GDS files in their header's time stamp.

The hand-off's manifest names the commit b708e09-dirty. The top's placement recipe in the Makefile copied the placement picture that it had just drawn over the committed runs/vmm_place.png, which came out the same size with other bytes, and the manifest counts any changed tracked file; runs/handoff.rst had noted the same at release 1.0. No stage input changed. The copy is taken out of the Makefile after this release, so that a build writes nothing that is committed.

The sign-off command at version 1.6d
------------------------------------

The installed `signoff` command was later replaced by version 1.6d. Both levels' runs were repeated with it on the release 1.2 databases (the closure clone's build, whose databases are the same bytes as the release build's), each with --release, four jobs and a folder of its own, side by side::

    signoff run signoff/lane.toml --release -j 4 --out <folder>    (about 10 minutes)
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    signoff run signoff/vmm.toml --release -j 4 --out <folder>     (about 51 minutes)
    SIGNOFF PASS vmm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With --release, the lock check runs on both levels and the levels check on the top; every other check passed as before, and the figures match runs/signoff.csv. The top's figures: setup +8.9 ps and hold +1.5 ps, 114.68 mW, 631,900 um of wire. The tile views were written one corner to a session, as the command's notes now ask (flow/lane/abstract.tcl, one CORNER per process).
