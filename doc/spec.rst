Solstice-VOQ specification
==========================

Solstice-VOQ is the congestion manager and virtual output queue (VOQ) block of
a 16-port CXL 3 fabric switch with port-based routing (PBR). The switch holds
two of these blocks, and each serves eight ingress ports. The block runs on one
clock, ``clk``, at 1.0 GHz. That rate comes from the 128-byte datapath at x16
and 64 GT/s (128 GB/s), so a 256-byte flit takes two cycles and carries at most
two descriptors. Each ingress port enqueues and dequeues one descriptor per
cycle.

The block is built on ASAP7 with the SRAM release that withdraws the two-clock
128x64 register file. Every memory is rebanked on the 64x64 two-clock register
file with each port latency unchanged. The frozen latencies are in
`Port latencies`_.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
     - Macros
   * - Top
     - ``solstice_voq``
     - 1
     - about 23,500 cells of its own at synthesis, with the candidate copy and
       the epoch stamps
     - none
   * - Partition
     - ``voq_port``
     - 8, ``u_port0`` (west) to ``u_port7`` (east)
     - about 14,000 cells each at synthesis, with ``NUM_CLASSES`` = 3
     - 11 each, 88 in all

The whole block is about 174,000 placed cells and 88 macros. The early
estimate was 206,000 cells (24,000 a partition and 14,000 at the top). The
partition came out smaller because ``NUM_CLASSES`` may be at most 3, and the
top larger because of the candidate copy. The design was neither padded nor
cut to meet the estimate.

The sizing parameter is ``NUM_CLASSES`` in ``voq_pkg``, the traffic classes of
each egress. It may be 1 to 3. The plan had 2. The first synthesis gave 10,520,
12,495 and 14,377 cells at 1, 2 and 3 classes, so it is set to 3, the nearest to
the early estimate of 24,000 cells, which gives 16 x 3 = 48 queues per
partition. Throughput does not depend on it.

Common names used below:

.. list-table::
   :header-rows: 1

   * - Name
     - Value at ``NUM_CLASSES`` = 3
     - Rule
   * - ``NUM_QUEUES``
     - 48
     - 16 x ``NUM_CLASSES``
   * - ``QUEUE_BITS``
     - 6
     - bits of a queue number
   * - ``NUM_SLOTS``
     - 512
     - descriptor slots of one partition
   * - storage
     - 464
     - ``NUM_SLOTS`` - ``NUM_QUEUES`` (one reserved tail per queue)

Descriptor
----------

A descriptor is 48 bits. The block reads two fields and carries the rest
unchanged from ``port_desc`` to ``xbar_desc``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 11:0
     - destination PBR ID
     - bits 11:4 are the group (0 to 255)
   * - 13:12
     - class
     - a value of ``NUM_CLASSES`` or more is taken as ``NUM_CLASSES`` - 1
   * - 47:14
     - payload
     - opaque

The queue of a descriptor is ``class * 16 + egress``, where the egress is the
one chosen by path select.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per partition
     - Wrapper
   * - route table, 256 groups x 4 candidates
     - ``fakeram7_256x32`` (one port, ``clk``)
     - 1
     - ``route_table_ram``
   * - congestion map, 256 groups x 4 paths x 8 bits
     - ``fakeregfile_64x64`` (1R 1W, ``rclk`` and ``wclk``)
     - 2
     - ``map_bank``
   * - VOQ store, 512 slots x (48-bit descriptor, 9-bit next pointer)
     - ``fakeregfile_64x64``
     - 8
     - ``voq_bank``

``fakeregfile_128x64`` is withdrawn and appears in no netlist. The kit set-up
copies the ASAP7 platform without it, and every flow step reads that copy.

Both macros have typical timing only. Sign-off derates them by 10%, so every
figure that rests on them is an estimate. Both clocks of a register file take
``clk``, and each macro clock pin is gated by its read or write enable through
``clock_gate``, because the kit's Liberty charges 1.345 pJ on every clock edge
whether the macro is used or not.

A read and a write of the same word at the same clock edge return the old word.
The project's own models of both macros follow that rule.

Route table entry
~~~~~~~~~~~~~~~~~

Entry ``g`` is the 32-bit word at address ``g``. Byte ``p`` (bits 8p+7:8p)
describes candidate ``p``:

.. list-table::
   :header-rows: 1

   * - Bits of the byte
     - Field
   * - 7
     - valid
   * - 6:4
     - zero; written as given, read back as written
   * - 3:0
     - egress port

Congestion map
~~~~~~~~~~~~~~

The map holds 1024 entries of 8 bits, one for each (group, path). Group bit 7
selects the bank, bits 6:1 the word and bit 0 the 32-bit half. Inside a half,
path ``p`` is byte ``p``. So entry (g, p) is byte ``4 * g[0] + p`` of word
``g[6:1]`` in bank ``g[7]``. The top addresses a word with a 7-bit number whose
bit 6 is the bank.

At the top the bank of a message (``msg_group[7]``) is decoded twice: in the
link intake's own stall against the sweep's deadline (``link_intake``), and as
the bank of the message that the age sweep gives way to (``msg_bank`` of
``u_age_sweep`` in ``solstice_voq``). A change of banking must change both.

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Field
   * - 7:6
     - level: 00 low, 01 medium, 10 high, 11 counted as high
   * - 5:0
     - timestamp, the value of ``map_now`` in the cycle before a message or
       initialisation write is presented on ``map_wr_*``, and in the cycle in
       which a sweep write is presented on ``map_sw_*``

VOQ slot
~~~~~~~~

Slot ``s`` is word ``s[5:0]`` of bank ``s[8:6]``. Bits 47:0 hold the descriptor
and bits 56:48 the next pointer. Bits 63:57 are written as zero.

Withdrawn macro
~~~~~~~~~~~~~~~

The kit set-up removes every view of ``fakeregfile_128x64`` (LEF, Liberty,
GDS and Verilog) from its copy of the platform and fails if any remains. A
project check reads every netlist that the flow writes, from synthesis through
the hand-off views of both levels, and fails when the name appears in it.

Level coding and hop rule
-------------------------

Levels follow the reference paper *SRCPAR: Spike Response-Based Congestion
Prediction for Adaptive Routing for 2D NoCs*, section III-B: low 00, medium 01
and high 10, with 11 counted as high. Its spiking predictor is not used.

A congestion message that arrives on link ``e`` is combined with the local
level of egress ``e`` by the hop table of that section. Note that the table
lowers a medium or high message by one step when the egress is low, as the
paper's propagation rule does, so the combined level is the message level plus
the egress level less one, kept within low and high:

.. list-table::
   :header-rows: 1

   * - Message level
     - egress low
     - egress medium
     - egress high
   * - low
     - low
     - low
     - medium
   * - medium
     - low
     - medium
     - high
   * - high (10 or 11)
     - medium
     - high
     - high

Partition pipeline
------------------

Cycles are counted from the intake handshake. A signal "in cycle t" is the
value sampled at the rising edge that ends cycle t.

I0
  ``port_valid`` and ``port_ready`` are high in cycle t, and the descriptor is
  registered.
I1 (cycle t+1)
  The route table and both map banks are addressed with the group, and sample
  it at the end of the cycle.
I2 (cycle t+2)
  Path select. The chosen egress, its queue and the new pending count are
  registered at the end of the cycle.
I3 (cycle t+3)
  Enqueue. The descriptor and its next pointer are written into the VOQ store
  at the end of the cycle, and the queue's count and tail move there.

Path select
~~~~~~~~~~~

