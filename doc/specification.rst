Specification
=============

Urmston-TCAM is the ingress ACL lookup of the switch, a ternary match engine
built from SRAM bitmaps. It takes one 104-bit key per pipe clock cycle, encodes
the two L4 ports of the key as ranges, and finds the lowest-numbered of 2,048
rules that accepts the key. The rule's index and 64-bit action are returned 11
cycles later. The switch carries eight copies of the block, two ACL stages in
each of four ingress pipes, and their tables are written over a register ring
that the copies share. What is seen at the ports is specified in Interface.

One search per cycle at 1.2 GHz serves eight 100GbE ports at minimum packet
size (1,190 Mpps) and leaves about 9.5 M empty key slots per second, which
carry the table writes. The sustained workload must therefore give at least
991,667 lookups per million pipe cycles. Revision A0 is signed off at 1.15 GHz
and freezes the netlist. Revision B0 runs at 1.2 GHz and is made from the
routed A0 database by timing ECO rounds, with the same function.

Levels and names
----------------

The design has two levels. The partition ``tcam_part`` holds the match
memories and match logic of 512 rules. It is hardened once and placed four
times. The top ``tcam_top`` holds the range encoder, key fan-out, merge, action
memory, result registers, ring node, write path and the neighbour's header bus.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels (module and sign-off configuration)
     - ``tcam_part``, ``tcam_top``
   * - partition instances
     - ``u_part0`` to ``u_part3``, ``u_part0`` has the highest priority
   * - clocks (port and constraint name)
     - ``pipe_clk``, ``ring_clk``
   * - resets, active low
     - ``pipe_rst_n``, ``ring_rst_n``
   * - modes
     - ``func``, ``shift``
   * - rules per partition
     - parameter ``RULES``, 512 in this revision (384 to 512 allowed)
   * - bench figures
     - ``lookups_per_mcycle``, ``key_to_result_cycles``, ``hdr_bus_cycles``
   * - port prefixes
     - ``key_``, ``res_``, ``hdr_in``, ``hdr_out``, ``ring_in_``, ``ring_out_``, ``scan_``

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``tcam_part``
     - partition
     - slice registers, 32 match memories, channel ANDs, valid mask, match register, holding registers
   * - ``tcam_part_encoder``
     - partition
     - 512-input priority encoder
   * - ``tcam_key_*``
     - top
     - key input register, range encoder with its two boundary banks and active bank, search key register, fan-out copies
   * - ``tcam_merge``
     - top
     - choice of the winning partition, action address
   * - ``tcam_action``
     - top
     - eight action memories, action select
   * - ``tcam_result``
     - top
     - output registers
   * - ``tcam_hdr_bus``
     - top
     - the two header bus stages
   * - ``tcam_write_path``, ``tcam_write_*``
     - top
     - message assembly, write queues, clock domain crossing, slot scheduler
   * - ``tcam_ring_node``
     - top
     - ring forwarding and message take
   * - ``tcam_reset_sync``
     - top
     - reset synchroniser, one per domain
   * - ``tcam_sync``
     - both
     - two-flop synchroniser (``sync_stage1``, ``sync_stage2``)
   * - ``tcam_clock_gate``
     - both
     - wrapper of the kit's ICG cell ``ICGx1_ASAP7_75t_R``
   * - ``tcam_ram_64x256``, ``tcam_ram_256x64``
     - partition, top
     - wrappers of the two memory macros

Pipeline
--------

The range encoder turns each 16-bit L4 port into two 6-bit thermometer codes,
so the 104-bit key becomes the 96-bit search key of Interface, Key and search
key. The search key is sent to all four partitions. In a partition, each of the
16 six-bit slices addresses two memories, whose addressed rows are the bitmaps
of the rules that accept that slice value. The bitmaps are ANDed, masked with
the valid bits and priority encoded. The top picks the lowest partition with a
hit and reads the action of the winning rule.

