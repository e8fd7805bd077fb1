Closure: the top's clock below its gates, and one clean sign-off
================================================================

The third pass left the top one item short of sign-off. A register of the
candidate table stood 50.98 ps from the mean of the top's port registers at
SS, against a band of 50 ps. In this stop we found the cause in the trees below
the candidate table's 256 clock gates, replaced them, and then ran ``make
signoff`` once from an empty build folder, on a clean clone of commit
``a71d804``. Both levels gave ``SIGNOFF PASS`` in that run, every own check passed, and
both passed the release bars afterwards. Release 1.0 was made from commit
``30bc20f``.

Cause
-----

``make report-clock-groups`` gives the clock arrival at every register of the
routed top by group, with the partitions' registers placed behind their clock
pins by their timing model. Arrivals are late ones, with the constraints' 5%
derate. On the third pass's build 7 every group stood within a few ps of
itself, except the registers behind the candidate table's clock gates:

.. list-table::
   :header-rows: 1

   * - Group (SS)
     - Registers
     - Build 7 mean (spread)
     - Release mean (spread)
   * - candidate table, gated
     - 4,096
     - 577.8 (101.7)
     - 532.5 (52.6)
   * - candidate table, not gated
     - 29
     - 525.6 (1.3)
     - 498.4 (1.7)
   * - link intake
     - 498
     - 525.6 (4.0)
     - 498.1 (3.7)
   * - age sweep
     - 2,087
     - 540.7 (5.7)
     - 517.5 (5.1)
   * - backlog sum
     - 400
     - 540.8 (4.5)
     - 517.9 (4.8)
   * - AHB-Lite slave, top registers, configuration master
     - 239
     - 545.7 to 546.1 (3.3)
     - 528.4 to 528.9 (3.0)
   * - lockup latches
     - 16
     - 380.7 (12.4)
     - 356.1 (13.3)
   * - partition clock pins
     - 8
     - 345.0 (12.1)
     - 320.2 (11.3)
   * - partition registers (pin and model)
     - 8 partitions
     - 521.8 (13.3)
     - 497.3 (12.4)
   * - every register of the top
     - 7,485
     - 559.7
     - 524.3

.. list-table::
   :header-rows: 1

   * - Group (FF)
     - Build 7 mean (spread)
     - Release mean (spread)
   * - candidate table, gated
     - 317.0 (57.5)
     - 295.8 (26.9)
   * - link intake
     - 297.0 (3.9)
     - 283.0 (3.6)
   * - age sweep
     - 305.8 (6.1)
     - 295.0 (5.3)
   * - AHB-Lite slave
     - 302.2 (2.3)
     - 294.9 (2.3)
   * - partition registers
     - 288.9 (8.6)
     - 276.4 (7.2)
   * - every register of the top
     - 311.0
     - 294.3

The tree builder grew one to three levels of buffers below each gate for the
same 16 registers (223 gates with three levels, 14 with two, 19 with one).
The gated registers therefore spread over 100 ps at SS. The 4,096 of them
pulled the mean of the top's registers 35 ps late, and the branch balance
delayed every other branch and the partitions' trunk to match. The register
that failed port skew was one of the latest of them.

Fix
---

``flow/solstice_voq/clock_tree.tcl`` now builds the leaves of the gated clocks
itself. Each gate drives two ``BUFx12f``, one at the middle of the north half
and one at the middle of the south half of its registers. The gate stands
between them and is upsized to ``ICGx3``. The tree builder grows only the tree
down to the gates. The trials, each on the routed top, were:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Leaves of a gate
     - Result
   * - one ``BUFx12f``, ``ICGx1`` (build 8)
     - Sign-off's clocks check gave 21.1 ps of port skew but 65.5 ps of clock
       slew at TT on 15 pins, over the limit of 60. A leaf net of 16 registers
       ran up to 170 um.
   * - two ``BUFx12f``, ``ICGx1`` (build 9)
     - The gated registers came out 70 ps later at the tree step, because the
       gate drove both buffers.
   * - two ``BUFx12f``, ``ICGx3`` (build 10, the release)
     - Sign-off's clocks check gave 22.5 ps of port skew and 47.8 ps of slew.
   * - one ``BUFx16f``, ``ICGx2`` (build 11)
     - Global routing overflowed in the south band under ``u_port0``, where
       repair buffers of the candidate table's data nets had spilled out of
       the full west region. The run was stopped there.
   * - one ``BUFx16f``, ``ICGx1`` (build 12)
     - 66.5 ps of slew at TT on the farthest registers, so the wire, not the
       drive, sets it.

