Release 1.2: the crosstalk allowance
====================================

The release 1.2 candidate (``f37be3f``, ``runs/top_clock_spine.rst``) passed
sign-off at both levels but missed the crosstalk bound (specification,
Crosstalk bound) by 25.1 ps of hold at SS, 17.6 ps at FF and 24.4 ps of setup
at SS. This record follows the bound's misses to their paths, adds an
allowance for them to the layout flow (specification, Crosstalk allowance),
and gives the two candidate runs of ``make signoff`` on it.

Where the bound misses
----------------------

The candidate run's bound parasitics were timed again in sessions of their
own that list every endpoint below a slack (``report_checks
-endpoint_path_count 1``), with and without the bound, and the two lists were
compared endpoint by endpoint (the check itself lists ten paths a group).
All but four misses start at an input port:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Check with the bound
     - Failing ends
     - Input bits
     - Start and end (failing ends)
   * - hold at SS
     - 145
     - 134
     - ``port_*`` into the partitions (91, worst -25.1 ps), ``xbar_*`` into
       the partitions (54, -16.6 ps)
   * - setup at SS
     - 97
     - 18
     - ``cong_in_*`` into the link intake (worst -24.4 ps)
   * - hold at FF
     - 414
     - 397
     - ``port_*`` (266, -16.5 ps) and ``xbar_*`` (129, -17.6 ps) into the
       partitions, ``cong_in_*`` into the link intake (15, -3.4 ps), and four
       paths between registers (-6.1 to -0.3 ps)

What the bound cost these endpoints (slack without it less slack with it) was
narrow: 55.2 to 61.4 ps of hold at SS (median 58.6), 57.8 to 62.5 ps of setup
at SS (58.2), and 24.7 to 32.5 ps of hold at FF (29.8). SS's cost was 1.86 to
2.01 times FF's on every input, as the clock paths' delays are. An input is
timed from the reference register's clock, early with its coupling dropped,
to its capture register's, late with its coupling doubled. The two clock
paths part at the root and run 400 to 530 ps each at SS, and this timer
gives a path from a port no credit for the root that they share. Outputs and
paths between registers passed, since their clocks share more of the tree or
their slack was larger.

The spine rule had already taken most of the coupling off the trunk and the
branches (9.2 to 12.2% of their capacitance). What remains on the paths is
the rule's own floor on the trunk (17.5 ps of the capture path's 26.3 ps at
SS), the partition's tree (8.7 ps, 6.7% coupling) and the unruled gated
leaves and clusters on the reference's path (24 to 34%, about 32 ps). Build
4 of the spine record put the rule on the region ends and clusters and lost
setup to W's crowding. By an estimate from the nets' shares (not a build),
every clock net of both levels at the trunk's 10% would still leave the
inputs a cost of about 40 ps at SS against their 33.8 ps of hold slack. So
the inputs were given slack for the bound rather than the clock less
coupling.

Builds
------

Each build ran from synthesis on release 1.2's candidate sources; the top's
netlist stayed the same. "Bound" figures are ``make check-crosstalk-bound``
on each build's own sign-off parasitics (``signoff run ... --only slack``).

