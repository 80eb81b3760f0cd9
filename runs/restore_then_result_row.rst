RESTORE followed at once by a result row write
==============================================

New testbench cases that restore a multiplication at an arbitrary window found an RTL fault that ordinary context switches also reach. A k = 23 multiplication interleaved with another by SAVE and RESTORE at every pass boundary read back R row 1 as zeros after its last pass, which resumes at window 47. On the RTL of commit 3c54cde the extended testbench gives::

    FAIL  bench        14 of 16 items passed, 30 s
            fail run/test=switch,seed=4: BENCH FAIL switch: 2 errors, after: ERROR switch cycle 7853: mismatch on READ ctx 0 R row 1
            fail run/test=norm,seed=5: BENCH FAIL norm: 1 errors, after: ERROR norm cycle 4661: mismatch on READ ctx 0 R row 1

RESTORE reads the result row buffers last, and its read data reaches the buffers at edge n of its last slot. The op after it was taken at the edge that ends that slot, so a pass whose first slot is a result row write gave the SRAM the buffer's old contents. RESTORE now ends with two idle slots after its last read. Its length is not part of the schedule, since a pass after a break carries no rule from before it.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - sequencer trace test
   * - 3c54cde
     - 14 of 16
     - pass (it does not restore before a result row write)
   * - with the two idle slots
     - 16 of 16
     - pass
