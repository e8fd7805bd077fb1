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
     - The slave takes every address phase by the AHB-Lite rule once out of
       reset, and holds its data phase with ``ahb_hreadyout`` low until the
       map is initialised, so the access waits and then completes on either
       kind of bus (specification, AHB-Lite slave).
     - ``+test=reset`` and ``+test=ahb_init``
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
     - The spine's clock runs keep other wires three tracks away on M4 to M7
       and are held to M6 and M7 (release 1.2 candidate,
       ``runs/top_clock_spine.rst``). The spacing rule on M6 alone had let the
       router move the runs onto M4. The east half's signal coupling fell
       from 36.2 to 3.5 fF and the halves now lie 7.6 ps apart at SS.
       Crosstalk is bounded by ``make check-crosstalk-bound``, which fails
       (next section).
     - ``make report-clock-groups``; ``make report-clock-coupling``;
       ``make check-crosstalk-bound``
     - trunk split fixed; crosstalk open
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


Review of the spine clock rule
------------------------------

Release 1.2's candidate gave the spine's clock runs a spacing rule and held
them to M6 and M7 (specification, Spine and Clocking), added the crosstalk
bound, and raised the flow's hold margin from 10 to 13 ps. The changed
sections, the development build of the change and release 1.1's rebuilt
layout were given to a reviewer who had no part in the change. The reviewer
worked both corners, hold across the boundary, the spine's tracks at its
busiest cut and an AHB-Lite write to ``BL_THRESH`` while traffic runs, with
the builds' own figures and timing runs of their own on sign-off's
parasitics and constraints. The figures are the development build's, whose
layout the release 1.2 run repeats (``runs/top_clock_spine.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Crosstalk bound on the ``BL_THRESH`` write. A write in data-phase
       cycle c loads ``bl_med`` and ``bl_high`` (26 registers in E) at the
       end of c, and in cycle c+1 their outputs switch about 500 ps into the
       cycle at SS (E's registers at 456 ps late, plus clock to output) and
       run 360 um west to ``u_backlog_sum`` in C. On the development layout
       these chains run on M6 four tracks from ``clk_east_repeater3_net`` for
       72 um, and from ``clk_root_net`` (18.5 um), ``clk_centre_repeater1_net``
       (14.7 um) and ``clk_trunk1_net`` (12.8 um). They give
       ``clk_east_repeater3_net`` 1.33 fF of its 2.13 fF of signal coupling
       (12.2% of its 10.86 fF), and the spine runs 2.46 fF in all. The rising
       edge leaves that segment's repeater at about 130 ps at FF (about 240 ps
       at SS), and the falling edge half a period later, so the write can't
       move either edge. The bound still doubles this
       coupling late and drops it early in the same run, without timing
       windows, and keeps the coupling grounded once on the ``bl_*`` side. Its
       failing paths on release 1.1 (hold -145.1 ps at SS and -98.4 ps at FF,
       setup -104.4 ps at SS on ``ahb_hwdata[16]`` into ``LINK_PATH``) count
       from the input budgets' reference register, a gated register
       (``g_group[213].row[8]`` on this build). It hangs on gated leaves with
       1,585 fF of signal coupling (32%), and the rule doesn't change them.
     - high
     - Open. The spine rule doesn't reach the paths that fail the bound, so
       ``crosstalk_bound`` will stay in ``signoff/pending`` and release 1.2
       can't be signed off while it's listed. It would need a bound that
       takes switching windows (at least the half-cycle offset of
       register-launched spine wires), or an input reference register on a
       ruled branch with no gated leaf.
     - ``make check-crosstalk-bound``; ``make report-clock-coupling``
     - open: in the release 1.2 candidate run the bound misses hold by
       25.1 ps at SS and 17.6 ps at FF and setup by 24.4 ps at SS, on input
       ports alone (-145.1, -98.4 and -104.4 ps on release 1.1)
   * - Coupling against the 10% target. ``checks/clock_coupling.py`` on the
       development build's SS parasitics puts the root at 16.5%, W registers
       at 12.1%, W gates at 19.6%, C at 13.4% and E at 12.3%. The trunk halves
       (2.9% and 7.5%) and the pair nodes (3.8%) meet it. The unruled region
       ends carry most of the excess: ``clk_west_gates_net`` 7.7 of 16.7 fF
       (46%), ``clk_west_net`` 33% and ``clk_east_net`` 34%. Ruled nets still
       reach 17 to 20% (``clk_root_net`` 4.3 of 25.4 fF,
       ``clk_east_repeater3_net``, ``clk_west_repeater3_net``,
       ``clk_centre_repeater3_net``), from wires four pitches away, which the
       report doesn't count as beside, and from the via stacks at the
       repeaters. The report runs without ``--check`` in ``make signoff``,
       so the misses fail nothing.
     - medium
     - Open. The target should be met, or limited to the ruled nets and
       checked. Otherwise the specification should give the figure that is
       reached.
     - ``make report-clock-coupling``
     - open
   * - Branch balance after the trim. At global route the trim took C from 2
       delay cells to 1, E from 6 to 5 and W from 3 to 4, which spreads the
       branches. In the final report's extracted arrivals C is at 420.3 ps,
       E at 423.5 ps and W at 454.1 ps at SS (34 ps), and 240.4, 244.4 and
       259.7 ps at FF (19 ps). Release 1.1 had 497.1 to 508.3 ps at SS
       (11 ps). The top's mean meets the partitions'. But W's registers now
       arrive 6.4 ps after the gated registers' mean at SS (late arrivals),
       against 25.0 ps before, and input setup into the link intake depends
       on that gap. Top setup at SS went from +46.8 to +34.3 ps
       (``cong_in_valid[9]`` into ``u_link_intake``) and from +46.8 to
       +27.2 ps at a margin of 10.
     - medium
     - Open. The trim weighs the mean and a fifth of the worst branch. It
       needs a bound on the spread between branches, or each branch counted
       against the partitions as in release 1.1, before the count on the
       mean.
     - FLW-0947; the final report's clock arrival table; sign-off slack
       (setup, SS)
     - open
   * - Spine tracks. At x = 500 um the routed top carries exactly the 83 M6,
       135 M4 and 114 M2 signal wires and five runs (118 of 185 M6 tracks,
       64%). From 505 to 549 um six runs pass, because the east half of the
       trunk runs out to ``clk_trunk1`` at 593 um and back to ``clk_trunk10``
       at 505 um, beside the pair node's own net (462 to 549 um). At 518 and
       542 um, 85 signal wires and six runs take 125 tracks (68%), and M4
       reaches 146 of 247 tracks (59%) at 540 um. The rule holds: the
       nearest other M6 wire is four pitches from every run.
     - low
     - Open. The specification should count the trunk's return leg and give
       68% and 59%. The cut still fits.
     - top global route congestion report
     - open
   * - Hold margin. The comment in ``config.mk`` says that 13 ps aims at
       9.9 ps at FF. Sign-off gives +8.8 ps (+7.7 ps at a margin of 10,
       release 1.1 +8.4 ps) on a gated scan path (``g_group[177].row[1]``
       into ``row[2]/SI``), whose two leaves of one gate differ by 55 ps
       before 39.1 ps of pessimism removal. The flow's final report shows
       +10.8 ps. Hold buffers in the link intake rose from 786 to 916.
     - low
     - Open. The margin buys 1 ps on the unruled gated leaves. The comment
       should give 8.8 ps, or the leaf pairs should be sized against each
       other.
     - sign-off slack (hold, FF); ``make report-hold-buffers``
     - open
   * - Partition budgets. The section still derives the ``port_*`` input
       margin from release 1.1: the east half 30 ps after the west, and 71.1
       and 41.5 ps from the reference register to each half's partition mean.
       With the rule the halves are 7.6 ps apart at SS. From the clock report
       the offsets are about 62 ps (west) and 55 ps (east). These are
       estimates that nobody has timed. The 530 ps budget still holds, but
       the text and the partition constraints' comment (71 and 42 ps)
       describe the old build.
     - low
     - Open. Re-derive both figures from the release 1.2 build.
     - ``make check-partition-budgets``; ``make check-flat-timing`` (setup,
       SS)
     - open
   * - Region ends. The specification says the region ends have no rule, but
       ``clk_west_gates_repeater3_net`` carries it into W. It runs 66.6 um of
       M7 down to the branch buffer at the middle of the 256 gates, which
       takes seven M7 tracks through W. Its coupling is 6.8%, and M7 is 4%
       used.
     - low
     - Open. Either say so in the specification, or end the ruled wire at the
       spine.
     - ``make report-clock-coupling`` (W gates)
     - open

We recomputed these figures from the development build and release 1.1's
rebuilt layout, and they check out.

* Trunk halves. On the clock report's late arrivals the west and east
  partition pins are at 276.6 and 284.2 ps at SS (7.6 ps apart) and at 158.4
  and 163.4 ps at FF (5.0 ps). Release 1.1 had 320.7 and 351.2 ps (30.5 ps)
  and 178.9 and 197.5 ps (18.6 ps). The eight partitions' registers spread
  over 8.6 ps at SS and 6.1 ps at FF, against 34.4 and 20.7 ps. In the final
  report the top's mean stands 2.2 ps before the partitions' at SS and
  4.1 ps after them at FF, against -7.3 and +3.7 ps. Both corners are
  therefore within 5 ps, which the earlier corners row held to be out of
  reach with 1.1's coupling.
* Coupling on the trunk. The east half's signal coupling fell from 36.2 to
  3.5 fF (64.5% to 7.5% of its total) and the west half's from 18.2 to
  1.0 fF. The spine runs keep to M6 and M7, with at most 0.2 um of M4 per
  run (via landings), so the 89 um M4 detour is gone. All 21 ruled nets
  carry the rule in the DEF, as FLW-0932 reports. The trunk part of the
  earlier high-severity row is met. Its crosstalk part stays open (first
  row).
* Estimate at global route. The trimmed estimate puts the top's mean at
  -2.1 ps (SS) and +3.2 ps (FF) from the partitions', and extraction gives
  -2.2 and +4.1 ps. Every branch and the partitions move together, by 7 to
  11 ps at SS and 2.5 to 5.7 ps at FF. In release 1.1, E moved +6.6 ps and
  the gated registers -9.1 ps apart from the rest.
* Hold across the boundary at FF. These paths were timed on sign-off's
  parasitics and constraints, and the same timing reproduces release 1.1's
  +8.4 ps on ``port_desc[331]`` into ``u_port6``. The worst ``port_desc``
  input is now +15.7 ps, into ``u_port4``. Its reference register arrives
  at 242.3 ps early through the W gate branch, cluster, gate and leaf, and
  the partition pin at 178.1 ps late through two trunk delay cells, the
  first repeater, ``clk_trunk1`` and ``clk_trunk10``. They share only
  ``clk`` and the root (3.1 ps of pessimism removal), and the unshared parts
  carry about 12 and 7.5 ps of OCV. The worst ``xbar_gnt_valid`` input is
  +23.9 ps (+14.5 ps on 1.1). ``bl_deq_egress`` from ``u_port3`` into
  ``u_backlog_sum`` gives +43.0 ps (+19.4 ps): 144.5 ps early launch, 279.3 ps
  late capture, about 19 ps of OCV. Partition hold buffers fell from 256 to
  63 on the inputs and from 636 to 294 on the outputs. The structure in the earlier row is
  unchanged, since only the root is shared.
* Congestion. At global route M6 is 35.9% used (35.2% before) and M4 34.1%
  (34.4%). The tightest gcell is 106% in W (105%), wire length is
  532,574 um (532,208 um), and detailed routing and antennas are clean.
* Hold buffers. The routed top holds 1,635 (2,152), as stated.

After this review, one more change weighed the worst branch as much as the
mean in the trim and set the root midway between the trunk halves' nodes
(build 7 of the run record, the configuration of the release 1.2 candidate
run). The same reviewer worked it again, timing both builds on sign-off's
own parasitics as well as on the flow's extraction, and found three more
weaknesses:

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - Root position. The root did not move. ``clk_root`` stands at
       x = 401.706 um on build 5 and 401.814 um on build 7, two sites apart,
       and the ``clk`` port is at 402.348 um. The partitions stand
       symmetrically about the port, so the old root (the port's x) was
       already midway between ``clk_trunk0`` (210.978 um) and ``clk_trunk1``
       (592.758 um). Both halves' first legs run 95.4 um from the root to
       their first repeater on either build. The comment in
       ``clock_tree.tcl`` and the specification ("about 10 um east of the
       port") and the run record ("moved 10 um east") are wrong. Build 6
       (+25.8 ps setup, halves 10.2 ps apart) and build 7 (+35.9 ps, 8.5 ps)
       therefore differ by routing and repair from run to run. They do not
       differ by the root. The halves remain apart (flow: 280.7 and 289.2 ps
       at SS, 161.4 and 167.5 ps at FF, against 276.6 and 284.2, 158.4 and
       163.4 on build 5). The difference starts after the first repeater,
       where the halves stand within 0.8 ps (sign-off, SS). The east half's
       leg from ``clk_trunk1_detour_repeater1`` to ``clk_trunk1`` is
       106.5 um with 12.0 um of M7 in 14 pieces, against 97.1 um and 3 pieces
       on the west. It reaches ``clk_trunk1`` 10.8 ps later, with a 53.8 ps
       edge against 40.5 ps. ``clk_trunk1_net`` then carries 26.0 fF to
       ground against 15.4 fF on ``clk_trunk0_net`` over the same 178 um
       (flow: 20.9 and 15.7 fF), and the pair nodes end 17.3 ps apart.
     - medium
     - The comment, the specification and the run record now say that the
       root already stood midway under the port. The rest of the gap lies in
       the east half's own wires. One delay cell (23.6 ps at SS) is too
       coarse to close it, so the east half's two nets would need a route as
       straight as the west's, which is open.
     - ``make report-clock-groups`` (trunk halves)
     - text fixed; gap open
   * - Flow and sign-off extraction. The clock report and the trim use the
       flow's ``6_final.spef``. Sign-off's parasitics add a delay that
       differs by branch. At SS late the C branch is 28.7 ps later than on
       the flow's file (513.2 against 484.5 ps, 28.7 ps already at
       ``clk_centre``), E 21.6 ps, W 19.3 ps, the gated registers 15.7 ps,
       the west partition pins 11.8 ps and the east pins 21.8 ps. On
       sign-off's parasitics the halves are therefore 18.4 ps apart at SS
       (292.4 and 310.8 ps) and 11.2 ps at FF (169.6 and 180.8 ps), against
       17.6 and 10.8 ps on build 5. The flow gives 8.5 and 6.1 ps. The four
       branches (C, E, W, gated mean) spread over 28.4 ps at SS (W 484.8,
       E 502.1, gated 503.7, C 513.2) and 19.6 ps at FF, against 24.9 and
       16.0 ps on build 5. The flow's final report gives 16.9 and 12.7 ps.
       With the trim's counts, C has become the latest branch at sign-off,
       where W was on build 5.
     - medium
     - Open. The specification's clock figures and the earlier review's
       7.6 ps are the flow's. The clock report should also run on sign-off's
       parasitics. Otherwise the specification should give the sign-off
       figures and state the difference.
     - ``make report-clock-groups`` (flow parasitics only)
     - open
   * - Offset between the levels after the trim. At global route the new
       weight kept every count from the tree step (trunk 2/2, C 2, E 6, W 3,
       gates 0, on builds 6 and 7 alike). FLW-0947 reports a mean error of
       7.9 ps (2.8 ps on build 5) and the halves 11.3 and 5.3 ps off the
       top's mean. In the final report the top's mean stands 6.9 ps after the
       partitions' at SS and 8.8 ps at FF, against 2.2 ps before and 4.1 ps
       after on build 5. The top's insertion rose by 18.4 ps at SS (late
       mean 487.1 to 505.5 ps) and 11.0 ps at FF, and the input reference
       register (``g_group[72].row[1]``, gated) moved from 488.6 to 505.7 ps
       late at SS. The later reference and the later C cost these margins:
       ``bl_deq_egress`` of ``u_port3`` into ``u_backlog_sum`` holds at
       +25.2 ps at FF (+43.0 ps on build 5, capture 301.1 against 279.3 ps
       late) and +105.3 ps at SS (+130.4), and hold buffers on partition
       outputs rose from 294 to 382. The same shift gains elsewhere:
       ``port_desc`` hold at FF +19.8 ps (+15.7), ``xbar_gnt_valid``
       +31.2 ps (+23.9), and no hold buffer is left between top inputs and
       partition inputs (63).
     - medium
     - Open. The specification asks for the top's mean at the partitions'
       mean at both corners, and the count now gives up 7 to 9 ps of it for
       the spread. A count that bounds the spread and then meets the mean,
       with each half counted apart, would keep both.
     - FLW-0947; the final report's clock arrival table; sign-off slack
       (hold, FF)
     - open

Each earlier row of this section, on build 7:

* row 1: still holds. The input reference register is still gated
  (``g_group[72].row[1]``, 505.7 ps late at SS), and
  ``clk_east_repeater3_net`` carries 2.00 fF of coupling of 11.58 fF (17.3%,
  against 2.13 of 10.86 fF). E's registers now arrive at 480.5 ps (flow, SS),
  so ``bl_med`` and ``bl_high`` switch later still, far from either edge of
  that segment. The candidate run (build 7's layout) timed the bound
  afterwards: -25.1 ps hold at SS, -17.6 ps at FF, -24.4 ps setup at SS.
* row 2: changed, still a miss. On sign-off's SS parasitics the report gives
  root 16.8%, trunk west 16.1% (2.9% on build 5), trunk east 9.7%, pair nodes
  5.6%, W registers 15.3%, W gates 17.7%, C 9.4% and E 11.7%, so five runs
  miss 10%. The west half's largest aggressors (``net9177`` 1.47 fF,
  ``net5488`` 1.20 fF) are not beside it. ``make signoff`` still runs the
  report without ``--check``.
* row 3: changed. The flow's final report puts C, E, W and the gated mean at
  450.3, 446.4, 433.4 and 450.1 ps at SS (16.9 ps) and 261.9, 251.4, 249.4
  and 262.1 ps at FF (12.7 ps). W's registers arrive 22.7 ps before the gated
  mean (flow, late), against 6.4 ps after, and setup on ``cong_in_valid[15]``
  into ``u_link_intake.head[15][6]`` is +35.9 ps at SS (+34.3 ps). Hold on
  ``cong_in_valid`` at FF is +29.8 ps (+27.4 ps). On sign-off's parasitics the
  spread is 28.4 ps at SS, and the cost moved to the offset between the
  levels (new rows 2 and 3).
* row 4: changed. At 500 um the routed top carries 78 M6, 123 M4 and 129 M2
  signal wires and five runs. At 518 um 76 M6 wires and six runs take about
  118 of 185 M6 tracks (64%), and M4 carries 128 of 247 tracks (52%) at
  540 um. The specification's 83, 135 and 114 wires, 68% and 59% are build 5's
  figures.
* row 5: resolved on build 7. Sign-off hold at FF is +10.3 ps on a W path
  (``u_link_intake.second[3][7]`` into ``second[3][1]``). The worst gated
  scan path is +10.9 ps (``g_group[58].row[13]`` into ``g_group[52].row[13]``)
  and ``g_group[177]`` gives +11.6 ps (+8.8 ps). This meets the 9.9 ps in the
  ``config.mk`` comment. The gain comes from the trim, since the margin is
  unchanged.
* row 6: changed. Estimated in the same way (reference register late at SS,
  less each half's early pin mean and the model's mean insertion of 177.4 ps),
  the offsets are about 77 ps (west) and 60 ps (east) on build 7, against 62
  and 46 ps on build 5. The west figure passes the specification's 71 ps, so
  the 530 ps budget keeps about 13 ps rather than 19. This is an estimate,
  and flat timing has not been run on build 7.
* row 7: still holds. ``clk_west_gates_repeater3_net`` runs 67.5 um of M7 into
  W (66.6 um), with 2.9% signal coupling (6.8%).


Review of the crosstalk allowance
---------------------------------

The first form of the crosstalk allowance (``22dcabf``: the top's inputs at
30 ps of hold and 60 ps of setup, the partition's near paths from ``port_*``
and ``xbar_*`` at 30 ps of hold, the hold buffers freed for the whole top)
was given with its development build (build 9 of
``runs/top_crosstalk_allowance.rst``) to a reviewer who had no part in it.
The reviewer timed single paths again on that build's sign-off databases and
parasitics with sign-off's mode constraints, reproducing sign-off's own
figures, and counted cells in its routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ``xbar_credit[2]`` into ``u_port0``'s credit return misses the bound's
       setup by 9.2 ps at SS. Three partition hold buffers (110.7 ps at SS)
       padded it to 46.2 ps of hold at FF (17.1 before), and its setup in the
       partition alone fell from 264.0 to 195.3 ps, because the partition's
       flow had a hold allowance and no setup allowance.
     - high
     - The partition's inputs take both allowances (30 ps and 60 ps).
     - ``make check-crosstalk-bound`` (setup SS, ``xbar_credit``)
     - fixed in ``9808632``: the bound's setup at SS is +17.4 ps on build 11
   * - HB1xp67 to HB4xp67 were freed for every repair of the top. Of 3,781 in
       build 9, 1,762 are not hold buffers (576 port buffers, 779 slew and
       load buffers, 346 setup rebuffers). Port buffers of HB1xp67 escaped the
       hold on port buffers, which matches ``BUF*`` alone, and the release
       run's sign-off failed ``electrical`` on ``cong_in_valid[7]`` and
       ``[10]``, whose buffers the repair removed.
     - high
     - Keep the platform's list, and free the four hold buffers only for the
       repair at global route.
     - sign-off ``electrical`` (port buffers); ``make report-hold-buffers``
     - fixed in ``9808632``: ``electrical`` passes on build 11, whose repair
       placed 10 of these cells
   * - ``cong_up_ready`` into the upstream forwarder: the record's reason
       (the near path cannot be padded without the far one) is not
       supported. The private leg into ``cong_up_msg[7]`` has +109.8 ps of
       setup at SS and no buffer; the repair put its two hold buffers at the
       port, shared by all seven loads, and the stacked targets (30 + 13 ps
       of hold, 60 + 10 ps of setup) then left no room.
     - medium
     - Pad the private leg, or lower the stacked targets.
     - ``make check-crosstalk-bound`` (hold FF, ``cong_up_ready``)
     - open; on build 11 the ten worst ends are ``cong_in_valid`` into the
       link intake and one path between registers
   * - ``cong_in_valid`` into the link intake misses by 0.2 to 3.9 ps, at SS
       too (-3.3 ps on ``fill[14][1]``). Some private legs had room to pad,
       so the flow's estimate against sign-off's extraction and the hold
       recovery's 2 ps are as likely a cause as the topology.
     - medium
     - Compare the flow's last view of these ends with sign-off's.
     - ``make check-crosstalk-bound``
     - open
   * - The bound check lists 10 paths a group, so counts of failing ends
       cannot come from it, and the record's table mixes ends with inputs.
     - medium
     - Say how the counts were made; a count of failing ends in the check's
       own results.
     - record
     - the record now names its own timing sessions; the check's count is
       open
   * - The record named a release run that it did not give, had no
       before-and-after table, and left out that sign-off setup fell on both
       levels (top +35.9 to +24.2 ps, partition +45.6 to +31.2 ps).
     - medium
     - Add them.
     - record
     - fixed
   * - The constraints' comment "read inside a procedure" is wrong: the
       file is read at global level. A setting with one figure left the setup
       allowance empty.
     - low
     - Reword; stop on a setting without two figures.
     - reading the constraints with a bad setting
     - fixed in ``9808632``
   * - Synthesis and the view sessions read the base constraints in the
       flow's mode and keep the allowance at 0 only because their
       environment lacks the setting.
     - low
     - Have the flow opt in explicitly.
     - none
     - open
   * - The partition budget check accepts any global as the fifth argument
       and does not check that sign-off's minimum stays 0.
     - low
     - Accept only the partition's allowance; check the minimum in
       ``func`` mode.
     - ``make check-bad-inputs``
     - fixed: only the partition's own allowance is accepted, it must start
       at 0 and change only in the flow's mode, with two bad inputs
   * - The allowance covers inputs that never missed the bound (116 hold
       buffers on ``ahb_hwdata``, 36 on ``ahb_haddr``, 9 on ``scan_en``) and
       gives the test pins' token budget 60 ps more, which the flow cannot
       meet on ``scan_in[5]`` (756 um from the east edge to the head of
       chain 5, 29 repeaters).
     - low
     - Apply it by group; stitch the test chains' heads near the east edge.
     - ``make report-hold-buffers``; the bound at SS in ``func`` mode
     - test pins left out in ``9808632``, and the bound's setup passes on
       build 11; chain heads open
   * - Figures in the record and the specification: the hold buffers' area
       is 0.8 to 1.4 times a BUFx2's, and build 8's counts are two to five
       buffers an input.
     - low
     - Correct them.
     - none
     - fixed

The reviewer confirmed that sign-off's mode constraints and the hand-off mode
constraints carry no allowance (minimum 0, the budgets of Timing budgets),
that the layout flow gets -30 ps and +60 ps on the top's inputs and -30 ps on
the partition's ``port_*`` and ``xbar_*``, and that the partition's padding
did what the specification says for ``port_valid``: in the partition alone,
hold into ``space[3]`` at FF rose from 16.7 to 56.7 ps, while the far
register ``space[9]`` lost 8.7 ps of setup (53.8 to 45.1 ps). Not checked:
build 8, whose results were not kept, and whether Liberty models written by
the view sessions depend on input delays.

Review of the hold ECO
----------------------

The hold ECO's first form (specification, Hold ECO) was given with its
development build (build 12 of ``runs/top_crosstalk_allowance.rst``) to a
reviewer who had no part in it. The reviewer timed the padded layout again in
sessions of one corner and of both, with the ECO's libraries, constraints and
parasitics, and rebuilt the bound's parasitics with one change for the first
finding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - The candidate table's 256 gate outputs (``u_icg/GCLK`` into the gate
       leaves) are marked ``USE SIGNAL`` in the top's DEF, so the bound left
       490 fF of their coupling to signal nets unbounded and bounded 140 fF
       between them and other clock nets as if they were signal nets. With
       them bounded, build 12 had 70 of the top's ends below the ECO's 5 ps
       at FF and ten below 0 (``g_group[48].row[10]`` into
       ``g_group[57].row[10]/SI``, -6.5 ps), where the ECO reported none.
     - high
     - Trace the clock network through buffers, inverters, delay cells and
       clock gates in the bound, and keep clock pins out of the ECO.
     - ``make check-crosstalk-bad-inputs`` (``gated_clock.def``), ``make
       check-crosstalk-bound``
     - fixed in ``e599f87`` and ``8c2fe95``: on build 13 the bound passes, hold
       +14.3 ps at SS and +4.0 ps at FF
   * - With both corners in one session, the fast corner drops the fast
       library's extra XOR2xp5 and XNOR2xp5 arcs (``STA-1122``), and one hold
       path through ``u_age_sweep._17328_`` read 108.6 ps at FF against 101.7
       ps with the fast corner alone.
     - medium
     - Time each corner in a session of its own.
     - the ECO's reports of the padded layout, one corner a session
     - the padded layout is timed one corner a session; the edits still need
       both corners in one session
   * - The port budgets' reference register differs between a session of
       both corners and one of a single corner, which moves port paths by up
       to 0.6 ps (``head[12][4]`` 0.46 ps optimistic at SS).
     - low
     - As above, or state the tolerance.
     - the ECO's reports of the padded layout, one corner a session
     - the padded layout is timed one corner a session
   * - The SS hold need was compared with the cell's late SS delay (34.7 ps
       for BUFx2, 57.6 ps for HB2xp67), while hold gains the early delay (26
       to 33 and 43 to 52 ps), so some ends counted as covered were not.
     - medium
     - Measure the early SS delay and compare the need with it.
     - the ECO's report (delays measured on the first pin)
     - fixed
   * - The first end was padded at the pin with the most setup room, not the
       pin nearest the path's start that the specification gives.
     - low
     - Measure the cells on a cell that is then taken out again.
     - the ECO's report
     - fixed
   * - The rule of the pin nearest the start padded ``load_slew18042/A`` for
       an end on a scan input, adding 42.8 ps to five functional paths of the
       link intake, though a pin on the scan path alone had 618 ps of room.
     - low
     - Prefer pins whose paths the end owns.
     - none
     - open: setup room is respected, and the cost is setup slack only
   * - The comments at the head of the ECO and extraction scripts summarized
       them and referred to the specification.
     - low
     - Short section labels.
     - none
     - fixed
   * - The ECO's stamp does not cover the Liberty lists in the Makefile or the
       sign-off command's ``sdc.tcl``, and a route stage that reproduces the
       same ``5_3_fillcell.def`` leaves ``5_route.odb`` unpadded until the
       final stage copies the padded database over it.
     - low
     - none
     - none
     - open: the libraries' contents enter through the kit's stamp, and the
       final stage always copies the padded database first

The reviewer found the ECO's extraction equal to sign-off's for all 39,246
nets of the padded layout, every padded pin with at least 22.6 ps of setup
after routing, fixed cells, tap cells and every other cell unchanged, every
net of a new cell routed, and no end of ``shift`` mode below 5 ps.
