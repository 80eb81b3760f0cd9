Top: first detailed routing
===========================

The top was routed from the global route with no overflow (vmm-groute fc835483, commit 6741bcf) on eight threads. The router cut the violations from 15,445 to 92 in ten rounds and then spent over 40 minutes in its eleventh round, the first that rebuilds guide tiles, on a single worker at 20% of the round. It was stopped, so this run left no routed database.

.. list-table::
   :header-rows: 1

   * - round
     - violations after it
   * - 0
     - 15,445
   * - 1
     - 4,500
   * - 2
     - 4,053
   * - 3
     - 933
   * - 4
     - 456
   * - 6
     - 311
   * - 8
     - 198
   * - 10
     - 92

After round 10 the 92 were mostly shorts and spacing on M2 to M5 (12 shorts and 9 end-of-line keep-outs on M2, 11 spacing on M3), with 637,347 um of wire and 428,616 vias. The route stage now stops the router after ten rounds and reports what is left, so that the top gets a database, a GDS and a sign-off run however dirty, and the remaining violations are a task for the layer adjustment and the middle of the south strip.

Timing at global route
----------------------

With global-route parasitics the stage reads -133.8 ps of setup at SS and -61.2 ps of hold at FF, against +9.2 ps and -1.1 ps at placement parasitics after the clock tree. The clock's latest flip-flop moves from 589.4 to 684.1 ps at SS with the estimated routes, which is to be compared with the extracted figures. The worst setup paths run from u_collect.collect_4_reg in the middle of the south strip to the enables of the collect gate's copies in the north strip (-133.8 ps), which the gate split moved 100 to 250 um away from their enable, and from the broadcast to lane 7 (-75.3 ps). On the first of them one INVx1 drives the enable of all eight copies, unbuffered, since the copies are made after placement's repair: the net takes 521 ps and the slow edge raises the gate's setup to 233 ps, while the gate's clock arrives 220 ps before the launching register's, as the gate sits ahead of its own leaf buffers. The gate split is to be followed by a repair of the enable nets.

Not done
--------

No extraction, GDS or sign-off run of the top came from this run. The bounded run that followed is in runs/vmm_first_signoff.rst.
