Testbench on the RTL as Yosys reads it
======================================

The first CI rehearsal with mutants (signoff run signoff/vmm.toml --only lock,design,bench,mutants, commit baf9eab) passed the testbench on the RTL but stopped in the mutant check, which first runs every testbench run on the design as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 58 s
            error run: with no mutant on, run test=switch,seed=4 of vmm_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL switch: too many errors, after: ERROR switch cycle 439: mismatch on READ ctx 0 SAVE row 9

Diagnosis
---------

Replacing one module at a time with its Yosys reading showed that only the sequencer made the difference. Running the RTL sequencer and its Yosys reading side by side on the same inputs, the Yosys reading started a LOAD of the SAVE area one cycle later than the RTL. The testbench wrote the DUT's inputs from class methods, and this Verilator does not always re-evaluate the logic behind an input written that way, so the RTL simulation had sampled stale values. With the inputs copied to the ports by module code, the RTL and the Yosys reading both pass. The RTL was not at fault, but the RTL simulation had hidden the testbench's ordering dependence.

Fix and result
--------------

The testbench now drives every handshake and data input from module-level copies written right after each testbench step and again at the falling edge, and ring_in right after each ring step (commit 6f0fdd8).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the RTL
     - 16 of 16
     - 16 of 16
   * - mutants
     - could not start
     - passed, 4 survivors (bars 26 of 30 and 14 of 20)

The survivors after the fix were a power-saving flag in the lane (tree_dirty), two conditions of the sequencer's window lookahead and an arm of its resume selection, and three more in the lane at the lane level. The testbench was then extended with a model of the lane values at any window, checks of the SAVE words and of NORM right after a pass, and passes resumed from restored windows 6, 8 and 42 (commit e7edf7e). With that, the top level has no survivor (30 of 30 and 20 of 20), and the lane level has three:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
   * - vmm_lane.sv, '!rst' stuck at 1 in 'bcast_mac && !rst'
     - the lane's reset is a registered copy of the top's, and the same reset clears the register that drives bcast_mac, so bcast_mac is 0 whenever the lane sees its reset
   * - vmm_lane.sv, operand_enable stuck at 1
     - with the gate closed the local limb is zero in both versions, so only the broadcast limb differs and it is multiplied by zero; the pair it leaves has value zero and is cleared at the next window end
   * - vmm_lane.sv, flush stuck at 0 as the condition of the tree flags
     - every flush (a reset of at least 4 cycles, or a clear at least 5 slots after the last product) finds the tree register already holding a pair of value zero; only a power-up state with a nonzero tree register and clear flags differs, which no run reaches without looking inside the design

These three change the clock-gate activity or unreachable states only. They are listed here rather than hidden, and stay within the bars.