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

Review of the changed clocking plan
-----------------------------------

Release 1.1 changed the specification's clocking section (scripted tree to
the candidate table's gates, gates and leaves sized by timing, delay cells
counted again at global route, hold repaired there once and surplus hold
buffers taken out). The changed plan and a development build of it were given
to a reviewer who had no part in the change, who worked the cases below with
the build's own figures. The figures in the first column are the development
build's. Eleven faults or weaknesses were shown, one of high severity.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Corners. With 3 delay cells on each trunk half and 3, 7, 5 and 0 on C,
       E, W and the gates, the top's mean stands 7.3 ps before the
       partitions' at SS and 5.9 ps after them at FF. The partitions' own
       tree scales by 1.83 from FF to SS, the delay cells by 2.11 and the
       top's wires and trees by 1.71, so no count brings both corners within
       6.3 ps.
     - medium
     - The bound is stated in the specification (Clocking) and the trim logs
       its mean error (FLW-0947). Meeting 5 ps at both corners needs delay
       that scales like the partitions' tree, not cells.
     - ``make report-clock-groups``; the final report's clock balance
     - bound stated
   * - Coupling on the trunk. The east half's main wire has 25.2 fF of
       coupling to the configuration wires beside it in the spine, the west
       half's 13.7 fF, with the same ground capacitance. The east partitions'
       pins are 30.5 ps later at SS. Crosstalk on it is timed by no check:
       about 14 fF switching against the clock edge would use the 12.3 ps of
       hold slack on ``port_desc`` at FF.
     - high
     - Open. Double or fourfold spacing on the trunk (builds 18 to 20 of the
       run record) did not lower the east half's coupling, and shields were
       not tried. The reviewer's estimate is 7 M6 tracks for spacing on the
       six clock runs, against about 30% free at the busiest cut.
     - ``make report-clock-groups`` (partition pin spread); no check times
       crosstalk
     - open
   * - Trunk halves. At global route the halves stand one delay cell apart.
       Each half is rounded against the common target, both land half a cell
       off and keep equal counts, and FF is not looked at. After extraction
       the split is 31.0 ps at SS and 18.5 ps at FF.
     - medium
     - Open. The trim now takes each half's count over both corners at once
       and reports each half's worst error (FLW-0947). Run after release 1.1
       on a development build of the same sources: it kept 3 and 3 cells, the
       release's counts, since at global route the halves already lie within
       10.8 and 13.8 ps of the top's mean at the worse corner; the layout and
       the 2,152 hold buffers came out the same. The split after extraction
       therefore comes from what the estimate at global route leaves out, the
       east half's coupling (previous row), not from the rounding. The
       estimate of 10.0 ps for the worst half was not reached.
     - FLW-0947; ``make report-clock-groups``
     - open
   * - Hold across the boundary. Pass-through paths share only the clock pin
       and the root with the reference register (3.1 ps of pessimism removal
       at FF). ``xbar_req`` from ``u_port3`` carries 38.9 ps of OCV at FF and
       ``port_desc`` into ``u_port6`` 35.1 ps. With the halves split, 455 of
       632 output hold buffers sit on the west partitions and all 256 input
       hold buffers on the east ones.
     - medium
     - Open. Balancing each half (previous row) evens the two sides. Sharing
       the spine between the trunk and the register branches up to the
       regions would let pessimism removal take back the shared part.
     - sign-off slack (hold, FF); ``make check-flat-timing``; ``make
       report-hold-buffers``
     - open
   * - Clock edges. The routed leaves exceed the 70 ps sizing limit at SS on
       21 clock pins (75.5 ps at most). At TT the worst is 49.4 ps. The ratio
       from TT to SS on gated clock pins runs from 0.64 to 0.86, and the
       largest sizes are taken over the limit without a message.
     - medium
     - The largest size is now reported where no size keeps the edge within
       the limit. Sizing against the limit at TT is open.
     - sign-off clocks (clock slew, 60 ps at TT)
     - sign-off clocks passed in the release 1.1 run
   * - Hold recovery margin. From the global-route estimate to extraction the
       gated registers moved 9.1 ps earlier at SS and E 6.6 ps later, more
       than the 12 ps that the recovery keeps on a path between them. No
       flow step repairs hold after the recovery.
     - medium
     - Sign-off and flat timing judge hold on the extracted layout at both
       corners.
     - sign-off slack (hold, SS and FF); ``make check-flat-timing``
     - met at sign-off in the release 1.1 run: +21.9 ps (SS) and +8.4 ps (FF); flat timing +5.3 ps at FF on ``xbar_gnt_valid`` into ``u_port6``
   * - The recovery counted 1,974 buffers as removed where the tool refused
       244 of them (1,730 removed, 2,152 left).
     - low
     - A buffer counts as removed only once it is gone, and refusals are
       counted apart.
     - ``make report-hold-buffers`` against the FLW-0960 line
     - fixed after the release run
   * - In the flow's two-corner sessions the partitions' insertion at FF is
       read at the SS pin slew, 2.1 ps off.
     - low
     - Open. The project's clock report (one corner a session) is the
       reference figure.
     - ``make report-clock-groups`` (fast)
     - open
   * - The spine table counted one clock wire. The tree has 3 clock runs at
       the west cut of C and 4 at the east cut, and up to 6 side by side.
     - low
     - The specification's spine table counts the clock runs.
     - top global route congestion report
     - fixed
   * - The gate branch buffer is moved to the middle of the gates after its
       repeated wire is laid out, so its last leg is about 170 um without a
       repeater and its input edge is 93 ps at TT.
     - low
     - Open. The wire should end where the buffer stands.
     - ``make report-clock-groups``
     - open
   * - The ``port_*`` input budget was derived from 17 ps of offset and 49 ps
       of OCV in the specification and from other figures in the partition
       constraints, while the west half carries 71.1 ps on the development
       build.
     - low
     - The specification and the partition constraints now derive it per half
       from these figures.
     - ``make check-partition-budgets``; ``make check-flat-timing`` (setup
       SS)
     - fixed
