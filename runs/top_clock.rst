Release 1.1: the top's clock and hold repair
============================================

Release 1.0 signed off both levels, but its records left the top's clock as
the weakest part of the layout. The insertion at the top's port registers was
503 ps at SS, the 4,096 registers behind the candidate table's clock gates
spread over 52.6 ps, the partitions' registers stood 17 ps (nominal, SS)
before the mean of the top's registers, and the top held 3,994 hold buffers.
This record follows the job that worked on these at their causes, on the same
RTL (frozen at ``992679b``), the same partition, placement, budgets,
uncertainty and OCV, and the same hold margin of 10 ps in the flow.

Before
------

From the release 1.0 run (build of ``a71d804``; its layout sources are those
of ``5a8cca2``). Clock arrivals are late ones with the 5% derate
(``make report-clock-groups``). Hold buffers are counted on the routed top by
``make report-hold-buffers``, which classes each chain by the cell or port
that drives it and by its loads, and by the first stage database that holds
it. The flow inserted 4,047 of them, 3,994 remain in the routed top.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Hold buffers of the routed top
     - Release 1.0
     - Release 1.1
   * - partition outputs to the top's outputs (``xbar_req``,
       ``xbar_req_more``, ``xbar_desc_valid``)
     - 1,693
     - 636
   * - top inputs to partition inputs (``port_desc``, ``xbar_credit``,
       ``xbar_gnt_queue``, ``port_valid``, ``xbar_gnt_valid``)
     - 498
     - 256
   * - link inputs into the link intake, and its own logic to its registers
     - 943
     - 812
   * - AHB-Lite inputs
     - 252
     - 143
   * - between two top registers (every one at a scan input)
     - 280
     - 193
   * - other
     - 328
     - 112
   * - inserted after the tree / at global route
     - 849 / 3,145
     - 30 / 2,122
   * - total (cell area)
     - 3,994 (317.3 um²)
     - 2,152 (176.0 um²)

Causes
------

**Hold repair on wrong clock estimates.** At global route the flow priced
every wire by the platform's layer values. On the release build that made
the trunk to ``u_port0`` 52 ps slower at FF than extracted (204.3 against
152.3 ps) and the reference register of the port budgets 71 ps later (367.6
against 296.3 ps). Every pass-through output then looked 7 to 10 ps short of
the margin, and each got up to three buffers that sign-off found with 60 ps to
spare (``xbar_req[5]``: +63.2 ps at FF, +148.3 ps at SS, three buffers).
Given the extraction rules, the layout tool's estimate of the same trunk at
global route came within 0.4 ps of the extracted one.

**Hold repair that does not stop.** With the estimates fixed, the repair at
global route still put in about 1,800 of its 2,600 buffers after its worst
end had stopped improving, on ends that the timer showed 30 ps and more above
the margin without them.

**The tree to the gates.** The tree builder grew four levels of small
buffers down to the 256 gates for 4,096 registers. Its routed leaves reached
the gates from 392 to 447 ps, against 13 ps in its own estimate.

**The gates' registers.** Each gate's 16 registers stand up to 125 um apart,
along the height of W, because the placer puts them by their data. Each of a
gate's two leaf buffers therefore drives eight registers over 20 to 110 um of
wire, and the leaves' delays differ by 25 ps with the same cell.

**The offset.** The tree step balanced the branches on placement estimates
that came out 20 to 50 ps away from the extracted clock, by branch.

Fixes
-----

* The gate branch ends at the middle of the 256 gates and drives 16 cluster
  buffers (``BUFx16f``), each at the middle of 16 gates.
* Gates (``ICGx2`` to ``ICGx5``) and then their leaves (``BUFx4f`` to
  ``BUFx24``) are sized so that every gate's registers see about the same
  arrival, with edges of at most 70 ps at SS in the estimate. This is done
  after the tree and again at global route.
* At global route the layout tool estimates parasitics by the extraction
  rules (``tools/top_estimates.tcl``). A first route prices the clock by its
  layers, and the delay cells in front of the trunk's halves and the branches
  are counted again, so that the mean of all the top's registers meets the
  mean of the partitions' registers at SS and FF.
* Hold is repaired once, at global route. Hold buffers whose paths keep the
  margin and 2 ps more without them, and their setup margin too, come out
  again after the repair (``flow/solstice_voq/hold_recovery.tcl``).
* Scan-enable buffers that the repairs had left in the south band, up to 60 um
  from their loads in W, are moved to their loads before global route.

Builds
------

