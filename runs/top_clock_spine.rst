Release 1.2 candidate: the clock runs in the spine
==================================================

Release 1.1 left one finding of high severity open: the east half of the
top's clock trunk reached its partitions 31 ps after the west half at SS, from
the coupling of the wires beside it in the spine, and no check timed
crosstalk on it. This record follows the job that took that on at its cause,
with the RTL frozen at ``992679b``, the testbench locked, and the targets,
budgets, uncertainty, OCV and partition unchanged.

Before
------

From a rebuild of release 1.1's sources (``c8ca544``, ``make signoff
SIGNOFF_JOBS=12`` on an empty build folder), which repeated the release 1.1
run to the last digit (top setup +46.849 ps at SS, hold +8.395 ps at FF,
243.077 mW, 36,548 placed cells, 2,152 hold buffers, 21 own checks passed).
Coupling is read from sign-off's SS parasitics and routed DEF by
``make report-clock-coupling`` (``checks/clock_coupling.py``). A signal net
is any net without ``USE CLOCK``, and "beside" means parallel on one layer
within three track pitches, or overlapping in plan on another layer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 12 34

   * - Clock run
     - Nets
     - Total (fF)
     - To signal nets (fF)
     - Share
     - Largest aggressors (fF, beside)
   * - root (``clk``, ``clk_root_net``)
     - 2
     - 33.7
     - 20.0
     - 59.3%
     - spine repair buffers, each under 4.5 fF
   * - pair nodes
     - 4
     - 75.1
     - 40.1
     - 53.4%
     -
   * - trunk, west half
     - 5
     - 39.6
     - 18.2
     - 46.0%
     - ``net4621`` 4.69 (M6/M6 124.9 um), ``net3343`` 2.62 (21.8 um),
       ``net3641`` 2.04 (37.8 um), ``net7864`` 2.00 (76.1 um), ``net9621``
       1.89 (42.9 um)
   * - trunk, east half
     - 5
     - 56.2
     - 36.2
     - 64.5%
     - ``net9520`` 4.10 (M6/M6 50.8 um), ``net12741`` 3.40 (M6/M6 36.5 um,
       M6/M4 7.4 um), ``net14020`` 2.69 (23.0 um), ``net7553`` 2.44
       (30.9 um), and C's branch (clock) 3.04 over 94.1 um
   * - W registers
     - 9
     - 48.0
     - 17.7
     - 36.9%
     - ``net9621`` 2.88 (M6/M6 63.3 um), ``net9633`` 2.34 (M4/M4 33.0 um)
   * - W gates
     - 4
     - 71.2
     - 32.5
     - 45.6%
     - ``net6887`` 2.85 (M6/M6 63.2 um), ``net9630`` 2.73 (59.9 um)
   * - C
     - 7
     - 64.9
     - 35.1
     - 54.1%
     - ``net11291`` 4.52 (M6/M6 38.7 um), ``net7553`` 3.19 (34.7 um)
   * - E
     - 11
     - 61.2
     - 40.6
     - 66.3%
     -

The trees that the tree builder grows below the branches and the gated
leaves are listed apart: W's register tree 30.8%, the gate clusters 38.1%,
C's tree 15.9%, E's tree 25.9% and the 512 gated leaves 31.1% (1,544 fF).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (clock report late arrivals; sign-off; flat timing)
     - SS
     - FF
   * - west half at its partitions' clock pins (mean)
     - 320.7 ps
     - 178.9 ps
   * - east half at its partitions' clock pins (mean)
     - 351.2 ps
     - 197.5 ps
   * - the eight partitions' registers, spread
     - 34.4 ps
     - 20.7 ps
   * - port skew at sign-off
     - 35.1 ps
     -
   * - top hold, flat hold
     - +21.9, +21.9 ps
     - +8.4, +5.3 ps
   * - hold buffers: partition outputs, top inputs to partition inputs, link
       intake, all
     - 632, 256, 786, 2,152
     -

Why wider spacing did not help
------------------------------

Builds 18 to 20 of release 1.1 gave the trunk twice the width and two or
four times the spacing, and the east half's coupling did not fall. Their
configuration is no longer in the sources, so build 1 below repeated the
idea with the rule on M6 alone. On every run the coupling came from M6
neighbours one to three tracks away running alongside for 20 to 125 um (the
east half had 234 um of neighbour wire on the adjacent track against 32 um
on the west), and almost none from wires crossing above or below (0.3 fF on
the east half). With the rule on M6, the router moved 98 um of
``clk_trunk1_net`` and 95 um of two of C's repeated wires onto M4, where no
rule held and the wires were as crowded, so the rule reached the routed wire
only where the run stayed on M6.