Each valid candidate ``p`` of the route entry has an egress ``e(p)`` and a cost,
the sum of two levels in 0 to 2:

* The map level of entry (group, p). Code 11 counts as 2. An entry whose age
  ``(now - timestamp) mod 64`` is greater than ``AGE_LIMIT`` counts as 1
  (medium), whatever its code. ``now`` is the ``map_now`` that the partition
  registered in cycle t+1.
* The egress level of ``e(p)``: the level given on ``bl_level`` (11 counts as
  2), raised by one, to at most 2, when the local pending count of that egress
  is ``PEND_LIMIT`` or more.

The lowest cost wins, and a tie goes to the lowest ``p``. The pending count of
the chosen egress rises by one at the end of I2. A dequeue from any queue of an
egress lowers its pending count by one at the end of the cycle in which the
grant is processed (see `Dequeue`_). A descriptor in I2 during cycle c sees the
pending counts as they stand at the start of cycle c, so it sees the choice of
the descriptor ahead of it. It sees the ``bl_level`` present at the port in
cycle c - 2.

``port_throttle`` gives, from cycle t+3 until the next descriptor replaces it,
the code of the descriptor accepted in cycle t:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 00, 01, 10
     - the lowest, over the valid candidates, of the higher of the map level
       and the egress level. 10 means that every candidate is high, and is the
       throttle request to the port parser.
   * - 11
     - the group has no valid candidate. The descriptor is dropped and
       ``DROP_COUNT`` counts it.

``port_throttle`` is 00 after reset.

Map reads against map writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition registers ``map_wr_*`` and ``map_sw_*`` on entry and writes the
bank one cycle later. A descriptor accepted in cycle t sees every map write
presented at the partition in cycle t-1 or earlier, and none presented in cycle
t or later.

VOQ manager
-----------

The store holds ``NUM_QUEUES`` singly linked lists over ``NUM_SLOTS`` slots.
Each queue owns a reserved tail slot that holds no descriptor. An enqueue writes
the descriptor into the reserved tail together with a pointer to a newly
reserved free slot, which becomes the tail. The old tail is never rewritten.
After reset queue ``q`` has head and tail at slot ``q``, and slots
``NUM_QUEUES`` to 511 are free.

A 512-bit bitmap marks the free slots. The next free slot is found one cycle
ahead. A dequeued slot is free again from the second cycle after its grant is
processed (cycle t+3 for a grant in cycle t).

Enqueue uses the banks' write ports and dequeue their read ports, so one
enqueue and one dequeue in the same cycle never conflict, on the same queue or
not.

Intake rule
~~~~~~~~~~~

``port_ready`` is registered. It is high in cycle t+1 only when all of these
hold at the end of cycle t:

* the partition is out of reset and ``CTRL.enable`` holds 1 during cycle t;
* the free slots, less the descriptors accepted but not yet enqueued or dropped,
  number at least one after the handshake of cycle t;
* no route-table access was requested in cycle t, because its slot is the
  lookup slot of cycle t+2 (see `Configuration`_).

In the second condition a dropped descriptor leaves the count at the end of its
I2. A slot freed by a grant in cycle g counts as free from the end of cycle
g+2, so ``port_ready`` can rise in g+3.

With no dequeue, exactly 464 descriptors (at ``NUM_CLASSES`` = 3) are accepted
after reset, less any that are dropped.

Dequeue
-------

Requests
~~~~~~~~

For each queue the partition counts unclaimed descriptors, and for each egress
unclaimed credits. A grant claims one of each. ``xbar_req[q]`` is high when
queue ``q`` has at least one unclaimed descriptor and its egress at least one
unclaimed credit. ``xbar_req_more[q]`` is high with at least two of each. Both
are registered, and a grant in cycle t is reflected in them from cycle t+2. The
crossbar may grant one queue in consecutive cycles only while
``xbar_req_more`` of that queue is high. A credit on ``xbar_credit`` in cycle t
is reflected from cycle t+2 as well.

Grants
~~~~~~

A grant (``xbar_gnt_valid`` with ``xbar_gnt_queue``) in cycle t is processed in
cycle t+1. If the queue then has an unclaimed descriptor and its egress an
unclaimed credit, the grant is good: the head slot is read, the queue's count
and the egress's credit fall by one, the egress's pending count falls by one,
and ``bl_deq_valid`` is high in cycle t+2 with the egress. The descriptor is on
``xbar_desc`` with ``xbar_desc_valid`` in cycle t+3, and the slot is free from
cycle t+3.

Otherwise the grant is void. This happens when two classes of one egress are
granted against its last credit, when the crossbar grants in consecutive cycles
against ``xbar_req_more`` low, and when grants are in flight across a reset.
Nothing is read, no pointer, count, credit or event moves,
``xbar_desc_valid`` stays low in cycle t+3, and ``VOID_COUNT`` counts it.

Grants to one queue in consecutive cycles are read at one per cycle. The head
pointer of the second read is the next pointer of the first, so the path from
the banks' read data to the next read address is a single-cycle path across
the eight banks.

Credits
~~~~~~~

``xbar_credit[e]`` high in a cycle returns one credit of egress ``e``. The
credit counts of a partition are 6 bits and are zero after reset. Returned
credits are ignored for an egress until its count is loaded through
``CREDIT[e]``, because credits of descriptors sent before a reset must not be
counted twice. Software loads the credits only after the crossbar has drained
or flushed the block's descriptors and returned their credits (integration
notes). A count never exceeds 63, and the crossbar must not return more
credits than were loaded and spent. A load whose request reaches the
partition in cycle c replaces the count at the end of cycle c+1. A credit on
``xbar_credit`` in cycle c or earlier, and the claim of a grant in cycle c or
earlier, are replaced along with the old count, and those in cycle c+1 or
later count against the loaded value. A credit returned in cycle t counts for
grants processed from cycle t+2 on.

Backlog events
~~~~~~~~~~~~~~

``bl_enq_valid`` with ``bl_enq_egress`` is high in cycle t+4 for the descriptor
accepted in cycle t, and ``bl_deq_valid`` with ``bl_deq_egress`` in cycle t+2
for a good grant in cycle t. A dropped descriptor and a void grant give no
event.

Top
---

Backlog sum
~~~~~~~~~~~

The top keeps 16 backlog counters of 13 bits, one per egress, from the eight
partitions' events. An event in cycle t changes the counter at the end of cycle
t+2. The level of egress ``e`` is 10 (high) when its counter is ``BL_HIGH`` or
more, 01 when it is ``BL_MED`` or more, and 00 otherwise. ``bl_level`` carries
it to all eight partitions from cycle t+4. Path select uses it two cycles later,
so a backlog change reaches every path selector within eight cycles of the
choice that made it.

Link intake and combine
~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 links (``cong_in_*``) has a two-entry buffer. ``cong_in_ready[e]``
is registered and high when the buffer has a free entry and the top is out of
reset with the map initialised. A round-robin arbiter takes one message per
cycle from the buffers. A message is 12 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - group
   * - 9:8
     - level
   * - 11:10
     - hops: the links the message has crossed, the one it arrived on included

A message from link ``e`` is raised by the level of egress ``e`` with the hop
table. It is combined in the cycle in which the arbiter takes it from its link
buffer, with the level of egress ``e`` that ``bl_level`` carries in the cycle
before. Its path is ``LINK_PATH[e]``. The top keeps its own copy of every
group's candidate egresses, written with the route table as a set of 16 bits
per group. The map entry (group, path) is written only when egress ``e`` is a
valid candidate of that group. The plane rule makes it candidate
``LINK_PATH[e]``, as long as ``LINK_PATH`` is not changed after the route table
is written. Other messages leave the map alone and are counted in
``MSG_IGNORED``, because a link outside the group's route must not overwrite
the level that its own candidate reported. The new entry is the combined level
with the timestamp that `Congestion map`_ gives for a message write.

