First pass of the top to sign-off
=================================

We took ``solstice_voq`` from its synthesis through scan insertion,
placement, the clock trunk and trees, timing repair, global and detailed
routing, fill, the final report and the GDS merge with the partition's
routed GDS, and ran the whole sign-off. The partitions are their hand-off
abstract and slow and fast views of 09:00, which did not change during the
pass. Setup is repaired at SS, and hold at SS and FF in one session.

The top was built twice. The first build took the committed synthesis of
08:52. The top RTL then changed (ready outputs fall a cycle before their
logic is reset), so the second build took a new synthesis of that RTL
(23,353 cells, 7,469 flops, 256 clock gates). The figures below are the
second build's unless a section says otherwise.

The stages were run with the flow's ``do-`` targets, as the rules of
``top.mk`` call them, because the top-level make wanted to synthesize both
levels and rebuild the partition on dates alone.

Stages
------

Slack is in functional mode (``scan_en`` low) from the flow's own reports,
setup at SS and hold the worse of SS and FF. TNS is in ns. Before the tree
the clock is ideal.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS
     - Worst hold (ps)
     - Hold TNS
     - Overflow
     - Router violations
   * - placed, plain
     - -782
     - -360.1
     - +3.0
     - 0
     -
     -
   * - placed, repaired (read by the tree step)
     - -22.8
     - -0.27
     - +4.2
     - 0
     -
     -
   * - clock tree, repaired
     - -83.3
     - -1.27
     - -13.9
     - -0.34
     -
     -
   * - global route, repaired
     - 0.0
     - 0
     - -3.2
     - -0.04
     - 3 edges, free tracks left
     -
   * - final, extracted
     - +1.3
     - 0
     - +6.0
     - 0
     -
     - 0
   * - sign-off
     - not finished
     -
     - not finished
     -
     -
     - 0

The failing ends after the tree are the ``cong_in_ready`` outputs, whose new
reset gate sits behind the register (-83 ps). Repair at global route closed
them. The routed top has 36,436 placed cells and 5,764 um² of cells without
fill and taps, 14% of them SLVT, and 434 mm of signal wire, none above M7.

Placement repair now feeds the tree
-----------------------------------

The tree step used to read the plain placement. The place rule now runs the
placement repair and copies ``3_6_place_repair_timing.odb`` to
``3_place.odb``, which the tree step loads.

Scan
----

``scan_swap.tcl`` replaces the 7,467 ``DFFHQNx<n>`` flops with ``SDFHx<n>`` of
the same flavour in the floorplan step, before the regions are filled. The two
flops of the reset synchronizer keep their asynchronous reset and stay out of
the chains. After global placement ``scan_stitch.tcl`` builds the 16 chains of
the specification: chain 4j+c takes about 467 of the top's flops (459 to 479),
then chain c of ``u_port<2j>``, a ``DLLx1_ASAP7_75t_R`` in the spine, and
chain c of ``u_port<2j+1>``, to ``scan_out[4j+c]``. It removes the 16 buffers
and the tie cell that held ``scan_out`` low, and writes ``scan_chains.txt``
with the partitions' flops under their instance path. On both builds::

    PASS: every chain of solstice_voq flushed (16 chains, 30019 flops, 0011 and 1100 shifted at 100 MHz)

