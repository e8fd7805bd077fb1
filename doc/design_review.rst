Solstice-VOQ design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by hand and recomputed its budgets. Every fault below was
shown with a failing case. The plan was then fixed, and the specification
follows the fixed plan. Runs named ``+test=NAME`` are runs of the top-level
testbench, and a case is a directed case that ``+test=cases`` replays against
the reference model.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Queue 10 holds one descriptor and its egress one credit. The registered
       ``xbar_req[10]`` is still high in the cycle after its grant, so a second
       grant arrives for an empty queue. It read the reserved tail, sent a
       stale descriptor, freed a slot in use, took the credit below zero and
       sent a false dequeue event. Two classes of one egress granted against
       its last credit overran it the same way.
     - high
     - ``xbar_req_more`` beside ``xbar_req``, with grants to one queue in
       consecutive cycles only while it is high. A grant that finds no
       descriptor or no credit is void and counted.
     - ``+test=cases`` (case ``queues``)
   * - DR-2
     - Link 2 is mapped to path 0. That is right for a group whose candidate
       0 is egress 2, but a high message for a group whose candidate 0 is
       egress 6 lands on egress 6's entry, and traffic turns toward the
       congested link. A group that lists one egress twice has an entry that
       no message writes, so it never throttles.
     - high
     - The links form four planes by ``LINK_PATH``, and candidate p of every
       group must be an egress in plane p. A route-table write that breaks
       this gets ERROR and is dropped.
     - ``+test=cases`` (case ``paths``) and ``+test=messages``
   * - DR-3
     - One written-this-epoch bit cleared every 32 ticks sweeps an entry
       written at tick 31 at an age of 2, and lets one written at tick 0 read
       fresh at tick 64. A short tick period lets sweep writes take message
       slots or miss their deadline, and an ``AGE_LIMIT`` above 32 is
       overridden by the sweep.
     - high
     - ``AGE_LIMIT`` at most 31, a tick period of at least 64 cycles that
       changes only at an epoch boundary, a sweep only between 32 and 64 ticks
       after the last write, and its own write channel to the bank that the
       message leaves free, with a bound on the wait of a message.
     - ``+test=cases`` (case ``ages``) and ``+test=messages``
   * - DR-4
     - The kit's Liberty charges 1.345 pJ on every edge of a macro clock pin,
       so an ungated register file draws about 5.4 mW at 1 GHz before sign-off
       adds its 1.5 mW. A partition comes to about 74 mW against the 16 mW
       that the IR split was sized on, and a grid sized for 2.0% would see
       about 6.6%.
     - high
     - Every macro clock is gated by its read or write enable through
       ``clock_gate``. The grids and the bump assumption are sized on an
       estimated power run after the first placement.
     - power and IR runs of the first full pass at both levels, recorded in
       ``runs/``
   * - DR-5
     - A descriptor in the first cycle after reset reads map words that
       nothing has written, so its cost, its queue, ``xbar_req`` and through
       the events every backlog counter become unknown. After a reset in
       mid-traffic, old timestamps read as young against the restarted time.
     - medium
     - After reset the top writes all 128 map words as medium with the
       current time while ``cong_in_ready`` is low, and the intake stays
       closed until that is done and ``CTRL.enable`` is set.
     - ``+test=reset`` and the four-state run with no control output unknown
       after reset
   * - DR-6
     - With ``port_valid`` high in every cycle the one-port route table is
       read in every cycle. An AHB write either takes the lookup of the
       descriptor in I1, which is then misrouted, or waits for ever and hangs
       the bus.
     - medium
     - An access takes a one-cycle bubble in ``port_ready``, decided a cycle
       ahead, and uses the empty I1. Its wait states are bounded
       (specification, AHB-Lite slave).
     - ``+test=route``
   * - DR-7
     - After the derated macro read (240 ps), path select written plainly is
       about 18 gate levels. At the slow corner that is 1,212 ps in RVT,
       1,016 ps in LVT and 876 ps in SLVT, before the wires from the macro
       column.
     - medium
     - Each candidate's cost and the raise rule for the pending count and for
       one more are prepared ahead, and the chosen egress is bypassed into the
       next descriptor, so I2 keeps only the minimum of four and the update.
     - placed timing of the trial netlist at the slow corner, with the I2
       loop's worst path recorded in ``runs/``
   * - DR-8
     - Keeping each queue's next pointer one read ahead needs a second read
       per dequeue, and each bank has one read port.
     - low
     - The single-cycle path from the banks' read data to the next read
       address is required instead.
     - ``+test=cases`` (case ``queues``) and placed timing of that path

The reviewers also recomputed the following and found them sound: the memory
sizes and addressing, the reserved-tail enqueue with its split of read and
write ports, the 13-bit backlog counters, the hop table against the reference
paper, the backlog loop within its eight cycles, the outline near 6:1, the
spine wires against its tracks, the pin counts of each edge, the 512-bit
free-slot search, hold into the macros, and 16 scan chains at 100 MHz.