Edges are counted from the rising edge of ``pipe_clk`` that samples
``key_valid`` (edge 0). Each row below is the register loaded at that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Place
     - Loaded at this edge
   * - 0
     - K0
     - top
     - west arm, at the key pins
     - ``key_valid`` (held clear in reset) and ``key_data``
   * - 1
     - K1
     - top
     - west arm
     - search key from the range encoder and its valid bit, or a write slot when K0 holds no key and a write is ready
   * - 2
     - K2
     - top
     - centre
     - four copies of the search key and valid bit, each with its partition's write slot
   * - 3
     - P0
     - partition
     - inner edge
     - slice registers and write slot
   * - 4
     - P1
     - partition
     - memories
     - the memories capture address, enable and write data
   * - 5
     - P2
     - partition
     - channel ends
     - running AND of each channel (channel-end registers)
   * - 6
     - P3
     - partition
     - inner corner
     - match register, the channel vectors ANDed with the valid mask
   * - 7
     - P4
     - partition
     - inner corner
     - priority encoder output, the partition's valid, hit and local index
   * - 8
     - M0
     - top
     - centre
     - lowest partition with a hit, global index and action address
   * - 9
     - A0
     - top
     - east of centre
     - the action memories capture the address
   * - 10
     - A1
     - top
     - east of centre
     - the winning memory's word is selected and the result assembled
   * - 11
     - R0
     - top
     - east edge
     - ``res_valid``, ``res_hit``, ``res_index``, ``res_action``

R0 launches the result at edge 11, so the latency is 11 cycles against a limit
of 14. The three spare stages are kept for what trial placement shows, such as
a second encoder level in P4 or a repeater stage on the key path. Using one
changes the latency stated in Interface, Latency and rate, and must be done
before A0's RTL freeze, because B0 adds no flop.

The header bus has two stages of its own, outside this pipeline (Header bus
below).

Partition
---------

Memories and slices
~~~~~~~~~~~~~~~~~~~

Slice ``s`` of the search key addresses two 64x256 memories. Half A holds rules
0 to 255 and half B rules 256 to ``RULES - 1``. Row ``v`` of memory ``(s, h)``
is the bitmap of the rules of half ``h`` that accept value ``v`` in slice
``s``. The 32 memories are instances ``u_ram_s<s>_a`` and ``u_ram_s<s>_b`` of
``tcam_ram_64x256``, and every one of them reads in every lookup slot.

Channels and the running AND
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories stand in three column pairs, each facing a logic channel. Rows of
memories are numbered from 1 at the inner edge to 6 at the far edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Memories
     - Rows
     - Channel-end register
   * - 1
     - half A of slices 0 to 11
     - 1 to 6
     - ``chan1_and_q`` (256 bits)
   * - 2
     - half B of slices 0 to 11
     - 1 to 6
     - ``chan2_and_q`` (``RULES - 256`` bits)
   * - 3
     - slices 12 to 15, both halves
     - 3 to 6
     - ``chan3a_and_q``, ``chan3b_and_q``

In each channel the AND is built as a running vector from the far edge towards
the inner edge, with the highest slice of the channel at the far edge. Each row
adds the memories beside it, so every bitmap is carried only as far as the
next row and no bitmap crosses the partition. The channel-end registers (P2)
stand at the inner end of each channel. Rows 1 and 2 of the third column pair
hold no memory, and the valid mask, match register and priority encoder stand
there at the inner corner.

Match, valid mask and encoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At P3 the match register ``match_q`` is loaded with
``{chan2 & chan3b, chan1 & chan3a} & mask`` (512 bits for ``RULES`` of 512).
The valid mask is two registers, ``mask_a_q`` (256 bits) and ``mask_b_q``
(``RULES - 256`` bits), cleared by reset and written by a mask row at the P3
edge. Valid bits of rules ``RULES`` to 511 do not exist and read as 0.

At P4 the encoder ``tcam_part_encoder`` finds the lowest set bit of
``match_q`` as a tree of nine levels, in which the lower node of each pair
wins. The partition's ``res_hit`` and ``res_index`` are 0 when the slot holds
no lookup or nothing matched.

Write decode
~~~~~~~~~~~~

The P0 registers hold the lookup valid bit, the search key and the write slot.
In a lookup slot every memory is enabled and reads the row given by its slice.
In a write slot the address is the row from the write address. A match row
enables and writes only memory ``(s, h)`` of the address. A table clear with a
row below 64 writes that row of all 32 memories, and a clear of a higher row
writes none of them. A memory write is dropped at an edge that samples reset,
like every other write in the pipeline. A slot never holds a key and a write at
once, which an assertion checks.

