Pass length after a break
=========================

The testbench holds every pass to the length that the schedule gives it, computed in the testbench from the specification (Schedule). On the RTL of commit 12bf52c five of the twelve runs failed on passes that resume after another op::

    ERROR switch cycle 7147: switch: the pass from window 31 with k = 16 ran ... cycles, the schedule has ... slots

At that commit a resumed pass ran 4 cycles longer than the schedule (3 in one case). For k = 41 the pass from window 15 took 47 cycles against 43 slots, and the model also gives 43. The sequencer was changed to begin such a pass with the reads of its first window, with no rule carried over from before the break, and to take its first slot in the cycle its op is decoded.

After that change four runs still failed, now with the RTL one cycle shorter than the testbench's count, for example 20 against 21 slots for the pass from window 31 with k = 16. The reference model gives 20. Window 31 has no stored elements at k = 16, and the testbench counted a row read for it all the same. The testbench now issues no reads for a first window without stored elements (commit 72e26b7), and the specification now states that a rule that refers to a slot before a break is taken as met.

.. list-table::
   :header-rows: 1

   * - commit
     - runs passing
     - cause of the misses
   * - 12bf52c
     - 7 of 12
     - RTL 3 to 4 cycles long on resumed passes
   * - working copy before 72e26b7
     - 8 of 12
     - testbench counted a read for an empty first window
   * - 72e26b7
     - 12 of 12
     -
