Top after the AHB-Lite repair
=============================

The AHB-Lite slave now takes every address phase by the AHB-Lite rule once
it is out of reset, and holds the data phase of one taken before the map is
initialised (specification, AHB-Lite slave; commit ``54492c5``). The change
is to the top's RTL alone, so the partition's netlist, layout and views are
those of release 1.2, and the top was taken through a new run of the whole
flow. The slave grew by 12 registers and their multiplexers, and the top
came out at 23,437 cells at synthesis against 23,367. Synthesis of the flat
top is not local, though, so the netlist changed throughout (the link
intake's logic among it), and every stage after it placed and repaired
differently.

Build 1: the flow as released
-----------------------------

The flow of release 1.2 on the new netlist reached GDS. Sign-off's slack and
electrical checks alone gave setup +13.2 ps at SS (release 1.2: +51.5 ps) and
hold +11.9 ps at FF, and ``port_buffers`` failed on ``ahb_haddr[9]``. The
ECO's own timing under the crosstalk bound missed setup at SS by 19.8 ps:

.. code-block:: text

   slow  setup    -19.83  cong_in_valid[11] -> u_link_intake.second[11][6]$_DFFE_PP_/D

That path runs through seven of the flow's hold buffers (about 225 ps at SS),
where the release 1.2 layout, built again from ``be9fe94`` for the
comparison, has two on a path of other logic and +44.8 ps. The flow pads the
link inputs for the bound's hold cost during the tree step, and the capture
registers of links 7 and 11 sit on gated branches whose clock is early at SS
and late at FF under the bound (405 against 523 ps at SS).

``ahb_haddr[9]`` lost its buffer in two steps. Timing-driven placement took
out the one that the flow had put on the port just before it, so the
placement hook that holds port buffers found none to hold; placement's
repair then gave the port a ``max_length`` buffer, and the tree step's
repair took that one out again.

Build 2: the lost port buffers put back at placement
----------------------------------------------------

The placement hook first gave every port left without a buffer a new one
(36 ports: ``ahb_haddr[5]``, ``[9]``, ``[10]`` and ``[11]`` and the 32 test
pins, whose chains are stitched in the same hook). That changed the
placement that followed, and global route then overflowed in the south band
under ``u_port0`` (1,684 gcell edges, 183% at the tightest spot, on the
crossbar nets of ``u_port0``). The run was stopped there, and the change was
taken back.

Build 3: port buffer and setup in the ECO
-----------------------------------------

The ECO stage (specification, Hold ECO) now puts a buffer at the pin of a
port that the tree step left without one, gives back the flow's hold buffers
on the worst setup path of each end below the setup floor where hold allows,
and then swaps the path's RVT and LVT cells to their SLVT twins where hold
allows. Placement up to routing is that of build 1, and the ECO gave the one
port buffer, took out 29 hold buffers and swapped 39 cells:

.. code-block:: text

   AS LAID OUT
   slow  setup      8.11  cong_in_valid[4] -> u_link_intake.ready[4]$_DFF_P_/D
   fast  hold       5.02  u_candidate_table.g_group[220].row[10]$_DFF_P_/QN -> u_candidate_table.g_group[222].row[10]$_DFF_P_/SI

Sign-off's slack and electrical checks passed (setup +38.6 ps, hold +11.9
ps). The flat bound (``make check-crosstalk-bound``) failed setup at SS on a
path between the levels, the others passing:

.. code-block:: text

   SS     func   setup     -0.0037    -0.0037
   FAIL  setup at SS in func mode: -0.0037 ns  u_config_master.cfg_sel[0]$_DFF_P_ -> u_port0/u_intake.port_ready$_SDFF_PP0_  (clk)

The ECO had brought that path's partition pin to +14.9 ps with the
partition's model, which leaves out the bound on the partition's own clock,
so the flat figure stood 18.6 ps lower.

Build 4: a floor for partition pins
-----------------------------------

Ends at partition pins now keep a setup floor of 30 ps in the ECO's setup
steps, and the swap may take the launching register, whose scan input
behind it the padding then mends. ``u_config_master.cfg_sel[0]`` went from
LVT to SLVT and its pin rose to +32.1 ps in the ECO's timing.

The ECO's own timing under the bound then read setup +3.5 ps at SS (link 4's
``ready`` register, an end of the top below the floor that no removal or
swap could lift further) and hold +11.2 ps at SS and +5.0 ps at FF. Sign-off's
slack and electrical checks passed with setup +54.2 ps and hold +11.9 ps,
and the flat bound passed every check, setup +8.2 ps at SS being its worst.
The ECO took out 29 hold buffers, swapped 42 cells to SLVT and added 105
delay cells and one port buffer. This is the layout of the release run.

Release run
-----------

One ``make signoff SIGNOFF_JOBS=12`` from an empty build folder on a clean
clone of ``9b38d31``, with the locked limits compared, took 56 min 44 s:

.. code-block:: text

   SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solstice_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   24 passed, 0 failed

The flat bound and flat timing from that run:

.. code-block:: text

   crosstalk bound           flat timing
   SS func setup  +0.0082    SS func setup  +0.0417
   SS func hold   +0.0154    SS func hold   +0.0293
   FF func hold   +0.0050    FF func hold   +0.0119

The release bars then ran on that build, one level at a time:

