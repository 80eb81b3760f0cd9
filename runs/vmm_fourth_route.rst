Top: fourth routed database
===========================

The fourth top takes up the third one's misses (runs/vmm_third_route.rst) at their causes in the clock tree and the placement. It was judged at global routing in a build of its own and is then rebuilt from a clean clone by make signoff, which routes it.

Causes read from the third top's flow
-------------------------------------

The latest flip-flops at global routing (622.0 ps at SS against 595 ps) sat at the west end, above SRAM 0, in the leaf groups of wire repeaters. Tracing their clock paths on the global-route database showed where the time went::

    clkbuf_5_9_0_clk_regs    BUFx12f   (121.9, 3.4)   arrival 440.3 ps
    wire11432                BUFx16f   (115.8, 6.6)   arrival 465.2 ps, 8 loads over 105 x 66 um
    clkbuf_6_19__f_clk_regs  BUFx12    (109.4, 9.9)   arrival 502.5 ps, 2 loads 150 um away
    wire11436                BUFx12f   (17.9, 67.9)   arrival 595.8 ps, slew 152.3 ps

The tree builder had left six last-level buffers (clkbuf_6_16 to clkbuf_6_23) together at (110, 10), next to their driver and about 150 um from their loads, so that one BUFx12 drove each 150 um wire. The same nets carried the worst clock-pin slews (148 to 169 ps). The next worst pins were the SRAM clock pins, about 50 um from the last repeater of their branches (around 100 ps), and the branches to the SRAMs and tiles all ran along the core's bottom row, where the third top's worst drop lay at their clustered buffers.

Changes
-------

- A tree buffer whose farthest load lies more than 60 um away is moved towards its loads, to where its input wire and its longest output wire are about as long (flow/vmm/clocks.tcl, centre_long_drivers), after the tree is built and again at global routing.
- The branches to the SRAMs, tiles and north-strip gates climb from the root to a row 6 um above the SRAMs and run along it, and each ends with a repeater 8 um short of its pin.
- Soft placement blockages keep logic out of a band 4.32 um wide along each SRAM's top edge and beside the top 8.64 um of its side edges, where the router's leftovers lay on all three tops.
- The global-route report counts the port registers outside the 565 to 595 ps window at SS.

Global routing
--------------

Both columns are global-route databases of the same netlist, floorplan and tile views, read by the stage's own report (build/vmm/groute_timing.txt). The first is the flow of fe2818e, the second the flow of this commit, run on four threads in a build of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - flow of fe2818e
     - this flow
   * - overflow
     - 0
     - 0
   * - setup at SS, hold at FF
     - +20.7 ps, -1.1 ps
     - +8.9 ps, -0.6 ps
   * - flip-flops at SS
     - 560.8 to 622.0 ps
     - 554.7 to 593.7 ps
   * - flip-flops at FF
     - 281.5 to 349.6 ps
     - 272.7 to 318.5 ps
   * - SRAM clock pins at SS
     - 417.2 to 434.0 ps
     - 420.4 to 430.8 ps
   * - port registers at SS
     - not counted
     - 563.3 to 583.4 ps, 21 of 1,060 outside 565 to 595 ps
   * - clock pins over 60 ps at SS or FF
     - 148, worst 169.0 ps
     - 57, worst 119.6 ps
   * - hold buffers
     - 1,405
     - 1,488

At the tree stage the moves took 34 buffers towards their loads, and the flip-flops spread over 38 ps at SS instead of 63 ps. The latest group before padding is now the branch to tile 0, at 523.6 ps. The clock pins still over 60 ps are mostly the roots of the gated trees of the row buffers, beside SRAM 3's pin corner (up to 120 ps into the heads of their delay chains), and three root-level nets of about 70 um.

The drop could not be judged here, since it needs a routed database: the sign-off's ir stops on the global-route database with "extraction found no routed net".

The clean rebuild by make signoff (commit 1bc68cb, eight threads) reproduced these figures at global routing (vmm-groute 85bd02e1), except that 20 port registers lay outside the window, not 21.