The map write goes to all eight partitions in the same cycle on ``map_wr_*``.
A message taken into a link buffer in cycle t is presented on ``map_wr_*`` in
cycle t+3 at the earliest, and a descriptor sees it from cycle t+4. A message
that the arbiter takes in cycle a is presented on ``map_wr_*`` in cycle a+2
and, when the upstream buffer is empty, forwarded on ``cong_up_*`` in the same
cycle. Each cycle in which the sweep holds it delays both by one.

Upstream forward
~~~~~~~~~~~~~~~~

A message whose hops field is less than 3 is forwarded on ``cong_up_*`` with the
combined level and hops + 1, whether it wrote the map or not. The upstream
output has a two-entry buffer. A forward is dropped when both entries are held
and upstream takes neither in the cycle before the forward would appear on
``cong_up_*``. A dropped forward is counted in ``FWD_DROP``, and the map write
goes ahead.

Time and age
~~~~~~~~~~~~

``map_now`` counts ticks modulo 64, one tick every ``TICK_PERIOD`` cycles.
``TICK_PERIOD`` is at least 64 cycles. ``AGE_LIMIT`` is at most 31 ticks.
``map_now`` is 0 after reset, and an epoch starts at every multiple of 16
ticks, so the ``STATUS`` epoch field equals ``map_now[5:4]``. A new
``TICK_PERIOD`` takes effect with the first epoch that starts at least two
cycles after the ``AGE`` write's data phase ends.

Age sweep
~~~~~~~~~

An entry that is not written for a long time would, once 64 ticks old, read as
fresh. The sweep rewrites such an entry as medium with the current time after
it has gone at least 32 ticks without a write and before 64. A lookup counts an
entry older than ``AGE_LIMIT`` as medium already, so the sweep never changes
what a lookup sees.

The top keeps a 2-bit epoch stamp for each of the 1024 entries, set to the
current epoch number modulo 4 by every write. During epoch E the sweep visits
all 64 words of each bank once and writes, with a byte mask, the entries whose
stamp is (E - 3) mod 4. Those were last written in epoch E - 3, so their age is
33 to 63 ticks throughout epoch E. This holds the same information as three
written-this-epoch bitmaps.

Sweep writes use their own channel, ``map_sw_*``, and go to the bank that the
message write of that cycle does not use. Each bank's sweep ends with the
epoch's second-to-last tick. A bank's sweep takes precedence over a message to
the same bank only when its remaining words equal the remaining cycles of that
tick. A sweep write reaches the bank a few cycles after it is chosen, so ending
a tick early keeps every swept entry younger than 64 ticks until its write has
landed. A message therefore waits only when one bank receives messages in
nearly every cycle of an epoch, and then for at most 64 cycles in each epoch
(``MSG_STALL`` counts them). A stream of messages to groups below 128 alone is
such a stream, because group bit 7 selects the bank. We accept that bound
rather than change the map addressing, which the rebanking keeps. An entry
whose message write is presented in the cycle in which the sweep visits its
word is left out of that sweep write, so the message's level stands.

Message rate
~~~~~~~~~~~~

The top applies one message per cycle, apart from the cycles in which a
bank's sweep at its deadline holds a message to that bank. A sweep holds at
most its 64 words, one a cycle, in each epoch, and an epoch is 16 ticks of
``TICK_PERIOD`` cycles. A stream that names one bank in every cycle is
therefore applied at no less than 1 - 64 / (16 x ``TICK_PERIOD``) messages
per cycle. That is 960 messages in 1,024 cycles (93.75%) at the shortest
tick of 64 cycles, and 4,032 in 4,096 (98.4%) at the reset value of 256.
While a message is held the link buffers fill and ``cong_in_ready`` falls, so
no message is lost. The bench's saturated one-bank stream (``+test=messages``)
measures 967 messages per 1,000 cycles over a window that holds three sweeps
at 64-cycle ticks and part of an epoch at 256.

Map initialisation
~~~~~~~~~~~~~~~~~~

After reset the top writes all 128 words as medium with the current time, bank
0 on ``map_wr_*`` and bank 1 on ``map_sw_*``, in 64 cycles. ``cong_in_ready``
and ``ahb_hreadyout`` stay low until it is done, and then rise in the same
cycle, unless the AHB-Lite slave holds a data phase (see `AHB-Lite slave`_).
Every epoch stamp starts at epoch 0.

Configuration
-------------

AHB-Lite slave
~~~~~~~~~~~~~~

The slave takes 32-bit accesses (``HSIZE`` 010) aligned to a word. Any other
size, a misaligned address or an unmapped address gets a two-cycle ERROR
response, and a write is then dropped. ``HBURST`` and ``HPROT`` are ignored;
each beat of a burst is a single access. ``HTRANS`` IDLE and BUSY get a
zero-wait OKAY. Transfers complete in order, and a read returns the value of
every write that completed before its data phase, including the write just
ahead of it. A write to a read-only register completes with OKAY and changes
nothing. A partition register number that is not listed below is unmapped.

The slave leaves reset at the fourth rising edge after ``rst_n`` rises. From
then on it samples every address phase in which ``ahb_hsel`` and ``ahb_hready``
are high and ``HTRANS`` is NONSEQ or SEQ. Before that it takes none, so the
chip's interconnect must complete no address phase to the block while
``rst_n`` is low or in the four cycles from the one in which it rises.

``ahb_hreadyout`` is low during reset and stays low until the map is
initialised. The data phase of an access taken in that time is held, and it
ends with its own wait states, read data and response, counted from the cycle
in which ``cong_in_ready`` rises. On a bus whose ``ahb_hready`` is the block's
``ahb_hreadyout``, an access presented in the first cycle after reset waits in
its address phase instead, and is taken when ``ahb_hreadyout`` rises. A low
``ahb_hreadyout`` in reset differs from the AMBA rule that a slave holds
HREADYOUT high in reset, because a transfer taken then would be lost.

Once the map is initialised, the block drives ``ahb_hreadyout`` high with OKAY
in every cycle outside its own data phases.

.. list-table::
   :header-rows: 1

   * - Access
     - Data-phase wait states
   * - top register read, or write other than AGE
     - 0
   * - AGE write, route-table write, partition-register write
     - 1
   * - route-table or partition-register read
     - 8
   * - ERROR found on the address phase (size, alignment, unmapped)
     - 1, the first cycle of the two-cycle response
   * - ERROR found on the write data (``TICK_PERIOD`` below 64, plane rule)
     - 2, the wait state and then the two-cycle response

Register map
~~~~~~~~~~~~

