Interface
=========

The block takes one 104-bit key per pipe clock cycle and returns, exactly 11
cycles later, whether a rule matched, the index of the first matching rule and
that rule's 64-bit action. Tables are written by messages on a 16-bit register
ring that runs on its own clock. A 520-bit header bus of the neighbouring block
passes through unchanged, two pipe clock cycles late.

Ports
-----

All ports are synchronous to the clock given, sampled and launched on its rising
edge. Reset ports are active low and may change at any time.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``pipe_clk``
     - in
     - 1
     -
     - pipe clock, 1.15 GHz (A0) or 1.2 GHz (B0)
   * - ``pipe_rst_n``
     - in
     - 1
     -
     - pipe domain reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``pipe_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring domain reset
   * - ``key_valid``
     - in
     - 1
     - pipe
     - a key is presented in this cycle
   * - ``key_data``
     - in
     - 104
     - pipe
     - lookup key
   * - ``res_valid``
     - out
     - 1
     - pipe
     - result of the key presented 11 cycles earlier
   * - ``res_hit``
     - out
     - 1
     - pipe
     - a valid rule matched
   * - ``res_index``
     - out
     - 11
     - pipe
     - index of the first matching rule
   * - ``res_action``
     - out
     - 64
     - pipe
     - action word of that rule
   * - ``hdr_in``
     - in
     - 520
     - pipe
     - neighbour's header bus
   * - ``hdr_out``
     - out
     - 520
     - pipe
     - ``hdr_in`` two cycles later
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a flit is presented
   * - ``ring_in_sop``
     - in
     - 1
     - ring
     - the flit is the first of a message
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a flit is forwarded
   * - ``ring_out_sop``
     - out
     - 1
     - ring
     - the forwarded flit is the first of a message
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - forwarded flit
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 24
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - shift
     - scan chain outputs

There is no backpressure. A key is accepted in every cycle in which
``key_valid`` is high, outside reset.

Key and search key
------------------

.. list-table::
   :header-rows: 1

   * - ``key_data`` bits
     - Field
   * - 103:72
     - source IPv4 address
   * - 71:40
     - destination IPv4 address
   * - 39:32
     - protocol
   * - 31:16
     - source L4 port
   * - 15:0
     - destination L4 port

The range encoder replaces each 16-bit L4 port by a 12-bit code, so the search
key is 96 bits:

.. list-table::
   :header-rows: 1

   * - Search key bits
     - Field
   * - 95:64
     - source IPv4 address
   * - 63:32
     - destination IPv4 address
   * - 31:24
     - protocol
   * - 23:18
     - source port, layer 1 code
   * - 17:12
     - source port, layer 0 code
   * - 11:6
     - destination port, layer 1 code
   * - 5:0
     - destination port, layer 0 code

Slice ``s`` (0 to 15) is search key bits ``6s+5`` to ``6s``. Slices 0 to 3 are
therefore the four port codes, each exactly one slice.

Range codes
~~~~~~~~~~~

Each port has two layers, and each layer has six 16-bit boundaries ``b[0]`` to
``b[5]``. The thermometer code of a port value ``p`` in one layer has bit ``i``
set when ``p >= b[i]``. Software keeps the boundaries of a layer in ascending
order, so that the seven intervals give the codes 000000, 000001, 000011, up to
111111, and any run of adjacent intervals is one ternary word of the code.

Boundaries are held in two banks, and one bank is active. Bank 0 gives the
thermometer code, and bank 1 gives the thermometer code XOR 101010, so rows
written for one bank are never read for a key encoded by the other. After reset
every boundary is 0 and bank 0 is active, so every port value encodes as 111111.

Lookup
------

The block holds ``4 x RULES`` rules. ``RULES`` is 512 in this revision. Rule
``r`` of partition ``p`` has the global index ``p * 512 + r``, which is the
value of ``res_index``. A rule matches a search key when, for each of the 16
slices, bit ``r mod 256`` of row ``v`` of the match table ``(p, s, r div 256)``
is set, where ``v`` is the value of slice ``s``, and bit ``r`` of the valid mask
of partition ``p`` is set. Rules ``RULES`` to 511 of a partition never match.

