Solstice-VOQ integration notes
==============================

Solstice-VOQ is delivered as one hardened block, ``solstice_voq``, which holds
eight instances of the hardened partition ``voq_port`` under its own top
logic. The switch places two of these blocks. These notes cover what chip
integration needs beyond the specification and the interface note, which give
the function, the ports and the registers.

Hand-off
--------

The Makefile builds these views of both levels from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - ``solstice_voq``
     - ``voq_port``
   * - GDS
     - merged with the partitions and the macros
     - with its macros
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, slow and fast corners
     - yes
     - yes
   * - Verilog netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, ``func`` and ``shift`` modes
     - yes
     - yes

The kit set-up script, the run records and the sign-off configurations come
with them. Every view is built on the memory release without
``fakeregfile_128x64``. Timing that rests on the SRAM macros uses their
typical-only models with a 10% derate and is therefore an estimate.

Outline and pins
----------------

The block is a strip of about 810 x 130 um (specification, Floorplan). It faces
the port parsers on its north edge, the crossbar on its south edge, the
congestion links on its west edge, and AHB-Lite and test on its east edge.
Each partition's ``port_*`` and ``xbar_*`` pins lie directly above and below
that partition, so the parsers and the crossbar ports should be placed in the
same order, ``u_port0`` at the west end.

The block routes signals on M1 to M7 and covers the whole die with its supply
grid on M8 and M9. Chip-level wires go around it.

Clock and reset
---------------

The block has one clock, ``clk``, at the middle of its north edge. It runs at
1.0 GHz in functional mode, also for AHB-Lite, and at 10 ns in shift mode with
``scan_en`` high. The port budgets of each edge are counted from the mean
clock arrival at the block's port registers. The block's Liberty model gives
its insertion delay, and the chip's clock tree balances the block's ``clk`` pin
with that delay, as for any hardened block.

``rst_n`` is active low. It may be asserted asynchronously and is synchronized
inside, so the chip does not need to synchronize it. It must be low for at
least the time in the specification's Reset. There is only one reset domain,
so a reset always clears the whole block.

Power
-----

The block has one supply pair, VDD and VSS. Its static IR drop is analysed with
the sources on M9 at VDD and VSS bumps, each rail on a 50 um grid over the die
(VDD columns from x = 25 um, VSS columns from x = 50 um, three rows 50 um
apart about the die's middle). Each bump is taken as a 20 um pad that contacts
every M9 strap of its rail below it. The chip's bump plan must give at least
this, or the block's IR run has to be repeated with the chip's real sources. The bumps are taken as
ideal sources, so the chip's drop up to the bumps is not part of the block's
3% per rail. The estimated power at full traffic is in the specification's
Power.

Bring-up after reset
--------------------

After ``rst_n`` rises the block initialises its congestion map. Until that is
done ``ahb_hreadyout`` and ``cong_in_ready`` are low, and ``STATUS`` bit 0
reads 1 once it is done. Software then programs the block in this order:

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

``ahb_hreadyout`` is low during reset and until the map is initialised. This
differs from the AMBA rule that a slave holds HREADYOUT high in reset. The
chip's AHB-Lite interconnect must accept it. An access presented in the first
cycle after reset then waits and completes, and none is lost. A master that
times out slow slaves must allow for the map initialisation after reset.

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

Test
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` at its
east edge, with the lockup latches between partitions inside the block.
``scan_en`` must be low in functional mode. Shift runs at 100 MHz.