Holding registers and the two-cycle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write data reaches the 32 memories' ``wd_in`` pins and the valid mask from two
256-bit holding registers, ``hold0_q`` and ``hold1_q``, used in turn. When the
write path fills its pipe-side entry ``k``, it drives ``hold_load[k]`` and
``hold_data`` (the row, zero for a clear) from registers, and every partition's
holding register ``k`` loads them at the next edge. The slot carries ``wr_sel``,
which picks the register at the writing edge.

A holding register is loaded at least two cycles before any edge that writes
from it, is not reloaded at that edge or the edge before, and is held until
the slot has passed its last use. The paths from the holding registers to
``wd_in`` and to the masks are therefore two-cycle paths (Clocks and modes),
and the 8,192 ``wd_in`` pins of a partition need no hold buffers. Immediate
assertions in ``tcam_part`` check the rule at every edge that writes a memory
or a mask, and the write path checks it at the source (Write path and crossing).

Ports
~~~~~

Inputs are sampled at P0 (edge 3) and outputs launched at P4 (edge 7). Every
input goes to a register at the boundary and every output comes straight from
a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pipe_clk``
     - in
     - 1
     - pipe clock
   * - ``pipe_rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronised by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains, stitched in layout (``scan_out`` tied to 0 in RTL)
   * - ``key_valid``
     - in
     - 1
     - lookup slot valid, from this partition's K2 copy
   * - ``key_data``
     - in
     - 96
     - search key
   * - ``wr_valid``
     - in
     - 1
     - write slot for this partition (match row, mask row or clear)
   * - ``wr_target``
     - in
     - 3
     - 0 match row, 1 mask row, 5 clear
   * - ``wr_addr``
     - in
     - 11
     - bits 10:7 slice, 6 half, 5:0 row (clear: bits 7:0 row, written only below 64)
   * - ``wr_sel``
     - in
     - 1
     - holding register used by this slot
   * - ``hold_load``
     - in
     - 2
     - load holding register 0 or 1 at this edge
   * - ``hold_data``
     - in
     - 256
     - row for the holding register
   * - ``res_valid``
     - out
     - 1
     - result valid
   * - ``res_hit``
     - out
     - 1
     - a valid rule matched
   * - ``res_index``
     - out
     - 9
     - local rule index, 0 on a miss or when not valid

Top
---

Key input and range encoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

K0 registers ``key_data`` and ``key_valid``, with the valid bit held clear in
reset. At K1 each L4 port is compared with the six boundaries of each of its
two layers in the active bank, and the comparisons form the thermometer codes
of Interface, Range codes. The boundaries are 768 flops (two banks, two ports,
two layers, six boundaries of 16 bits), cleared by reset, and the active bank
is one flop.

Bank 0 gives the thermometer code and bank 1 the thermometer code XOR 101010,
so the rows written for one bank are never read for a key encoded by the
other. Software writes the rows and boundaries of the inactive bank while the
active one serves, and a commit switches boundaries and codes together in one
slot. A boundary row names its bank and a commit names the bank to make active,
so either can be repeated. Boundary rows and commits are applied at the K1
edge of their slot.

Key fan-out
~~~~~~~~~~~

K2 holds four register copies, one per partition, of the valid bit, the search
key and that partition's write slot. Each copy stands at the centre beside its
partition's pins. Synthesis keeps the copies apart, since their key bits have
equal inputs and would otherwise be merged into one register driving all four
partitions. A partition's write slot is valid for a match or mask row whose
address bits 12:11 name the partition, and for every table clear. A small copy
of the slot (valid, target, address bits 8:0, select) travels on from K2 to M0
for the action memories.

Merge
~~~~~

M0 takes the four partitions' P4 outputs, picks the lowest partition with a
hit, and forms the global index ``{p, local index}``. The action address is
the local index: bit 8 picks the half and bits 7:0 the word.

Action memory
~~~~~~~~~~~~~

Eight 256x64 memories hold the actions. Memory ``(p, h)``, instance
``u_ram_p<p>_<a|b>`` of ``tcam_action``, holds the actions of rules ``256h`` to
``256h + 255`` of partition ``p``. At A0 the memories
capture the address, and at A1 the word of the winning memory is selected and
the result assembled. An action row for local rule ``r`` writes word
``r mod 256`` of the four memories of half ``r div 256``, one action for each
partition. A table clear writes row ``v`` of all eight.

