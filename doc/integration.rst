Solstice-VOQ integration notes
==============================

Solstice-VOQ is delivered as one hardened block, ``solstice_voq``. It holds
eight copies of the hardened partition ``voq_port`` in a row along its south
edge, with the top's own logic in a spine above them and in three regions
between and beside them. The switch places two of these blocks. The function,
ports and registers are in the specification and the interface note. These
notes give what chip integration needs beyond them.

.. include:: integration_tables.rst
   :start-after: .. begin figures
   :end-before: .. end figures

The tables in these notes that come from the layout are written by
``doc/integration_tables.py`` from the build. The generator refuses a build
whose stamped sources differ from the commit, or whose sign-off report was run
on another layout, so every figure comes from this run:

.. include:: integration_tables.rst
   :start-after: .. begin run
   :end-before: .. end run

A level whose verdict is not PASS is not signed off. Timing and power that
rest on the SRAM macros use their typical-only models with a 10% derate and
are therefore estimates.

Hand-off
--------

``make handoff`` builds these views of both levels from a clean checkout and
gathers them in ``build/handoff/LEVEL/``. ``make check-handoff`` reads every
view back and fails on a missing, empty or unreadable one.

.. list-table::
   :header-rows: 1

   * - View
     - ``solstice_voq``
     - ``voq_port``
   * - GDS
     - merged with the partitions' GDS, macros drawn from their LEF
     - macros drawn from their LEF
   * - LEF abstract (outline, pins, obstructions, VDD and VSS)
     - yes
     - yes
   * - Liberty timing model at SS, TT and FF, with the clock pin's insertion
       delay and the supply pins
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC of each sign-off mode (``func``, ``shift``) at each corner
     - yes
     - yes

The register files and the route table have no layout in the kit. In the
hand-off GDS each is drawn from its LEF abstract (outline, pins with their
labels, obstructions on the blockage datatype), so no cell is left without a
layout, but these cells are abstracts and not memory layouts. The chip's GDS
merge must replace them with the layouts of the memory release. No DRC or LVS
was run on the hand-off GDS. The sign-off GDS, in which they are empty boxes,
is the one the sign-off command checked.

Each mode's SDC is the mode's constraints resolved on the final database in
a session of one corner, because the port budgets name the register nearest
the mean clock arrival, which differs between corners. In ``func`` mode
``scan_en`` must be held low by the chip: the top's timing model carries a
setup arc of about 2.5 ns on ``scan_en``, since the flow leaves it free.

These views rest on the typical-only macro models and are therefore
estimates:

* every Liberty model of both levels at all three corners, whose register-file
  and route-table arcs come from typical views, derated by 5% in the model
  against the sign-off command's 10%,
* every slack timed from the netlist, SPEF and SDC wherever a path touches a
  macro.

The LEF, netlist and SPEF are exact. ``make check-handoff`` also times 12
named port paths of each slow model (inputs to registers and registers to
outputs, on every edge) against the routed level with its SPEF, and fails on
a difference over 10 ps. The largest difference on the top was 0.77 ps in
the release run. The kit set-up script, the run
records and the sign-off configurations come with the views. The order of
every scan chain, flop by flop, is written by the layout to
``scan_chains.txt`` in each level's results folder.

Kit set-up
~~~~~~~~~~

Every step reads a copy of the ASAP7 platform, not the installed one.
``flow/kit_setup.sh`` (``make kit``) builds it in ``build/kit/asap7``:

* It copies the platform of the installed flow scripts
  (``$FLOW_HOME/platforms/asap7``) to a new folder and makes it writable.
* It deletes every file named ``fakeregfile_128x64*``, which in this release
  are the LEF, the Liberty and the Verilog model of the withdrawn two-clock
  128x64 register file, and stops with an error if any is left.
* It then replaces the previous copy and writes ``build/kit/asap7.sha256``, a
  checksum of every file. The manifest is rewritten only when the content
  changes, so a repeated set-up does not make later stages run again.

The single-port ``fakeram7_128x64`` is a different macro. It stays in the copy,
and the design does not use it.

``make check-withdrawn`` reads every netlist and DEF under ``build/`` (``.v``,
``.vg``, ``.sv``, ``.def`` and their ``.gz`` forms), from synthesis through the
hand-off views of both levels. It fails when any of them names
``fakeregfile_128x64`` as a word, and it cannot pass when it finds no netlist
at all. Its bad input in ``tests/cases`` is a netlist that instantiates the
withdrawn macro, and ``make check-bad-inputs`` shows that the check fails on
it. CI runs both.

Outline and pins
----------------

