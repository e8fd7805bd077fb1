Third pass of the top, on a new machine
=======================================

The build folder of the second pass was lost with its machine, so both levels
were rebuilt from the committed files with ``make``, at eight threads pinned
for every run. The partition came out as before and passed its whole sign-off
again. The top was built seven times in this pass, each build fixing what the one
before showed. The partition was rebuilt once, after flat timing of the
fourth top build, with a tighter budget on the port parsers' inputs.

Partition
---------

Rebuilt as committed, the partition came out as in the first pass (13,845
cells at synthesis, 16,827 placed) and its whole run, with the lock compared,
ended ``SIGNOFF PASS voq_port: 29 passed``. After flat timing of the fourth
top build its ``port_*`` inputs were given 530 ps (see below), and the
rebuilt partition (13,789 cells at synthesis, 16,716 placed) passed its whole
run again, with its figures recorded: ``SIGNOFF PASS voq_port: 28 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - As committed
     - Inputs at 530 ps
   * - setup, SS, func
     - +52.5 ps
     - +45.6 ps
   * - hold, FF
     - +8.4 ps
     - +13.1 ps
   * - static drop
     - 0.84%
     - 0.84%
   * - power (workload)
     - 29.2 mW
     - 29.3 mW
   * - lines, branches, mutants
     - 100%, 100%, 100%
     - 100%, 100%, 100%


Builds of the top
-----------------

Setup and hold are the flow's final report at SS and FF, in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 6 38 14 42

   * - Build
     - Change
     - Reached
     - Result
   * - 1
     - port buffers in a south band of four rows
     - clock tree
     - placement repair at -121 ps (the sweep stall's round trip)
   * - 2
     - the link intake forms its own stall
     - global route
     - -91 ps on ``cong_in_ready`` from the west reset register in C
   * - 3
     - reset registers of W and E in their regions
     - GDS, whole sign-off
     - setup -0.3, hold +10.0; sign-off: drop 15.6% in the band
   * - 4
     - M6 straps in the band, M8/M9 every 7.2 um, port buffers held
     - GDS, whole sign-off
     - setup +2.2, hold +10.1; sign-off passes all but ``record``; flat
       timing misses setup by 26.5 ps
   * - 5
     - partition rebuilt with ``port_*`` inputs at 530 ps
     - global route
     - overflow in the band under ``u_port0`` (link buffers placed there)
   * - 6
     - west and east port buffers join their regions
     - GDS
     - setup -28.3 on AHB inputs into E, which repair left 35 ps short
   * - 7
     - repairs may spend area on slack
     - GDS, whole sign-off
     - setup +14.3, hold +9.7

Causes and fixes at the top
---------------------------

- **Round trip through the sweep stall.** The first placement missed by
  951 ps before repair and ended at -121 ps, because repair judged the target
  out of reach. The message register at the west end and the deadline
  registers in C met in one gate in C, which the intake read back at the west
  end. The intake now forms its own stall from the two deadline bits, and
  synthesis keeps the intake's border, because optimised across it the two
  stalls became one gate again.
- **Ready outputs of W.** ``cong_in_ready`` left its 550 ps budget by 27 ps
  after placement and by 91 ps at global route, on the wire from the west
  reset register in C. The reset registers of W and E now stand in their
  regions.
- **Port buffers.** Sign-off wants a buffer at every port that switches. The
  crossbar pins faced the partitions across 1.08 um with no row, so the die
  grows by a south band of four rows (129.06 um tall), every port gets a
  buffer, and the buffers are held from then on. Timing repair had removed
  those of ``cong_in_valid[6]`` and ``[7]``. The buffers of the west and east
  pins join the regions there. Left outside the fences they were placed in
  the band beside W and overflowed it under ``u_port0``.
- **Supply of the south band.** Over the bump plan the band's VDD rails
  dropped 15.6% (``output1341`` at 183.8, 1.35 um), because the band's VDD M6
  strap met the partitions' halo and was cut away (``PDN-0110 No via inserted
  between M5 and M6``, 134 times). Away from the band the partitions' pins
  dropped 2.13%. With the M6 offset at 0.3 um and an M8/M9 pair every 7.2 um,
  the fourth build dropped 1.64% with the workload's power.
- **Port parsers' inputs.** Flat timing of the fourth build missed setup by
  26.5 ps from ``port_valid`` into ``u_intake.space``, a path that the
  partition alone met by 62 ps. The top's reference register stands about
  90 ps later, against a partition's clock pin, than the partition's own mean
  arrival, mostly from the 5% variation over the separate trunk and branches.
  The partition's budget for those inputs grew from 440 to 530 ps and the
  partition was rebuilt (final report +38.9 ps).
- **AHB inputs into E.** After the partition's rebuild the top's repair at
  global route stopped 35 ps short on ``ahb_hwdata`` into ``ahb_hresp`` and
  the configuration selects (``RSZ-9933``, room was not short, 1% of the
  period worth 2.3% of area). The top's cell area counts for little, so the
  repairs after the tree may now spend more of it and close every end within
  reach.
- **Lockup latches.** Each pair of partitions' latches has a clock buffer of
  its own, and the register branches of the trunk run as far as the farthest
  region, so that they track the partitions from SS to FF. The clock slew
  passes.

Stages of the last build
------------------------