Builds
------

Every build ran the top from the tree step on, on release 1.1's placement;
figures marked "flow" are the flow's own extraction, the others sign-off's.

1. **Spacing of seven times on M6.** The trunk's west half fell to 14.9% of
   signal coupling, the east half to 56.9% and C to 61.7% (flow), because
   those runs moved to M4.
2. **Spacing on M4 to M7.** Every run fell to between 4.5% and 25% (flow).
   The east partitions' pins still spread over 20.7 ps at SS: the branch of
   ``clk_trunk1_net`` towards ``clk_trunk10`` ran 89 um on M4, where it
   arrived 13 ps later with a 77 ps edge.
3. **Runs held to M6 and M7** by the layout tool's own net setting
   (``tools/clock_spine.tcl``). The halves came within 7.9 ps at SS and 4.8 ps
   at FF, the partitions' pins within 9.1 ps. Sign-off: port skew 20.6 ps,
   insertion 452 ps at SS, setup +27.2 ps, hold +7.7 ps at FF, 1,473 hold
   buffers.
4. **The rule on the region ends and the gate clusters too.** Setup fell to
   +12.1 ps and hold at FF to +6.4 ps (sign-off slack), from W's crowding, so
   it was dropped.
5. **Build 3 with a hold margin of 13 ps.** Setup +34.3 ps at SS, hold
   +8.8 ps at FF (sign-off slack), 1,635 hold buffers. A candidate run of
   this configuration (``b1e13ff``) was stopped during the top's sign-off in
   favour of build 7.

   The trim had moved one delay cell off C and E and added one to W, since C
   and E became faster once their coupling went, and the count weighed the
   mean of the top's registers with a fifth of the worst branch. Extracted,
   C, E and W stood at 420, 424 and 454 ps at SS, 34 ps apart where release
   1.1 had 11 ps, and W's registers only 6.4 ps after the gated ones, against
   25 ps. The ``cong_in_valid`` inputs into the link intake, which sit
   between a hold check and a 550 ps budget counted from a gated reference
   register, lost setup and took 130 more hold buffers.
6. **The worst branch weighed as much as the mean.** The trim kept C, E and
   W at 2, 6 and 3 cells and the trunk at 2 and 2. The branches came within
   16 ps at SS, hold buffers fell to 1,196, hold at FF rose to +9.6 ps, but
   setup fell to +25.8 ps (sign-off slack), and the halves stood 10.2 ps
   apart at SS.
7. **The root set midway between the halves' nodes.** The root already
   stood there, under the port, so it moved by two sites (0.1 um). That
   changed the routes, and the figures moved by as much as builds 5 and 6
   differ: the halves came within 8.5 ps at SS and 6.1 ps at FF in the flow's
   extraction, setup rose to +35.9 ps at SS, hold to +31.9 ps at SS and
   +10.3 ps at FF (sign-off slack), with 1,233 hold buffers. The east half
   stays later from its first repeated wire on, which the router took
   through 14 pieces of M7 over 106.5 um (3 pieces over 97.1 um on the west),
   so its next buffer sees a 53.8 ps edge against 40.5 ps. This is the
   configuration of the release 1.2 candidate run (``f37be3f``).

Release 1.2 candidate run
-------------------------

``make signoff SIGNOFF_JOBS=12`` from an empty build folder on a clean clone
of ``f37be3f``, with the locked limits compared. Its routed top is build 7
exactly (the same DEF, byte for byte). ``voq_port`` gave ``SIGNOFF PASS``
(28 passed), with the same layout and figures as release 1.1, and
``solstice_voq`` ``SIGNOFF PASS`` (29 passed, drc with 0 violations).
All own checks passed but the crosstalk bound, which is listed open in
``signoff/pending`` (``23 passed, 0 failed`` with it open). The run took
1 h 42 min here, 21 min of it in the bound. Excerpts from the top's sign-off::

    PASS  slack        42 of 42 items passed, 275 s
    PASS  clocks       10 of 10 items passed, 2332 s
    PASS  drc          3 of 3 items passed, 2419 s
    SIGNOFF PASS solstice_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``doc/images/solstice_voq_routed.png`` is drawn from this run's routed top