Detailed routing
----------------

Detailed routing (vmm-route 18b83980, eight threads) ended at zero violations by itself, after nine of its ten rounds, in 45 minutes with a peak of 28.7 GB::

    violations by round: 18238 4155 3729 287 24 11 10 10 0

On the three earlier tops it had left 29 to 92 violations at SRAM 3's corners. Setup read -8.7 ps at SS and hold -14.4 ps at FF on the extracted parasitics, before the ECO.

The extracted clock arrivals spread further than the global-route ones (523.0 to 603.7 ps at SS against 554.7 to 593.7 ps). Comparing each flip-flop's arrival on the two parasitics (same netlist, SS only) gives a mean shift of -2.9 ps, but two groups move far:

.. list-table::
   :header-rows: 1

   * - leaf groups
     - global route
     - extracted
     - shift
   * - write-back registers under the collect gates of lanes 4 to 7, at the end of branches up to 421 um long to the north strip
     - about 574 ps
     - 523.5 to 530 ps
     - -36 to -50 ps
   * - row-buffer registers of the middle cluster, beside SRAMs 3 and 4
     - 570 to 577 ps
     - 588 to 601 ps
     - +9 to +18 ps

The long branches are faster once extracted than the global-route estimate takes them, and the middle cluster's short leaf nets are slower, where the router detours round the SRAM corners. The write-back registers launch the wb_data outputs, so they are port registers, and the latest flip-flops are in the middle cluster's groups, so the window and the latest flip-flop miss by what the shifts add. Balancing at global routing leaves the clock within 575 plus or minus 20 ps there, and a margin for these shifts would need to be taken per group, not across the block.

Tried and left out: sizing up every tree buffer whose slowest load saw more than 55 ps at SS, in each balancing round at global routing (BUFx12 to BUFx16f, BUFx2 to BUFx4f, and so on). It sized up 15 buffers in four rounds, but the balancing no longer settled (over 100 delay cells added in every round) and the latest flip-flop came to 758.8 ps at SS, so the run was stopped and the step is not in the flow.

ECO
---

The ECO (flow/vmm/eco.tcl, unchanged since the third top) repaired on the extracted parasitics: 57 buffers on 72 slew violations, one cell sized for setup and 305 hold buffers on 256 endpoints, 250 of them on input-port paths (1,008 port-path hold buffers in all). It routed 722 nets again. The router stopped twice with DRT-1231 on scan-enable pins of unchanged flip-flops (u_collect.keep_2_reg/SE, u_row_buffers.buffers[3].srams[6].digit[24]_reg/SE), and the third attempt ran its 20 rounds but stalled::

    violations by round: 6072 2814 2720 2600 2597 2597 ... 2597

The 2,597 leftovers are 1,212 shorts, 865 end-of-line keep-outs and the rest spacing, on M2 to M6, most of them in the middle cluster round SRAMs 3 and 4 (x 160 to 260 um, y 0 to 80 um) and along the core's bottom rows, where the input-port hold buffers went. Timing after the ECO: setup +1.0 ps at SS, hold -0.9 ps at FF, latest flip-flop 601.8 ps.

So detailed routing now ends clean by itself, and the ECO's incremental reroute is what breaks it, as on the third top (29 before, 159 after) but much worse. The routed database before the ECO has zero violations and misses only setup by 8.7 ps and hold by 14.4 ps.

An ECO that keeps the same netlist edits but destroys every signal wire and routes the whole top again from its guides, which the router finished cleanly in the route stage, was tried on a copy of the routed database (four to eight threads, beside the release run's sign-off steps). Its first attempt followed the route stage's course (18,277, 4,105, then 3,457 at 80% of the third round) until the kernel's out-of-memory killer stopped it, with the sign-off steps taking the rest of the memory. A second attempt was stopped in its second round for lack of time in the session. It is not judged, and it is not in the flow.