8. **Top inputs with an allowance of 30 ps of hold and 60 ps of setup** (the
   bound's cost at FF and at SS). Hold repair took 4,600 buffers and kept
   4,094 after recovery: 998 for the 188 ``cong_in_msg`` inputs, 842 for the
   384 ``port_desc`` inputs, at two to five BUFx2 each. Sign-off setup rose
   to +49.7 ps, but hold failed by 5.9 ps on ``cong_up_ready`` into
   ``u_upstream_forward.second_valid``, where the repair put its buffers at
   the port, shared with the far registers, and left -36 ps in its own
   view. This build's results were not kept beyond these figures. The bound's
   setup passed (+3.0 ps) and its hold between the levels came to +14.4 ps
   at SS and -1.2 ps at FF (``port_valid`` into ``u_intake.space[3]``, whose
   far register ``space[9]`` held the setup at +3.0 ps), with -55.9 / -35.9 ps
   on ``cong_up_ready``.
9. **The partition pads its near paths and the top may use the hold
   buffers.** The partition's flow gives ``port_*`` and ``xbar_*`` a hold
   allowance of 30 ps (998 hold buffers in the routed partition against
   828), and HB1xp67 to HB4xp67 are freed for the top's hold repair. The
   top kept 2,098 hold buffers (137.2 um² against 350.5 um² in build 8).
   Sign-off: top setup +24.2 ps (``scan_in[5]`` into the head of chain 5,
   timed in ``func`` mode with the test pins' token budget), hold +11.7 ps
   at FF; partition setup +31.2 ps, hold +12.9 ps. Bound: hold between the
   levels +40.7 ps at SS and +9.7 ps at FF; misses left on
   ``cong_up_ready`` into the upstream forwarder (-6.7 ps at SS, -10.8 ps at
   FF), on ``cong_in_valid`` into the link intake (-1.9 to -3.9 ps at FF, -3.3
   and -0.2 ps at SS), on ``xbar_credit[2]`` into ``u_port0``'s credit
   return (setup -9.2 ps, from the partition's new hold buffers on it) and
   on ``scan_in[5]`` (setup -23.4 ps). A candidate run was made of this
   configuration (below).
10. **Build 9 with the test pins left out of the allowance.** The placement
    changed with the repair, and global route overflowed by 1,095 tracks
    under ``u_port0`` in the south band (about 77.5, 1.1 um). Stopped there.
11. **The partition's inputs take the setup allowance too, the hold buffers
    are freed only at global route, and the test pins leave the allowance**
    (``9808632``). A review of build 9 (``doc/design_review.rst``, Review of
    the crosstalk allowance) had found that the partition's padding cost
    ``xbar_credit[2]`` 68.7 ps of setup, and that the freed hold buffers had
    become 1,762 port, slew and setup buffers. The candidate run of build 9
    had meanwhile failed sign-off's ``electrical`` check: two
    ``cong_in_valid`` inputs had lost their port buffers, which were HB1xp67
    and so escaped the hold on port buffers (``BUF*``). The partition kept 841
    hold buffers, the top 2,427 (194.7 um²), and the repair at global route
    placed only 10 of the freed cells. Global route converged and the flow
    ran to the end. Sign-off's slack and electrical checks alone: top setup +51.5 ps, hold +10.9 ps; partition setup
    +59.0 ps, hold +10.7 ps. Bound: setup +17.4 ps at SS (passes), hold
    between the levels +39.5 ps at SS and +4.0 ps at FF (passes), and hold
    misses on ``cong_in_valid`` into the link intake (-23.5 ps at SS on
    ``head[12][4]``, -12.4 ps at FF) and on one path between the candidate
    table's registers at FF (``pending_egress[10]`` into ``g_group[201]``,
    -10.1 ps). The flow's own final report left those link intake ends
    21 ps short of its target at SS. This is the configuration of the run
    below.

Bound lines of build 11::

    SS     func   setup     +0.0174    +0.0174
    SS     func   hold      -0.0235    +0.0395
    FF     func   hold      -0.0124    +0.0040
    FAIL  hold at SS in func mode: -0.0235 ns  cong_in_valid[12] -> u_link_intake.head[12][4]$_DFFE_PP_  (clk)
    FAIL  hold at FF in func mode: -0.0124 ns  cong_in_valid[12] -> u_link_intake.head[12][4]$_DFFE_PP_  (clk)

Candidate run of build 9
------------------------

``make signoff SIGNOFF_JOBS=12`` from an empty build folder on a clean clone
of ``24a2419``. Its routed top was build 9's, byte for byte. ``voq_port``
gave ``SIGNOFF PASS`` (28 passed). ``solstice_voq`` failed ``electrical``
(``port_buffers: 2 ports meet logic with no buffer or pad between:
cong_in_valid[10], cong_in_valid[7]``), with every check before it passed,
and the run was stopped during ``drc`` and ``clocks``.

Second release 1.2 candidate
----------------------------

``make signoff SIGNOFF_JOBS=12`` from an empty build folder on a clean clone
of ``47017f4``, with the locked limits compared (1 h 40 min here). Both
routed layouts are build 11's, byte for byte. ``voq_port`` gave ``SIGNOFF
PASS`` (28 passed) and ``solstice_voq`` ``SIGNOFF PASS`` (29 passed, drc with
0 violations). The own checks ended ``23 passed, 0 failed``, with
``crosstalk_bound`` open in ``signoff/pending``. Lines from the reports::

    PASS  slack        42 of 42 items passed, 193 s
    PASS  clocks       10 of 10 items passed, 2671 s
    PASS  drc          3 of 3 items passed, 2766 s
    SIGNOFF PASS solstice_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SS     func   hold      +0.0164    +0.0776     (check-flat-timing)
    FF     func   hold      +0.0109    +0.0307     (check-flat-timing)
    FAIL  hold at SS in func mode: -0.0235 ns  cong_in_valid[12] -> u_link_intake.head[12][4]$_DFFE_PP_  (clk)

``doc/images/solstice_voq_routed.png`` and ``doc/images/voq_port_routed.png``
are drawn from these layouts.

Hold ECO
--------

The second candidate's bound misses were all the top's own ends, which the
flow's repair at global route leaves short because it times on the layout
tool's estimates without the bound. They are now padded after routing by a
scripted ECO that times the routed top as the bound does (specification,
Hold ECO; ``make eco-solstice_voq``). Both builds start from build 11's
routed top, which the unchanged stages rebuild byte for byte.

Before the ECO could be written, its timing had to agree with the flat
bound's. On build 11 the layout tool's own extraction put
``cong_in_valid[12]`` into ``head[12][4]`` at -23.4 ps at SS, close to the
bound's -23.5 ps, but the path from ``pending_egress[10]`` into
``g_group[201].row[1]`` at +3.5 ps at FF against -10.1 ps. The capture
clock arrived 17.7 ps earlier, since the layout tool's extraction gave the
trunk's nets about a fifth less capacitance than sign-off's (13.8 against
10.9 fF on ``clk_west_gates_repeater1_net``) and its coupling threshold kept
584 fF of clock coupling where sign-off's extraction kept 1,309 fF. An
extraction in OpenROAD from the routed DEF, with the kit's rules and via
resistances, reproduced sign-off's parasitics exactly, and with them the
layout tool's timing gave the candidate table's path -10.1 ps, as the bound
does, and the link intake's 2.7 to 4.3 ps less than the bound.

12. **First form of the ECO.** 147 delay cells on ends of the link intake,
    the candidate table and the upstream forwarder and on AHB-Lite and
    congestion outputs. Sign-off's slack and electrical checks
    alone: setup +51.5 ps, hold +10.9 ps at FF, as on build 11. The bound as
    it then stood passed: setup +17.4 ps at SS, hold +9.8 ps at SS and +4.0 ps
    at FF. A review of the ECO (``doc/design_review.rst``, Review of the hold
    ECO) then found that the bound itself left out the candidate table's 256
    gate outputs, which the flow's gate script leaves marked as signal nets
    in the DEF. With them bounded, build 12 had ten ends below 0 at FF
    (``g_group[48].row[10]`` into ``g_group[57].row[10]/SI``, -6.5 ps).
13. **The bound traces the clock network, and the ECO's delays are measured
    early and late** (``e599f87``, ``8c2fe95``). The bound now counts 943
    clock nets in the top, 256 of them found through the clock gates, and
    1,659 fF of clock coupling. Before the ECO, 288 of the top's ends were
    below the ECO's 5 ps (worst -30.2 ps at SS on ``head[12][4]``, -16.1 ps
    at FF on ``g_group[201].row[1]``). The ECO put in 231 cells (217 BUFx2,
    14 HB2xp67) in five rounds: 99 on the link intake, 97 on the candidate
    table, 14 on the upstream forwarder and 19 on outputs. The router left no
    violation. Timed again one corner a session on the padded layout's
    extraction, every end of the top kept at least 13.6 ps at SS and 5.2 ps
    at FF under the bound. Sign-off's slack and electrical checks alone: setup
    +51.5 ps at SS, hold +10.9 ps at FF. The flat bound passes at both
    corners in both modes.

ECO report and bound lines of build 13::

    delay of BUFx2_ASAP7_75t_R at u_link_intake._2338_/A1: 34.71 ps late and 28.73 ps early at SS, 14.19 ps early at FF
    delay of HB2xp67_ASAP7_75t_R at u_link_intake._2338_/A1: 57.60 ps late and 48.42 ps early at SS, 23.20 ps early at FF
    231 delay cells inserted
    slow  hold      13.59  cong_in_valid[3] -> u_link_intake.second[3][10]$_DFFE_PP_/D
    fast  hold       5.22  u_candidate_table.pending_egress[2]$_DFF_P_/QN -> u_candidate_table.g_group[122].row[5]$_DFF_P_/D
    SS     func   setup     +0.0174    +0.0174
    SS     func   hold      +0.0143    +0.0395
    FF     func   hold      +0.0040    +0.0040
    PASS: no negative slack flat at SS, FF in func, shift mode (BOUND: ...)

The worst end under the bound at FF is now a path between the levels
(``u_config_master.cfg_wdata[20]`` into ``u_port7``'s configuration
request, +4.0 ps), which the ECO leaves alone, and the top's own ends start
at +5.2 ps.

Release run
-----------

The release run is ``make signoff SIGNOFF_JOBS=12`` from an empty build folder
on a clean clone of ``be9fe94``, with the locked limits compared (1 h 26 min
here). The top's padded layout is build 13's byte for byte, and the
partition's is build 11's. ``voq_port`` gave ``SIGNOFF PASS`` (28 passed),
``solstice_voq`` ``SIGNOFF PASS`` (29 passed, ``drc`` with 0 violations), and
all 24 own checks passed, the crosstalk bound, flat timing, the hand-off views
written and read back and the clock reports on sign-off's extraction among
them. Lines from the reports::

    SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 232 s
    PASS  drc          3 of 3 items passed, 2108 s
    SIGNOFF PASS solstice_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SS     func   hold      +0.0268    +0.0776     (check-flat-timing)
    FF     func   hold      +0.0109    +0.0307     (check-flat-timing)
    SS     func   setup     +0.0174    +0.0174     (check-crosstalk-bound)
    SS     func   hold      +0.0143    +0.0395     (check-crosstalk-bound)
    FF     func   hold      +0.0040    +0.0040     (check-crosstalk-bound)
    24 passed, 0 failed

The release bars then ran on that build, one level at a time with their own
output folders. ``signoff run signoff/voq_port.toml --release`` gave
``SIGNOFF PASS voq_port: 29 passed``, with nothing open. ``signoff run signoff/solstice_voq.toml --release`` gave
``SIGNOFF PASS solstice_voq: 30 passed``, with nothing open and the same
figures. Release 1.2 is released on these two runs. Excerpts of the two
release-bar runs::

    SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 217 s
    PASS  clocks       10 of 10 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2185 s
    SIGNOFF PASS solstice_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``doc/images/solstice_voq_routed.png`` is drawn from this run's layout, and
``doc/integration_tables.rst`` and ``runs/signoff.csv`` come from it.

Before and after
----------------

Sign-off figures are each level's sign-off. Clock figures marked "flow" come
from ``make report-clock-groups``, which reads the flow's own extraction; for
the first candidate and the release run the sign-off extraction's figure is
given in brackets (``make report-clock-groups-signoff``), and it was not
measured for the second candidate. The bound's figures before the release
run leave out the candidate table's 256 gate outputs, which the bound has
counted as clock nets since ``e599f87``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Release 1.1
     - First candidate (``f37be3f``)
     - Second candidate (``47017f4``)
     - Release 1.2 run (``be9fe94``)
   * - crosstalk bound, hold at SS / FF, setup at SS
     - -145.1 / -98.4, -104.4 ps
     - -25.1 / -17.6, -24.4 ps
     - -23.5 / -12.4, +17.4 ps
     - +14.3 / +4.0, +17.4 ps
   * - bound, worst hold between the levels at SS / FF
     - not listed
     - -25.1 / -17.6 ps
     - +39.5 / +4.0 ps
     - +39.5 / +4.0 ps
   * - top setup at SS; hold at SS / FF
     - +46.8; +21.9 / +8.4 ps
     - +35.9; +31.9 / +10.3 ps
     - +51.5; +16.4 / +10.9 ps
     - +51.5; +26.8 / +10.9 ps
   * - flat hold at FF; worst between the levels
     - +5.3; +5.3 ps
     - +10.3; +12.8 ps
     - +10.9; +30.7 ps
     - +10.9; +30.7 ps
   * - partition setup at SS; hold at FF
     - +45.6; +13.1 ps
     - +45.6; +13.1 ps
     - +59.0; +10.7 ps
     - +59.0; +10.7 ps
   * - port skew (limit 50), clock slew at TT (limit 60)
     - 35.1, 48.8 ps
     - 17.3, 50.7 ps
     - 16.8, 45.8 ps
     - 16.8, 45.8 ps
   * - trunk halves at their partitions' pins, apart, SS / FF (flow)
     - 30.5 / 18.6 ps
     - 8.5 / 6.1 ps (18.5 / 11.1)
     - 5.5 / 3.1 ps
     - 5.5 / 3.1 ps (13.1 / 8.6)
   * - the eight partitions' registers, spread at SS (flow)
     - 34.4 ps
     - 10.4 ps (21.6)
     - 6.6 ps
     - 6.6 ps (14.1)
   * - hold buffers in the top; in one partition
     - 2,152; 828
     - 1,233; 828
     - 2,427; 841
     - 2,658; 841
   * - top placed cells, cell area
     - 36,548, 5,584.2 um²
     - 35,571, 5,491.7 um²
     - 36,524, 5,628.4 um²
     - 36,755, 5,645.2 um²
   * - partition placed cells, cell area, power
     - 16,716, 2,401.0 um², 29.3 mW
     - 16,716, 2,401.0 um², 29.3 mW
     - 16,522, 2,385.1 um², 29.4 mW
     - 16,522, 2,385.1 um², 29.4 mW
   * - top clock power, own power; whole block (TT, workload)
     - 2.88, 8.36; 243.1 mW
     - 2.84, 8.25; 243.0 mW
     - 2.82, 8.49; 243.5 mW
     - 2.82, 8.49; 243.5 mW

The second candidate's 2,427 top hold buffers sit mostly on inputs: 583 on
``cong_in_msg``, 358 on ``port_desc``, 334 on ``ahb_hwdata`` and
``ahb_haddr`` and 99 on ``xbar_credit`` (``make report-hold-buffers``).

Job targets
-----------

The release 1.2 targets, on the release run:

* crosstalk bound at least 0 at both corners for setup and hold: met (setup
  +17.4 ps at SS, hold +14.3 ps at SS and +4.0 ps at FF, with the gate
  outputs bounded). The spine rule, the rule on the region ends and clusters
  (build 4 of the spine record) and the allowance had each missed it; the
  hold ECO closed the top's own ends that were left;
* top and flat hold at FF at least +9.9 ps: met (+10.9 ps in both);
* port skew at most 25 ps: met (16.8 ps);
* the eight partitions' register spread at most 15 ps at SS: met, 14.1 ps on
  sign-off's extraction (6.6 ps on the flow's);