(``make image-solstice_voq-routed``).

After
-----

Sign-off figures are each level's sign-off in the candidate run. Clock
arrivals are late ones from ``flow/clock_groups.tcl``, on sign-off's
parasitics and, in brackets, on the flow's own extraction, which the clock
report and the trim read. The two differ by branch: sign-off's extraction
makes C 28.7 ps later at SS and the east partitions' pins 21.8 ps later, but
the west ones only 11.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2 candidate
   * - trunk halves at their partitions' pins, apart, SS / FF
     - 35.8 / 23.4 ps (30.5 / 18.6)
     - 18.5 / 11.1 ps (8.5 / 6.1)
   * - the eight partitions' registers, spread, SS / FF
     - 39.9 / 25.7 ps (34.4 / 20.7)
     - 21.6 / 13.5 ps (10.4 / 7.7)
   * - port skew, SS (sign-off; limit 50)
     - 35.1 ps
     - 17.3 ps
   * - clock slew at TT (sign-off; limit 60)
     - 48.8 ps
     - 50.7 ps
   * - insertion at the top's port registers, SS / TT / FF (sign-off)
     - 494.5 / 365.3 / 290.3 ps
     - 468.1 / 345.5 / 274.6 ps
   * - distance between the levels' clocks for the ``port_*`` inputs,
       west / east, SS
     - 73.8 / 38.9 ps
     - 77.5 / 60.0 ps
   * - hold buffers in the routed top (tree step / global route)
     - 2,152 (30 / 2,122)
     - 1,233 (131 / 1,102)
   * - of them on partition outputs, top inputs into partitions, link
       inputs and intake, AHB-Lite inputs, between top registers, other
     - 640, 256, 798, 143, 190, 125
     - 382, 0, 448, 119, 216, 68
   * - top setup at SS; hold at SS / FF
     - +46.8; +21.9 / +8.4 ps
     - +35.9; +31.9 / +10.3 ps
   * - flat setup at SS; hold at SS / FF (``make check-flat-timing``)
     - +45.6; +21.9 / +5.3 ps
     - +35.9; +31.9 / +10.3 ps
   * - flat, worst hold between the levels at FF
     - +5.3 ps (``xbar_gnt_valid[6]`` into ``u_port6``)
     - +12.8 ps (``xbar_gnt_queue[27]`` into ``u_port4``)
   * - top placed cells, cell area
     - 36,548, 5,584.2 um²
     - 35,571, 5,491.7 um²
   * - top clock power, own power; whole block (sign-off, TT, workload)
     - 2.88, 8.36; 243.1 mW
     - 2.84, 8.25; 243.0 mW
   * - clock runs over 10% coupling to signal nets (sign-off parasitics)
     - 8 of 8 (46 to 66%)
     - 5 of 8 (9.4 to 17.7%)

Job targets
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Target
     - Candidate
     - Result
   * - every clock run at most 10% coupling to signal nets (sign-off SPEF)
     - 5 of 8 runs over, 9.4 to 17.7%
     - Missed. The trunk's east half (9.7%), C (9.4%) and the pair nodes
       (5.6%) meet it, the root (16.8%), the west half (16.1%), W's registers
       (15.3%), W's gates (17.7%) and E (11.7%) do not. Attempts: spacing on
       M6 (build 1), on M4 to M7 (build 2), layers held (build 3), the rule in
       the regions (build 4, dropped for setup). What is left comes from the
       unruled region ends (``clk_west_gates_net`` 46%), from the via stacks
       at the repeaters and from wires four tracks away, and the trees below
       the branches (16 to 40%) and the gated leaves (31%) carry no rule.
   * - trunk halves within 10 ps at SS and FF after extraction
     - 18.5 / 11.1 ps (sign-off's), 8.5 / 6.1 ps (flow's)
     - Missed on sign-off's extraction, met on the flow's. Attempts: the
       spine rule, layers held, the root midway (it already stood there).
       The east half's first repeated wire jogs 14 times between M6 and M7,
       and sign-off's extraction gives its nets 26.0 fF to ground against
       15.4 fF on the west. A delay cell (23 ps) is too coarse to trim it.
   * - the partitions' registers within 15 ps at SS; port skew at most 25 ps
     - 21.6 ps (10.4 flow's); 17.3 ps
     - Spread missed on sign-off's extraction (met on the flow's), for the
       cause above. Port skew met.
   * - top and flat hold at FF at least +9.9 ps
     - +10.3 / +10.3 ps
     - Met, after three builds: margin 10 (+7.7), margin 13 (+8.8), and
       the trim on the worst branch (+10.3).
   * - with the crosstalk bound, setup and hold at least 0 at SS and FF
     - setup -24.4 ps at SS; hold -25.1 ps at SS, -17.6 ps at FF
     - Missed, on input ports alone (below). Release 1.1's layout gives
       -104.4, -145.1 and -98.4 ps.
   * - top hold buffers at most 2,000
     - 1,233
     - Met.
   * - top setup at SS, cells, area, own and clock power no worse than
       release 1.1
     - +35.9 ps; 35,571; 5,491.7 um²; 8.25 and 2.84 mW
     - Setup missed (+46.8 in release 1.1), the rest met. The
       ``cong_in_valid`` inputs into the link intake bind: their budget
       counts from a gated reference register, and with C and E no longer
       slowed by coupling, the trim spreads the branches or the levels
       (builds 5 to 7 traded 10 ps between them).