The result is the matching rule with the lowest global index. ``res_action`` is
the action word of that rule. With no match, ``res_hit``, ``res_index`` and
``res_action`` are 0.

Latency and rate
~~~~~~~~~~~~~~~~

Counting the rising edge that samples ``key_valid`` high as edge 0, the result
is launched by edge 11 and sampled by the next block at edge 12. The latency is
11 pipe clock cycles for every key, whatever the traffic and the writes. A key
may be presented in every cycle.

The outputs ``res_hit``, ``res_index`` and ``res_action`` are 0 in every cycle
in which ``res_valid`` is low.

Header bus
~~~~~~~~~~

``hdr_out`` equals ``hdr_in`` as sampled two rising edges of ``pipe_clk``
earlier. The two stages have no reset and no enable, so the bus passes data
during reset too and is unknown for two cycles after power-up.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Reset value
   * - match tables ``(p, s, h)``
     - 128 memories of 64 rows x 256 bits
     - none (random at power-up)
   * - valid masks
     - 4 x 512 bits
     - 0
   * - action table
     - 2,048 words of 64 bits
     - none (random at power-up)
   * - boundaries
     - 2 banks x 2 ports x 2 layers x 6 x 16 bits
     - 0
   * - active bank
     - 1 bit
     - 0

Memories power up with random contents, so software clears them (target 5) for
rows 0 to 255 before it enables any rule.

Ring messages
-------------

A message is exactly 18 flits: a header, an address flit and 16 data flits.
The first flit has ``ring_in_sop`` set and the others have it clear. Flits may
be separated by idle cycles (``ring_in_valid`` low), which are ignored.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits
     - Content
   * - 0
     - 15:12
     - hop count
   * - 0
     - 11:9
     - target
   * - 0
     - 8:0
     - ignored
   * - 1
     - 15:0
     - row address, by target
   * - 2 to 17
     - 15:0
     - row data, flit ``2 + k`` carrying bits ``16k+15`` to ``16k``

.. list-table::
   :header-rows: 1

   * - Target
     - Name
     - Address bits
     - Data
   * - 0
     - match row
     - 12:11 partition ``p``, 10:7 slice ``s``, 6 half ``h``, 5:0 row ``v``
     - 256 bits, bit ``b`` for rule ``256h + b``
   * - 1
     - mask row
     - 12:11 partition ``p``, 6 half ``h``
     - 256 bits, bit ``b`` is the valid bit of rule ``256h + b``
   * - 2
     - action row
     - 8:0 local rule ``r``
     - bits ``64p+63`` to ``64p`` are the action of rule ``r`` of partition ``p``
   * - 3
     - boundary row
     - 1 bank, 0 port (0 destination, 1 source)
     - bits ``16i+15`` to ``16i`` are ``b[i]`` of layer 0, bits ``96+16i+15`` to ``96+16i`` those of layer 1
   * - 4
     - bank commit
     - 0 bank to make active
     - ignored
   * - 5
     - table clear
     - 7:0 row ``v``
     - ignored, zeros are written
   * - 6, 7
     - none
     -
     - the message is taken and discarded

Address bits not listed are ignored. A table clear writes zero to row ``v`` of
the 8 action memories (256 words each), which zeros the actions of local rules
``v`` and ``256 + v`` in every partition, and, for ``v`` below 64, to row ``v``
of every match table. It changes no valid mask and no boundary. Every write names
the whole state it sets, so repeating a message is harmless.

Ring node
~~~~~~~~~

The node forwards through one register: a flit that ``ring_in`` carries in one
``ring_clk`` cycle is carried by ``ring_out`` in the next. Each message is either
forwarded or taken:

