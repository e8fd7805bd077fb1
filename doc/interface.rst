Solstice-VOQ interface
======================

The block is seen through the ports of the top, ``solstice_voq``, and the
registers behind its AHB-Lite port. Each of the eight partitions, ``voq_port``,
is also hardened and has its own ports, which the top joins to the top's ports
with no register between them. This note gives every port of both levels, the
handshake rules, and the outcome wherever two requests can meet on one address
or resource. Rules and numbers that the specification already states are
referred to by its section titles and are not repeated here.

Widths are given at ``NUM_CLASSES`` = 3. A signal "in cycle t" is the value
sampled at the rising edge of ``clk`` that ends cycle t, as in the
specification's Partition pipeline.

Top ports
---------

Bus bit ``i`` or field ``i`` belongs to ``u_port<i>``, and field ``e`` of a
link bus belongs to link ``e``. The edge is the side of the die on which the
pins are placed.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - input
     - north
     - the only clock, also for AHB-Lite and scan shift
   * - ``rst_n``
     - 1
     - input
     - north
     - reset, active low, asserted asynchronously
   * - ``port_valid``
     - 8
     - input
     - north
     - bit i: a descriptor is offered to partition i
   * - ``port_ready``
     - 8
     - output
     - north
     - bit i: partition i takes a descriptor in this cycle, registered
   * - ``port_desc``
     - 384
     - input
     - north
     - bits 48i+47:48i: the descriptor for partition i
   * - ``port_throttle``
     - 16
     - output
     - north
     - bits 2i+1:2i: throttle code of partition i
   * - ``xbar_req``
     - 384
     - output
     - south
     - bit 48i+q: queue q of partition i has at least one unclaimed
       descriptor and its egress at least one unclaimed credit
   * - ``xbar_req_more``
     - 384
     - output
     - south
     - bit 48i+q: the same with at least two of each
   * - ``xbar_gnt_valid``
     - 8
     - input
     - south
     - bit i: a grant to partition i
   * - ``xbar_gnt_queue``
     - 48
     - input
     - south
     - bits 6i+5:6i: the granted queue of partition i
   * - ``xbar_desc_valid``
     - 8
     - output
     - south
     - bit i: partition i sends a descriptor
   * - ``xbar_desc``
     - 384
     - output
     - south
     - bits 48i+47:48i: the descriptor sent by partition i
   * - ``xbar_credit``
     - 128
     - input
     - south
     - bit 16i+e: one credit of egress e returned to partition i
   * - ``cong_in_valid``
     - 16
     - input
     - west
     - bit e: link e offers a congestion message
   * - ``cong_in_ready``
     - 16
     - output
     - west
     - bit e: the buffer of link e takes a message, registered
   * - ``cong_in_msg``
     - 192
     - input
     - west
     - bits 12e+11:12e: the message of link e
   * - ``cong_up_valid``
     - 1
     - output
     - west
     - a message is forwarded upstream
   * - ``cong_up_ready``
     - 1
     - input
     - west
     - upstream takes the message
   * - ``cong_up_msg``
     - 12
     - output
     - west
     - the forwarded message
   * - ``ahb_hsel``
     - 1
     - input
     - east
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 32
     - input
     - east
     - bits 11:0 are the byte address within the block, bits 31:12 are
       ignored
   * - ``ahb_htrans``
     - 2
     - input
     - east
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - input
     - east
     - write when high
   * - ``ahb_hsize``
     - 3
     - input
     - east
     - transfer size, only 010 is taken
   * - ``ahb_hburst``
     - 3
     - input
     - east
     - ignored
   * - ``ahb_hprot``
     - 4
     - input
     - east
     - ignored
   * - ``ahb_hwdata``
     - 32
     - input
     - east
     - write data
   * - ``ahb_hready``
     - 1
     - input
     - east
     - the previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - 32
     - output
     - east
     - read data
   * - ``ahb_hreadyout``
     - 1
     - output
     - east
     - the block's data phase completes in this cycle
   * - ``ahb_hresp``
     - 1
     - output
     - east
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - 1
     - input
     - east
     - scan shift, 0 in functional mode
   * - ``scan_in``
     - 16
     - input
     - east
     - inputs of the 16 scan chains
   * - ``scan_out``
     - 16
     - output
     - east
     - outputs of the 16 scan chains