Review of the changes
---------------------

A second reading of the plan against the requirements showed four more
faults, each with its failing case. Each is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Every link of one plane wrote entry (group, p) of every group, because
       the path index alone chose the entry. A link that is not the group's
       candidate in that plane then overwrote the level that the candidate's
       own link had reported.
     - high
     - The top keeps its own copy of every group's candidates and writes
       entry (group, p) only when candidate p is valid and is the message's
       link. Other messages are counted in ``MSG_IGNORED`` (specification,
       Link intake and combine).
     - ``+test=cases`` (case ``paths``) and ``+test=messages``
     - fixed
   * - Credits of descriptors sent before a reset came back after it and
       were added to the credits that software loaded, so a count could
       exceed the crossbar's buffer and overflow it.
     - high
     - Returned credits are ignored for an egress until ``CREDIT[e]`` is
       loaded, and software loads it only after the crossbar has drained
       (specification, Credits).
     - ``+test=cases`` (case ``credits``) and ``+test=reset``
     - fixed
   * - With two epoch bitmaps, current and previous, an entry missing from
       both was last written at least 17 ticks ago. The sweep could not tell
       it from one of 32 ticks, so it either rewrote young entries or let old
       ones reach 64 ticks and read as fresh.
     - high
     - A 2-bit epoch stamp per entry, set by every write, holds what three
       bitmaps would. The sweep of epoch E rewrites the entries stamped
       (E - 3) mod 4, whose age is 33 to 63 ticks (specification, Age sweep).
     - ``+test=cases`` (case ``ages``) and ``+test=messages``
     - fixed
   * - An AHB access just after reset could be taken while the map was still
       being initialised and the partitions not yet open, so a write could be
       lost or a route-table access could wait without end.
     - high
     - ``ahb_hreadyout`` is held low during reset and until the map is
       initialised, so the access waits and then completes (specification,
       AHB-Lite slave).
     - ``+test=reset``
     - fixed

Review of the changed plan
--------------------------

The fixes above, the class count of 3 and the floorplan sized from the first
synthesis changed the plan, so the specification was given, with the
requirements and nothing else, to a reviewer who had no part in it. Eight
faults were shown, none of high severity.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A bank whose sweep was pushed to the last cycle of the epoch wrote its
       last word two cycles after the epoch boundary. A lookup in between saw
       an entry stamped three epochs earlier at age 0 with its stale low code
       and picked the wrong path.
     - medium
     - Each bank's sweep ends with the epoch's second-to-last tick
       (specification, Age sweep).
     - ``+test=cases`` (case ``ages``), deadline check
     - fixed
   * - A ready output was still high at the edge at which the logic behind it
       entered reset, so a descriptor, message or AHB address phase was taken
       and lost with no count.
     - medium
     - Every ready output is gated by the registered reset of its logic, so
       it is low in the cycle before that edge (specification, Reset).
     - ``+test=reset``, ready check around the fall of ``rst_n``
     - fixed
   * - After a reset the candidate copy and ``LINK_PATH`` were cleared but the
       route table kept, so messages for every group were ignored and a
       changed ``LINK_PATH`` broke the plane rule with no error.
     - medium
     - Software writes ``LINK_PATH`` and every route-table entry again after
       each reset, before ``CTRL.enable`` (specification, Reset; integration
       notes).
     - ``+test=cases`` (case ``reset``, the reset after a change of
       ``LINK_PATH``)
     - fixed
   * - Back-to-back grants to one queue take a bank's read-clock enable from
       the macro's read data in the same cycle, a path shorter than the one
       the plan named.
     - medium
     - No change. The path is a clock-gating check that sign-off times.
     - partition sign-off, setup and gating slack (+45.6 ps at SS in the last run)
     - no fault at sign-off
   * - A stream of messages to one map bank loses up to 64 cycles an epoch to
       the sweep, so the top then applies fewer than one message per cycle.
     - medium
     - No change to the map addressing. The bound is stated (specification,
       Age sweep).
     - ``+test=messages`` (985 messages per 1000 cycles on a one-bank stream)
     - accepted
   * - The hop table lowers a medium or high message when the egress is low,
       although the requirements speak of raising it.
     - low
     - The table is the reference paper's, section III-B. The specification
       now says that the combine can lower a level.
     - ``+test=cases`` (case ``backlog``, every message and egress level)
     - stated
   * - The power plan counted fewer macro accesses and fewer top registers
       than the design has.
     - low
     - Both levels' power was measured at sign-off with the workload's
       activity, macros' added power included: 29.3 mW a partition and
       243.2 mW for the whole block, 8.5 mW of it the top's own cells. The
       drops over the bump plan add to 2.46% (VDD) and 2.40% (VSS).
     - sign-off of each level, power and IR; ``make check-ir-sum``
     - measured
   * - The floorplan placed the top registers in E and the spine count
       placed them in C.
     - low
     - The registers stand in E. The spine count now takes its busiest cut at
       the east edge of C.
     - top placement
     - fixed