Margins that moved: top setup at SS from +46.8 to +35.9 ps (above), clock
slew at TT from 48.8 to 50.7 ps, since the spine's edges are sharper and the
leaves the same, and the distance between the levels' clocks for the
``port_*`` inputs from 73.8 to 77.5 ps in the west and from 38.9 to 60.0 ps
in the east, so their budget of 530 ps keeps 12 ps where it kept 16. Hold at
SS rose from +21.9 to +31.9 ps.

Crosstalk bound
---------------

``make check-crosstalk-bound`` rewrote each level's SS and FF parasitics
(713 clock nets of the top and 136 of the partition, with 1,919 and 107 fF of
coupling to signal nets in release 1.1) and timed the flat design with them
(specification, Crosstalk bound). It ran on release 1.1's rebuilt layout and
in the candidate run:

.. list-table::
   :header-rows: 1

   * - Corner, mode, check
     - Release 1.1, without / with the bound
     - Candidate, without / with the bound
   * - SS func setup
     - +45.6 / -104.4 ps
     - +35.9 / -24.4 ps
   * - SS func and shift hold
     - +21.9 / -145.1 ps
     - +31.9 / -25.1 ps
   * - FF func setup
     - +208.3 / +128.5 ps
     - +209.6 / +178.9 ps
   * - FF func and shift hold
     - +5.3 / -98.4 ps
     - +10.3 / -17.6 ps

Flat timing checks setup at SS alone, so setup at FF without the bound is
the top's sign-off figure. Lines from the candidate run's report::

    SS     func   setup     -0.0244    +0.0121
    SS     func   hold      -0.0251    -0.0251
    FF     func   hold      -0.0176    -0.0176
    FAIL  setup at SS in func mode: -0.0244 ns  cong_in_valid[0] -> u_link_intake.second[0][7]$_DFFE_PP_  (clk)
    FAIL  hold at SS in func mode: -0.0251 ns  port_valid[6] -> u_port6/u_intake.space[3]$_SDFF_PP0_  (clk)
    FAIL  hold at FF in func mode: -0.0176 ns  xbar_gnt_queue[39] -> u_port6/u_dequeue.grant_queue[3]$_DFF_P_  (clk)

Every failing path starts at an input port. Its budget counts from the
reference register (``g_group[72].row[1]``, behind a clock gate), which the
bound times early while the capture register is timed late, and the clock
paths of the two part at the root. The spine rule took most of the coupling
off the unshared part (the trunk and the branches), which brought the worst
figure from -145 to -25 ps, but the gated leaves and the trees below the
branches carry no rule and 16 to 40% coupling. Paths between registers of the
two levels pass with the bound (setup +12.1 ps at SS between the partition
resets and ``u_port5``). The bound takes every neighbour as switching at the
edge. The review traced an AHB-Lite write to ``BL_THRESH``: its wires switch
about 500 ps into the cycle, far from either edge of the clock run beside
them, so a bound with switching windows would drop that part.

What was not tried: shields (supply wires beside the clock runs), a
reference register on a branch without a gated leaf, the rule on the trees
below the branches, and a clock path shared between the levels near each
region.