Every build below ran the top from the tree step on, on the release
placement. The partition, the netlists and the placement did not change.
Figures marked "estimate" are the flow's own, the routed ones come from the
flow's extraction and ``make report-clock-groups``.

1. **Gate tree by script, and the extraction rules at the tree step and at
   global route.** The gates' own arrivals spread over 8 ps at SS in the
   estimate, against 55 ps routed before. Hold repair at global route fell
   from 3,145 to 2,305 buffers and at the tree step from 892 to 372. The
   gated registers still spread over 63 ps in the estimate, from the leaves.
2. **Gates and leaves sized by timing.** Each gate and then each leaf takes
   the size whose arrival lies nearest the latest that the slowest one
   reaches at its fastest size. The spread fell to about 45 ps. ``BUFx24``
   was slower than ``BUFx12f`` on every leaf.
3. **A detour of 120 and 140 um on the trunk, smaller leaf sizes (builds 3 to
   10).** Each half of the trunk was to run away from its partitions and back,
   in place of delay cells, which scale by 2.05 from FF to SS against 1.7 for
   the wires. Global route overflowed at the south band's west end, under
   ``u_port0`` (170 to 230% of a gcell), in every variant, also with the
   detour taken out again. The congestion report named the scan-enable
   buffers in the south band. The configuration of build 2 routed again at
   110% (build 11), which showed how narrow the margin there is.
4. **Routed (build 12).** The top's registers came out 32 ps after the
   partitions' at SS and 29 ps at FF. With the rules, the tree step's
   placement estimate of the trunk was 47 ps faster than routed, so the
   rules are read at global route alone.
5. **Delay cells counted again at global route (builds 13 to 17).** The first
   version weighed each branch's error relative to its arrival, which
   favoured more cells everywhere, and measured after a legalisation that had
   dropped the routed estimates. Weighed in ps on a fresh route, the branches
   came within 15 ps of the partitions. Holding the gated leaf nets to M4 and
   M5 (build 16) changed their spread by under 2 ps, since their delay follows
   their load, and was dropped.
6. **A rule on the trunk, and delay cells ahead of early leaves (builds 18 to
   20).** Twice the width and twice or four times the spacing on the trunk
   left its east half 30 to 40 ps later than the west after extraction, with
   29.6 fF of coupling to the configuration wires beside it in the east half
   of the spine against 12.3 fF in the west. Delay cells ahead of the leaves
   that stayed early took the gated spread from 49 to 36 ps for about 800
   cells and about 1 mW of clock power. Both were dropped.
7. **South band buffers moved (build 19).** Global route then finished at
   111% at its tightest gcell.
8. **The count on the mean (builds 21 to 24).** The count now minimises the
   error of the mean of all the top's registers at both corners, with a fifth
   of the worst branch's error and a little per cell. The repair's
   ``-close_reachable`` setting made no difference to its hold buffers.
9. **Hold recovery and the leaf edge limit (builds 25 to 27).** Recovery with
   5 ps and then 2 ps beyond the margin took out 1,123 and then 1,730
   buffers. Sized to 80 ps edges at SS, the routed leaves reached 59.3 ps at
   TT against the limit of 60, so the limit is 70 ps. Build 27 is the
   configuration of the release run, and the release run repeated its
   figures exactly.

After
-----

The release 1.1 run is ``make signoff`` from an empty build folder on a
clean clone of ``2c68391``, with the locked limits compared. Its flow
repeated build 27 exactly (the same trim, recovery and final report lines),
so the late arrivals below come from ``make report-clock-groups`` and
``make report-hold-buffers`` on build 27, and the nominal ones (midway between
early and late) from the flow's final report. Sign-off figures come from each
level's sign-off in the run. Power, cells and area are our sums over
sign-off's per-instance power file and the routed database, which reproduce
release 1.0's sign-off figures exactly.