Byte addresses within the block (``HADDR[11:0]``):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x564F5101
     -
   * - 0x004
     - BL_THRESH
     - RW
     - 0x0100_0040
     - [12:0] ``BL_MED``, [28:16] ``BL_HIGH``
   * - 0x008
     - AGE
     - RW
     - 0x0001_0010
     - [4:0] ``AGE_LIMIT``, [23:8] ``TICK_PERIOD``. A write with ``TICK_PERIOD``
       below 64 gets ERROR.
   * - 0x00C
     - LINK_PATH
     - RW
     - 0xE4E4_E4E4
     - [2e+1:2e] path of link e (reset: e mod 4)
   * - 0x010
     - RT_SEL
     - RW
     - 0
     - [2:0] partition that route-table reads come from
   * - 0x014
     - STATUS
     - RO
     -
     - [0] map initialised, [7:2] ``map_now``, [9:8] epoch mod 4
   * - 0x018
     - MSG_IGNORED
     - RO
     - 0
     - [15:0] saturating count
   * - 0x01C
     - FWD_DROP
     - RO
     - 0
     - [15:0] saturating count
   * - 0x020
     - MSG_STALL
     - RO
     - 0
     - [15:0] saturating count
   * - 0x400 + 4g
     - ROUTE[g]
     - RW
     - unknown
     - route table entry of group g. A write goes to all eight partitions and
       to the top's candidate copy. A read returns partition ``RT_SEL``'s copy.
   * - 0x800 + 0x100i + 4k
     - PORT[i].REG[k]
     - see below
     -
     - register k of partition i

Software writes ``LINK_PATH`` before the route table. A route-table write in
which a valid candidate ``p`` names an egress whose ``LINK_PATH`` is not ``p``
breaks the plane rule. It gets ERROR and is dropped everywhere. A write refused
by the plane rule sends no request to the partitions and takes no intake cycle.
The route table is not reset, so software writes every entry that traffic can
use before it sets ``CTRL.enable``.

Partition registers (k):

.. list-table::
   :header-rows: 1

   * - k
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - CTRL
     - RW
     - 0
     - [0] enable: the intake opens
   * - 1
     - PEND_LIMIT
     - RW
     - 32
     - [8:0]
   * - 2
     - AGE_LIMIT
     - RO
     - 16
     - [4:0], a copy of the top's field, written by the top
   * - 16 + e
     - CREDIT[e]
     - RW
     - 0
     - [5:0] count. A write loads the count and starts counting returned
       credits of egress e. [8] loaded (RO).
   * - 32
     - DROP_COUNT
     - RO
     - 0
     - [15:0] saturating
   * - 33
     - VOID_COUNT
     - RO
     - 0
     - [15:0] saturating
   * - 34
     - FREE
     - RO
     - 464
     - [9:0] free slots

Bits that the register map does not list read as 0, and writes to them are
ignored.

``DROP_COUNT`` counts a drop at the end of its I2, and ``VOID_COUNT`` a void
grant at the end of the cycle in which it is processed. ``MSG_IGNORED`` and
``FWD_DROP`` count a message at the end of the cycle after its map write is
presented or would be, and ``MSG_STALL`` counts each held cycle at the end of
the next cycle.

Configuration bus
~~~~~~~~~~~~~~~~~

The top drives ``cfg_valid``, ``cfg_write``, ``cfg_addr[8:0]`` and
``cfg_wdata[31:0]`` to all partitions, and ``cfg_sel`` to each. A partition
acts on a request when ``cfg_valid`` and its ``cfg_sel`` are high in a cycle c.
``cfg_addr`` 0 to 255 is a route-table entry, and 256 + k is register k.

* A register write takes effect at the end of cycle c+1.
* A route-table access takes the lookup slot of cycle c+2. The partition holds
  ``port_ready`` low in cycle c+1, so no descriptor is in I1 in cycle c+2. A
  descriptor accepted in cycle c reads the old entry, and one accepted in cycle
  c+2 or later reads the new one.
* A read returns 32 bits as four bytes on ``cfg_rdata`` with ``cfg_rvalid``
  high, least significant byte first, in cycles c+4 to c+7. ``cfg_rdata`` is
  zero in every other cycle.
* A register read samples the register in cycle c+2, after the updates at the
  end of cycle c+1, so it returns a write whose request reached the partition
  in cycle c-1 or earlier, and a count that moves with traffic as it stood in
  that cycle.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously at the top and released
through a two-flop reset synchronizer (``reset_sync``). The top sends each
partition a registered synchronous reset of equal depth, so all eight
partitions and the top's own logic leave reset in the same cycle. Registers in
the partitions have a synchronous reset or none, because ASAP7 scan flops have
no asynchronous reset.

There is one clock domain, so a reset always resets the whole block. ``rst_n``
must be low for at least four cycles. The logic of the top and of every
partition enters reset at the third rising edge after ``rst_n`` falls. From
then until reset ends, every ready, request and valid output is low. Each
ready output (``port_ready``, ``cong_in_ready``, ``ahb_hreadyout``) is also
gated by the registered reset of the logic behind it, so it is already low in
the cycle before that edge, and no transfer is taken at an edge at which its
logic is reset.

Queued descriptors, credits, counts, ``LINK_PATH`` and the candidate copy are
lost. The route table keeps its contents and the map is rewritten by the
initialisation. After every reset software writes ``LINK_PATH`` and every
route-table entry again before it sets ``CTRL.enable``. Until a group's entry
has been written since the reset, the candidate copy holds no valid candidate
for it, so its messages leave the map alone and are counted in
``MSG_IGNORED``. A route-table write is checked against the plane rule under
the ``LINK_PATH`` of that moment, so ``LINK_PATH`` is written first. Grants
that arrive during reset are dropped, and grants after it against the emptied
queues are void and counted. A grant to a queue number of ``NUM_QUEUES`` or
more is void as well.

After ``rst_n`` rises the block leaves reset within four cycles, initialises
the map in 64 cycles, and then raises ``ahb_hreadyout`` and ``cong_in_ready``.
The intake opens when software sets ``CTRL.enable``.

Port latencies
--------------

These latencies are frozen. The rebanking keeps all of them, and the testbench
checks each one. A partition's ports reach the top's ports with no register
between them.

.. list-table::
   :header-rows: 1

   * - From (cycle t)
     - To
     - Cycle
   * - intake handshake
     - ``port_throttle`` for that descriptor
     - t+3
   * - intake handshake
     - ``xbar_req`` of its queue, with a credit available
     - t+4
   * - intake handshake
     - ``bl_enq_valid``
     - t+4
   * - grant
     - ``bl_deq_valid``
     - t+2
   * - grant
     - ``xbar_req``, ``xbar_req_more`` updated
     - t+2
   * - grant
     - ``xbar_desc_valid`` and ``xbar_desc``
     - t+3
   * - ``xbar_credit``
     - ``xbar_req``, ``xbar_req_more`` updated
     - t+2
   * - ``cfg_valid`` (route-table access)
     - ``port_ready`` low
     - t+1
   * - ``cfg_valid`` (read)
     - ``cfg_rdata`` beats
     - t+4 to t+7
   * - ``bl_enq_valid`` or ``bl_deq_valid``
     - ``bl_level``
     - t+4
   * - ``cong_in`` handshake (no contention)
     - ``map_wr_valid`` at the partitions
     - t+3
   * - ``cong_in`` handshake (no contention, upstream empty)
     - ``cong_up_valid``
     - t+3
   * - AHB address phase
     - ``cfg_valid`` of a read
     - t+1
   * - AHB address phase
     - ``cfg_valid`` of a write
     - t+2

Floorplan
---------

The block is a strip a little over 6:1 (see `Die size`_), with the port
parsers along its north edge and the crossbar along its south edge. The eight
partitions stand in one row along the south edge, all in R0, with ``u_port0``
at the west end. The top's own logic is placed in three fenced regions:

* W, at the west end, takes the 16 links and holds their buffers, the arbiter,
  the candidate copy and the upstream output. The candidate copy is read by all
  16 link heads in the arbitration cycle, so it stands beside them.