Result
~~~~~~

R0 drives the result ports. ``res_hit``, ``res_index`` and ``res_action`` are
forced to 0 when the slot holds no lookup or on a miss.

Ring node
~~~~~~~~~

The ring node forwards each flit one ``ring_clk`` cycle after it arrives,
decrements the hop count of a forwarded header, and takes a message whose hop
count is 0. Its behaviour at the ports, including the flits it discards, is
specified in Interface, Ring node. A flit with ``ring_in_sop`` set ends and
discards an unfinished message at every node, so a message cut by an upstream
reset can't be completed with the flits of the next one. A taken message is
assembled into a target, an address and a 256-bit row. A message with target 6
or 7 is taken and discarded.

Write path and crossing
~~~~~~~~~~~~~~~~~~~~~~~

A complete write enters a two-entry queue on the ring side. It is discarded if
both entries are full, or if the pipe domain is in reset as seen through the
pipe reset synchronised into the ring domain. Each ring-side entry is held
stable while its request toggle crosses to the pipe domain through a
``tcam_sync``. When the synchronised toggle changes, the pipe side copies the
entry into its own two-entry queue and toggles an acknowledge back, which is
synchronised in the ring domain and frees the ring-side entry. The copy is a
qualified crossing whose load enable comes from the synchroniser output.

Pipe-side entries are used in turn (0, 1, 0, 1). Filling entry ``k`` loads
the partitions' holding register ``k`` one edge later, and the entry is ready
no earlier than two cycles after that. The scheduler looks at ``slot_empty``
(K0 holds no key) and, when the head entry is ready, asserts ``wr_issue`` in
that cycle with the target, address and select, which K1 captures. The slot then travels down the
pipeline and each target is applied where its table is read.