- A header with a hop count other than 0 is forwarded with the count
  decremented by one and its other bits unchanged. The rest of the message
  follows unchanged.
- A header with a hop count of 0 addresses this block. The node takes the
  message and forwards none of its flits, so ``ring_out_valid`` is low in
  those cycles.

A header ends any message that is being taken, whatever the hop count of the
new one. A taken message that has fewer than 18 flits when the next header
arrives, or when the ring reset is asserted, is discarded. Flits after the
18th and before the next header are discarded too. ``ring_out_sop`` and
``ring_out_data`` are 0 in every cycle in which ``ring_out_valid`` is low.

Writes
------

A complete message with a target from 0 to 5 is a write. The node holds up to
two writes on the ring side and passes them in order to the pipe domain, which
holds up to two more. A write holds one of these four places from the
``ring_clk`` edge that samples its last flit until edge 10 of its slot,
counting the rising edge of ``pipe_clk`` that samples the slot as edge 0, as
for a key. A write that completes while all four are held is discarded, and one that completes
within 4 ``ring_clk`` cycles after a place is freed may be. The ingress pipe
leaves ``key_valid`` low in at least one cycle of any 128, and the ring sender
issues at most one write to this block in any 128 pipe clock cycles, counted
between the ``ring_clk`` edges that sample the last flits of the two messages.
With that traffic no write is discarded, and every write takes a
slot within 256 cycles of being ready.

Each write takes one empty key slot (a cycle in which ``key_valid`` is low) and
travels down the pipeline in it, so every key presented before that slot is
looked up in the old tables, and every key presented after it in the new ones.
Writes take slots in the order in which their messages completed, and two
writes can take consecutive empty slots.

A write takes the first empty slot that comes after it is ready. It is never
ready before the ``ring_clk`` edge that samples the last flit of its message,
and it is ready at the latest 2 ``ring_clk`` cycles plus 10 ``pipe_clk`` cycles
after that edge, or after the slot of the write ahead of it if that is later.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and keys in flight
     - keys before the write's slot see the old tables, keys after it the new
   * - two writes to one row
     - applied in message order, the later one stays
   * - a bank commit and keys
     - keys before the commit's slot are encoded with the old bank, keys after it with the new
   * - a boundary row written to the active bank
     - keys after its slot are encoded with the new boundaries, against the old rows; software writes only the inactive bank
   * - a table clear and keys
     - as a write: keys after its slot see row ``v`` cleared
   * - a table clear and other writes
     - as two writes, in message order
   * - a write that completes while all four places are held
     - discarded
   * - a write that completes while the pipe domain is in reset, or within 3 ``ring_clk`` and 4 ``pipe_clk`` cycles after ``pipe_rst_n`` rises (15.5 ns at A0)
     - may be discarded; software resends it

Resets
------

Both resets are asynchronous at their ports and are synchronised inside the
block. Each must be held low for at least 8 ``ring_clk`` cycles (32 ns) with
both clocks running, and may be asserted alone or together with the other.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``pipe_rst_n``
     - keys in the pipeline, writes held on both sides of the crossing, valid masks (so no rule matches), boundaries, active bank (0)
     - match and action memories, ring forwarding
   * - ``ring_rst_n``
     - the ring node, the message being taken, and some or all of the writes that are not yet ready (Writes), the newest first
     - ready writes, which still take their slots, and every table

A write may be applied or dropped when the pipe domain is held in reset at any
of edges 1 to 8 of its slot (Writes). A write whose edge 8 came before the
reset is applied. Each write is applied whole or not at all, with one
exception: a table clear writes the match memories five cycles before the action
memories, so a pipe reset in between can leave it applied to the match memories
only. Software
that saw a reset resends the writes that it can't confirm, clears included,
which is harmless because each write names the whole state it sets.