At other values of ``NUM_CLASSES``, ``xbar_req`` and ``xbar_req_more`` are
8 x 16 x ``NUM_CLASSES`` bits wide and ``xbar_gnt_queue`` is 8 x
``QUEUE_BITS``. The message format on ``cong_in_msg`` and ``cong_up_msg`` is in
the specification's Link intake and combine.

Partition ports
---------------

The edge is the side of the partition. Ports marked "top" connect only to the
top's logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - input
     - north, middle
     - clock from the top's trunk
   * - ``rst_n``
     - 1
     - input
     - north, side
     - top: registered synchronous reset, active low
   * - ``port_valid``
     - 1
     - input
     - north, middle
     - a descriptor is offered
   * - ``port_ready``
     - 1
     - output
     - north, middle
     - the descriptor is taken in this cycle, registered
   * - ``port_desc``
     - 48
     - input
     - north, middle
     - descriptor
   * - ``port_throttle``
     - 2
     - output
     - north, middle
     - throttle code
   * - ``bl_enq_valid``
     - 1
     - output
     - north, side
     - top: enqueue event
   * - ``bl_enq_egress``
     - 4
     - output
     - north, side
     - top: egress of the enqueue event
   * - ``bl_deq_valid``
     - 1
     - output
     - north, side
     - top: dequeue event
   * - ``bl_deq_egress``
     - 4
     - output
     - north, side
     - top: egress of the dequeue event
   * - ``bl_level``
     - 32
     - input
     - north, side
     - top: bits 2e+1:2e, backlog level of egress e
   * - ``map_wr_valid``
     - 1
     - input
     - north, side
     - top: map write
   * - ``map_wr_word``
     - 7
     - input
     - north, side
     - top: map word, bit 6 selects the bank
   * - ``map_wr_mask``
     - 8
     - input
     - north, side
     - top: bit b writes entry byte b of the word
   * - ``map_wr_entry``
     - 8
     - input
     - north, side
     - top: entry written into every byte that the mask selects
   * - ``map_sw_valid``
     - 1
     - input
     - north, side
     - top: sweep write
   * - ``map_sw_word``
     - 7
     - input
     - north, side
     - top: map word, bit 6 selects the bank
   * - ``map_sw_mask``
     - 8
     - input
     - north, side
     - top: bit b rewrites entry byte b as medium with ``map_now``
   * - ``map_now``
     - 6
     - input
     - north, side
     - top: current time in ticks
   * - ``cfg_valid``
     - 1
     - input
     - north, side
     - top: configuration request
   * - ``cfg_sel``
     - 1
     - input
     - north, side
     - top: the request is for this partition
   * - ``cfg_write``
     - 1
     - input
     - north, side
     - top: write when high
   * - ``cfg_addr``
     - 9
     - input
     - north, side
     - top: route-table entry (0 to 255) or register 256 + k
   * - ``cfg_wdata``
     - 32
     - input
     - north, side
     - top: write data
   * - ``cfg_rvalid``
     - 1
     - output
     - north, side
     - top: a read-return byte
   * - ``cfg_rdata``
     - 8
     - output
     - north, side
     - top: read-return byte, zero when ``cfg_rvalid`` is low
   * - ``scan_en``
     - 1
     - input
     - north, side
     - scan shift
   * - ``scan_in``
     - 4
     - input
     - north, side
     - inputs of the four chains
   * - ``scan_out``
     - 4
     - output
     - north, side
     - outputs of the four chains
   * - ``xbar_req``
     - 48
     - output
     - south, middle
     - bit q: request of queue q
   * - ``xbar_req_more``
     - 48
     - output
     - south, middle
     - bit q: queue q can take a grant in consecutive cycles
   * - ``xbar_gnt_valid``
     - 1
     - input
     - south, middle
     - grant
   * - ``xbar_gnt_queue``
     - 6
     - input
     - south, middle
     - granted queue, ``class * 16 + egress``
   * - ``xbar_desc_valid``
     - 1
     - output
     - south, middle
     - a descriptor is sent
   * - ``xbar_desc``
     - 48
     - output
     - south, middle
     - descriptor
   * - ``xbar_credit``
     - 16
     - input
     - south, middle
     - bit e: one credit of egress e returned