The run took 5 h 20 min. The partition gave ``SIGNOFF PASS`` (28 passed),
with the same layout and figures as release 1.0, the top gave ``SIGNOFF PASS``
(29 passed, drc with 0 violations, mutants 100% and 95% in control, survivor
91 as before), and all 21 own checks passed, the hand-off views read back
included. Excerpts from the top's sign-off and from the run's flat timing and
IR sum checks::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS solstice_voq: 29 passed
    corner mode   check       worst   crossing
    SS     func   setup     +0.0456    +0.0798
    SS     func   hold      +0.0219    +0.0238
    FF     func   hold      +0.0053    +0.0053
    +0.0053 ns  xbar_gnt_valid[6] -> u_port6/u_dequeue.grant_valid (clk)
    VDD  0.816%  1.646%  2.462%  3%
    VSS  0.842%  1.555%  2.397%  3%

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - insertion at the top's port registers, SS / FF (sign-off)
     - 503.1 / 290.2 ps
     - 494.2 / 290.3 ps
   * - port skew, SS (sign-off; limit 50)
     - 22.5 ps
     - 35.1 ps
   * - clock slew at TT (sign-off; limit 60)
     - 47.8 ps
     - 48.8 ps
   * - gated registers, mean and spread at SS (late)
     - 532.5, 52.6 ps
     - 508.0, 42.7 ps
   * - gated registers, spread at TT / FF (late)
     - 33.5 / 26.9 ps
     - 30.4 / 26.7 ps
   * - partitions' registers, spread of the eight at SS (late)
     - 12.4 ps
     - 34.4 ps
   * - top's registers after the partitions', nominal, SS / FF
     - 17 / 18 ps
     - -7.3 / +3.7 ps (+5.9 ps at FF one corner a session)
   * - hold buffers in the routed top
     - 3,994
     - 2,152
   * - top placed cells, cell area (sign-off)
     - 39,114, 5,847.7 um²
     - 36,548, 5,584.2 um²
   * - top clock power, own power (sign-off, TT, workload)
     - 3.28, 8.85 mW
     - 2.88, 8.36 mW
   * - whole block power (sign-off)
     - 243.6 mW
     - 243.1 mW
   * - top setup, SS / FF
     - +15.2 / +204.1 ps
     - +46.8 / +208.3 ps
   * - top hold, SS / FF
     - +25.7 / +9.9 ps
     - +21.9 / +8.4 ps
   * - partition setup SS, hold SS / FF
     - +45.6, +35.9 / +13.1 ps
     - +45.6, +35.9 / +13.1 ps
   * - flat setup SS, hold SS / FF
     - +12.2, +25.7 / +9.9 ps
     - +45.6, +21.9 / +5.3 ps
   * - flat, worst path between the levels, setup SS / hold FF
     - +55.2 / +19.8 ps
     - +79.8 / +5.3 ps


Release run
-----------

The release run is ``make signoff SIGNOFF_JOBS=12`` from an empty build
folder on a clean clone of ``119acd0``, with the locked limits compared. That
commit adds records only to ``2c68391``, so every layout and check source is
the same. With twelve cores given to each sign-off run in place of two, the
whole run took 1 h 32 min against 5 h 20 min, and its figures equal the run on
``2c68391`` to the last digit: top setup +46.849 ps at SS, hold +21.917 ps at
SS and +8.395 ps at FF, 243.077 mW, 36,548 placed cells, 2,152 hold buffers
(30 at the tree step, 2,122 at global route), flat hold +5.3 ps at FF on
``xbar_gnt_valid[6]``. ``voq_port`` gave ``SIGNOFF PASS`` (28 passed),
``solstice_voq`` ``SIGNOFF PASS`` (29 passed), and all 21 own checks passed,
the hand-off views written and read back included.

The release bars then ran on that build, one level at a time with their own
output folders: ``signoff run signoff/voq_port.toml --release`` gave
``SIGNOFF PASS voq_port: 29 passed``, with nothing open. ``signoff run signoff/solstice_voq.toml --release`` gave ``SIGNOFF PASS solstice_voq: 30 passed``, with nothing open, and the same figures. Release 1.1 is released on these two runs. Excerpts of the two release-bar runs::

    signoff 1.6d: voq_port (block, asap7)
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS voq_port: 29 passed
    signoff 1.6d: solstice_voq (block, asap7)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS solstice_voq: 30 passed


``doc/integration_tables.py`` regenerated the integration tables from this
build (stamped at ``119acd0``). The top's clock pin now reads 494 ps (slow),
365 ps (typical) and 290 ps (fast) to the mean of its port registers at
sign-off, against 503, 368 and 290 ps in release 1.0, and the block's
workload power 243.1 mW against 243.6 mW. Two lockup latches of the top's
chains (``scan_lockup_11`` and ``_15``) changed size between ``DLLx1`` and
``DLLx2``, as the flow resized them.


After the release: each half's count over both corners
-----------------------------------------------------