.. list-table:: Where writes are applied (edges counted from the slot's K0 edge)
   :header-rows: 1

   * - Target
     - State written
     - Edge
     - Data from
   * - 0, match row
     - memory ``(s, h)`` of partition ``p``
     - P1 (4)
     - partition holding register
   * - 1, mask row
     - valid mask half ``h`` of partition ``p``
     - P3 (6)
     - partition holding register
   * - 2, action row
     - four action memories of one half
     - A0 (9)
     - pipe-side entry
   * - 3, boundary row
     - boundary registers of one bank and port
     - K1 (1)
     - pipe-side entry
   * - 4, bank commit
     - active bank
     - K1 (1)
     - address bit 0
   * - 5, table clear
     - row ``v`` of the match memories (``v`` below 64) and of the action memories
     - P1 (4), A0 (9)
     - zero

Because each table is written at the edge at which a lookup in the same stage
reads it, every key ahead of the write's slot sees the old table and every key
behind it the new one. Consecutive writes can take consecutive empty slots,
since they use different entries and holding registers.

An entry is released 10 cycles after its slot is issued, once A0 has used it.
Assertions in the write path check that an entry is never issued within two
cycles of its load and never reloaded within 10 cycles of its issue. The
readiness bound seen at the ports is given in Interface, Writes.

Header bus
~~~~~~~~~~

``tcam_hdr_bus`` holds two 520-bit registers, ``hdr_stage1_q`` near the north
edge and ``hdr_stage2_q`` near the south edge, on ``pipe_clk`` with no reset
and no enable. The bus runs down the vertical arm and crosses the horizontal
arm at the centre.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Count
     - Organisation
     - Place
   * - ``fakeram7_64x256``
     - 33.25 x 46.80 um
     - 32 per partition, 128 in all
     - slice and half, row = slice value
     - partition, 6 columns of 6 rows
   * - ``fakeram_256x64``
     - 16.72 x 42.00 um
     - 8
     - partition and half, word = local rule
     - top, east of centre in facing pairs

Both macros are single port, so a table write takes a lookup slot. The
project's own behavioural models define them. At a rising edge with
``ce_in`` high the addressed word is written when ``we_in`` is high, and
``rd_out`` takes the word's value from before the edge. With ``ce_in`` low,
``rd_out`` holds. Contents are not initialised. The design never uses
``rd_out`` after a write slot or after a cycle with ``ce_in`` low.

The Liberty views are typical only (218 ps clock to output, 50 ps setup and
hold), so timing adds a derate of 10% to both macros and every figure that
rests on them is an estimate. All pins are on one vertical edge on M4 (the west
edge in R0), so the macros are placed in R0 or MY and never rotated. The 50 ps
hold at every corner needs room for about five hold buffers in front of each
input pin, except ``wd_in``, which the two-cycle paths exempt.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port side
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``pipe_clk``
     - west
     - 869.5 ps (A0), 833.3 ps (B0)
     - 10 ns
     - all logic outside the ring domain, the four partitions
   * - ``ring_clk``
     - east
     - 4.0 ns, asynchronous to ``pipe_clk``
     - 10 ns
     - ring node, message assembly, ring side of the crossing

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Timed at
   * - ``func``
     - 0
     - 0
     - setup at SS 0.63 V 100 C, hold at SS and FF
   * - ``shift``
     - 1
     - 1
     - the same corners, both clock ports carrying the 100 MHz shift clock

Both modes are timed with 5% derates early and late on cells and nets, 10% on
the memories, and a clock uncertainty of 25 ps for setup and 8 ps for hold. In
``shift`` mode the constraint clocks keep the port names. The modes are held by
case analysis on ``scan_en`` and ``test_mode``. The layout flow leaves both
free, so that shift paths get hold repair.

The only crossings between the two clocks are the held write rows with their
request toggles into the pipe domain, the acknowledges back, and each reset
synchronised into the other domain. They are constrained by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, which
keeps a bound on every one of them, and never by clock groups.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - multicycle, setup 2 and hold 1
     - partition holding registers to memory ``wd_in`` and the valid masks, pipe-side entries to the boundary registers and action memory ``wd_in``
     - the two-cycle rule, checked by RTL assertions
   * - bounded delay, no hold check
     - held rows, request and acknowledge toggles, cross-domain resets
     - asynchronous clocks, with the data bounded so that it settles before its toggle is seen
   * - bounded delay, no hold check
     - ``pipe_rst_n`` and ``ring_rst_n`` to their synchronisers
     - asynchronous reset inputs
   * - case analysis
     - ``scan_en``, ``test_mode``
     - mode selection

The pipe clock enters at the west edge of the horizontal arm and is carried to
the centre, where its tree has its root. Branches of equal length run from the
centre to the key registers at the west edge, the result registers at the east
edge, the two header stages at the north and south ends of the vertical arm,
and the four partitions' clock pins at their inner corners. The port budgets
count from the mean clock arrival at the port registers, so the port registers
of all four edges are balanced together. Each partition's clock pin is at its
inner corner, and the top balances its K2 and M0 registers to the partition
latency that the partition's timing views give, so the registers on each side
of a partition boundary are clocked together. Inside a partition the memories'
clock pins hang on the register tree with the P0 and P2 registers. The ring
clock enters at the east edge and serves only the ring domain there.

Resets and synchronisers
------------------------

Each reset is asynchronous at its port and passes a ``tcam_reset_sync`` in its
own domain, made of two plain flops without a reset. After it the reset is
synchronous, because the kit's scan flops have no asynchronous reset. With
``test_mode`` high the synchroniser is bypassed and the internal reset follows
the port. The synchronised pipe reset drives the partitions' ``pipe_rst_n``
pins as an ordinary timed path. The result and ring outputs are also ANDed
with their reset port, because the registers behind them clear only at the
third edge after the port falls, and the outputs must be 0 from the moment it
falls.

Each reset is also synchronised into the other domain, where it clears only
that domain's end of the crossing. A reset of one domain alone therefore can't
replay or lose a write half-way, and a message that it cuts is dropped. The
state each reset clears, and the cycles in which the ports ignore transfers
after it, are given in Interface, Resets.

The minimum reset length of 8 ring cycles (32 ns) covers one cycle of arrival
and two synchroniser stages in each domain, and three ring cycles for the ring
node and the ring side of the crossing to clear. That is at most 6 ring cycles
and 3 pipe cycles, 26.6 ns at A0.

Registers that need a value have a synchronous reset: valid bits along the
pipeline, write slot bits, valid masks, boundaries, the active bank, queue and
handshake state, and the ring node. Data registers have none.

Clock gating
------------

Clock gates are ``tcam_clock_gate`` instances, each placed by its registers
with the tree built behind it. Their test enable is ``test_mode | scan_en``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Level
     - Enable
     - Reset in enable
   * - valid mask, per half
     - partition
     - mask row write at P3
     - yes
   * - channel-end and match registers
     - partition
     - lookup in the slot
     - no
   * - holding registers
     - partition
     - ``hold_load[k]``
     - no
   * - boundary banks
     - top
     - boundary row write at K1
     - yes
   * - search key (K1), fan-out copies (K2)
     - top
     - lookup in the slot
     - no
   * - action select (A1)
     - top
     - hit in the slot
     - no
   * - ring-side and pipe-side entries, ``hold_data``
     - top
     - entry load
     - no

Every gate whose registers have a reset value is also enabled while its reset
is asserted, or the synchronous reset would never reach them. An RTL assertion
at each such gate checks that its enable is high in reset.

Scan
----

Full scan replaces every flop except the first stage of each synchroniser. The
RTL declares the scan ports and ties ``scan_out`` to 0. The layout flow swaps
flops for scan flops after the floorplan and stitches the chains by location
after global placement. Chains never mix clock domains, and none ends on a
synchroniser's first stage. The chain numbering at the ports is given in
Interface, Scan. Each partition has four chains, which the top passes from its
own scan ports. A scan shift simulation passes a pattern through every chain.

Floorplan
---------

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Basis
   * - memory area
     - 49,795 um2
     - 32 x 33.25 x 46.80 um
   * - cell area
     - about 2,400 um2
     - 20,000 cells (estimate, replaced by the synthesized area)
   * - core area
     - 100,375 um2
     - (49,795 + 2,400) um2 at 52% utilisation
   * - core
     - about 343 x 293 um
     - 100,499 um2, 51.9%
   * - die
     - about 347 x 297 um
     - core and a margin of about 2 um on each side
   * - channel width
     - about 47.8 um
     - (343 - 6 x 33.25) um over three channels
   * - height beside the memories
     - about 12 um
     - 293 um less six memory rows of 46.80 um

In R0 the inner corner is the south-east corner. Channel 1 is the west
channel, channel 3 the east one, and the far edge is the north edge. In each
column pair the west column is placed in MY and the east column in R0, so all
pins face the channel, and the backs of adjacent pairs abut. The height
beside the six rows of memories is spread as gaps between the rows, and the
slice registers and channel-end registers stand in the channel mouths at the
inner edge. The core height is a whole number of row pairs (0.54 um),
so mirrored copies keep the row pattern. Every gap without logic, between
memories or between a memory and an edge, is at most 12 um wide and is covered
by placement blockage.

All signal pins are near the inner corner. The clock, reset, key and write
slot pins are on the south edge (M5), and the result, holding data and scan
pins on the east edge (M4), with the clock pin nearest the corner.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Basis
   * - die width
     - about 734 um
     - 2 x 347 um of partitions and the vertical arm
   * - die height
     - about 654 um
     - 2 x 297 um of partitions and the horizontal arm
   * - aspect
     - 1.12
     - limit 1.0 to 1.25
   * - horizontal arm
     - about 60 um high, full width
     - action memories stood upright (42.00 um) and about 18 um for the key and result buses
   * - vertical arm
     - about 40 um wide, full height
     - 520 header pins at each of the north and south edges, three in every 0.192 um (two on M5 at every second track, one on M7 at every third), take 33.4 um, and the arm keeps a margin on each side

The partitions fill the four quadrants: ``u_part0`` north-west in R0,
``u_part1`` north-east in MY, ``u_part2`` south-west in MX and ``u_part3``
south-east in R180. Each partition's pins and clock pin face the centre of the
spine. The spine (67,800 um2) holds 5,618 um2 of action memories and about
1,500 um2 of cells, so its size is set by wiring and pins, not by area.

The key enters the west arm, is encoded there and is fanned out at the centre,
where the merge also stands. The action memories are placed east of the centre
in four facing pairs, pins towards each other, with the result registers and
the ring ports at the east end. The ring node and the ring side of the
crossing stand at the east end. The pipe side of the write path stands at the
centre, from where ``hold_data`` reaches all four partitions. The header bus
runs straight down the vertical arm with ``hdr_in[i]`` and ``hdr_out[i]`` at
the same x position. The partitions' areas are blocked for the top's cells.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Drop limit
   * - partition
     - M1 to M6
     - rails on M1 and M2, M5 straps over the memories' M4 supply stripes, M6 straps that are the supply pins
     - 1.5%
   * - top
     - M1 to M7
     - M7 straps on the partitions' M6 pins, mesh on M8 and M9 fed at the bumps
     - 1.5%

M8 and M9 carry only power. The 3% static drop allowed per rail is shared out
between the levels, since their drops add. The partition is analysed with its
own power, fed at its M6 pins. The top is analysed from the bumps to every
cell and pin, and loads each partition instance with that partition's own
run's power spread over its supply pins. Its sign-off configuration names the
partition as a hardened block, so that load is taken from the partition's run
and the analysis fails without it. The memory loads and the bump map assumed
are given in Integration notes, Power.

Budgets
-------

.. list-table:: Period
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - period at SS 0.63 V 100 C, 5% OCV
     - 869.5 ps
     - 833.3 ps
   * - setup uncertainty
     - 25 ps
     - 25 ps
   * - left for clock to output, logic, wire and setup
     - 844.5 ps
     - 808.3 ps
   * - hold uncertainty (SS and FF)
     - 8 ps
     - 8 ps

.. list-table:: Stages (estimates, the memory figures rest on typical views)
   :header-rows: 1

   * - Stage
     - Path
     - Estimate
     - Left at B0, before setup and skew
   * - P2
     - 240 ps memory output (218 ps and the 10% derate), six AND gates at 47 to 67 ps (slow corner, LVT, one row pitch of load), wire along the channel
     - about 600 ps
     - about 208 ps
   * - P3
     - about 250 um from the channel ends to the inner corner, two gates
     - about 250 ps
     - about 558 ps

Without the P2 register the path from the far memory to the match register
needs 826 ps (Design review, DR-5). The other stages are measured in the trial
placement of the partition and the first top placement, and the figures stand
in the run records.

The partition's port budgets split each path across the boundary. On the way
in, the top keeps 40% of the period for its K2 copy and the wire to the pin,
and the partition has the rest for its input to P0. On the way out, the top
keeps 55% for the wire and the merge into M0, and the partition has 45% from
P4 to its pin. The top's own port budgets and the share left inside the block
are given in Integration notes, Port budgets.

.. list-table:: Size and mix
   :header-rows: 1

   * - Item
     - Figure
   * - cells, partition
     - 20,000 (estimate, ``RULES`` set from the first synthesis)
   * - cells, top's own
     - 12,000 (estimate)
   * - starting utilisation, partition
     - 52%
   * - plain channels
     - at most 12 um wide
   * - SLVT
     - at most 32% of the cells of each level, LVT free
   * - latency
     - 11 of 14 cycles

SLVT is spent in A0 where paths need it, within the 32%, because B0 can change
only a few instances (Revision B0).

Revision B0
-----------

B0 is a scripted series of timing ECO rounds on the routed A0 databases of both
levels. A round may resize cells, swap their Vt, add buffers and move cells, up
to 6% of the instances of each level, which is about 1,200 instances of a
partition and 720 of the top at the estimated sizes. Floorplan, pins,
memories, clock tree and clock gates stay as in A0, and no flop is added, so
the latency stays at 11 cycles. The partition is one hardened view, so an ECO
of the partition changes all four copies alike and counts its instances once.

Each round is proved equivalent to the frozen A0 netlist and signed off at
833.3 ps with the same limits as A0, in a sign-off configuration of its own
that also holds the frozen items. A0's RTL and scripts stay as they are, so
make still rebuilds the A0 database, and B0 is a script on that database.

The gap between the revisions is 36.2 ps. A0's flow therefore repairs setup
with a margin towards 833.3 ps wherever that costs no function, and B0 fixes
what remains. The number of instances on paths with less than 36.2 ps of slack
on the routed A0 database is counted at each level against the 6% allowance
and recorded with the A0 runs.