* C, between ``u_port3`` and ``u_port4``, holds the backlog sum, the combine,
  map time, the epoch stamps, the age sweep, the map writes and the partition
  reset registers.
* E, at the east end, holds the AHB-Lite slave, the top registers, the
  configuration master, the reset synchronizer and the scan ports. AHB writes
  arrive 450 ps into the cycle and land in the top registers, so those stand
  beside the slave.

A spine runs along the strip above the partitions and carries every east-west
wire of the top (see `Spine`_). The spine and the gaps between neighbouring
partitions are plain channels. They hold only wires and repeaters and are at
most 12 um wide. Their widths are derived in `Die size`_.

::

   +---+-----------------------------------------------------------------+---+
   |   |                              spine                              |   |
   |   +-----+-+-----+-+-----+-+-----+-----+-----+-+-----+-+-----+-+-----+   |
   | W |  p0 |c|  p1 |c|  p2 |c|  p3 |  C  |  p4 |c|  p5 |c|  p6 |c|  p7 | E |
   |   |     | |     | |     | |     |     |     | |     | |     | |     |   |
   |   +-----+-+-----+-+-----+-+-----+     +-----+-+-----+-+-----+-+-----+   |
   |   |          south band         |     |          south band         |   |
   +---+-----------------------------------------------------------------+---+

   p0 to p7: u_port0 to u_port7      c: plain channel

Partitions route on M1 to M6. The top routes on M1 to M7, with M7 vertical,
and its supply grid uses M8 and M9.

Pins
~~~~

* The ``port_*`` pins of a partition are at the middle of its north edge, and
  the top's ``port_*`` pins for that partition are on the die edge directly
  above them. The ``xbar_*`` pins are placed the same way at the south edges,
  so no north or south bus runs along the strip.
* ``clk`` and ``rst_n`` are at the middle of the die's north edge, above C.
* ``cong_*`` are on the west edge, and ``ahb_*`` and ``scan_*`` on the east
  edge.
* A partition's ``clk`` pin is at the middle of its north edge. Its ``bl_*``,
  ``map_*``, ``cfg_*``, ``rst_n`` and scan pins are on the north edge to both
  sides of the ``port_*`` group, where they meet the spine.

Partition size
~~~~~~~~~~~~~~

We size the partition from its macros and an estimate of its cells at the
starting utilization of 52%, which counts cells and macros in the core. The
macro sizes come from the kit's LEF. The cell figures are estimates until the
first synthesis.

.. list-table::
   :header-rows: 1

   * - Content
     - Count
     - Area (um²)
   * - ``fakeregfile_64x64``, 8.36 x 28.0 um
     - 10
     - 2,341
   * - ``fakeram7_256x32``, 8.36 x 42.0 um
     - 1
     - 351
   * - scan flops, 0.36 um² each
     - about 2,600
     - about 950
   * - other cells, about 0.075 um² on average
     - about 21,400
     - about 1,600
   * - total
     -
     - about 5,240

At 52% that estimate needs a core of about 10,100 um², so the plan's first
cut was about 90 x 115 um. The core's height is set by the two VOQ columns of
four banks, 4 x 28 = 112 um. The placed partition has 416 rows (112.32 um),
the fewest that hold a column with every macro pin on the 0.048 um M4 grid.
After the first synthesis the core holds 2,177 um² of cells and taps (after
the scan swap) and 2,692 um² of macros, so at 52% it is 83.376 um wide. With
a 1.08 um margin on every side the partition is 85.536 x 114.48 um.

The macros stand in three columns:

* The route table and both map banks form a west column of 42 + 28 + 28 =
  98 um. They are mirrored (MY) so that their pins face east, toward the
  intake and path select.
* The eight VOQ banks form two columns of four at the east side, flush with
  the north and south core edges. The inner column's pins face west, toward
  the logic. The outer column's pins face a 5 um channel between the two
  columns, and its wires cross the inner column on M6, the only free
  horizontal layer over a macro. Over one 28 um bank M6 has 437 tracks at its
  0.064 um pitch, about 360 after the power straps, against at most 208
  signal pins of the bank.
* The logic lies between them in a corridor about 55 um wide. The intake
  enters at the middle of the north edge and the crossbar leaves at the middle
  of the south edge, so both 48-bit buses run through the corridor and never
  between macros.

Die size
~~~~~~~~

From north to south the die is the 11.88 um spine (see below), the 114.48 um
partitions, a south band of 1.62 um and a 1.08 um margin, so 129.06 um tall.
Every port switches and needs a buffer at its pin.
The band holds four rows under the partitions (the rest is the partitions'
0.54 um halo), where the buffers of the 168 crossbar ports of each partition
stand under their pins. Those buffers take about 54 um of a partition's
342 um of band rows, which leaves room for hold buffers on the same inputs.
The buffers of the port parser pins stand in the spine. Its
width is the eight partitions, the three top regions, six channels and four
halos beside C and the end regions, with a 1.08 um margin at each end:

.. list-table::
   :header-rows: 1

   * - Part
     - Width (um)
   * - eight partitions, 85.536 um each
     - 684.29
   * - W
     - 35.15
   * - C
     - 31.10
   * - E
     - 14.04
   * - six channels between neighbouring partitions, 2.16 um each
     - 12.96
   * - four halos of 1.08 um, the end margins and grid snapping
     - 6.75
   * - die
     - 784.296