Handshakes
----------

Valid and ready
~~~~~~~~~~~~~~~

``port_*``, ``cong_in_*`` and ``cong_up_*`` use valid and ready. A transfer
takes place in a cycle in which both are high.

* ``port_ready`` and ``cong_in_ready`` are registered and never depend on the
  valid input of the same cycle. The block reads the descriptor or message only
  in the cycle of the transfer, so a sender may hold, change or withdraw an
  offer that has not been taken.
* ``port_ready`` follows the specification's Intake rule, and ``cong_in_ready``
  its Link intake and combine.
* Once ``cong_up_valid`` is high it stays high, with ``cong_up_msg``
  unchanged, until the transfer or a reset. Forwards that find the upstream
  buffer full are dropped (specification, Upstream forward) and never stall
  the map writes.

Crossbar
~~~~~~~~

* The crossbar grants at most one queue of a partition in a cycle.
* It should grant queue ``q`` only while ``xbar_req[q]`` is high, and in two
  consecutive cycles only while ``xbar_req_more[q]`` is high in the second.
  When a grant shows in the requests is given in the specification's
  Requests.
* A grant that breaks these rules is not an error. It is good or void by the
  rule in the specification's Grants, and the outcomes are listed under
  `Grants against descriptors and credits`_.
* ``xbar_credit[e]`` returns one credit of egress ``e`` in each cycle it is
  high. The crossbar must never return more credits than were loaded and spent
  (specification, Credits).

Configuration bus
~~~~~~~~~~~~~~~~~

The top issues at most one request per cycle. Its timing, the route-table slot
and the four read-return beats are in the specification's Configuration bus. A
route-table write goes to every partition in the same cycle with every
``cfg_sel`` high. Every other request names one partition.

Events and map writes
~~~~~~~~~~~~~~~~~~~~~

``bl_*``, ``bl_level``, ``map_wr_*``, ``map_sw_*`` and ``map_now`` have no
handshake. Every event and every write is taken in the cycle in which it is
presented.

AHB-Lite
~~~~~~~~

The block is an AHB-Lite slave on ``clk``. Once out of reset, it samples an
address phase in every cycle in which ``ahb_hsel`` and ``ahb_hready`` are high
and ``ahb_htrans`` is NONSEQ or SEQ. The data phase follows and ends in the
first cycle in which ``ahb_hreadyout`` is high. Sizes, alignment, the ERROR response and the wait
states of each access are in the specification's AHB-Lite slave.

* Address and data phases are pipelined. The address phase of the next
  transfer is presented during the data phase of the current one and is
  sampled in the cycle in which the current one ends. Back-to-back transfers
  therefore follow each other with no idle cycle.
* ``ahb_hresp`` is OKAY during wait states. An ERROR takes two cycles: ERROR
  with ``ahb_hreadyout`` low, then ERROR with ``ahb_hreadyout`` high. An ERROR
  found on the write data comes after its one wait state.
* A write that ends in ERROR is dropped. Nothing changes in the top, in any
  partition or in the candidate copy. A read that ends in ERROR returns no data.
* The master may replace the next transfer with IDLE during the first ERROR
  cycle. A transfer that it keeps is sampled in the second ERROR cycle and runs
  normally.
* IDLE and BUSY get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are
  ignored, so each beat of a burst is a single access.
* The addresses that the specification's Register map does not list are
  unmapped, in the top's range and within each ``PORT[i]`` alike, and get
  ERROR.
