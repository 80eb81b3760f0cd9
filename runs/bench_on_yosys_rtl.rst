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

The survivors after the fix are a power-saving flag in the lane (tree_dirty), two conditions of the sequencer's window lookahead that no run reaches in a distinguishable way, and an arm of the sequencer's resume selection that the runs never take. Each needs a better test, and they are listed for that.