The die is |die|, and each partition is |partition|. The block faces the port
parsers on its north edge, the crossbar on its south edge, the congestion
links on its west edge, and AHB-Lite and test on its east edge. The partitions
are placed without rotation, ``u_port0`` at the west end:

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The ``port_*`` pins of partition i lie on the die's north edge directly above
it and its ``xbar_*`` pins on the south edge directly below it, in the x ranges
of the table. The parsers and the crossbar ports should be placed in the same
order, so that no chip-level bus runs along the strip. The pins of each edge
are:

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and the top on M1 to M7. The top's supply
grid covers the whole die on M8 and M9. The abstract therefore obstructs every
layer over the whole outline:

.. include:: integration_tables.rst
   :start-after: .. begin obstructions
   :end-before: .. end obstructions

No layer is left to the chip over the block, so chip-level wires go around it
and reach each pin from outside the outline on the pin's own layer. The block
keeps a 1.08 um margin without rows inside its edge and its grid ends inside
the outline, but its signal pins reach the edge. We have not checked the
chip's spacing rules against the block's edge shapes, so the chip keeps its
usual spacing to a hardened block.

Clock
-----

The block has one clock, ``clk``, on M5 at the north edge above the centre
region (see the pin table). It runs at 1.0 GHz in ``func`` mode, also for AHB-Lite, and
at 10 ns in ``shift`` mode with ``scan_en`` high. The Liberty models give the
insertion delay from the ``clk`` pin as a range (``min_clock_tree_path`` to
``max_clock_tree_path``, rising edge) for two slews at the pin. Sign-off
measured the mean arrival at the port registers, from which every port budget
counts:

.. include:: integration_tables.rst
   :start-after: .. begin clock
   :end-before: .. end clock

The chip's tree balances the ``clk`` pin with the Liberty model's delay, as
for any hardened block. The block's own timing carries 30 ps of setup and 8 ps
of hold uncertainty, and the chip's clock jitter must fit inside them.

Port budgets
~~~~~~~~~~~~

Each budget is the external delay for the maximum, counted from the mean
arrival of ``clk`` at the block's registers that the port reaches. Every
minimum is 0, so the block gives the chip no hold margin at its ports, and the
chip's own hold checks count from the same mean arrival. Sign-off drove every
input with |driver| and loaded every output with |load|. The budgets by edge
and mode are:

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The test pins are quiet in ``func`` mode and get a token budget there. The
derivation of each budget is in the specification's Timing budgets.

Reset
-----

``rst_n`` is active low. It may fall asynchronously and is released through a
two-flop synchronizer inside the block, so the chip does not need to
synchronize it. The block bounds the path from the pin to the synchronizer to
one period and checks no hold on it. The rules for the chip are:

* ``clk`` runs while ``rst_n`` is low, because the partitions' registers are
  reset synchronously.
* ``rst_n`` stays low for at least four cycles of ``clk`` and is free of
  glitches.
* The block's logic enters reset at the third rising edge after ``rst_n``
  falls. Every ready output is low already in the cycle before that edge, so
  no transfer is taken by logic that is being reset.
* After ``rst_n`` rises the block leaves reset within four cycles and
  initialises its congestion map in 64 cycles. ``ahb_hreadyout`` and
  ``cong_in_ready`` stay low until then. The testbench's reset run measured
  them high |reset_ready| cycles after ``rst_n`` rose, and it accepts 64 to 72.
* The block takes no AHB-Lite address phase while ``rst_n`` is low or in the
  four cycles from the one in which it rises. In that time the chip's
  interconnect must complete no address phase to the block: it holds
  ``ahb_hready`` low to the block or addresses no transfer to it. A bus whose
  HREADY is the block's HREADYOUT does so by itself. After that the
  interconnect may drive ``ahb_hready`` high whenever no slave holds a data
  phase. An access that the block takes before its map is initialised is
  held in its data phase and then completes with its own wait states, and
  none is lost. A grant is dropped while the block is
  still in reset, and after that it finds the queues empty and is void and
  counted. No descriptor or message is taken until the ready outputs rise.

There is only one reset domain, so a reset always clears the whole block. The
testbench applies resets of five to eight cycles, in mid-traffic and with
``rst_n`` falling 0.05 and 0.9 of a period after an edge.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps that run the full
height of the die:

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

Static IR drop is signed off with the sources on M9 at VDD and VSS bumps.
Each bump is taken as a pad that contacts every M9 strap of its rail below it,
and as an ideal source. The plan is:

.. include:: integration_tables.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

The 3% limit per rail is split into 1% for the partition and 2% for the top
(specification, Power), because a partition's cells see the drop of both
grids. With the plan above the drops are:

.. include:: integration_tables.rst
   :start-after: .. begin ir
   :end-before: .. end ir

The chip's bump plan must give at least these bumps on the same straps, or
the block's IR run has to be repeated with the chip's own sources. The drop
from the package to the bumps is the chip's and is not part of the block's
3%.

The power of the sustained workload (the testbench run |power_run|, with one
descriptor per cycle on every port, a grant in every cycle, credits returned
and sparse messages) is |top_power| at |power_corner|, or |supply_current| at
|voltage|:

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The partitions' share includes their macros, and the macros include the
1.5 mW for every 64x64 register file and 1.2 mW for every 256x32 SRAM that
sign-off adds to their Liberty power. The activity comes from a run without
cell delays, so glitch power is left out.