* A write to a read-only register, ``PORT[i].AGE_LIMIT`` included, completes
  with OKAY and changes nothing.
* ``ahb_hrdata`` is valid only in the last cycle of a read that ends with OKAY.
* Transfers complete in order. A read returns every write that completed
  before it, to the same register or not, so a read that follows a write to
  the same address returns the written value.

Requests that meet
------------------

Enqueue and dequeue on one queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enqueue writes the queue's reserved tail through the banks' write ports, and
a dequeue reads its head through their read ports. Both can happen in the same
cycle on the same queue, and the queue's count moves by both.

* A descriptor enqueued at the end of I3 counts for grants processed from the
  next cycle on. A grant processed in the enqueue's own I3 cycle does not see
  it. A crossbar that waits for ``xbar_req`` never meets this case, because
  the request rises only after the enqueue (specification, Port latencies).
* A grant processed in the cycle after an enqueue reads the slot that the
  enqueue wrote at the end of the cycle before. This holds also for the second
  of two grants to one queue in consecutive cycles, which takes its slot from
  the next pointer that the first one read.
* A slot freed by a dequeue is not reserved again in the cycle in which it is
  freed (specification, VOQ manager).
* An enqueue never finds the store full, because ``port_ready`` falls before
  a descriptor that would find no free slot (specification, Intake rule).

Grants against descriptors and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant in cycle t is processed in cycle t+1. It is good when the queue still
has an unclaimed descriptor and its egress an unclaimed credit at that point,
and void otherwise. A void grant reads nothing, moves no pointer, count, credit
or pending count, gives no ``bl_deq_valid``, leaves ``xbar_desc_valid`` low in
cycle t+3 and adds one to ``VOID_COUNT``, which saturates.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - queues ``e`` and ``16 + e`` granted in consecutive cycles against the
       last credit of egress ``e``
     - the first grant is good and the second void
   * - one queue granted in consecutive cycles while ``xbar_req_more`` is low
     - the first grant is good. The second is void unless a descriptor and a
       credit have become unclaimed by the time it is processed.
   * - grant to a queue whose ``xbar_req`` is low
     - void unless a descriptor and a credit have become unclaimed by the time
       it is processed
   * - credit returned in cycle t and a grant of that egress
     - the credit counts for grants made in cycle t+1 or later. A grant made
       in cycle t does not see it.
   * - credit returned to an egress whose ``CREDIT[e]`` has not been loaded
     - ignored
   * - grant in flight across a reset
     - see `Reset in mid-traffic`_

Credit load
~~~~~~~~~~~

A write of ``CREDIT[e]`` whose request reaches the partition in cycle c
replaces the count at the end of cycle c+1 and sets the loaded bit. The cycles
below are those in which a signal is at the partition's port.

* A credit on ``xbar_credit[e]`` in cycle c or earlier is replaced with the
  rest of the old count. One in cycle c+1 or later is added to the loaded
  count.
* A grant of egress ``e`` in cycle c or earlier is good or void by the old
  count, and the credit it claims is replaced as well. A grant in cycle c+1 or
  later is charged to the loaded count.
* Before the first load after reset the loaded bit is clear, so every credit
  returned up to cycle c is lost.

The integration notes give the procedure that keeps credits from being in
flight at the load.

Map write against lookup
~~~~~~~~~~~~~~~~~~~~~~~~

A lookup and a map write of the same word follow the specification's Map reads
against map writes. A descriptor accepted in cycle t sees every write presented
at the partition in cycle t-1 or earlier and none presented in cycle t or
later. At the macro a read and a write of the same word at the same edge
return the old word.

Each map entry (group, p) has exactly one writing link, the candidate of plane
``p`` (specification, Link intake and combine). Messages of one link are
applied in the order in which they arrived, so the entry holds the last of them
that was combined, unless a sweep or the initialisation has rewritten it since.
A message on any other link leaves the entry alone and is counted in
``MSG_IGNORED``. The arbiter's order between links is free.