Each reset port passes a two-stage synchroniser, so the domain enters and
leaves reset on clock edges. The pipe domain is held in reset at every rising
edge of ``pipe_clk`` from the third after ``pipe_rst_n`` falls up to the second
after it rises. A key sampled at those edges is dropped, and so is every key
still in the pipeline at the first of them. ``res_valid``, ``res_hit``,
``res_index`` and ``res_action`` are 0 from that first edge until the result of
the first key accepted after reset. A key sampled at the third edge after
``pipe_rst_n`` rises, or later, is looked up normally. The ring side learns
that the pipe reset has ended through a synchroniser of its own, so it takes
writes again up to 3 ``ring_clk`` cycles later than the pipe domain takes keys.
A write whose last flit is sampled within 3 ``ring_clk`` and 4 ``pipe_clk``
cycles after ``pipe_rst_n`` rises (15.5 ns at A0) may be discarded. A write
whose last flit is sampled later is applied.

The ring domain is held in reset alike, at every rising edge of ``ring_clk``
from the third after ``ring_rst_n`` falls up to the second after it rises.
``ring_out_valid``, ``ring_out_sop`` and ``ring_out_data`` are 0 from the first
of those edges, and flits sampled at them are neither forwarded nor taken. From
the third edge after ``ring_rst_n`` rises, the node ignores flits until the
next flit with ``ring_in_sop`` set, so a message cut by the reset is neither
taken nor forwarded in part.

Scan
----

With ``test_mode`` high, both internal resets of the top follow their ports
directly and every clock gate is open. Each partition's registers follow one
``pipe_clk`` edge later, through the partition's input reset registers, which
are in its scan chains. With ``scan_en`` high, the flip-flops shift from
``scan_in[i]`` to ``scan_out[i]``. In shift mode both clock ports carry the
100 MHz shift clock. Chains 0 to 5 hold the top's pipe domain, chains 6 and 7
its ring domain, and chains ``8 + 4p`` to ``11 + 4p`` partition ``p``. In
functional mode ``scan_en`` and ``test_mode`` are low. ``scan_en`` is raised only while
``test_mode`` is high. With ``scan_en`` high and ``test_mode`` low the block is
in no defined mode, and its outputs and registers are not defined.

With ``test_mode`` high and ``scan_en`` low (capture), the block runs on its
functional clocks. The ports differ from functional mode as follows:

.. list-table::
   :header-rows: 1

   * - Ports
     - With ``test_mode`` high and ``scan_en`` low
   * - ``pipe_rst_n``, ``ring_rst_n``
     - each domain is held in reset at every rising edge of its clock at which its reset port is low. ``res_valid``, ``res_hit``, ``res_index`` and ``res_action`` (pipe), or ``ring_out_valid``, ``ring_out_sop`` and ``ring_out_data`` (ring), are 0 from the first such edge. A key sampled at the first edge after ``pipe_rst_n`` rises is looked up. From the first edge after ``ring_rst_n`` rises, the node ignores flits until the next header
   * - ``res_valid``
     - high 11 cycles after each key accepted, as in functional mode
   * - ``res_hit``, ``res_index``, ``res_action``
     - not defined while ``res_valid`` is high, because the valid masks and boundaries have lost their content. They are 0 while ``res_valid`` is low, and ``res_index`` and ``res_action`` are 0 while ``res_hit`` is low
   * - ``hdr_out``, ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data``
     - as in functional mode, apart from the resets above
   * - tables
     - a write taken in test mode may change any table. With no write taken, the match and action memories and the active bank keep their content

``test_mode`` changes between clock edges, while both reset ports are high
and no write is on its way. Results launched after it rises follow the table
above. After it falls, the valid masks and boundaries are undefined until a
pipe reset clears them or they are written again. Software therefore applies
a pipe reset, then sends the masks and boundaries again. The memories need no
new writes.

Revision B1
-----------

Revision B1 is revision B0 with a partition enable, which lets software swap a
whole rule generation at once. Ports, latency, rate, the header bus, the tables
and every behaviour above stay as described, with the differences below. A
block that is never sent target 6 behaves exactly as revision A0.

Partition enable
~~~~~~~~~~~~~~~~