* trunk halves within 10 ps at SS and FF: met on the flow's extraction (5.5
  and 3.1 ps), missed on sign-off's at SS (13.1 ps; 8.6 ps at FF). The clock
  trim balances the halves on the flow's extraction, which gives the trunk's
  nets about a fifth less capacitance than sign-off's (specification, Hold
  ECO). Trimming on sign-off's extraction was not tried;
* clock runs at most 10% coupling to signal nets: missed on four of the
  eight (root 18.3%, W gates 14.2%, C 12.3%, E 20.3%), from the spine rule's
  floor, with the spine rule, the rule on the region ends and clusters and
  the allowance as the three attempts;
* top hold buffers at most 2,000: missed (2,658: 2,427 from the flow's
  repairs, since the allowance pads every input, and 231 from the ECO);
* top setup at SS and clock power no worse than release 1.1's: met (+51.5
  against +46.8 ps, 2.82 against 2.88 mW). Placed cells (36,755 against
  36,548, +0.6%), cell area (5,645.2 against 5,584.2 um², +1.1%), own power
  (8.49 against 8.36 mW) and the whole block's power (243.5 against 243.1 mW)
  are above, from the hold buffers. The margins that moved are the
  allowance (specification, Crosstalk allowance) and the ECO's target and
  floor (specification, Hold ECO).

What was not checked: build 8, whose results were not kept, the clock figures
on sign-off's extraction for the second candidate, and sign-off's ``drc`` on
builds 12 and 13 before the release run.
