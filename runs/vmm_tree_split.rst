Top: slow nets inside the clock tree split at global route
==========================================================

The closed top (vmm-closure bbd6b5b1) leaves 104 clock-tree pins over the SDC's 60 ps at SS in the project's own clock-slew check. Read again on its extracted wires at SS, in a session of its own with the rising edge only, 97 pins over 60 ps hang on 29 nets, of four kinds:

.. list-table::
   :header-rows: 1

   * - kind of net
     - nets
     - pins over 60 ps
     - example
   * - a tree or delay buffer driving several loads far apart
     - 9
     - 33
     - delaynet_4_clk, a BUFx12 driving eight delay-chain heads and one buffer over 135.6 um, 139 to 144.6 ps at the heads
   * - the first level under a row-buffer or operand gate
     - 9
     - 45
     - the first BUFx12 under row-buffer gate 2.2, seven loads over 95.9 um, 93.0 to 115.9 ps
   * - a delay cell driving several loads
     - 6
     - 14
     - clkdelay_697, a BUFx2 driving four leaf-driver copies over 42.4 um, 68.5 to 68.9 ps
   * - a single load
     - 5
     - 5
     - the second repeater of lane 0's branch, 90.4 ps at 55.1 um from its driver

Global routing predicts these pins well: the release 1.1 build's global-route stage (vmm-groute 0ed54eb9) reports 98 pins over 60 ps at SS or FF, with the same worst pins (clkdelay_35/A at 136.2 ps). The tree stage builds the tree first and then puts each domain's delay chain at the domain, so a net of the tree ends at chain heads that lie apart. The global-route stage already splits leaf nets with a slow edge, but not nets inside the tree.

A step was added after the global-route stage's clock balance, in a clone of commit b708e09 from the scan stage of the release 1.1 build: every net inside the tree whose slowest load reads over 45 ps at SS gets a copy of its driver for each stretch of its loads, placed where the copy's input wire and its longest output wire are about as long, in up to two rounds, and the leaf groups are balanced again after it. Four versions were judged at global route, each on four threads:

.. list-table::
   :header-rows: 1

   * - at global route, after repair
     - release 1.1 build (no split)
     - copies beside every driver
     - copies under the driver behind any small cell
     - copies under the driver behind a gate only, a larger delay cell behind a delay cell
     - as before, no split beside the root's nets or of a copy
   * - clock-tree pins over 60 ps at SS or FF
     - 98
     - 84
     - not reached
     - 37
     - 42
   * - worst pin
     - 136.2 ps, clkdelay_35/A
     - 438.0 ps, the first buffer under row-buffer gate 2.3
     - not reached
     - 129.0 ps, a copy under row-buffer gate 2.3
     - 160.2 ps, a leaf-driver copy under row-buffer gate 2.3
   * - latest flip-flop at SS
     - 593.5 ps
     - 596.9 ps
     - 622.6 ps at the tree report, 40 leaf groups over 600 ps
     - 595.1 ps (a tile)
     - 593.9 ps (a tile)
   * - port registers outside 565 to 595 ps at SS, range at FF
     - 50, 280.2 to 312.1 ps
     - 16, 271.7 to 308.2 ps
     - not reached
     - 24, 280.6 to 313.7 ps
     - 9, 279.6 to 324.4 ps
   * - hold buffers
     - 1,803
     - 1,811
     - not reached
     - 2,169
     - 2,502
   * - setup at SS, hold at FF
     - +10.4 ps, -7.8 ps
     - +10.2 ps, -4.3 ps
     - not reached
     - +3.3 ps, -6.8 ps
     - +4.3 ps, -7.8 ps

The first version hung the copies on the same input net as their driver. Behind a row-buffer gate that net is the ICGx1's output, which reaches 86 ps at 5.8 fF in the platform's SS Liberty, and with two or three BUFx12 copies on it the gate's output read 399 to 422 ps. The second made the copies a level of their own under their driver wherever the cell ahead was small; under the delay cells this added a buffer's delay to domains whose chains above had no cell left to give back, and the run was stopped after the tree report. The third kept the extra level only under gates and gave a delay cell that drove several loads behind another delay cell a BUFx6f. The fourth also left alone the nets whose input feeds the tiles' and SRAMs' branches, since the third's copies of the register tree's root had made the tiles 3.8 ps later, and split no copy again, since the third's second round had split a gate's copies and slowed the net above them; its pattern missed the branches' own root buffer, so the register tree's root was still split once.

None was kept. The split halves the slow pins at global route but leaves a tail of other kinds (leaf nets of lane 3's SRAM data registers at 78 to 80 ps after the leaf split, single-load branch nets at 62 to 81 ps, delay cells' own outputs at 60 to 92 ps), and the third and fourth versions took 366 and 699 more hold buffers, most from the input ports and between the top's own registers. The copies replace slow wire, which is slower at SS than at FF, with delay cells whose FF to SS ratio is higher, so after the balance at SS the flip-flops come later at FF: the port registers' latest FF arrival rose from 312.1 to 324.4 ps, and with it the hold need at the ports. Together with the chains spread from their source (runs/vmm_closure.rst), the repeaters on long clock nets of the third top (runs/vmm_third_route.rst) and the leaf splits and buffer moves of the fourth (runs/vmm_fourth_route.rst), this is the fourth change at the tree that did not close the clock slew. The miss stays in signoff/pending. A tree that meets it at SS will likely need the delay chains built near their drivers with the balance counting the wires, and the clock's FF arrival balanced together with SS; both are work at the tree stage that was not done here.