Each top region is sized at 52% from the synthesized top (23,358 cells, with
every register counted at its scan flop's area): W holds 2,288 um² of cells
over 126.9 um of height, and C 1,851 um² over 116.10 um. E needs only about
180 um², but rows shorter than 14 um beside a partition get no taps, so it is
14.04 um wide.

Both kinds of plain channel stay under the 12 um limit. A channel between
neighbouring partitions is their two 1.08 um halos, 2.16 um, and holds no rows,
so only the spine takes repeaters. The spine is 40 rows of 0.27 um and the
1.08 um margin, 11.88 um, which is the most whole rows under the limit, and
`Spine`_ shows that its busiest cut fits in them. The partitions are placed on
a 0.432 um grid, which puts every partition pin on a top M5 track.

Spine
~~~~~

The spine carries every wire between the top's regions and the partitions'
north-side pins. The cut at the west edge of C carries:

.. list-table::
   :header-rows: 1

   * - Wires
     - Count
   * - ``bl_enq_*`` and ``bl_deq_*`` of ``u_port0`` to ``u_port3``
     - 40
   * - ``bl_level``
     - 32
   * - ``map_wr_*``, ``map_sw_*`` and ``map_now``
     - 46
   * - configuration request and the selects of ``u_port0`` to ``u_port3``
     - 47
   * - read return of ``u_port0`` to ``u_port3``
     - 36
   * - scan in and out of the eight chains through ``u_port0`` to ``u_port3``
     - 16
   * - link message into C and upstream message back to W
     - 31
   * - clock runs (the west half of the trunk and the branches of W and of
       the candidate table's gates), four partition resets and ``scan_en``
     - 8
   * - total
     - 256

In the spine's 11.88 um, M4 has 247 tracks at 0.048 um and M6 has 185 at
0.064 um. About 425 remain after the via stacks that feed the repeater rows,
so this cut uses about 60% of them. M7 is vertical and M2 belongs to the
repeater rows, so M4 and M6 carry every east-west wire. The registers that C
reads (``BL_THRESH``, ``AGE`` and ``LINK_PATH``) stand in E beside the AHB-Lite
slave (see Floorplan), so the cut at the east edge of C carries about 80 more
wires, about 300 in all, which is the busiest cut.

The clock runs in the spine (the root net, both halves of the trunk with their
pair nodes, and the repeated branches to W, to the candidate table's gates, to
C and to E) are routed on M6 and M7 only, and keep every other wire three
tracks away on M4 to M7. Each run therefore takes seven M6 tracks. East of
C five runs pass side by side (the east half of the trunk, its pair node, the
branch of E and the branch of C twice, since C's branch runs east and back),
and between 505 and 549 um six, where the east half runs out to its node and
back to the pair node beside the pair node's own net. On the routed top of
the release 1.2 candidate run the cut at 500 um carries 78 signal wires on
M6, 123 on M4 and 129 on M2, and at 518 um the six runs and 76 signal wires
take 118 of the 185 M6 tracks (64%), while M4 carries 128 of its 247 (52%).

Moving the three registers into C would not empty that cut. The AHB-Lite read
mux in E reads their next values, and ``LINK_PATH`` also enters the slave's
write check in the 450 ps that an AHB-Lite write has, so their wires would
cross the cut the other way and the write data would be added to them.

A repeated wire at the slow corner costs about 60 ps per 100 um on M6 and 73 ps
on M4, from the kit's layer RC and the drive of an RVT ``BUFx4f``. We use
65 ps per 100 um below, so half the strip (about 400 um) costs about 260 ps
and the whole strip about 520 ps. These are estimates until the first placed
top.

Clocking
--------

The block has one clock, ``clk``, which also runs the AHB-Lite port. The SDC
clock is named ``clk`` in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 1.000 ns
     - 0
     - 30 ps
     - 8 ps
   * - ``shift``
     - 10.0 ns
     - 1
     - 30 ps
     - 8 ps

The tree is built as follows:

* ``clk`` enters at the middle of the north edge, above C. The root buffer
  stands midway between the nodes of the trunk's two halves, under the port,
  and drives six wires along the middle of the spine on M6, each with a
  ``BUFx12f`` repeater every 100 um or less: the two halves of the partition
  trunk and one branch for each group of the top's registers (W, the
  candidate table's clock gates in W, C and E). Every branch wire is as long
  as the one to the farthest region, so C's runs east and back, and every
  branch sees the same wire and cells.
* These runs, the root net and the pair nodes keep to M6 and M7 and keep
  other wires three tracks away on M4 to M7 (see Spine). Without the rule
  their neighbours on the adjacent tracks coupled up to twice their grounded
  capacitance, more on the east half of the spine than on the west, and the
  east half of the trunk reached its partitions 31 ps later at SS. With the
  rule on M6 alone the router moved parts of the runs onto M4, where the
  rule did not hold. The region ends of the branches and the gate clusters
  have no rule, because W's crowding then cost setup and hold. The gate
  branch's last repeated leg, which drops 67 um on M7 into W to the branch
  buffer, keeps it.
* Each half of the trunk ends in a binary tree whose nodes stand midway
  between the partition pins below them. Each pair node drives the ``clk``
  pins of two partitions, at the middle of their north edges, and a buffer of
  its own for the lockup latches of their chains.
* Each partition builds its own tree from its ``clk`` pin, and its timing view
  gives that tree's insertion delay.
* Below the branches of W, C and E the tree builder grows the trees to the
  registers.
* The candidate table's 256 clock gates hang on 16 cluster buffers, each at the
  middle of 16 gates, and the gate branch ends at the middle of all 256. Each
  gate drives two leaf buffers, at the middle of the north and the south half
  of its 16 registers. Gates (``ICGx2`` to ``ICGx5``) and leaves (``BUFx4f`` to
  ``BUFx24``) are sized so that every gate's registers see about the same
  arrival, with clock edges of at most 70 ps at SS in the estimate.
* Delay cells (``BUFx2``, about 23 ps at SS and 11 ps at FF) in front of each
  branch buffer and each half of the trunk bring the mean arrival at the top's
  registers to the mean arrival at the partitions' registers at SS and at FF.
  They are counted after the tree on placement estimates, and again at global
  route, where the estimates follow the routed layers and the extraction
  rules. The count weighs the worst branch's error as much as the error of
  the mean, so that the branches stay together. A cell slows by about 2.05
  from FF to SS and the wires and trees by about 1.7, so one count leaves a
  few ps between the corners.
* Hold is repaired at global route, once the count is final. Hold buffers
  whose paths keep the hold margin and 2 ps more without them come out again
  after the repair.
* Every macro clock pin (``rclk``, ``wclk`` and the route table's ``clk``) has
  its own ``clock_gate``, enabled by that port's read or write enable, so a
  macro's clock runs only in the cycles in which it is accessed. Because the
  gated clock reaches the macro one gate later than the registers that drive
  its inputs, hold into the macros is checked at the fast corner with the
  rest.
* In shift mode ``scan_en`` opens every clock gate.

Crosstalk bound
~~~~~~~~~~~~~~~

Sign-off grounds every coupling capacitor at its own value, so a clock edge
that a switching neighbour slows down or speeds up is not seen. We bound that
effect on the clock nets with a second flat timing run of both levels
(``make check-crosstalk-bound``), in which every coupling capacitor between
a clock net and a signal net is grounded as follows. The clock nets are those
marked ``USE CLOCK`` in the level's routed DEF and every net that a buffer,
inverter, delay cell or clock gate drives from a clock net. The candidate
table's gate outputs are built by the flow's own script and marked as signal
nets, and are clock nets by the second rule.

.. list-table::
   :header-rows: 1

   * - Node
     - Late parasitics
     - Early parasitics
   * - clock net
     - 2 C
     - 0
   * - signal net
     - C
     - C

Coupling between two clock nets or between two signal nets keeps its value.
Late arrivals use the late parasitics and early arrivals the early ones, with
the 5% OCV of sign-off, and setup and hold are checked at SS and FF in both
modes. The factor of 2 is the Miller bound for a neighbour that switches
against the clock edge with a similar slew, and 0 the bound for one that
switches with it. Every signal net counts as a neighbour that switches at
the edge in the worse direction. No net is taken as static, because even the
configuration registers change on an AHB-Lite write while traffic runs. The
top's clocks and those of every copy of the partition are bounded.

The bound leaves out timing windows (a neighbour that cannot switch near the
edge counts all the same), the slew change beyond what the changed load
gives, glitches on a quiet clock, crosstalk on data nets, coupling below the
extractor's threshold, coupling between the top's wires and a partition's,
which neither level extracts, and neighbours much faster than the clock edge,
for which the factor can exceed 2. The kit has one set of RC rules, so the SS
and FF parasitics are one extraction and the corners differ in the cells only.
A port's budget counts from the clock arrival at a reference register, so an
input or output path takes the bound on the reference's clock path and on
its own register's, whose clock paths part at the root.

Crosstalk allowance
~~~~~~~~~~~~~~~~~~~

Sign-off's timing has no crosstalk, so the layout flow repairs the paths that
the bound costs most with an allowance. On the release 1.2 candidate layout
the bound cost the inputs 55 to 61 ps of hold and 58 to 62 ps of setup at SS,
and 25 to 33 ps of hold at FF (about half of SS's, as the clock paths are).
Paths between registers kept most of it through their shared clock path, and
outputs passed the bound as they stood.

.. list-table::
   :header-rows: 1

   * - Level and ports
     - Hold allowance
     - Setup allowance
     - Setting
   * - top, ``port_*``, ``xbar_*``, ``cong_*`` and ``ahb_*`` inputs
     - 30 ps
     - 60 ps
     - ``TOP_INPUT_CROSSTALK_ALLOWANCE``
   * - partition, ``port_*`` and ``xbar_*`` inputs
     - 30 ps
     - 60 ps
     - ``VOQ_PORT_INPUT_CROSSTALK_ALLOWANCE``

An input with an allowance is repaired as if it changed that much earlier and
arrived that much later. The constraints take the allowance only in the
flow's own mode and only where the flow's configuration sets it, so sign-off's
modes read the budgets of Timing budgets and Partition budgets unchanged.
Synthesis and the view sessions also read the flow's mode, and get no
allowance because their environment lacks the setting. The hold allowance is
FF's cost, since the hold repair is governed there, and the buffers that it
takes give SS about twice as much. The partition repairs its own paths from
the top's inputs, so an input that reaches a near and a far register
(``port_valid`` into the intake's space count) is padded on the near path
alone. The test pins take no allowance: they are quiet in ``func`` mode, and
in ``shift`` mode their budget is half of the 100 MHz period.

The repair at global route may use the hold buffers HB1xp67 to HB4xp67,
which the platform's list of barred cells excludes with every other cell
named ``xp``. They give two to three times a BUFx2's delay at FF for 0.8 to
1.4 times its area. Earlier stages keep the platform's list, because freed
from the start they became port, slew and setup buffers as well.

The allowance does not reach every input. The flow's hold repair leaves some
``cong_in_valid`` paths into the link intake short of its own target, and
one path between the candidate table's registers stays short at FF
(``runs/top_crosstalk_allowance.rst``). The hold ECO below closes them.

Hold ECO
~~~~~~~~

After detailed routing and fill, a scripted ECO stage (``make
eco-solstice_voq``, ``flow/solstice_voq/hold_eco.tcl``) pads the top's own
ends that miss hold under the crosstalk bound. Before that it gives setup
back to the ends that miss the setup floor under the bound:

1. The routed top is extracted from its DEF by OpenROAD with the kit's rules
   and via resistances, as sign-off's extraction is, and the clock nets'
   coupling is bounded by the bound's own rewriting of the parasitics. The
   layout tool's own extraction gave the trunk's nets about a fifth less
   capacitance and one path between the candidate table's registers 13.6 ps
   more hold slack under the bound, so it does not serve here.
2. The top is timed in ``func`` mode at SS and FF in one session, the
   partitions by their models, with the bound's early parasitics for early
   arrival and its late ones for late arrival.
3. A port that the tree step's repairs left without a buffer gets a BUFx3 at
   its pin, since every port has one.
4. Ends with less than 10 ps of setup slack at SS give back hold buffers of
   the flow. On each such end's worst setup path, the flow's hold buffers
   come out one at a time, the slowest first, where the hold slack through
   the buffer, less its own early delay, stays at 8 ps or more at both
   corners (the target of step 6 and 3 ps to spare). The flow pads the inputs
   for the bound's hold cost during the tree step, and on a few link inputs
   it leaves more delay than the bound's setup affords.
5. Where an end stays below the setup floor, the RVT and LVT cells on its
   worst path, the launching register included, take their SLVT twins, the
   slowest first. A swap is kept where the hold through the cell stays at
   5 ps or more at both corners, or where every path that it leaves below
   that ends at a register input of the top with 50 ps of setup to spare,
   which step 6 then pads. The twins share the layout, so no wire changes.
   An end at a partition pin keeps a floor of 30 ps in steps 4 and 5, since
   its model leaves out the bound on the partition's own clock: the flat
   bound read one such path 18.6 ps below the model's pin slack.
6. Every register input and output port of the top with less than 5 ps of
   hold slack at either corner gets a delay cell in front of one pin of its
   worst hold path. The pin is the one nearest the path's start whose setup
   slack, through that pin and under the bound, stays at 10 ps or more after
   a cell that covers the need, so that the ends behind it share the cell.
   Where no pin takes such a cell, the pin with the most setup slack gets the
   largest cell that it can take. Clock pins, the ports' own nets and the
   partitions' pins are never padded. The cells are BUFx2 and HB1xp67 to
   HB4xp67. Their delays are measured in place on the first pin, late and
   early at SS and early at FF, and setup pays the late delay while hold
   gains the early ones. The ends are timed again after each round, for up to
   six rounds.
7. The new cells are placed next to their loads with every other cell held,
   the nets whose pins changed are routed again, fill is put back, and the
   stage stops if the router leaves a violation.
8. The padded layout is extracted and bounded again, and timed at each corner
   in a session of its own, since the session with both corners drops the FF
   library's extra XOR2xp5 and XNOR2xp5 arcs. Those reports end the stage
   (``build/solstice_voq/eco/padded_slow.rpt`` and ``padded_fast.rpt``).

Ends in the partitions are not padded. Their models carry no bound, and the
flat bound passed every path between the levels on the release 1.3 run
(setup +13.5 ps at SS, hold +56.3 ps at SS and +19.5 ps at FF). The target
and the floors are the ECO's own margins for the differences between its
timing and the flat bound's, not limits. The flat
bound (``make check-crosstalk-bound``) judges the result.

Timing budgets
--------------

Setup is signed off at SS, 0.63 V and 100 C with OCV, and hold there and at FF.
The top's ports have these external delays, for input and output alike, in
both modes. Each is counted from the mean arrival of ``clk`` at the
registers that the port reaches, so the tree's insertion delay is not charged
to it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
   * - ``port_*``
     - north
     - 400 ps
   * - ``xbar_*``
     - south
     - 500 ps
   * - ``cong_*``
     - west
     - 550 ps
   * - ``ahb_*``
     - east
     - 450 ps
   * - ``scan_*``
     - east
     - 5,000 ps in ``shift`` mode, 100 ps in ``func`` mode

The tester shifts at 100 MHz and takes half of the 10 ns shift period each way,
so the test pins get 5,000 ps in ``shift`` mode. In ``func`` mode they are
quiet and get a token 100 ps, so that the chains may end anywhere along the
strip. A partition's scan pins add the 550 ps of spine from E that its
configuration outputs carry (see `Partition budgets`_), 5,550 ps and 650 ps.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's. All eight partitions share
one hardened block, so each figure is taken at the farthest partition
(``u_port0`` or ``u_port7``):

* ``port_*`` and ``xbar_*``: the top's budget plus the top's wire and buffer
  delay from its pin to the partition pin. The pins face each other across the
  spine or the south band, so this is one port buffer (about 30 ps) and at
  most 14 um of wire (about 10 ps).
* Inputs from the top's registers (``bl_level``, ``map_*``, the configuration
  request and ``rst_n``): the clock-to-output of the top register (about
  95 ps) plus the spine wire to the farthest partition pin.
* Outputs to the top's registers (``bl_*`` events and the read return): the
  spine wire plus the top register's setup time (about 30 ps).
* The spine wire is about 255 ps from C to the farthest partition pin (about
  390 um) and about 520 ps from E to the west pins of ``u_port0`` (about
  800 um).
* The inputs of the port parsers also carry the distance between the
  levels' clocks. The top's budgets count from its reference register, which
  sign-off times late with the 5% derate, and the partition's from the mean of
  its own registers, timed early. We measure the distance as the reference
  register's late arrival at SS less the mean early arrival at each half's
  partition pins plus the partition model's mean insertion, on sign-off's
  parasitics. On the routed top of the release 1.2 candidate run it is
  77.5 ps for the western partitions and 60.0 ps for the eastern ones
  (73.8 and 38.9 ps on release 1.1's layout). The trunk halves now reach
  their pins within 18.5 ps of each other there, and the rest is the derate
  on the clock paths that the two levels do not share, with the offset
  between their nominal means. The inputs therefore need at most
  400 + 40 + 78 = 518 ps, and their budget of 530 ps keeps 12 ps. Release 1.0
  needed 66 ps here. Before the candidate
  table's gated clocks were rebuilt the figure was 90 ps, and ``port_valid``
  into the intake's space count missed by 26.5 ps in flat timing at a budget
  of 440 ps while the partition alone met it by 62 ps.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Sum (ps)
     - Budget
   * - ``port_valid``, ``port_desc``
     - input
     - 400 + 40 + 78, and 12 of margin
     - 530 ps
   * - ``port_ready``, ``port_throttle``
     - output
     - 400 + 40
     - 440 ps
   * - ``xbar_gnt_valid``, ``xbar_gnt_queue``, ``xbar_credit``
     - input
     - 500 + 30
     - 530 ps
   * - ``xbar_req``, ``xbar_req_more``, ``xbar_desc_valid``, ``xbar_desc``
     - output
     - 500 + 30
     - 530 ps
   * - ``bl_level``, ``map_wr_*``, ``map_sw_*``, ``map_now``, ``rst_n``
     - input
     - 95 + 255
     - 350 ps
   * - ``bl_enq_valid``, ``bl_enq_egress``, ``bl_deq_valid``,
       ``bl_deq_egress``
     - output
     - 255 + 30
     - 290 ps
   * - ``cfg_valid``, ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - input
     - 95 + 520
     - 620 ps
   * - ``cfg_rvalid``, ``cfg_rdata``
     - output
     - 520 + 30
     - 550 ps
   * - ``scan_en``, ``scan_in``
     - input
     - 100 + 550 in ``func``, 5,000 + 550 in ``shift``
     - 650 ps (``func``), 5,550 ps (``shift``)
   * - ``scan_out``
     - output
     - 100 + 550 in ``func``, 5,000 + 550 in ``shift``
     - 650 ps (``func``), 5,550 ps (``shift``)

The partition's constraints (``flow/constraints/voq_port.sdc``) and its
sign-off configuration use exactly these budgets, and ``make
check-partition-budgets`` fails where either differs from this table. Only
the ``port_*`` inputs carry the distance between the clocks. The other
budgets leave out the OCV on the trunk's branches after they part, and flat
timing, which includes it, meets them as they stand.

The configuration request is the tightest input. Its 620 ps leave about 350 ps
inside the partition, which is enough for the route-access decision that goes
straight from ``cfg_valid`` into the ``port_ready`` register.

Scan
----

The block has full scan with a mux-D scan flop for every register, apart from
the two flops of the reset synchronizer, which need an asynchronous reset that
no scan flop of the kit has.

* Each partition has four chains, declared in its RTL as ``scan_in[3:0]`` and
  ``scan_out[3:0]``. The chains are stitched by location after the first
  placement. The partition has 2,819 registers at synthesis, so a chain holds
  704 or 705 flops.
* The top joins neighbouring partitions' chains into 16 chains, which start
  and end at ``scan_in[15:0]`` and ``scan_out[15:0]`` on the east edge. The
  top's own registers are spread over the 16 chains so that the chains stay
  close in length.
* A lockup latch (``DLLx1_ASAP7_75t_R``, open while ``clk`` is low) is placed
  at each crossing between partitions. Timing repair may upsize it.
* Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate``
  wrapper, with its ``SE`` pin on ``scan_en``. The top's layout resizes the
  candidate table's gates (see `Clocking`_).
* ``scan_en`` gets its own buffer tree to every scan flop and clock gate. It is
  0 in ``func`` mode and 1 in ``shift`` mode.
* Shift runs at 100 MHz in ``shift`` mode.

.. list-table::
   :header-rows: 1

   * - Top chain k
     - From ``scan_in[k]`` to ``scan_out[k]``
   * - 0 to 3
     - top registers, chain k of ``u_port0``, lockup latch, chain k of
       ``u_port1``
   * - 4 to 7
     - top registers, chain k - 4 of ``u_port2``, lockup latch, chain k - 4
       of ``u_port3``
   * - 8 to 11
     - top registers, chain k - 8 of ``u_port4``, lockup latch, chain k - 8
       of ``u_port5``
   * - 12 to 15
     - top registers, chain k - 12 of ``u_port6``, lockup latch, chain
       k - 12 of ``u_port7``

A top chain then holds two partition chains and a sixteenth of the top's
7,467 scan flops (7,469 registers at synthesis less the two of the reset
synchronizer), about 467. The flops behind one clock gate stay together in one
chain, so a chain's share of the top can differ from that by a few tens. A
chain is then about 467 + 2 x 705 = 1,877 flops long, and one load takes about
18.8 us at 10 ns a shift. The top's share is large because of the candidate
copy and the epoch stamps. The integration notes list the chains as built
(Test).

Power
-----

Each partition has its own grid: M1 and M2 rails along the rows, M5 and M6
straps over the whole core, macros included, and supply pins on M6. The
macros' supply pins are on M4, and the M5 straps that cross them connect to
them.

The top's grid is M8 and M9 over the whole die. M7 stripes and vias join it to
the partitions' M6 pins and to the M6 straps of the top regions. Along the
spine the repeater rows take their supply through short stacks under the M7
stripes, and no M6 strap runs along it, so its M6 tracks stay free for
signals.

Supply enters from VDD and VSS bumps on M9, each rail on a 50 um grid, which
sign-off takes as the power sources. This is an assumption about the chip's
bump plan, which the integration notes give in full (Power).

Sign-off adds 1.5 mW for every ``fakeregfile_64x64`` and 1.2 mW for every
``fakeram7_256x32`` to the macro's Liberty power. The Liberty itself charges
1.345 pJ on every edge of a macro clock pin whether the macro is accessed or
not. An ungated register file would draw about 5.4 mW at 1 GHz on that alone,
which would put about four times the planned current on the grid. Every macro
clock is therefore gated by its enable (see `Clocking`_).

Our estimate for one partition at full traffic:

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - gated macro clocks, about five accesses per cycle at 2.69 pJ each
     - 13.5
   * - sign-off's macro figures, 10 x 1.5 + 1 x 1.2
     - 16.2
   * - cells and clock tree
     - about 8
   * - partition
     - about 38

With about 15 mW in the top the die comes to about 320 mW, or about 460 mA at
0.7 V. A 50 um grid gives 32 to 48 bumps of each rail over the die, as the
grid falls, so each carries 10 to 15 mA. These figures are estimates. The
grids and the bump assumption are sized on a power run with the workload's
activity after the first placement.

Static IR drop is at most 3% per rail, 21 mV at 0.7 V. The drops of the two
levels add, because a partition's cells see the drop of the top's grid and of
their own, so the limit is split between them by the current that each grid
carries and the distance it carries it:

* The top's grid carries the whole die's current, about 460 mA, from bumps
  50 um apart over M9 and M8 to every M7 stripe.
* A partition's grid carries only its own, about 55 mA, and no cell is more
  than 5.4 um along M6 from an M7 stripe of the top (10.8 um pitch).

We therefore give the top two thirds: at most 2.0% (14 mV) in the top and
1.0% (7 mV) in the partition.

Vt policy
---------

* Synthesis maps to RVT first.
* LVT and then SLVT cells are used only where timing needs them, such as the
  I2 loop and the next-pointer path.
* SLVT cells are at most 35% of the standard cells of each level, counted
  without fill, tap and decap cells. A project check counts them on the placed
  and routed design.