Slack is the flow's own, in functional mode. Before the tree the clock is
ideal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Router violations
   * - placed, plain
     - -253.2
     - +11.1
     -
   * - placed, repaired
     - +46.7
     -
     -
   * - clock tree, repaired
     - +10.2
     - +10.0
     -
   * - global route, repaired
     - +17.2
     - +10.1
     -
   * - final report, extracted
     - +14.3
     - +9.7
     - 0

The trunk to the partitions is four delay cells late, so that the partitions'
registers (430 ps at SS) meet the latest register branch (513 ps). The
repairs added 4,498 hold buffers, 3,644 of them at global route. Many stand
on inputs from the ports (into the link buffers, the partitions'
``port_desc`` and the crossbar credits), whose minimum delay of 0 counts from
the top's mean arrival, later than those registers' own clocks. About 370
chains end on scan inputs.

The region loads after placement are W 53.2%, C 52.6% and E 12.6% of their
boxes, with 6,749 cells (port buffers of the north and south pins, repeaters
and clock cells) outside them.

Sign-off
--------

The whole run of the third build failed only on ``ir`` (15.6% in the band),
on two port buffers and on three pending rows that no longer failed. Its
``drc`` and ``mutants`` were stopped unfinished for the fourth build.

The whole run of the fourth build passed every check but ``record``, which
wanted the top's figures in ``runs/signoff.csv`` (setup +2.0 ps, hold +9.8 ps
at FF, drop 1.64%, DRC clean, mutants 93.3%). Flat timing of that build:

::

    corner mode   check       worst   crossing
    SS     func   setup     -0.0265    -0.0265
    SS     func   hold      +0.0129    +0.0468
    SS     shift  setup     +0.4812    +4.2790
    SS     shift  hold      +0.0129    +0.0468
    FF     func   hold      +0.0098    +0.0154
    FF     shift  hold      +0.0098    +0.0154

The hold miss at FF of the first pass (inputs straight into partition flops)
is gone, because every such input now passes a port buffer (+15.4 ps).

The whole run of the seventh build, with its figures recorded, ended
``SIGNOFF FAIL solstice_voq (not signed off): 28 passed; failed: clocks``:

::

    FAIL  clocks       9 of 10 items passed, 2949 s
            fail port_skew/func/SS/clk: 0.05098 ns (at most 0.05),
            u_candidate_table.g_group[230].row[10]$_DFF_P_/CLK at 0.5869,
            mean 0.5359; 1 of 668 port registers over

One register behind the candidate table's clock gates stands 0.98 ps outside
the 50 ps band about the mean. It is listed in ``signoff/pending``. Every
other check passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 4
     - Build 7
   * - setup, SS, func
     - +2.0 ps
     - +17.6 ps
   * - hold, FF
     - +9.8 ps
     - +9.3 ps
   * - static drop over the bump plan
     - 1.64%
     - 1.65% (VDD), 1.56% (VSS)
   * - power (workload, partitions included)
     - 242.5 mW
     - 243.2 mW, 8.5 mW of it the top's own cells
   * - lines and branches
     - 99.2% and 98.8%
     - 99.2% and 98.8%
   * - mutants caught (control)
     - 93.3% (75%)
     - 93.3% (75%)
   * - placed cells, cell area
     - 39,689, 6,003 um²
     - 40,000, 6,050 um²
   * - DRC, router violations
     - 0, 0
     - 0, 0

Flat timing of the seventh build meets everywhere:

::

    corner mode   check       worst   crossing
    SS     func   setup     +0.0176    +0.0366
    SS     func   hold      +0.0250    +0.0555
    SS     shift  setup     +0.5560    +4.3582
    SS     shift  hold      +0.0250    +0.0555
    FF     func   hold      +0.0093    +0.0220
    FF     shift  hold      +0.0093    +0.0220

The drops of the two levels add to 2.46% on VDD and 2.40% on VSS
(``make check-ir-sum``), within 3%. Each level stays within its share
(partition 0.82% and 0.84%, top 1.65% and 1.56%), so the split of 1.0% and
2.0% holds.

Seven mutants of the top's draw survived the top bench in that run (numbers
2, 5, 91, 92, 97, 99 and 104), with the bars met at 28 of 30 and 15 of 20.
The directed case ``partitions`` and an entry of map word 15 in case
``ages`` now make each of 2, 5, 92, 97, 99 and 104 fail the cases run, each
checked on its mutated model. Mutant 91 loads a head pointer wrongly only in
the first of at least two reset cycles and cannot show at the ports. The
mutant check of ``make ci`` on a clean clone of commit c3dff46 then caught 30
of 30 and 19 of 20, with 91 the only survivor.

Open
----

- The port skew of one candidate-table register, above.
- The partition's larger ``port_*`` input budget absorbs an offset of the
  top's clock: the top's reference register, pulled late by the candidate
  table's gated registers, stands about 90 ps after a partition's clock pin.
  Balancing the gated trees and the branches against the partitions on the
  routed tree would remove the cause, and was not done.
- The 4,498 hold buffers of the top, many of them on port inputs, cost area
  and power. They appear to follow from the same clock offset as the port
  skew: the top's mean arrival, which the port budgets count from, stands
  later than the registers that take the inputs.
- Sign-off builds the bench without Verilator's ``--assert``, so the
  assertions in the partition's RTL (pending counts, free slots, VOQ manager)
  are not checked in its bench and mutant runs.