(``checks/scan_shift/scan_shift.py`` on ``3_5_place_dp.v`` with the
partition's ``6_final.v``.)

Clock
-----

``clock_tree.tcl`` places the trunk by hand: a ``BUFx16f`` root under the
``clk`` pin, a binary tree along the middle of the spine to the eight
partition pins with a repeater every 100 um or less, and ``BUFx16f`` pair
nodes midway between each pair of partitions. The 16 lockup latches hang on
the node of their pair. Each region has a branch for its registers and, in W,
a second one for the 256 clock gates of the candidate table, each fed from
the root along the spine. The tree builder grows the trees below the
branches and the gates (``-clk_nets``). After the tree, ``clock_balance.tcl``
takes the partitions' register arrival as the pin arrival plus the mean of
the model's ``min_clock_tree_path`` and ``max_clock_tree_path``, and puts
``BUFx2`` delay cells in front of the branches, and in front of both halves
of the trunk when a branch is later than the partitions on its own.

.. list-table:: Mean clock arrival at the registers after repair, first build (ps)
   :header-rows: 1

   * - Registers
     - Count
     - SS
     - FF
   * - partitions (pin and model)
     - 8 pins
     - 515.5
     - 296.8
   * - C
     - 2,578
     - 543.1
     - 284.8
   * - E
     - 241
     - 535.8
     - 297.0
   * - W
     - 554
     - 510.1
     - 292.1
   * - W, behind clock gates
     - 4,096
     - 535.4 (521.6 to 556.9)
     - 300.9

The W gates' branch is the latest on its own, so the trunk took three delay
cells (+71 ps at SS). The C branch is mostly delay cells, which slow down
more from FF to SS than the trunk's wires and the partitions' trees do, so C
sits 28 ps late at SS and 12 ps early at FF. The cell count of each branch
leaves the smaller worst relative error over both corners.

Causes and fixes
----------------

- Setup from ``scan_en``. The flow's constraints time ``scan_en`` at 1 GHz
  with a token input delay. After the swap its 7,700 loads across the strip
  missed by 110 ps, and the placement repair ended at -132 ps on functional
  paths with a TNS of -46 ns. Held low in func mode, it switches only at the
  10 ns shift period, so ``scan_enable.tcl`` leaves setup from ``scan_en`` out
  of the flow's repairs. The repaired placement of the first build then met
  with 34.5 ps to spare. Hold from ``scan_en`` is still repaired.
- Fenced regions. The tree builder may not place cells in a fenced region, so
  every leaf stood in the spine and drove 300 ps edges down into C::

      [INFO CTS-0901]  Latency 374.5 - 442.9 ps, skew 68.3 ps, largest slew at a register 306.0 ps, wire 7888 um

  The regions are removed once the branches are assigned, and C then came
  out at 175 to 177 ps with 35 ps edges.
- Hand-placed cells. The tree builder moved the trunk's cells along the
  spine, the root from x = 402 to 746 um. They are now legalized where they
  stand and made firm.
- Congestion in W. With the stock non-default rule on 820 clock nets, global
  routing overflowed by 25,000 tracks, all in W between y = 60 and 100 um::

      [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 142% near (34.2, 91.2) um.

  The gated trees of the candidate table cross W from end to end, because
  each gate's 16 flops are placed by bit, not by group (55 mm of vertical
  clock wire in W). The trees are now built with ``-apply_ndr none``, and
  global routing ends with a few gcell edges over their adjusted capacity
  and free tracks on each.
- Hold on shift paths. With chains stitched by location alone, the gated
  trees' spread (up to 40 ps) left 2,250 shift paths short of hold, and repair
  added 4,300 hold buffers in W. The chains now keep each gate's flops
  together, and the tree step of the first build added 2,210 (from 1,162
  failing ends).
- Hold after extraction. With a hold margin of 10 ps, ``cong_in_valid[12]``
  into ``u_link_intake.second[12]`` missed hold at sign-off by 8 ps at FF. The
  margin is now 20 ps.
- Reference register. Sign-off picks the register nearest the mean arrival
  on the routed tree, and the flow had kept the one picked before the tree's
  repair. On the second build ``ahb_hwdata[1]`` into ``u_ahb_slave`` then
  missed hold at sign-off by 10 ps at FF (43 ends) while the flow saw it met.
  The constraints are now read again before global routing and in the final
  report, and the second build was routed again.
- Names. The hand-placed cells and their nets had the same names, and
  sign-off's netlist reader stopped (``Cannot add cell `\clk_centre'``). The
  nets now end in ``_net``.

.. list-table:: Sign-off slack after each fix (ns, ``--only slack`` runs unless noted)
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, worst
     - Hold ends missing
   * - first build, hold margin 10 ps (whole run)
     - met
     - -0.0082 (FF), ``cong_in_valid[12]``
     - 24
   * - first build, hold margin 20 ps
     - +0.0224
     - -0.0030 (FF), ``xbar_credit[35]``
     - 6
   * - second build, margin 20 ps, reference kept from the tree step
     - +0.0166
     - -0.0104 (FF), ``ahb_hwdata[1]``
     - 43
   * - second build, constraints read again (whole run)
     - not finished
     - not finished
     -

Sign-off
--------

The whole run of the first build (hold margin 10 ps) met setup and missed
hold at FF by 8.2 ps on 24 ends (``cong_in_valid[12]`` first). The whole run
of the second build was stopped unfinished when the layout with the reset and
sweep fixes replaced it; its sign-off is in ``solstice_voq_second_pass.rst``.

