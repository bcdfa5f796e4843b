TSU interface
=============

The traversal sort unit (``tsu``) takes box-tested wide nodes from eight box
testers, keeps a short stack for every ray in flight and issues each ray's
next node request. This document gives what you see at the ports of ``tsu``
and of its tile, ``tsu_tile``, and at the ring registers. It is written so
that you can verify the block from it. Cycle numbers count rising edges of
``clk`` and start at the cycle in which a transfer happens at a port.

Terms
-----

A *slot* is one of the ``RAYS`` ray contexts of a tile. ``RAYS`` is 7, and
slots 0 to ``RAYS`` - 1 exist. The slot field is 4 bits wide at every port,
so the ports do not change with ``RAYS``. A *tag* is ``{tile[2:0], slot[3:0]}``.
Slot bit 3 of ``req<t>_slot`` and ``retire_tag`` is always 0 at ``RAYS`` = 7,
because the top carries only the slot bits that a tile drives.

An *entry* is one stacked child, 48 bits wide: ``{ptr[31:0], key[15:0]}``.
A *key* is the upper half of the FP32 entry distance, rounded toward zero.
The ray's *distance* is the upper half of its FP32 closest-hit distance.
Keys and distances are compared as unsigned 16-bit numbers.

A ray is *in flight* from the node that starts it until its retire leaves the
tile. While in flight it has a stack of up to 8 entries in the tile, a
*spilled depth* of up to 255 entries kept in the L1, and at most one
outstanding node request and one outstanding refill read.

Normal operation
----------------