The review found each trunk half's delay count rounded at SS alone. The trim
now chooses each half's count over both corners at once, against the mean of
the top's registers, and reports each half's worst error. A development build
of the release's sources with that change, from global route on, gave::

    [INFO FLW-0947] trunk delay cells 2/2 to 3/3 (halves off the top's mean by
    10.8/13.8 ps at worst), mean error 5.1 ps, branches clk_east 6 to 7,
    clk_west_gates 0 to 0, clk_centre 2 to 3, clk_west 3 to 5
    [INFO FLW-0960] 1730 of 3882 hold buffers removed, 244 refused by the layout tool

These are the release's counts and its hold buffers exactly, so the change
moves no cell on this design and was not carried further than global route.
At global route both halves already sit within 14 ps of the top's mean; the
31 ps split after extraction comes from the east half's coupling, which the
estimate does not see. That is the fourth attempt on the hold buffers and on
the offset, and it leaves both where the release stands.


Job targets
-----------

The targets set for release 1.1, judged on its run:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Target
     - Release 1.0
     - Release 1.1
     - Result
   * - top hold buffers at most 2,000
     - 3,994
     - 2,152
     - Missed by 152. Attempts: estimates by the extraction rules at global
       route (2,883 left), the clock's delay cells counted on the mean of the
       top's registers, and hold recovery (2,152). Pass-through paths share
       only the root with the reference register, so their hold checks carry
       35 to 39 ps of OCV at FF, and with the trunk's east half 30 ps late the
       western partitions' outputs take 455 of the 632 output buffers. The
       next step is a count per half of the trunk over both corners, which the
       review puts at a worst half of 10 ps in place of 23.
   * - insertion at the top's port registers at most 400 ps at SS
     - 503.1 ps
     - 494.2 ps
     - Missed. The gated registers bound it: about 390 um of repeated wire to
       W (about 200 ps at SS) and four cell levels below the branch (branch,
       cluster, gate, leaf, about 50 ps each), while the partitions sit
       behind about 200 ps of trunk and their own tree of 181 ps. Larger
       trunk cells (``BUFx16f``, ``BUFx24``) were no faster, a wider rule on
       the trunk brought coupling, and the tree to the gates lost one to two
       levels already.
   * - gated registers' spread at most 20 ps at SS
     - 52.6 ps
     - 42.7 ps
     - Missed. Attempts: the tree to the gates by script (the gates' own
       arrivals within about 20 ps), gates and leaves sized by timing, leaf
       wires on M4 and M5 (no change), and delay cells ahead of early leaves
       (36 ps, for about 800 cells and 1 mW, not kept). Each gate's 16
       registers stand up to 125 um apart along W, so its leaves' loads differ
       fourfold.
   * - offset between the levels' register means at most 5 ps nominal, SS
       and FF
     - 17 / 18 ps
     - -7.3 / +3.7 ps (+5.9 ps one corner a session)
     - Missed at SS. Delay cells scale by 2.11 from FF to SS, the top's
       wires and trees by 1.71 and the partitions' tree by 1.83, so no count
       of cells brings both corners within 6.3 ps (review, first row). Wire
       in place of the trunk's cells (a detour) overflowed global route in
       builds 3 to 10, before the south band's buffers were moved.
   * - top placed cells, cell area and own power below release 1.0's
     - 39,114; 5,847.7 um²; 8.85 mW
     - 36,548; 5,584.2 um²; 8.36 mW
     - Met. 2,566 fewer placed cells and 4.5% less cell area, mostly hold
       buffers, and 5.5% less own power, 12% less in the clock tree (2.88
       against 3.28 mW). Power is our sum over sign-off's per-instance file
       of its power run (TT, workload), which gives release 1.0's figures
       exactly.

Margins that moved: the top's registers now lie up to 41.7 ps from their
mean at SS, against 25.4 ps, since the gated registers, 55% of them, still
spread over 42.7 ps and the count can only set their mean. Port skew at
sign-off went from 22.5 to 35.1 ps (limit 50). Flat hold at FF went from +9.9
to +5.3 ps, on ``xbar_gnt_valid`` into ``u_port6``, where the top alone shows
+8.4 ps: an east partition input whose hold buffers the recovery took out.
Other margins that moved: the top's hold at FF at sign-off went from +9.9 to
+8.4 ps, since hold buffers now come out where 12 ps remain at global
route. The clock slew at TT went from 47.8 to 48.8 ps, since the leaves are
sized down to slow the fast ones. The spread of the eight partitions'
registers went from 12.4 to 34.4 ps at SS, from the coupling on the trunk's
east half (review, second row).


Review
------

The changed clocking section of the specification was reviewed by a reviewer
who had no part in it, on the development build (``doc/design_review.rst``,
Review of the changed clocking plan). Its findings that stay open are listed
in the README.