Message write against sweep write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In one cycle the message write and the sweep write go to different banks by
construction, so they never meet on one word.

* The sweep of a bank takes that bank, and a message to it waits, only when
  the bank's remaining words in the epoch equal the remaining cycles of the
  epoch. The wait is bounded in each epoch (specification, Age sweep), and
  ``MSG_STALL`` counts its cycles.
* A message written in epoch E sets the entry's stamp to E mod 4, and the sweep
  of epoch E rewrites only stamps of (E - 3) mod 4, so a sweep never replaces
  an entry that a message has written in the same epoch.
* A message write that is presented in the cycle in which the sweep visits
  its word is left out of that sweep write's byte mask, because the entry's
  stamp is rewritten only at the end of that cycle. The message's level
  stands, and the other entries of the word are swept as usual.
* A sweep write never changes what a lookup returns as a cost, because it only
  rewrites entries that a lookup already counts as medium.

Route-table access against lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access whose request reaches the partitions in cycle c takes the lookup slot
of cycle c+2, with ``port_ready`` low in cycle c+1. A descriptor accepted in
cycle c reads the old entry, and one accepted in cycle c+2 or later the new one
(specification, Configuration bus). The bubble costs one cycle of intake in
every partition that the request selects, all eight for a write and partition
``RT_SEL`` for a read, whether or not descriptors are waiting.

A route-table write also updates the top's candidate copy. A message is
combined in the cycle in which the arbiter takes it (specification, Link intake
and combine). One combined before cycle c uses the old candidates and one
combined after cycle c+2 the new ones. In between the order is free.

Register writes against their users
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition register written by a request in cycle c takes effect at the end of
cycle c+1.

.. list-table::
   :header-rows: 1

   * - Write
     - Outcome
   * - ``CTRL.enable``
     - ``port_ready`` follows the new value from cycle c+3. Descriptors
       already accepted are enqueued or dropped as usual.
   * - ``PEND_LIMIT``
     - path select uses the new limit in I2 from cycle c+3
   * - ``AGE`` (top)
     - the top writes the partitions' copies of ``AGE_LIMIT`` with a request
       of its own, which reaches the partitions two cycles after the ``AGE``
       write's address phase, as a partition-register write does, and takes
       effect as above. A new ``TICK_PERIOD`` takes effect as the
       specification's Time and age gives.
   * - ``LINK_PATH``
     - route-table writes from the next transfer on are checked against the
       new value, and entries already in the table are not checked again. The
       order against messages in the pipeline at the time of the write is
       free.
   * - ``BL_THRESH``
     - the order against backlog changes in the pipeline at the time of the
       write is free
   * - ``RT_SEL``
     - route-table reads from the next transfer on use the new partition

The status counters (``MSG_IGNORED``, ``FWD_DROP``, ``MSG_STALL``,
``DROP_COUNT`` and ``VOID_COUNT``) saturate at 0xFFFF and are cleared only by
reset.

Register write and the next read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read that follows a write on the bus with no idle cycle returns the written
value. This holds for the top registers, the route table and the partition
registers alike, ``PORT[i].AGE_LIMIT`` after an ``AGE`` write included, and a
write that ended in ERROR leaves the old value to the read.

* A top register is read in the read's address phase, with a write in its
  data phase in the same cycle already applied.
* A partition register is sampled in cycle c+2 of the read's request, as it
  stands after the end of cycle c+1. The write ahead of the read has taken
  effect by then. A count that moves with traffic (``CREDIT[e]``, ``FREE``,
  ``DROP_COUNT``, ``VOID_COUNT``) is returned as it stood in that cycle.
* ``RT_SEL`` and ``LINK_PATH`` act on the next transfer, as listed under
  `Register writes against their users`_.

Checks
~~~~~~