#. You start a ray with a node whose ``start`` bit is set, for a slot that is
   not in flight. This clears the slot's stack, sets its spilled depth to 0
   and its distance to +infinity (``16'h7F80``).
#. The tile sorts the node's hit children by key and pushes them, farthest
   first, so the nearest hit child is on top. Children with equal keys keep
   lane order, lane 0 counting as nearer. A key whose sign bit is set is
   taken as zero.
#. The tile pops the ray's top entry. If the entry's key is greater than the
   ray's distance, the entry is culled and the ray may pop again in the next
   cycle. Otherwise the tile issues a request ``{slot, ptr}`` and the ray
   waits for the answer.
#. You answer every request with exactly one node for that slot, with
   ``start`` clear. It may have no hit child. The tile pushes its hit
   children as in step 2.
#. When a ray's stack is empty, nothing is spilled and no refill read is
   outstanding, the tile retires it on the retire port. The slot is then free.
   At the top, the slot is free from the cycle in which its retire shows at
   ``retire_valid``.

When a push overflows the 8-entry stack, the oldest entries are spilled to
the L1 over the spill link. When the stack drains to the refill threshold,
the tile reads the newest spilled entries back. This is invisible to the
node, request and retire ports except for the time it takes.

Order of requests is kept per ray. The order between rays, and between
tiles, is free.

Top-level ports
---------------

Every port is synchronous to ``clk`` unless the table says otherwise.
``<t>`` is the tile number, 0 to 7. Budgets are from the mean clock arrival
at the registers, minimum input delay 30 ps on the 1.0 GHz ports.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==========================================
port               dir    width   description
=================  =====  ======  ==========================================
``clk``            in     1       core clock, 1.0 GHz
``ring_clk``       in     1       ring clock, 200 MHz, asynchronous to ``clk``
``test_clk``       in     1       test clock, 800 MHz, asynchronous to both
``rst_n``          in     1       core reset, active low, asynchronous
``ring_rst_n``     in     1       ring reset, active low, asynchronous
``scan_mode``      in     1       static test mode select
``scan_en``        in     1       scan shift enable, changes only while
                                  ``test_clk`` is stopped
``scan_in``        in     S       chain inputs, S = 73
``scan_out``       out    S       chain outputs
=================  =====  ======  ==========================================

Node input, south edge
~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ======  ====================================
port                     dir    width   description
=======================  =====  ======  ====================================
``node<t>_valid``        in     1       a node is offered
``node<t>_ready``        out    1       the tile accepts a node
``node<t>_start``        in     1       the node starts a new ray
``node<t>_slot``         in     4       slot of the ray
``node<t>_hit``          in     8       hit bit of each child
``node<t>_ptr``          in     256     child c's pointer in bits 32c+31:32c
``node<t>_key``          in     128     child c's key in bits 16c+15:16c
=======================  =====  ======  ====================================

A node is accepted in a cycle in which ``node<t>_valid`` and
``node<t>_ready`` are both high. ``node<t>_ready`` is the output of a tile
register and does not depend on ``node<t>_valid``. A node that has not been
accepted may be withdrawn or changed. Input budget 400 ps, output budget
400 ps.

Requests, retires and hit updates, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =========================================
port                dir    width   description
==================  =====  ======  =========================================
``req<t>_valid``    out    1       a node request is offered
``req<t>_ready``    in     1       the request is taken
``req<t>_slot``     out    4       slot of the requesting ray
``req<t>_ptr``      out    32      node pointer to fetch
``retire_valid``    out    1       a ray has finished
``retire_ready``    in     1       the retire is taken
``retire_tag``      out    7       tag of the finished ray
``hit_valid``       in     1       a closest-hit update
``hit_tag``         in     7       tag of the updated ray
``hit_dist``        in     32      FP32 closest-hit distance
==================  =====  ======  =========================================

Requests and retires follow the valid/ready rule: once valid is high, valid
and data hold until the cycle in which ready is high. Hit updates have no
ready and are taken in every cycle outside reset. Budgets are 450 ps.

Only ``hit_dist[31:16]`` is used. The new distance is the smaller of the
stored one and ``hit_dist[31:16]``. Taking the upper half before the minimum
gives the same result as after it, because truncation keeps order. An
update whose sign bit is set is larger than every stored distance and
changes nothing.

Spill link, east edge
~~~~~~~~~~~~~~~~~~~~~

==================  =====  ======  =========================================
port                dir    width   description
==================  =====  ======  =========================================
``spill_valid``     out    1       a flit to the L1
``spill_data``      out    128     the flit
``spill_credit``    in     1       one spill credit returned by the L1
``fill_valid``      in     1       a flit from the L1
``fill_data``       in     128     the flit
``fill_credit``     out    1       one fill credit returned by the block
==================  =====  ======  =========================================

Both directions are credit based, one flit a cycle at most, with no ready.
A sender holds one credit for each free flit buffer at the receiver and
spends one for each flit. A receiver returns a credit with a one-cycle pulse
when it frees a buffer. The block counts up to 15 spill credits. It grants
the L1 exactly 4 fill credits. Budgets are 550 ps.

Ring, west edge
~~~~~~~~~~~~~~~

===================  =====  ======  ========================================
port                 dir    width   description
===================  =====  ======  ========================================
``ring_in_valid``    in     1       a ring word
``ring_in_data``     in     16      the word
``ring_out_valid``   out    1       a ring word
``ring_out_data``    out    16      the word
===================  =====  ======  ========================================

The ring ports are synchronous to ``ring_clk``, with a budget of 2.25 ns.

Spill and refill link
---------------------

Flit format
~~~~~~~~~~~

Spill writes, refill reads and fills share one 128-bit format.

==========  ===============  ==============================================
bits        field            meaning
==========  ===============  ==============================================
127:126     ``kind``         ``01`` spill write, ``10`` refill read,
                             ``11`` fill
125         ``two``          the flit covers two entries
124:122     ``tile``         tile number
121:118     ``slot``         slot number
117:110     ``depth``        L1 depth of entry 0
109:96      reserved         zero when sent, ignored when received
95:48       ``entry1``       entry at ``depth`` + 1, when ``two`` is set
47:0        ``entry0``       entry at ``depth``
==========  ===============  ==============================================

The L1 keeps single entries by tile, slot and depth. Depth 0 is the oldest
spilled entry of the ray. A ray with spilled depth d holds its spilled
entries at depths 0 to d - 1.

* A spill write stores ``entry0`` at ``depth`` and, with ``two``, ``entry1``
  at ``depth`` + 1. Entry 0 is the older of the two. Unused entry bits are
  zero.
* A refill read asks for the entries at ``depth`` and, with ``two``, at
  ``depth`` + 1. Its entry fields are zero. A read covers the one or two
  newest spilled entries, so ``depth`` is d - 2, or d - 1 when d is 1.
* A fill answers one read with the same ``tile``, ``slot``, ``depth`` and
  ``two``, and the stored entries.

The flits from each tile reach the L1 in the order in which the tile sent
them. The L1 must answer a read with the data of every earlier write. Fills
for one tile may come back in any order, since a ray has at most one read
outstanding.

Stack, spill and refill rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A push of h hit children onto a stack of count c spills the
  c + h - 8 oldest entries when c + h > 8. They leave in spill writes of two
  entries, the last one of one entry when the number is odd, oldest first,
  and the spilled depth grows by their number.
* A spill that would take the spilled depth over 255 is not sent. The
  entries are lost and the status bit ``DEPTH_OVERFLOW`` is set.
* When a ray's count is at most the refill threshold, its spilled depth is
  not zero and it has no read outstanding, the tile sends one refill read.
  A read does not change the spilled depth. It goes through the tile's
  one queue for spill writes and reads, behind every spill write already
  queued, so that the L1 never reads a depth that has not been written.
* A fill lands in a cycle in which its tile pushes nothing. It is written
  under the ray's bottom entry, the newest spilled entry nearest the
  bottom, the count grows by the fill's entry count and the spilled depth
  falls by it.
* A fill is dropped when the ray has spilled since the read was sent
  (its ``depth`` plus its entry count no longer equals the ray's spilled
  depth), or when the fill does not fit in the stack. The ray's read is then no longer
  outstanding, and the tile sends it again when the rule above next holds.
* A fill for a ray with no read outstanding is dropped and sets
  ``FILL_UNEXPECTED``.
* A ray whose stack is empty while entries are spilled waits for its fill.

Credits and reset
~~~~~~~~~~~~~~~~~

The L1's end of the link is reset by ``rst_n`` together with the block.
While ``rst_n`` is low, and for 16 cycles after it rises at the port, the
block drives ``spill_valid`` and ``fill_credit`` low and ignores
``fill_valid`` and ``spill_credit``.

After that the block holds no spill credit and the L1 holds no fill credit.
Each receiver then grants its buffers as credits:

* The block pulses ``fill_credit`` in 4 consecutive cycles, from cycle 16 to
  cycle 20 after ``rst_n`` rises at the port. The exact cycle within that
  window depends on the reset synchronizer.
* The L1 must count ``fill_credit`` pulses from cycle 16 after ``rst_n``
  rises at the port. A credit that the L1 misses is lost for good.
* The L1 pulses ``spill_credit`` once for each of its buffers, no earlier
  than cycle 24 after ``rst_n`` rises at the port, and for at most 15
  buffers.

The block offers its spill credits to the two rows of tiles in alternate
cycles, and to the tiles of a row round robin. When exactly one credit is
free in the turn of the row that took the last grant, it is left to the
other row if a tile there has a flit waiting, so the flits of every waiting
tile leave for any grant of 1 to 15 buffers and any round trip.

Node port rules
---------------

================================================  ===========================
case                                              outcome
================================================  ===========================
start for a slot not in flight                    the ray starts
start for a slot in flight                        node dropped,
                                                  ``START_BUSY`` set
node without start for a slot with a request      children pushed, the ray
outstanding                                       no longer waits
node without start for any other slot             node dropped,
                                                  ``NODE_UNEXPECTED`` set
node for a slot of ``RAYS`` or above              node dropped,
                                                  ``SLOT_RANGE`` set
start with no hit child                           the ray starts and retires
================================================  ===========================

A node's slot is checked, and its ``STATUS`` bit set, when the node leaves
the tile's input register, 2 cycles after it is accepted, or later if the
push stage has stalled. The state of that cycle decides the outcome.

Latency. A node accepted in cycle 0 whose ray is not stalled gives its
request at the ``req<t>`` port in cycle 7 when its top entry is not culled.
The bound is 8 cycles. Counting each register in the cycle in which it holds
the node: the top's retiming register (1), the tile's input register (2),
the rank register (3), the push register (4), the stack entries (5), the
tile's request register (6) and the top's request register, which drives
the port (7). The pop reads the stack in cycle 5.

A dropped node takes no slot state and gives no request.

Meeting on one resource
-----------------------

====================================  ========================================
requests that meet                    outcome
====================================  ========================================
hit update and pop of the same ray    The pop culls against the distance
in one cycle                          held before the update. An update at
                                      the hit port in cycle n is used by
                                      every pop from cycle n + 3, so by every
                                      request at the ``req<t>`` port from
                                      cycle n + 5.
hit update and start of the same      The start sets +infinity after the
slot                                  update, so the update is lost. The
                                      outside rule below keeps this from
                                      mattering.
hit update for a slot not in flight   dropped
two updates of one ray                each is applied, so the ray keeps the
                                      smaller
fill and push of the same ray in one  The push is made and the fill waits.
cycle                                 Room and the no-spill test are made in
                                      the cycle in which the fill lands.
fill and push of different rays       The push is made and the fill waits.
fill and pop of the same ray          The fill waits while the ray can pop,
                                      so it lands after the pop's pointer
                                      update is written.
fill for a ray whose node is in the   The fill waits for the push. If the
pipeline                              push stage is stalled, the fill is
                                      dropped and the read is sent again,
                                      because the stalled push may wait for
                                      the very credit that the fill holds.
pop whose entry is culled             It waits, as a request would, for room
                                      in the request register.
node and retire of one slot           A slot retires only with no request
                                      outstanding, so no node can be due.
spilling push and a due refill read   The push captures the free spill
of one tile                           record. The next free record goes to
                                      the read, ahead of later spills.
refill reads of several rays of one   Round robin by slot. A read waits while
tile                                  its ray meets the read rule of Stack,
                                      spill and refill rules and has no node
                                      in the pipeline. The free spill record
                                      goes to the lowest waiting slot above
                                      the slot of the tile's last read, or
                                      else to the lowest waiting slot. After a
                                      core reset the lowest waiting slot goes
                                      first. A read that keeps waiting is
                                      therefore passed by at most one read of
                                      each other ray of its tile, ``RAYS`` - 1
                                      in all.
pops of several ready rays            one ray a cycle, round robin, order
                                      free
retires of several tiles              at most one a cycle, through a tree
                                      of two-way merges that alternate while
                                      both inputs wait, so every tile gets an
                                      equal share; order free
flits of several tiles on the link    order free between tiles, kept for
                                      each tile
====================================  ========================================

Hit update rule. An update must reach the hit port no later than the node
that answers the leaf whose test produced it. A later update would lower the
distance of the next ray in the same slot.

Reset rule for the outside. A core reset also clears all traffic for this
block in the node fetch, the box testers and the triangle unit. No request
issued before a core reset is answered after it, and no update made before
it arrives after it.

Resets
------

Both resets are asynchronous at the port and synchronized inside. No port
accepts a transfer while the logic behind it is in reset.

==============  =========================  =================================
reset           minimum low time           what it clears
==============  =========================  =================================
``rst_n``       64 ``clk`` cycles and 4    every ray, stack, spill queue,
                ``ring_clk`` cycles        credit, status bit and counter;
                                           the node, request, retire, hit
                                           and link ports
``ring_rst_n``  16 ``ring_clk`` cycles     the ring registers and every ring
                                           word in flight
==============  =========================  =================================

The resets reach the logic through a synchronizer and distribution
registers, so the block follows a port's reset up to 6 cycles of its clock
late, on both edges. From 6 ``clk`` cycles after ``rst_n`` falls until the
logic leaves reset, ``node<t>_ready``, ``req<t>_valid``, ``retire_valid``,
``spill_valid`` and ``fill_credit`` are low, and ``hit_valid``,
``fill_valid`` and ``spill_credit`` are ignored. Every
``node<t>_ready`` is high by cycle 7 after ``rst_n`` rises, the cycle after
the logic has left reset at the latest. A hit update before ``clk`` cycle 7
after ``rst_n`` rises may be ignored.

The tile's ring side learns of the core reset through a two-flop
``ring_clk`` synchronizer. Ring accesses to a tile are therefore not served
from 3 ``ring_clk`` cycles after its core logic enters reset until 2
``ring_clk`` cycles after it leaves reset, and are served from 3 ``ring_clk``
cycles after it leaves reset. An access whose header reaches the tile in the
first 3 ``ring_clk`` cycles after its core logic enters reset may still be
served, and a read then returns a value from before the reset or zero.
The refill threshold lives in the ring domain and keeps its value through a
core reset. The core uses the reset value 4 until it has taken the threshold
again, within 32 ``clk`` cycles plus 8 ``ring_clk`` cycles after ``rst_n``
rises.

From 6 ``ring_clk`` cycles after ``ring_rst_n`` falls until the ring leaves
reset, ``ring_out_valid`` is low and ring words at ``ring_in`` are dropped.
Send the first ring word no earlier than ``ring_clk`` cycle 6 after
``ring_rst_n`` rises.
After a ring reset, reads of ``STATUS`` and ``NODE_COUNT`` may return 0 for
up to 8 ``ring_clk`` cycles, until the ring domain's copy is renewed. A
``STATUS`` clear whose data word the tile took before ``ring_rst_n`` fell
still takes effect. The core keeps working and uses the refill
threshold that it last received. Once the ring is out of reset, the core
takes the threshold's reset value within 32 ``clk`` cycles plus 8
``ring_clk`` cycles.

Both resets may be applied together, in any order, and released in any
order.

Ring
----

The ring is one 16-bit register chain in the ``ring_clk`` domain. A word
entering at ``ring_in`` passes the top's ring master, the eight tiles in
order 0 to 7 and the master again, and leaves at ``ring_out`` after 10
``ring_clk`` cycles. Valid gaps are kept. Each stage holds a word for one
cycle, so tile t takes a word on the (t + 1)th ``ring_clk`` edge after the
edge on which the master took it from ``ring_in``.

An access is a packet of two valid words, the header and then the data.
Valid gaps between the two are allowed. Every tile counts words from the
ring reset, so a packet must never lose a word.

Header word:

======  ============  =====================================================
bits    field         meaning
======  ============  =====================================================
15      ``write``     1 for a write, 0 for a read
14      ``ack``       send as 0. The tile that serves the access sets it.
13:11   reserved      zero
10:8    ``tile``      target tile
7:4     reserved      zero
3:0     ``address``   register address
======  ============  =====================================================

The target tile serves the access if its core logic is out of reset, within
the cycles given in section Resets. It decides at the header whether it
serves a packet, and handles the data word as decided. It sets ``ack``,
writes the data word into the register for a write, and replaces the data
word with the register's value for a read. A packet for a tile that
does not serve it leaves with ``ack`` clear and its data unchanged. A write
never changes the data word. An address with no register is served with
``ack`` set, reads as zero and ignores a write.

Tile registers
~~~~~~~~~~~~~~

=======  ====================  ======  =====  ================================
address  register              access  reset  description
=======  ====================  ======  =====  ================================
0        ``ID``                RO      --     ``{9'b0, RAYS[3:0], tile[2:0]}``
1        ``REFILL_THRESHOLD``  RW      4      bits 2:0. A write whose 16-bit
                                              data word is above 6 stores 6.
2        ``STATUS``            RW1C    0      sticky error bits, cleared by
                                              writing 1
3        ``NODE_COUNT``        RO      0      nodes accepted, wrapping
=======  ====================  ======  =====  ================================

``STATUS`` bits:

===  ====================  ===================================================
bit  name                  set when
===  ====================  ===================================================
0    ``START_BUSY``        a start for a slot in flight was dropped
1    ``NODE_UNEXPECTED``   a node without start found no request outstanding
2    ``SLOT_RANGE``        a node or update named a slot of ``RAYS`` or above
3    ``FILL_UNEXPECTED``   a fill found no read outstanding
4    ``DEPTH_OVERFLOW``    a spill would have passed 255 entries
===  ====================  ===================================================

``STATUS`` and ``NODE_COUNT`` are counted in the core domain and copied to
the ring domain. A read returns a value that the register held at most 8
``ring_clk`` cycles before. A write of ``REFILL_THRESHOLD`` is used by the
core within 32 ``clk`` cycles plus 8 ``ring_clk`` cycles. A write of
``STATUS`` clears its bits within the same time.

A ``STATUS`` clear is also bounded against the events that set the bits
again. If the tile took no other ``STATUS`` write in the 4 ``ring_clk``
cycles plus 4 ``clk`` cycles before, the clear takes effect in the core
within 1 ``ring_clk`` cycle plus 4 ``clk`` cycles after the tile takes the
write's data word. An event at a port from then on sets its bit again, and
the bit stays set until the next clear. An event between the data word and
that bound may or may not be cleared. An event at a port before the data
word is cleared, unless its node or fill reaches the tile's check no
earlier than the cycle in which the clear takes effect (behind a stalled
push, for example). It may then be kept. At the nominal clock rates the
bound has passed when the write leaves ``ring_out``, so a driver can clear a
bit, start new work and know that every error of the new work is kept.

The bounds in ``clk`` and ``ring_clk`` cycles in this document hold for any
``ring_clk`` period of at least 3.5 ``clk`` periods.

Scan
----

``scan_mode`` selects the test clocks for every register and holds in
``func`` at 0. In ``shift`` and ``capture`` mode the top makes four phases
from ``test_clk``. Phase k clocks tiles 2k and 2k + 1, and phase 0 also
clocks the top's own registers.

======  ==========================  ==========================================
chain   ports                       registers
======  ==========================  ==========================================
0-8     ``scan_in[8:0]``,           the top's own, phase 0
        ``scan_out[8:0]``
9-72    ``scan_in[8t+16:8t+9]``,    tile t's chains 0 to 7, phase t/2
        ``scan_out[8t+16:8t+9]``
======  ==========================  ==========================================

Every chain lies in one level and one phase. Chains invert, because the
scan flop has only an inverted output. The chain map lists each chain's
registers in shift order.

Shift and capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase generator runs on ``test_clk``. It is held in reset while
``scan_mode``, synchronized by two ``test_clk`` edges, is low, and all
phases are low once ``test_clk`` has given 3 edges with ``scan_mode`` low.
In shift, phase k is high for one ``test_clk`` cycle in every four and rises
on the edge after phase k - 1's. In capture every phase is high for one
cycle in four, all together. You drive the sequence by ``test_clk`` edges.
With ``scan_mode`` and ``scan_en`` low, give ``test_clk`` at least 3 edges.
This clears the phase generator, which no other reset reaches. Then:

#. With ``test_clk`` stopped, set ``scan_mode`` and ``scan_en`` to 1. Phase 0
   first rises on the third ``test_clk`` edge, phase 1 on the fourth, phase 2
   on the fifth and phase 3 on the sixth.
#. Shift, and stop ``test_clk`` on an edge that raised phase 3. Every phase
   has then risen equally often, and phase 3 is high.
#. Set ``scan_en`` to 0. This takes every phase low at once, with no rising
   edge.
#. The next ``test_clk`` edge raises every phase together. This is the
   capture edge. It must come at least 5 ns after the last shift edge, so
   that a path launched by that edge has one capture period to settle, as in
   capture. Further capture edges follow every 4 ``test_clk`` edges.
#. Stop ``test_clk`` 1 to 3 edges after a capture edge, with all phases low.
#. Set ``scan_en`` to 1. All phases stay low. The next edge raises phase 0,
   and shifting restarts with every chain in step.

``scan_en`` may change only while ``test_clk`` is stopped, and it must be
low whenever ``scan_mode`` is low. Change ``scan_en`` no sooner than 2 ns
after the last ``test_clk`` edge, and then keep ``test_clk`` stopped for at
least 5 ns, so that every scan flop, clock gate and phase select has the new
value before the next edge. The generator takes
``scan_en`` without synchronizing it. The testbench asserts these rules and
the 5 ns before the capture edge.

Tile ports
----------

``tsu_tile`` keeps the top's prefixes. The top ties ``tile_id``.

=====================  =====  ======  ======================================
port                   dir    width   description
=====================  =====  ======  ======================================
``clk``                in     1       core clock, or the tile's phase
``ring_clk``           in     1       ring clock, or the tile's phase
``rst_n``              in     1       core reset, synchronous, active low
``ring_rst_n``         in     1       ring reset, synchronous to
                                      ``ring_clk``, active low
``tile_id``            in     3       tile number
``scan_en``            in     1       shift enable
``scan_in``            in     8       chain inputs
``scan_out``           out    8       chain outputs
``node_valid``         in     1       from the top's retiming register
``node_ready``         out    1       tile register
``node_start``         in     1
``node_slot``          in     4
``node_hit``           in     8
``node_ptr``           in     256
``node_key``           in     128
``req_valid``          out    1       request register
``req_ready``          in     1       room in the top's request skid buffer
``req_slot``           out    4
``req_ptr``            out    32
``retire_valid``       out    1
``retire_ready``       in     1
``retire_slot``        out    4
``hit_valid``          in     1       update for this tile
``hit_slot``           in     4
``hit_dist``           in     16      upper half of the FP32 distance
``spill_valid``        out    1       64-bit beat to the row's spill chain
``spill_data``         out    64
``spill_credit``       in     1       one flit credit
``fill_valid``         in     1       64-bit beat from the row's fill chain
``fill_data``          in     64
``fill_credit``        out    1       one flit credit
``ring_in_valid``      in     1
``ring_in_data``       in     16
``ring_out_valid``     out    1
``ring_out_data``      out    16
=====================  =====  ======  ======================================

The tile's ``rst_n`` and ``ring_rst_n`` come from the top's synchronizers and
are applied synchronously. At tile level a flit is two beats on consecutive
cycles, bits 63:0 first. A tile sends a spill flit only with a flit credit
from its chain stage, which grants 2 credits after reset. The tile grants
its chain stage 2 fill flit credits after reset and returns one for each fill
that has landed or been dropped.

An update at the tile's ``hit_valid`` in cycle m is used by every pop from
cycle m + 2.

At the tile a request or a retire moves in a cycle in which valid and ready
are both high. The top's ``req_ready`` and ``retire_ready`` are registers.
``req_ready`` belongs to a 2-entry skid buffer, so a tile can send a request
every cycle. ``retire_ready`` is the inverted flag of a one-entry buffer, so
a tile retires at most every other cycle. A tile whose rays wait to retire
retires every other cycle while the merges ahead of it are free.

Between ``node_valid`` at the tile and ``node_valid`` at the port there is
one register. ``node_ready`` at the port is the tile's register, through
buffers only.