Target 6 is a write of the partition enables. Address bits 3:0 give the
enables of partitions 3 to 0. The other address bits and the 16 data flits are
ignored. Target 7 is still taken and discarded.

.. list-table::
   :header-rows: 1

   * - Target
     - Name
     - Address bits
     - Data
   * - 6
     - partition enable
     - 3:0 enable of partition 3 to 0
     - ignored
   * - 7
     - none
     -
     - the message is taken and discarded

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset value
     - Written by
   * - partition enables
     - 4
     - 1111 (``pipe_rst_n``)
     - target 6

A key is looked up in every partition, enabled or not, and the result takes
the hit of an enabled partition only. The result is the matching rule with the
lowest global index among the enabled partitions. With no match in an enabled
partition, ``res_hit``, ``res_index`` and ``res_action`` are 0. A disabled
partition's match rows, masks and actions are written as usual, by targets
0, 1 and 2. A table clear (target 5) writes row ``v`` of every partition,
enabled or not.

A target-6 write is a write like any other. It is queued, takes one empty key
slot in message order, and may take the slot after another write. The enables
change in that slot, so every key presented before the slot is merged with the
old enables and every key presented after it with the new ones. A repeated
write with the same enables changes nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a target-6 write and keys in flight
     - keys before the write's slot see the old enables, keys after it the new
   * - a target-6 write and other writes
     - as two writes, in message order: a table write in an earlier slot is seen by the first key after the enable write's slot
   * - two target-6 writes
     - applied in message order, the later one stays
   * - all enables 0
     - every result is a miss
   * - a disabled partition and an enabled partition both hit
     - the enabled partition's rule is the result, whatever their order

Resets
~~~~~~

``pipe_rst_n`` sets all four enables. ``ring_rst_n`` leaves them as they are.
Counting the rising edge of ``pipe_clk`` that samples the write's empty slot
as edge 0, as for a key, the enables take the new value at edge 8. A pipe
reset in effect at any of edges 1 to 8 drops the write, and one in effect
later sets the enables again, so every enable is 1 when the pipe domain
leaves reset. A target-6 write that completes while the pipe domain is in
reset, or within 3 ``ring_clk`` and 4 ``pipe_clk`` cycles after ``pipe_rst_n``
rises, may be discarded (Resets).

With ``test_mode`` high the enables are scan registers of the top's pipe
chains, and after ``test_mode`` falls they are undefined until a pipe reset or
a target-6 write, as the valid masks are.

Swapping a rule generation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software keeps the live generation in some partitions and builds the next one
in the others:

1. Send a target-6 write that disables the partitions that will hold the new
   generation, if they are not already disabled.
2. Write the new generation's match rows, masks and actions into those
   partitions. Keys keep matching the old generation alone.
3. Send one target-6 write that enables the new partitions and disables the
   old ones. Keys before its slot see only the old generation, keys after it
   only the new one.

Action rows hold the actions of one local rule in all four partitions, so an
action row written in step 2 carries the live generation's actions unchanged
in the words of the enabled partitions. A table clear writes every partition,
so it is not sent while a generation is live. Rows of the new partitions are
cleared by match rows (target 0) of zeros instead.

A pipe reset sets every enable and clears every mask. Software that resends
the masks after a pipe reset, whenever a partition is to stay disabled, sends
the target-6 write of the live generation first, and then the masks, so that
no key meets a half-built or an old generation.

The boundaries are shared by both generations, and a bank commit takes a
slot of its own, so a swap that also changes the boundaries is not atomic.
Keys between the commit's slot and the enable write's slot are encoded with
the new boundaries and merged with the old enables. A range rule of the old
generation, written for the old bank's codes, misses them, and a rule that
the old generation wrote for the new bank's codes can match. The sender
spaces writes by at least 128 pipe cycles, so this window holds at least one
slot and normally over a hundred keys. A generation that needs atomic
swaps keeps the boundaries of the live one.
