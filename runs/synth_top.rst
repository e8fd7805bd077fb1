First synthesis of the top
==========================

The top was synthesized with the eight partitions as black boxes, at the slow
corner with a 1000 ps clock, to count its own cells against the plan's estimate
of 14,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of its own
     - 23,358
   * - registers
     - 7,469
   * - clock gates
     - 256
   * - RVT share of cells
     - 96.8%

The count is 67% over the estimate. Two fixes from the second review of the
plan account for most of it, and neither was in the estimate:

- The candidate copy (256 groups x 16 bits, 4,096 registers with a clock gate
  per group) lets only a group's own candidate link write its map entry.
- The epoch stamps of the age sweep (1024 entries x 2 bits, 2,048 registers)
  bound every swept entry's age to 33 to 63 ticks.

The count stays under the 28,000 cells of the specification's limit. Synthesis
estimated the clock met with 3 ps to spare, before the spine wires are placed.