.. code-block:: text

   SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS solstice_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 run (``be9fe94``)
     - Release 1.3 run (``9b38d31``)
   * - top setup at SS; hold at SS / FF
     - +51.5; +26.8 / +10.9 ps
     - +54.2; +29.3 / +11.9 ps
   * - flat setup at SS; hold at SS / FF; worst hold between the levels at FF
     - +54.0; +26.8 / +10.9; +30.7 ps
     - +41.7; +29.3 / +11.9; +36.9 ps
   * - crosstalk bound, setup at SS; hold at SS / FF
     - +17.4; +14.3 / +4.0 ps
     - +8.2; +15.4 / +5.0 ps
   * - port skew; clock slew at TT
     - 16.8; 45.8 ps
     - 12.1; 48.9 ps
   * - trunk halves apart at SS / FF, sign-off's extraction (flow's)
     - 13.1 / 8.6 ps (5.5 / 3.1)
     - 15.1 / 8.1 ps (4.7 / 2.1)
   * - the eight partitions' registers, spread at SS, sign-off's (flow's)
     - 14.1 ps (6.6)
     - 21.6 ps (9.7)
   * - clock runs above 10% coupling
     - root 18.3, W gates 14.2, C 12.3, E 20.3%
     - root 14.8, W registers 17.5, W gates 22.1, E 10.1%
   * - top hold buffers (from the ECO)
     - 2,658 (231)
     - 2,826 (105)
   * - top cells at synthesis; placed; cell area
     - 23,367; 36,755; 5,645.2 um²
     - 23,437; 37,653; 5,726.3 um²
   * - SLVT share of the top
     - 13.8%
     - 15.6%
   * - top clock power, own power; whole block (TT, workload)
     - 2.82, 8.49; 243.5 mW
     - 2.83, 8.48; 243.5 mW
   * - static IR drop of the top, VDD / VSS
     - 1.65 / 1.56%
     - 1.65 / 1.56%

The partition was not changed, and its figures are those of release 1.2
(setup +59.0 ps, hold +10.7 ps at FF, 16,522 placed cells, 29.4 mW).

Against the release 1.2 targets, the partitions' register spread (21.6 ps
against 15) is now missed as well, and the bound's setup margin is half of
release 1.2's. Both come from the new placement and the clock trim that
follows it, which balances on the flow's extraction; nothing in this run was
aimed at them.

What was not checked: the ECO's new setup steps have had no independent
review, the swap's report gives a launching register's delay as 0.00 ps (see
the README), and build 2 was stopped at global route.

Release 1.4: the swap takes the launching register by its delay
---------------------------------------------------------------

The threshold swap read a launching register's delay at its output against
that output's own arrival, so the register came out at 0.00 ps and was tried
after every other cell of its path. It now reads the register's delay from
its clock pin's arrival (``e4c8848``). The register therefore takes its place
among the path's cells by delay, as the specification's Hold ECO states. The
setup recovery and the swap also share one list of setup-short ends
(``0dc3aad``). On its own, that change gave the same ECO report and the same
padded DEF as release 1.3.

Placement up to routing is that of release 1.3. The ECO still took out 29
hold buffers, swapped 42 cells and added 105 delay cells, but it now swaps
the launching registers first, where it used to swap buffers:

.. code-block:: text

   threshold swap: u_config_master.cfg_sel[0]$_DFF_P_ SDFHx1_ASAP7_75t_L to SLVT (81.80 ps at SS), u_port0/cfg_sel now 7.25 ps
   threshold swap: u_config_master.cfg_wdata[20]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SLVT (91.78 ps at SS), u_port0/cfg_wdata[20] now 62.06 ps
   threshold swap: u_config_master.cfg_wdata[31]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SLVT (65.96 ps at SS), u_port0/cfg_wdata[31] now 42.07 ps

The ECO's own timing under the bound rose from +3.5 to +8.1 ps of setup at
SS and from +11.2 to +15.4 ps of hold at SS, and it held +5.0 ps of hold at FF.

The release run was one ``make signoff SIGNOFF_JOBS=12`` from an empty build
folder on a clean clone of ``e4c8848``, with the locked limits compared. It
took 52 min 49 s:

.. code-block:: text

   SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS solstice_voq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   24 passed, 0 failed

The release bars then ran on that build, one level at a time:

.. code-block:: text

   SIGNOFF PASS voq_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS solstice_voq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's final DEF is the same as release 1.3's. The top's wiring is
unchanged too, since the twins share the layout.

Sign-off moved in three places. Hold at FF fell from +11.9 to +10.2 ps and
at SS from +29.3 to +28.0 ps, both on a scan shift path out of a swapped
register:

.. code-block:: text

   hold/func/FF  0.010162 ns, u_config_master.cfg_wdata[20]$_DFFE_PP_/QN to u_config_master.cfg_wdata[5]$_DFFE_PP_/SI

Setup at SS fell from +54.2 to +53.5 ps, and flat hold followed the same
shift path (+28.0 ps at SS, +10.2 ps at FF). Every other figure of the table
above is the same:

- flat setup +41.7 ps;
- the crosstalk bound, setup +8.2 ps and hold +15.4 / +5.0 ps;
- the paths between the levels;
- port skew and clock slew;
- the clock groups and the coupling;
- 2,826 hold buffers;
- cells, area, SLVT share (15.6%), power (243.5 mW) and IR drop.

Hold at FF still meets the 8 ps of the specification and release 1.2's job
target of 9.9 ps.

What was not checked: the ECO's setup steps have still had no independent
review.