Each rule above where two requests meet is checked by a replay case of the
testbench (``+test=cases``, directed cases in ``tests/cases``) or by a native
run. The ``interface_*`` cases drive exactly the cycles named in the rules.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Checked by
   * - route-table write and lookups of the same group
     - ``latency`` (partition 0) and ``interface_route_access`` (every
       partition), with descriptors accepted in c and c+2. ``+test=route``
       does the same under random traffic.
   * - route-table read and lookups
     - ``latency`` and ``interface_route_access``, which checks the bubble on
       partition ``RT_SEL`` alone, with ``RT_SEL`` written just ahead of the
       read. ``+test=route`` checks every bubble.
   * - message and sweep on one bank
     - ``+test=messages`` (messages wait while a sweep is at its deadline,
       and ``MSG_STALL`` stays within its bound) and ``interface_sweep_message`` (messages
       to word 32 of bank 0 as the sweep of epoch 3 visits it). ``ages``
       checks entries written in the epoch before a sweep.
   * - map write and lookup of the same entry
     - ``latency`` (partition 0, bank 0) and ``interface_map_lookup`` (every
       partition, both banks, a level raised and lowered)
   * - credit load and returned credits or grants
     - ``interface_credit_load`` (a first load with returns from c-1 to c+2,
       reloads against returns and against grants, and a load of zero against
       a grant) and ``credits`` (returns before the first load)
   * - grant and enqueue on one queue
     - ``interface_grant_enqueue`` (a grant processed in the enqueue cycle of
       an empty queue, a head read in the enqueue cycle followed by a read of
       the new slot, and one enqueue and one dequeue in every cycle)
   * - register write and the next read
     - ``registers`` (``BL_THRESH``, ``AGE``, ``RT_SEL``, a route entry and a
       dropped ``AGE`` write), ``paths`` (``LINK_PATH``), ``reset``
       (``LINK_PATH`` and then a route-table write checked against it) and
       ``interface_register_read`` (``PEND_LIMIT``, ``CREDIT[e]``,
       ``CTRL`` and the ``AGE_LIMIT`` copies)

Reset in mid-traffic
--------------------

There is one clock domain, so a reset always resets the whole block. The
specification's Reset gives the timing of assertion, release and the map
initialisation.

During reset:

* ``port_ready``, ``cong_in_ready``, ``xbar_req``, ``xbar_req_more``,
  ``xbar_desc_valid``, ``cong_up_valid`` and ``ahb_hreadyout`` are low.
  ``port_throttle`` is 00.
* A transfer taken between the fall of ``rst_n`` and the third rising edge is
  lost with the rest of the queued state.
* Queued descriptors, queue and pending counts, credits and their loaded bits,
  backlog counters, link and upstream buffers, the candidate copy, every
  register and every status counter are lost. Registers return to their reset
  values.
* The route table keeps its contents. The map is rewritten by the
  initialisation.
* A grant processed while a partition is in reset has no effect and is not
  counted.
* An AHB transfer whose data phase has not ended when reset reaches the block
  is lost.

After reset ends:

* The map is initialised, with ``cong_in_ready`` and ``ahb_hreadyout`` low
  until it is done. A link message offered in the first cycle after reset is
  taken only once ``cong_in_ready`` rises.
* The block takes no AHB address phase in the cycle in which ``rst_n`` rises
  or in the three cycles after it, and the chip's interconnect completes none
  to it then. From the next cycle on, an access whose address phase ends
  before the map is initialised is held in its data phase with
  ``ahb_hreadyout`` low. It ends with its own wait states, counted from the
  cycle in which ``cong_in_ready`` rises, and with its own read data and
  response. On a bus whose ``ahb_hready`` is ``ahb_hreadyout``, an access
  presented in the first cycle after reset waits in its address phase until
  ``ahb_hreadyout`` rises, and then completes with its own wait states. No
  access is lost and none hangs.
* ``port_ready`` stays low until the map is initialised and software has set
  ``CTRL.enable``. A descriptor offered in the first cycle after reset is
  therefore not taken.
* A grant made in the first cycle after reset, or one still in flight from
  before it, finds every queue empty and is void, so ``VOID_COUNT`` counts it.
* Credits returned after reset are ignored until software loads ``CREDIT[e]``.
