First synthesis and the class count
===================================

The partition was synthesized at 1, 2 and 3 classes per egress before any
layout, to set ``NUM_CLASSES`` once, as the plan asks. Each run read the same
RTL with only the package changed, the slow-corner RVT and LVT libraries, the
macros' Liberty derated by 10%, and a 1000 ps clock with 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Queues
     - Cells
     - Registers
     - Cell area (um2)
   * - 1
     - 16
     - 10,520
     - 1,856
     - 3,896
   * - 2
     - 32
     - 12,495
     - 2,323
     - 4,162
   * - 3
     - 48
     - 14,377
     - 2,789
     - 4,411

Each class adds about 1,900 cells and 470 registers: head, tail and count of
16 queues, their request logic and the wider grant decode. No count reaches the
estimate of 24,000 cells, so we set ``NUM_CLASSES`` to 3, the nearest. The
logic is neither padded nor cut to reach the estimate. Scan, the clock tree and
hold repair at the macro pins will add to the figure, and the placed count is recorded with the placement
run. Throughput is one descriptor per cycle at every class count, because the
queue count changes only the width of the request vectors.

Synthesis estimated that the 1000 ps clock is met at all three counts (3 to
8 ps to spare by its own layout estimate). These figures come from the typical
macro models, so they are estimates.