The tree builder gave the same tree over the gates with ``-max_skew`` 40 and
15. The remaining spread of the gated registers (52.6 ps at SS) comes from that
tree. Its routed leaves reach the gates from 392 to 447 ps, against 13 ps of
spread in the tree step's own estimate. A shallower tree to the gates is the
next step, if the band is ever tight again.

Clock offset and hold buffers
-----------------------------

The top's insertion at the port registers fell from 535.9 to 503.1 ps at SS
(sign-off's ``clock_latency_ns``). The mean of the top's registers now stands
27 ps after the partitions' registers at SS and 18 ps at FF, against 38 and 22
ps before (late arrivals). In nominal terms it is 17 ps at SS. The tree step
balances the branches to within 5 ps on its own estimate, but the routed
trunk to the partitions comes out about 20 ps faster than estimated, while the
trees below the branches match. We did not correct for it, because moving the
partitions later only trades hold delay between the pass-through inputs and
outputs (see below).

The flow inserted 4,047 hold buffers in this build (892 at the tree step,
3,145 at global route, and 10 at the floorplan, which placement removed
again), against 4,521 in build 7. The setup repair at global route took out
43 of the tree step's, so 3,994 remain in the routed top. We traced the
hold buffers of build 8 at global route to their drivers:

.. list-table::
   :header-rows: 1

   * - Hold buffers driven from
     - Count
   * - partition outputs ``xbar_req`` and ``xbar_req_more`` (to the top's
       crossbar outputs)
     - 1,718
   * - link and AHB-Lite inputs (``cong_in_msg``, ``ahb_*``)
     - 290
   * - top registers and logic, scan included
     - about 1,200

Most of them sit on pass-through ports. Their minimum budget is 0 at both
levels, and the launch and capture clocks share only the root, so the 5% OCV
over about 500 ps of separate trunk and branches (about 50 ps) has to be met
by delay on the path. The offset between the levels moves that delay between
inputs (partition captures) and outputs (partition launches), and does not
remove it. Hold repair at each stage times against the same reference as
sign-off, because the constraints are read again after the tree, at global
route and at the final report. The flow's final hold slack at FF (10.1 ps)
matched sign-off's (9.9 ps).

Partition budget
----------------

The clock report of the release gives the offset that the partition's
``port_*`` inputs carry. It is 66 ps at SS from the mean of the top's
registers (late) to the mean of a partition's registers (early). That is 17 ps of nominal offset and about
49 ps of OCV on the separate trunk and branches. The budget of 530 ps
(400 + 40 + 90) therefore keeps 24 ps over the 506 ps it needs, and it stays
as it was. The specification's Partition budgets section now derives it
from these figures. The partition's budgets are one set of figures. The
specification's table, the constraints and the sign-off configuration must
agree, and ``make check-partition-budgets`` fails where they do not. It failed
on the old configuration, whose ``port_*`` inputs said 440 ps.

Before and after
----------------

Build 7 is the third pass's last top, signed off whole. The release is this
stop's ``make signoff``. The partition did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 7
     - Release
   * - top port skew, SS
     - 50.98 ps (fail)
     - 22.5 ps
   * - top clock-pin slew, TT
     - under 60 ps
     - 47.8 ps
   * - top insertion at the port registers, SS
     - 535.9 ps
     - 503.1 ps
   * - gated registers' spread, SS and FF
     - 101.7 and 57.5 ps
     - 52.6 and 26.9 ps
   * - hold buffers the flow inserted in the top
     - 4,521
     - 4,047
   * - top placed cells, cell area
     - 40,000, 6,050 um²
     - 39,114, 5,848 um²
   * - top setup SS, hold FF
     - +17.6, +9.3 ps
     - +15.2, +9.9 ps
   * - partition setup SS, hold FF
     - +45.6, +13.1 ps
     - +45.6, +13.1 ps
   * - flat setup SS, hold SS, hold FF
     - +17.6, +25.0, +9.3 ps
     - +12.2, +25.7, +9.9 ps

Release run
-----------

``make signoff`` on an empty build folder, commit ``a71d804``, eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``voq_port``
     - ``solstice_voq``
   * - verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 28 passed
   * - setup, SS, func
     - +45.6 ps
     - +15.2 ps
   * - hold, SS and FF
     - +35.9 and +13.1 ps
     - +25.7 and +9.9 ps
   * - port skew, clock slew (TT)
     - 4.4 ps, 26.6 ps
     - 22.5 ps, 47.8 ps
   * - insertion at the port registers (SS)
     - 181.1 ps
     - 503.1 ps
   * - static drop over the bump plan
     - 0.84%
     - 1.65%
   * - power of the workload
     - 29.3 mW
     - 243.6 mW for the whole block
   * - cells at synthesis, placed
     - 13,789, 16,716
     - 23,367, 39,114
   * - cell area
     - 2,401 um²
     - 5,848 um²
   * - run time
     - 1,161 s with its flow
     - 4,530 s with its flow

Flat timing across both levels (``make check-flat-timing``, 1,506 s) passed
in both modes. Setup is +12.2 ps at SS, 3 ps under the top alone, and the
worst path between the levels is ``port_valid`` into a partition's space
count at +55.2 ps. Hold is +25.7 ps at SS and +9.9 ps at FF, and +19.8 ps at
FF between the levels (``xbar_gnt_valid`` into the dequeue's grant register).
The IR sum is 2.46% for VDD (0.82% + 1.65%) and 2.40% for VSS, within 3%.
Every own check passed in the same run: withdrawn macro, SLVT share at both
levels, placed design, channels, bump plan, scan shift at both levels, the
four-state reset runs (RTL of both levels and the partition's netlist), the
bench with the design's assertions, the partition budgets, and the hand-off
views read back.

From the run's logs::

   SIGNOFF PASS voq_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  clocks       10 of 10 items passed, 2840 s
   PASS  mutants      2 of 2 items passed, 3592 s
   PASS  drc          3 of 3 items passed, 4184 s
   SIGNOFF PASS solstice_voq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   corner mode   check       worst   crossing
   SS     func   setup     +0.0122    +0.0552
   SS     func   hold      +0.0257    +0.0559
   SS     shift  setup     +0.4808    +4.3244
   SS     shift  hold      +0.0257    +0.0559
   FF     func   hold      +0.0099    +0.0198
   FF     shift  hold      +0.0099    +0.0198

   rail         voq_port   solstice_voq      sum  limit
   VDD            0.816%         1.646%   2.462%     3%
   VSS            0.842%         1.556%   2.397%     3%

   20 passed, 0 failed

The clean clone had no locked limits beside it, so this run compared no lock
(``lock`` is not applicable above). ``signoff lock`` passed on the same
commit, and the release runs below compared the lock.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release`` was then run on each level, in the
same build, with the locked limits beside the clone and nothing open::

   SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS solstice_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst paths
~~~~~~~~~~~

The five worst paths of each check, from sign-off's reports (``func``):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level, check
     - Paths (slack in ps)
     - What limits them
   * - ``voq_port`` setup SS
     - map bank macro to ``u_pending.pending[7][0]``, ``[3][0]``,
       ``[8][0]``, ``[12][7]``, ``[13][0]`` (+45.6 to +53.0)
     - the register file's read (typical view with 10% derate) and the
       pending-count compare
   * - ``voq_port`` setup FF
     - ``cfg_addr[8]`` to ``port_ready``, ``port_valid`` to the space count,
       ``scan_in`` (+222 to +236)
     - input budgets, not limiting at FF
   * - ``voq_port`` hold SS, FF
     - ``cfg_wdata`` to the request register, ``port_valid`` to the space
       count, a pending count to the free-slot pointer, ``port_desc[8]``
       (+35.9 to +40.3 at SS, +13.1 to +14.3 at FF)
     - inputs with a minimum budget of 0, repaired to the flow's hold margin
   * - ``solstice_voq`` setup SS
     - ``ahb_hwdata[16]`` to ``cfg_sel[1]``, ``cfg_sel[3]`` and
       ``ahb_hresp``, ``cong_up_ready`` to the upstream message,
       ``cong_in_valid[13]`` to the link intake (+15.2 to +18.3)
     - the AHB-Lite input budget of 450 ps and the link inputs' 550 ps
   * - ``solstice_voq`` setup FF
     - ``cong_in_valid`` to the link intake heads (+204 to +206)
     - not limiting at FF
   * - ``solstice_voq`` hold SS, FF
     - ``cfg_valid`` to ``cfg_sel[1]``, ``map_wr_entry`` to the backlog
       sum's event registers, ``cfg_wdata`` to ``cfg_write``
       (+25.7 to +27.5 at SS, +9.9 to +10.3 at FF)
     - short register-to-register paths, repaired to the flow's hold margin
       of 10 ps

Open
----

- The gated registers still spread over 52.6 ps at SS, from the tree that the
  tree builder grows to the 256 gates.
- The partitions' registers stand 17 ps (nominal, SS) before the mean of the
  top's registers, because the tree step's estimate of the trunk is about 20
  ps slow.
- Mutant 91 survives the top bench, and the test plan argues that no port can
  show it.
