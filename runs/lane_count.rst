Lane count
==========

``LANES`` is set from trial placements to the value whose placed cell count
comes nearest the 50,000 cells of the requirements, with hold repair
included. The lanes were not narrowed or padded to move the count.

The trial top (``LANES`` = 2, commit 3eea6db) was placed on the trial lane's
abstract. The top logic alone gave 26,368 cells at synthesis (with its eight
macros) and 28,278 placed cells, 665 of them hold buffers, with setup at
+12.4 ps at SS and hold at +9.0 ps at FF. The lane gave 157,122 placed
cells in the lane placement run (see "Lane placement").

.. list-table::
   :header-rows: 1

   * - LANES
     - placed cells, both levels
     - distance from 50,000
     - snapshot period
   * - 2
     - 2 x 157,122 + 28,278 = 342,522
     - 292,522
     - 256 cycles
   * - 1
     - 157,104 + 28,765 = 185,869
     - 135,869
     - 512 cycles

The one-lane figures are from the top placement run (one lane, placed lane's
abstract, see "Top placement") and from the lane placed in its one-lane
outline. ``LANES`` is therefore 1.

The count stays far above the estimate at either value, because one lane
alone holds about 18,800 flip-flops. With one CORDIC iteration per stage the
lane is 104 stages deep, and the bin, the quaternion and the rotation are
carried through it.

The testbench's sustained run gives 512 cycles per snapshot, which is the
requirement for one lane. The specification's bound of 256 cycles assumes two
lanes and remains open.