Power sources
-------------

The configuration gives no ``power.sources``, so sign-off fed each rail over
all its M9 straps. For bumps of each rail on a 50 um grid, in three rows at
y = 13.72, 63.72 and 113.72 um, VDD from x = 25 um and VSS from x = 50 um,
each taken to the nearest strap of its rail, the sources are 48 VDD and
45 VSS points on M9. They were not run.

::

    [power]
    sources.VDD = [
      ["M9", 29.280, 13.720], ["M9", 29.280, 63.720], ["M9", 29.280, 113.720],
      ["M9", 72.480, 13.720], ["M9", 72.480, 63.720], ["M9", 72.480, 113.720],
      ["M9", 126.480, 13.720], ["M9", 126.480, 63.720], ["M9", 126.480, 113.720],
      ["M9", 169.680, 13.720], ["M9", 169.680, 63.720], ["M9", 169.680, 113.720],
      ["M9", 223.680, 13.720], ["M9", 223.680, 63.720], ["M9", 223.680, 113.720],
      ["M9", 277.680, 13.720], ["M9", 277.680, 63.720], ["M9", 277.680, 113.720],
      ["M9", 320.880, 13.720], ["M9", 320.880, 63.720], ["M9", 320.880, 113.720],
      ["M9", 374.880, 13.720], ["M9", 374.880, 63.720], ["M9", 374.880, 113.720],
      ["M9", 428.880, 13.720], ["M9", 428.880, 63.720], ["M9", 428.880, 113.720],
      ["M9", 472.080, 13.720], ["M9", 472.080, 63.720], ["M9", 472.080, 113.720],
      ["M9", 526.080, 13.720], ["M9", 526.080, 63.720], ["M9", 526.080, 113.720],
      ["M9", 580.080, 13.720], ["M9", 580.080, 63.720], ["M9", 580.080, 113.720],
      ["M9", 623.280, 13.720], ["M9", 623.280, 63.720], ["M9", 623.280, 113.720],
      ["M9", 677.280, 13.720], ["M9", 677.280, 63.720], ["M9", 677.280, 113.720],
      ["M9", 720.480, 13.720], ["M9", 720.480, 63.720], ["M9", 720.480, 113.720],
      ["M9", 774.480, 13.720], ["M9", 774.480, 63.720], ["M9", 774.480, 113.720]
    ]
    sources.VSS = [
      ["M9", 48.280, 13.720], ["M9", 48.280, 63.720], ["M9", 48.280, 113.720],
      ["M9", 102.280, 13.720], ["M9", 102.280, 63.720], ["M9", 102.280, 113.720],
      ["M9", 145.480, 13.720], ["M9", 145.480, 63.720], ["M9", 145.480, 113.720],
      ["M9", 199.480, 13.720], ["M9", 199.480, 63.720], ["M9", 199.480, 113.720],
      ["M9", 253.480, 13.720], ["M9", 253.480, 63.720], ["M9", 253.480, 113.720],
      ["M9", 296.680, 13.720], ["M9", 296.680, 63.720], ["M9", 296.680, 113.720],
      ["M9", 350.680, 13.720], ["M9", 350.680, 63.720], ["M9", 350.680, 113.720],
      ["M9", 404.680, 13.720], ["M9", 404.680, 63.720], ["M9", 404.680, 113.720],
      ["M9", 447.880, 13.720], ["M9", 447.880, 63.720], ["M9", 447.880, 113.720],
      ["M9", 501.880, 13.720], ["M9", 501.880, 63.720], ["M9", 501.880, 113.720],
      ["M9", 545.080, 13.720], ["M9", 545.080, 63.720], ["M9", 545.080, 113.720],
      ["M9", 599.080, 13.720], ["M9", 599.080, 63.720], ["M9", 599.080, 113.720],
      ["M9", 653.080, 13.720], ["M9", 653.080, 63.720], ["M9", 653.080, 113.720],
      ["M9", 696.280, 13.720], ["M9", 696.280, 63.720], ["M9", 696.280, 113.720],
      ["M9", 750.280, 13.720], ["M9", 750.280, 63.720], ["M9", 750.280, 113.720]
    ]

Open
----

- The whole sign-off of the second build did not finish.
- The bump plan above is not yet given to sign-off as ``power.sources``.
- Hold at FF on top inputs into partition flops, seen only by flat timing
  (``solstice_voq_second_pass.rst``).