Test
----

The block has |chains| scan chains from ``scan_in[k]`` to ``scan_out[k]`` at
its east edge, and every register but the two flops of the reset synchronizer
is on one. Chain k runs through a share of the top's registers (the west
chains take the flops nearest the west partitions), then chain k mod 4 of the
western partition of a pair, a lockup latch and the same chain of the eastern
partition. The lockup latch opens while ``clk`` is low and stands in the spine
between the two partitions. Every scan flop has only an inverting output, so a
chain with an odd number of flops returns its data inverted:

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The chains are |shortest_chain| to |longest_chain| flops long, so one load
takes |scan_load| at 100 MHz. ``scan_en`` opens every clock gate and reaches
every scan flop through its own buffer tree. It must be low in ``func`` mode.

Bring-up after reset
--------------------

After the map is initialised, ``STATUS`` bit 0 reads 1. Software then programs
the block in this order:

#. Write ``LINK_PATH`` with the plane of each link.
#. Write every route-table entry that traffic can use, each valid candidate p
   naming an egress of plane p. The partitions keep their route tables across a
   reset but the top's candidate copy does not, so every entry is written again
   after each reset.
#. Load the credits as described below.
#. Write ``BL_THRESH``, ``AGE`` and ``PEND_LIMIT`` if their reset values do not
   suit.
#. Set ``CTRL.enable`` in each partition. Its intake then opens.

A route-table write that breaks the plane rule gets ERROR and changes nothing.
Changing ``LINK_PATH`` later does not check the entries already written, so
software writes the route table again after any change of ``LINK_PATH``.

Credit loading
~~~~~~~~~~~~~~

After reset every credit count is zero and marked as not loaded, so no queue
requests the crossbar. The credits are loaded as follows:

#. The crossbar drains or flushes every descriptor that the block sent before
   the reset and returns their credits. The block ignores these returns.
#. Software writes ``CREDIT[e]`` of each partition (``PORT[i].REG[16 + e]``)
   with the number of descriptors that the crossbar can hold for egress e from
   that partition, at most 63.
#. Bit 8 of each ``CREDIT[e]`` reads 1 once it is loaded.

From then on the crossbar returns one credit for each descriptor that it
releases and never more than were loaded and spent. A load replaces the count
whatever is in flight (interface note, Credit load), so a count is loaded again
only while its egress is idle.

AHB-Lite
--------

The slave takes 32-bit word accesses. Accesses that reach the partitions have
wait states, the longest being reads of a route-table entry or a partition
register (specification, AHB-Lite slave). Each route-table access also costs
one cycle of intake in the partitions that it selects, so reprogramming under
traffic takes a little intake bandwidth.

``ahb_hreadyout`` is low during reset and until the map is initialised, and a
data phase that starts in that time is held until then. A low HREADYOUT in
reset differs from the AMBA rule that a slave holds HREADYOUT high in reset,
and the chip's AHB-Lite interconnect must accept it. A master that times out slow
slaves must allow for the map initialisation after reset.

Crossbar and links
------------------

* The crossbar may grant a queue in consecutive cycles only while its
  ``xbar_req_more`` is high. A grant that finds nothing to send is void. It is
  harmless, but ``VOID_COUNT`` counts it, and a rising count points to a
  crossbar that breaks the request rules.
* Each link may offer one message per cycle to its two-entry buffer, and the
  top applies one message per cycle over all 16 links. The upstream output
  drops a forward when it is full and counts it in ``FWD_DROP``, so the
  upstream neighbour should take a message in every cycle.

Left to the chip
----------------

The block's sign-off covers its own side of every interface. These are not
checked in the block and must be checked by the chip:

* Timing of every chip path into and out of the block, with the Liberty models
  and the chip's own clock tree. The block meets its budgets only for the
  driver and load above.
* Slew at the ``clk`` pin within the Liberty tables, and the chip's clock
  jitter within the block's uncertainty.
* Antenna rules on the chip's wires into the block's pins.
* DRC of the chip with the block merged, including the spacing of the chip's
  shapes to the block's edge. The block's own DRC ran with the flow's deck,
  which is the only one for ASAP7.
* IR drop from the package to the bumps. Electromigration is not checked in
  the block, because the kit's LEF gives no current limits.
* The rules that the block relies on at its ports: the crossbar's grant and
  credit rules, an AHB-Lite interconnect that accepts HREADYOUT low in reset
  and completes no address phase to the block in reset or in the four cycles
  from the one in which ``rst_n`` rises,
  ``scan_en`` low in ``func`` mode and a glitch-free ``rst_n``.

Within the block, the minimum reset pulse of four cycles is not exercised,
because the shortest reset in the testbench is five cycles long.
