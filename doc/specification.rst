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
     - input reset registers, 32 match memories, channel ANDs, valid mask, match register, holding registers
   * - ``tcam_part_slot``
     - partition
     - P0 registers and write data select of one memory, 32 instances
   * - ``tcam_part_encoder``
     - partition
     - 512-input priority encoder
   * - ``tcam_key_*``
     - top
     - key input register, range encoder with its two boundary banks and active bank, search key register, fan-out copies with the partition write decode
   * - ``tcam_merge``
     - top
     - choice of the winning partition, action address and write controls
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
     - reset synchroniser with its test bypass, one per reset and domain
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

The range encoder gives the 96-bit search key of Interface, Key and search key,
which is sent to all four partitions. In a partition each of the 16 slices
reads two bitmap rows, which are ANDed, masked with the valid bits and priority
encoded. The top picks the lowest partition with a hit and reads the action of
the winning rule. Edges are counted from the rising edge of ``pipe_clk`` that
samples ``key_valid`` (edge 0). Each row below is the register loaded at that
edge.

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
     - four copies of the search key and valid bit, each with its partition's decoded write slot
   * - 3
     - P0
     - partition
     - beside each memory, inner corner
     - each memory's own address, enable, write enable and holding-register select, the lookup valid and the mask write
   * - 4
     - P1
     - partition
     - memories
     - the memories capture address, enable and write data
   * - 5
     - P2
     - partition
     - channels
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
     - lowest partition with a hit, global index, action address and write controls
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
of 14. The three spare stages are kept for what placement shows, such as a
second encoder level in P4 or a repeater stage on the key path. Using one
changes the latency stated in Interface, Latency and rate, and must be done
before A0's RTL freeze, because B0 adds no flop.

The header bus is outside this pipeline. ``tcam_hdr_bus`` holds two 520-bit
registers on ``pipe_clk`` with no reset and no enable, ``hdr_stage1_q`` near the
north edge and ``hdr_stage2_q`` near the south edge.

Partition
---------

Memories and channels
~~~~~~~~~~~~~~~~~~~~~

Slice ``s`` of the search key addresses two 64x256 memories, ``u_ram_s<s>_a``
for rules 0 to 255 and ``u_ram_s<s>_b`` for rules 256 to ``RULES - 1``, whose
rows are the bitmaps of Interface, Lookup. Every memory reads in every lookup
slot. The memories stand in three column pairs, each facing a logic channel.
Rows of memories are numbered from 1 at the inner edge to 6 at the far edge.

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

Slices 0 and 1 of channels 1 and 2 stand in row 1 and slices 10 and 11 in row
6. In channel 3 slice ``s`` stands in row ``s - 9``. The RTL writes each
channel's AND as a running vector from the highest slice at the far edge
towards the inner edge, so that each row would add only the memories beside
it. Synthesis rebuilds each bit as one tree over the channel's slices, and the
placer puts these trees and the channel-end registers near the middle of the
channel (part-place-x1, part-route-3). Holding the channel-end registers at the
inner edge was tried and not adopted (part-place-x1). A chain that is kept row
by row through synthesis is open. Rows 1 and 2 of the third column pair hold no
memory, and the valid mask, match register and priority encoder stand there at
the inner corner.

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
no lookup or nothing matched, and its reset is folded into their data terms.

P0 registers and memory writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top decodes every partition write before its K2 copies (Key fan-out and
write decode), so a partition input reaches the P0 registers of a memory
through wire and one address select. Each memory has its own P0 registers in
``tcam_part_slot`` (instances ``u_slot_s<s>_<a|b>``), which are placed beside
it, so the path from P0 into the memory holds only the scan flop's output
inverter and the hold buffers of the memory's pins.

.. list-table::
   :header-rows: 1

   * - Register
     - Place
     - Reset
     - Loaded with
   * - ``ram_ce_q``, ``ram_we_q``
     - beside memory ``(s, h)``
     - 0
     - ``key_valid | wr_ram[2s+h]``, ``wr_ram[2s+h]``
   * - ``ram_addr_q``
     - beside memory ``(s, h)``
     - none
     - slice ``s`` of ``key_data`` in a lookup slot, else ``wr_row``
   * - ``ram_sel_q``
     - beside memory ``(s, h)``
     - none
     - ``wr_sel``
   * - ``key_valid_q``
     - inner corner
     - 0
     - ``key_valid``
   * - ``mask_write_p0_q``, ``mask_sel_p0_q``
     - inner corner
     - 0, none
     - ``wr_mask``, ``wr_sel``, carried on to P3 for the mask write

In a lookup slot every memory is enabled and reads the row given by its slice.
A match row sets one bit of ``wr_ram``, a table clear of a row below 64 sets
all 32, and a clear of a higher row sets none. The P0 enable and write enable
are cleared while the partition is in reset, so no memory pin is gated by a
reset. A write whose slot was loaded into P0 before the partition entered reset
is still written at P1. A slot never holds a key and a write at once, which
an assertion in the K2 fan-out checks.

Holding registers and the two-cycle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write data reaches the memories and the valid mask from two 256-bit holding
registers, ``hold0_q`` and ``hold1_q``, used in turn. When the write path fills
its pipe-side entry ``k``, it drives ``hold_load[k]`` and ``hold_data`` (the
row, zero for a clear) from registers, and every partition's holding register
``k`` loads them at the next edge. Each memory has its own 256-bit write data
select between the two holding registers, steered by its ``ram_sel_q``. The
valid mask has one more, steered by the select carried with the mask write.

A holding register is loaded at least two cycles before any edge that writes
from it, is not reloaded at that edge or the edge before, and is held until
the slot has passed its last use. Its paths through the selects to ``wd_in``
and to the masks are therefore two-cycle paths. Because no edge that writes
from a holding register also loads it, their hold check is moved back one
cycle too (Clocks and modes), and the 8,192 ``wd_in`` pins of a partition need
no hold buffers. Assertions in the K2 fan-out check the rule on the slots and
loads that the top sends to the partitions, and the write path checks it at
the source.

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
     - reset, active low, synchronised by the top and registered at the input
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
   * - ``wr_ram``
     - in
     - 32
     - bit ``2s + h`` writes memory ``(s, h)`` in this slot
   * - ``wr_row``
     - in
     - 6
     - row written
   * - ``wr_mask``
     - in
     - 2
     - bit ``h`` writes valid mask half ``h`` at P3
   * - ``wr_sel``
     - in
     - 1
     - holding register used by this slot
   * - ``hold_load``, ``hold_data``
     - in
     - 2, 256
     - load holding register 0 or 1 at this edge with ``hold_data``
   * - ``res_valid``, ``res_hit``
     - out
     - 1, 1
     - result valid, a valid rule matched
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
two layers in the active bank, and the comparisons form the codes of Interface,
Range codes. The boundaries are 768 flops (two banks, two ports, two layers,
six boundaries of 16 bits), cleared by reset, and the active bank is one flop.

A commit switches boundaries and codes together in one slot. A boundary row
names its bank and a commit names the bank to make active, so either can be
repeated. Both are applied at the K1 edge of their slot.

Key fan-out and write decode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K2 holds four register copies, one per partition, of the valid bit, the search
key and that partition's decoded write slot. Each copy stands at the centre
beside its partition's pins. Synthesis keeps the copies apart, since their key
bits have equal inputs and would otherwise be merged into one register driving
all four partitions.

The decode comes before the copies. A match row whose address bits 12:11 name
the partition sets ``wr_ram`` bit ``2s + h`` from address bits 10:6, and a
table clear of a row below 64 sets all 32 bits in every partition. A mask row
for the partition sets ``wr_mask`` bit ``h`` from address bit 6. ``wr_row`` is
address bits 5:0 and ``wr_sel`` the slot's entry. A second slot copy (valid for
an action row or any table clear, the clear flag, address bits 8:0 and the
select) is loaded at K2 and delayed to M0 for the action memories.

Merge
~~~~~

M0 takes the four partitions' P4 outputs, picks the lowest partition with a
hit, and forms the global index ``{p, local index}``. The action address is
the local index: bit 8 picks the half and bits 7:0 the word. For a write slot
M0 loads the write enables, the row and, in four copies, the write select
``write_sel_q[3:0]`` and clear ``write_clear_q[3:0]``. Copy ``p`` steers the
write data of partition ``p``'s two action memories, so each register drives
128 ``wd_in`` pins rather than 512.

Action memory
~~~~~~~~~~~~~

Eight 256x64 memories hold the actions. Memory ``(p, h)``, instance
``u_ram_p<p>_<a|b>`` of ``tcam_action``, holds the actions of rules ``256h`` to
``256h + 255`` of partition ``p``. At A0 the memories capture the address, and
at A1 the word of the winning memory is selected and the result assembled. An
action row for local rule ``r`` writes word ``r mod 256`` of the four memories
of half ``r div 256``, one action for each partition. A table clear writes row
``v`` of all eight.

R0 (``tcam_result``) drives the result ports straight from registers cleared by
the synchronised reset. ``res_hit``, ``res_index`` and ``res_action`` are forced
to 0 when the slot holds no lookup or on a miss.

Ring node
~~~~~~~~~

The ring node forwards and takes messages as specified in Interface, Ring node.
A flit with ``ring_in_sop`` set ends an unfinished message at every node, so a
message cut by an upstream reset can't be completed with the flits of the next
one. A taken message is assembled into a target, an address and a 256-bit row.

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
two edges after that. The scheduler looks at ``slot_empty`` (K0 holds no key)
and, when the head entry is ready, asserts ``wr_issue`` in that cycle with the
target, address and select, which K1 captures. The slot then travels down the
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

Each table is written at the edge at which a lookup in the same stage reads
it, which gives the order of Interface, Writes. Consecutive writes can take
consecutive empty slots, since they use different entries and holding
registers.

An entry is released at the ninth edge after the K1 edge of its slot, once A0
has used it, and can be loaded again from the tenth. Assertions in the write
path check that an entry is issued no earlier than the third edge after its
load and loaded no earlier than the tenth edge after its issue. The entry data
reaches the boundary banks and the action memories' ``wd_in`` on two-cycle
paths, which assertions in the range encoder and the action memory check.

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
address and control pin. The match memories' ``wd_in`` pins need none (Holding
registers and the two-cycle rule), and the action memories' ``wd_in`` pins keep
their hold check at the launch edge.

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
case analysis on ``scan_en`` and ``test_mode``. The layout flow holds
``test_mode`` at 0 but leaves ``scan_en`` free (in the partition from its clock
tree on), so that shift paths get hold repair. It bounds the paths from
``scan_en`` by one shift period (10 ns), because that port changes only at the
test clock.

The only crossings between the two clocks are the held write rows with their
request toggles into the pipe domain, the acknowledges back, and each reset
synchronised into the other domain. Each keeps a bounded delay
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and no
clock groups are set.

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - multicycle, setup 2 and hold 2
     - partition holding registers (``hold0_q``, ``hold1_q``) to memory ``wd_in`` and the valid masks' ``D`` pins, in both modes
     - the two-cycle rule, checked by RTL assertions in the K2 fan-out, and no edge that writes from a holding register loads it. In shift mode the masks load from their scan inputs, which the exception leaves out because every scan flop loads at every shift edge, and what the memories take is no part of the scan test
   * - multicycle, setup 2 and hold 2, in A0's partition layout flow only
     - partition holding registers to the valid masks' scan inputs
     - A0's partition was laid out and released with the exception above on the whole mask registers, so its flow keeps it there and rebuilds the released database. Sign-off, flat timing and the ECO rounds time these links as one cycle
   * - multicycle, setup 2 and hold 1
     - pipe-side entries to the boundary banks and action memory ``wd_in``
     - the two-cycle rule, checked by RTL assertions, with hold at the launch edge
   * - bounded delay (one ``pipe_clk`` period), no hold check
     - held rows, request and acknowledge toggles, cross-domain resets
     - asynchronous clocks, with the data bounded so that it settles before its toggle is seen
   * - bounded delay (one period of its own clock), no hold check
     - ``pipe_rst_n`` and ``ring_rst_n`` to their synchronisers
     - asynchronous reset inputs
   * - case analysis
     - ``scan_en``, ``test_mode``
     - mode selection

Each level's tree is built by the clock tree builder from LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``) with a skew bound of 30 ps, and clock wires
are estimated on M5. The memories are sinks of the tree and are balanced with
the registers that feed and read them. In part-cts-3 the partition's tree has
19.5 ps of skew and 358 to 377 ps of latency. The partition's clock pin is at
its inner corner, and the top balances the partition pins against the
insertion delay that the partition's timing view gives, so the registers on
each side of a partition boundary are clocked together. The port budgets count
from the mean clock arrival at the port registers, so the port registers of all
four edges are balanced together. The ring clock enters at the east edge and
serves only the ring domain there.

Resets and synchronisers
------------------------

Each reset is asynchronous at its port and passes a ``tcam_reset_sync`` in its
own domain, made of two plain flops without a reset. After it the reset is
synchronous, because the kit's scan flops have no asynchronous reset. With
``test_mode`` high the synchroniser is bypassed and the internal reset follows
the port. The bypass is built from kit cells (``INVx1_ASAP7_75t_R`` and
``AO22x1_ASAP7_75t_R``) so that synthesis can't merge the raw reset into the
logic behind it, where it would reach the domain's registers in functional mode
too. No output is gated by a reset port. The result and ring outputs come
straight from registers that the synchronised reset clears, which gives the
output values of Interface, Resets.

The synchronised pipe reset drives the partitions' ``pipe_rst_n`` pins. Each
partition registers it at its input in five copies, so it enters and leaves
reset one cycle after the top. This does not change the behaviour at the ports.

.. list-table::
   :header-rows: 1

   * - Register
     - Clears
   * - ``reset_chan1_q``, ``reset_chan2_q``, ``reset_chan3_q``
     - P0 enable and write enable of the memories of channel 1, 2 and 3
   * - ``reset_corner_q``
     - lookup valid bits from P0 to P3 and the result registers
   * - ``reset_mask_q``
     - valid masks, their write slot bits, and it opens their clock gates

Each reset is also synchronised into the other domain, where it clears only
that domain's end of the crossing. A reset of one domain alone therefore can't
replay or lose a write half-way, and a message that it cuts is dropped. The
state each reset clears, and the cycles in which the ports ignore transfers
after it, are given in Interface, Resets.

The minimum reset length of 8 ring cycles (32 ns) covers, in the ring domain,
one cycle of arrival, two synchroniser stages and three cycles for the ring
node and the ring side of the crossing to clear. In the pipe domain it covers
one cycle of arrival, two synchroniser stages and the partition's input
register. That is at most 6 ring cycles and 4 pipe cycles, 27.5 ns at A0.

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
   * - message row
     - top
     - data flit taken
     - no

Every gate whose registers have a reset value is also enabled while its reset
is asserted, or the synchronous reset would never reach them. An RTL assertion
at each such gate checks that its enable is high in reset.

A gate's output rises only at a rising edge of its clock, because its latch
holds the enable while the clock is high. An RTL assertion in
``tcam_clock_gate`` checks this at every rising edge of the gated clock, so a
gate that is fed an inverted clock, and would load its registers half a cycle
early, fails every bench run on the RTL.

With ``test_mode`` high every gate is open, whatever its enable and
``scan_en``, so in capture (``test_mode`` high, ``scan_en`` low) every register
behind a gate loads at every rising edge of its clock. The reset synchronisers
are bypassed at the same time (Resets and synchronisers). For the ports this
means:

* Registers that carry a key or its result down the pipeline (search key,
  fan-out copies, channel-end and match registers, action select) also load at
  every edge that uses them. Each key therefore still gives ``res_valid``
  11 cycles later.
* Registers that keep a value between writes lose it. The valid masks load
  from the holding registers at every edge, and the boundary banks from the
  pipe-side entries. The held rows (message row, ring-side and pipe-side
  entries, ``hold_data``, holding registers) follow the flits on the ring, not
  the message that was taken. The masks and boundaries therefore have no
  defined value in test mode. ``res_hit``, ``res_index`` and ``res_action``
  are then defined only as far as Interface, Lookup defines them without a
  table: 0 while ``res_valid`` is low or there is no hit.
* The target and address of a held write reload too, so a write taken in
  test mode may change any table. The match and action memories are written
  only in a write's slot, and the active bank has no gate, so they keep their
  content as long as no write is taken.
* ``hdr_out`` and the ring node's forwarding have no gate and are unchanged.

After ``test_mode`` falls, the masks and boundaries get a value again from a
pipe reset, which clears them, or from a new write of each one. Interface,
Scan gives this at the ports.

Assertions that judge the pipeline's state run only while both the
synchronised reset and the reset port are high. From a random power-up state
the synchronisers' outputs are unknown for two edges while the port is already
low, and the state behind them is not yet reset.

Scan
----

Full scan replaces every flop except the first stage of each synchroniser. The
RTL declares the scan ports and ties ``scan_out`` to 0. The layout flow swaps
flops for scan flops after the floorplan and stitches the chains by location
after global placement. Chains never mix clock domains, and none ends on a
synchroniser's first stage. The chain numbering at the ports is given in
Interface, Scan. Each partition has four chains, which the top passes from its
own scan ports. A scan shift simulation passes a pattern through every chain.
The spare flops of revision B1 are on no chain, since their inputs are tied
until a later change uses them (Revision B1).

Floorplan
---------

Partition
~~~~~~~~~

The outline is derived from the synthesized area at 52% utilisation, with each
flop counted at its scan flop's size. The height is set by the memory stack,
and the width then gives the utilisation. The figures below are those of the
floorplan of the present netlist, whose placement gives the figures of
part-place-2. The first synthesis gave a die of 339.984 x 298.08 um
(part-place-1).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
     - Basis
   * - memory area
     - 49,795 um2
     - 32 x 33.25 x 46.80 um
   * - cell area
     - 2,477 um2
     - 16,437 cells of the synthesized netlist
   * - core height
     - 293.76 um
     - 6 x (46.80 + 2.16) um, one 2.16 um gap a memory row
   * - core width
     - 342.576 um
     - (49,795 + 2,477) um2 / 0.52 / 293.76 um, rounded up to 0.432 um
   * - die
     - 346.896 x 298.08 um
     - core and a margin of 2.16 um on each side
   * - utilisation
     - 51.9% (52.2% with taps)
     - core of 100,635 um2
   * - channel width
     - 47.69 um
     - (342.576 - 6 x 33.25) um over three channels, 47.64 to 47.75 um on the site grid

The die sides are multiples of 0.432 um and 2.16 um, so the mirrored copies
keep rows, sites and the M1 to M5 tracks in step with the top. In R0 the inner
corner is the south-east corner. Channel 1 is the west channel, channel 3 the
east one, and the far edge is the north edge. The north row of memories meets
the north edge of the core, each row is followed by a 2.16 um gap, and the last
gap is at the inner edge. In each column pair the west column is placed in MY
and the east column in R0, so all pins face the channel.

The backs of adjacent column pairs stand side by side. The floorplan puts each
such column on the next site after its neighbour, 14 nm away, which breaks the
spacing rules on M1 to M4 at 40 places (part-route-2, part-route-4). The
columns must abut or leave a legal gap, and this is open. Every gap without
logic, between memories or between a memory and an edge, is at most 12 um wide
and is covered by placement blockage. A soft blockage beside each memory's
address and control pins keeps room for five hold buffers a pin.

During global placement the input registers, the holding registers, the match
and mask registers, the encoder and the result registers are held in a region
at the inner corner, below the third column pair. The memories' own P0
registers stay free, so they are placed beside their memories. The region is
dropped before any buffer is added, because buffers outside it would be kept
out of it, far from what they drive (part-cts-2).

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
   * - vertical arm
     - 40.176 um wide, full height
     - 520 header pins at each of the north and south edges, three in every 0.192 um (two on M5, one on M7), take 33.4 um, and the arm keeps a margin on each side
   * - horizontal arm
     - 60.48 um high, full width
     - action memories stood upright (42.00 um) and about 9 um above and below them for the key and result paths
   * - die width
     - 738.288 um
     - 2 x 346.896 um of partitions, the vertical arm and 2 x 2.16 um of margin
   * - die height
     - 660.96 um
     - 2 x 298.08 um of partitions, the horizontal arm and 2 x 2.16 um of margin
   * - aspect
     - 1.117
     - limit 1.0 to 1.25

The die of top-route-2 measures 738.29 x 660.96 um. With the partition of the
first synthesis the die was 724.464 um wide (aspect 1.096).

The partitions fill the four quadrants: ``u_part0`` north-west in R0,
``u_part1`` north-east in MY, ``u_part2`` south-west in MX and ``u_part3``
south-east in R180. Each partition's pins and clock pin face the centre of the
spine. The spine (about 68,300 um2 of core) holds 5,618 um2 of action memories
and 2,601 um2 of cells in top-place-2, so its size is set by wiring and pins,
not by area.

The key enters the west arm, is encoded there and is fanned out at the centre,
where the merge also stands. The action memories are placed east of the centre
in four facing pairs, pins towards each other. The result registers, the ring
ports, the ring node and the ring side of the crossing stand at the east end.
The pipe side of the write path stands at the centre, from where ``hold_data``
reaches all four partitions. The header bus
runs straight down the vertical arm with ``hdr_in[i]`` and ``hdr_out[i]`` at
the same x position, its two stages are held to the arm's north and south
ends, and the nets between them are routed on M5 to M7. The partitions' areas
are blocked for the top's cells.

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

M8 and M9 carry only power, in 1.5 um straps on a 5 um pitch for each rail
pair, which is the layers' wide-metal spacing of 1.0 um. The top's M7 straps
are 0.544 um wide on a 10.8 um pitch, since M7 also carries the top's
signals. The 3% static drop allowed per rail is shared out
between the levels, since their drops add. The partition is analysed with its
own power, fed at its M6 pins. The top is analysed from the bumps, with each
partition instance loaded by its own run's power over its supply pins. That
analysis draws a block's current at the centre of each pin shape, so the
partition's LEF gives each M6 strap as 16 overlapping segments, which draw
it along the strap as the cells do. The
top's sign-off configuration names the partition as a hardened block, so the
analysis fails without that load. The memory loads and the bump map are given
in Integration notes, Power.

Budgets
-------

The period is 869.5 ps at A0 and 833.3 ps at B0, at SS 0.63 V 100 C with 5%
OCV. Less the 25 ps of setup uncertainty, 844.5 ps and 808.3 ps are left for
clock to output, logic, wire and setup. Hold uncertainty is 8 ps at SS and FF.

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
needs 826 ps (Design review, DR-5). In part-place-1, with ideal clocks at A0's
period, the worst P2 end had 18.9 ps and the worst P3 end 53.3 ps of slack. In
part-route-4 every path of the partition had at least 47.9 ps of slack at A0's
period on extracted wires. Each placement run lists the 256 worst P2 and P3
ends. The other stages are measured in the placement and routing runs.

The partition's port budgets split each path across the boundary. On the way
in, the top keeps 40% of the period for its K2 copy and the wire to the pin,
and the partition has the rest for its input to P0. On the way out, the top
keeps 55% for the wire and the merge into M0, and the partition has 45% from
P4 to its pin. The top's own port budgets and the share left inside the block
are given in Integration notes, Port budgets.

.. list-table:: Size and mix
   :header-rows: 1

   * - Item
     - Planned
     - As built
   * - cells, partition
     - 20,000
     - about 16,500 synthesized (16,525 in part-place-2), 28,016 placed (part-place-2), 27,458 routed (part-route-4)
   * - cells, top's own
     - 12,000
     - about 9,650 synthesized, 15,909 placed (top-place-2)
   * - cells placed, whole block
     - 92,000
     - about 137,000 (4 x 28,016 of part-place-2 and 25,271 of top-route-2)
   * - SLVT
     - at most 32% of the cells of each level, LVT free
     - 3.7% (part-place-2), 14.9% (top-route-2)

The planned sizes are corrected by these figures. The partition synthesizes
below the estimate but places at about 40% above it, and the whole block at
about 49% above 92,000. The cause is the write path into the match memories.
Each memory has its own 256-bit write data select from the two holding
registers (8,529 of the 16,525 cells of part-place-2), and the placer adds the
buffers that carry the 512 holding-register bits to all 32 memories, which
roughly doubles the count from synthesis to placement. The top's count after
its clock tree (25,271 in top-route-2) includes 7,874 hold buffers placed on
the partition's abstract. ``RULES`` stays at 512, the largest value allowed and
the planned one, because synthesis came in under the estimate.

SLVT is spent in A0 where paths need it, within the 32%, because B0 can change
only a few instances (Revision B0).

Revision B0
-----------

B0 is made by timing ECO rounds on the routed A0 databases of both levels and
has A0's function. A round may resize cells, swap their Vt, add buffers and
move cells. Floorplan, pins, memories, clock tree and clock gates stay as in
A0, and no flop is added, so the latency stays at 11 cycles and the scan
chains stay as they are. A0's RTL, constraints and layout scripts are not
changed, so make still rebuilds A0, and each round is a script in ``eco/`` that
starts from the routed database before it.

Budget
~~~~~~

The period is 833.3 ps, 36.2 ps less than A0's. The changed cells (added,
removed, resized including Vt swaps, and moved) may be at most 6% of each
level's A0 cells, as sign-off counts them on the final A0 database. The
partition is one hardened view, so its changes count once for all four copies.

.. list-table::
   :header-rows: 1

   * - Level
     - A0 cells (part-route-5, top-final-6)
     - 6%
     - SLVT share in A0
   * - ``tcam_part``
     - 28,611
     - 1,716
     - 6.6%
   * - ``tcam_top``
     - 25,580
     - 1,534
     - 14.0%

A0 at B0's period
~~~~~~~~~~~~~~~~~

The final A0 databases were timed by sign-off's timing check at 833.3 ps,
with its own extraction, in both modes at SS, TT and FF (b0-base-1). Flat
timing across the levels was run on the same netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``tcam_part``
     - +16.2
     - +14.8
   * - ``tcam_top``, on the partition's A0 views
     - +4.8
     - +10.4
   * - flat, both modes
     - +15.8
     - +10.4

A0 therefore meets B0's period at every level, with little margin at the top.
The ends with less than 20 ps of setup slack or 10 ps of hold slack, timed by
the layout tool on sign-off's parasitics, fall in these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 20 ps of setup
     - Worst (ps)
     - Planned fix
   * - top ports, ``hdr_in`` to ``hdr_stage1_q``
     - 232
     - +8.9
     - Vt swap of the hold buffers on the port path (below)
   * - top ports, ``key_data`` to the K1 registers
     - 3
     - +9.0
     - as above
   * - top outputs ``res_*``, partition boundary through the spine
     - 0
     - n/a
     - none
   * - partition, register to memory (``ram_sel_q`` to ``wd_in``)
     - 1
     - +15.8
     - Vt swap along the path
   * - memory read, register to register
     - 0
     - n/a
     - none
   * - hold, both levels
     - 0 under 10 ps
     - n/a
     - hold repair only at ends that miss its margin

The top's port paths are short in logic but hold A0's hold buffers, placed for
the layout flow's 30 ps hold margin at the port registers, which sign-off
does not ask for. The ``hdr_stage1_q`` inputs have 29 to 43 ps of hold slack
at FF. Swapping those buffers from RVT to LVT gives setup back and keeps each
end's hold slack above 10 ps.

Rounds
~~~~~~

A round reads the routed database and sign-off's SS and FF parasitics of the
run before it, and holds the clock nets, the registers, the clock gates and
the memories. It then works in two steps:

1. At each end under the setup target (25 ps in the partition, 20 ps at the
   top), the cells of the worst path are swapped to LVT one at a time, from
   the end backwards, and a swap is taken back if the end's hold slack falls
   under the hold margin (12 ps and 10 ps). A swap keeps the cell's
   footprint, so no wire is routed again.
2. Only if ends remain under the setup margin (15 ps) or the hold margin are
   cells sized and buffers added, by the layout tool's repair, with new and
   changed cells legalised while every other cell stays locked, the changed
   nets routed again, and the fillers placed again.

Neither step uses SLVT, so the SLVT share stays as in A0. Both steps decide
on sign-off's parasitics of the run before. The round's own extraction, which
it reports at the end, reads the top's port ends a few ps lower than sign-off
does, and sign-off's figure of the next run decides.

The round writes the database, the DEF, the netlist, the GDS and, for the
partition, the LEF and the timing views of each corner, and lists its changes
by kind. The partition's round comes first, and the top's round is timed on
the partition's B0 views.

Each round's netlist is proved equal to A0's routed netlist by the
equivalence checker, register by register, scan chains included, so that no
flop is added or lost. Each level then has a whole
sign-off run in its B0 configuration, which includes the level's locked
limits, times both modes with the pipe clock at 833.3 ps, and holds a
``[frozen]`` table: the start is the final A0 DEF, and logic, ports, pins,
pin order, outline and clock tree must stay. Placement is left out, because
cells may move. Its goals are ``period_ns`` of at most 0.8333 and the changed
share, ``100 (added + removed + resized + moved) / (placed - added + removed)``
from sign-off's frozen and placement figures, of at most 6%. Flat timing at
833.3 ps, the scan shift through all chains, and the SLVT share of each level
are checked on the B0 netlists by the project's own scripts, and a script
compares the die, the rows, every fixed cell (memories and taps), the
blockages and the supply wiring of each B0 DEF with A0's.

Should a class of ends stay short within these rules, for example port paths
bound by the frozen tree's latency, its best figure and its cause stay in
``signoff/pending`` once three well-founded rounds have missed it, and the
round's report names the paths and the A0 layout change that would give the
margin. Such a change is made only in A0's layout scripts, before release,
with the RTL frozen, and A0 is then signed off again.

Speed grade C0
--------------

C0 runs the pipe clock at 1.25 GHz (800.0 ps). With table writes at one slot
in 128 it carries 1,240 M lookups per second, 4% above the 1,190 Mpps of eight
100GbE ports at minimum size, where B0 has about 0.01% to spare. C0 is made
like B0, by timing ECO rounds, but on B0's final routed databases. It has A0's
function, pins, floorplan, memories, clock tree and clock gates, and no flop is
added, so the latency stays at 11 cycles and the scan chains stay as they are.
A0's and B0's scripts, settings and databases are not changed, so make still
builds both as released.

Constraints and budget
~~~~~~~~~~~~~~~~~~~~~~

Setup is timed at SS with 5% OCV and 25 ps of uncertainty, hold at FF with
8 ps. The top's port budgets are the absolute ones of Integration notes, Port
budgets (375 ps outside the block on ``key_*``, 335 ps on ``res_*``, 455 ps on
the header bus and 1.6 ns on the ring), as at A0 and B0. At 800 ps, less the 25 ps of
uncertainty, this leaves 400 ps inside the block from ``key_*`` and 320 ps
from ``hdr_in``. The
partition's port budgets follow the period (40% kept by the top on the way in,
55% on the way out), which gives 480 ps and 360 ps at 800 ps.

Changes are counted from A0, with B0's swaps included, as sign-off's goal
``eco_changed_pct`` counts them on the final A0 DEF. Cells may be resized,
swapped to another Vt, added and moved. The SLVT share stays at most 32% of
each level's cells.

.. list-table::
   :header-rows: 1

   * - Level
     - A0 cells
     - 6%
     - Used by B0
     - Left for C0
     - SLVT share in B0
   * - ``tcam_part``
     - 28,611
     - 1,716
     - 4
     - 1,712
     - 6.6%
   * - ``tcam_top``
     - 25,580
     - 1,534
     - 242
     - 1,292
     - 14.0%

B0 at C0's period
~~~~~~~~~~~~~~~~~

B0's final databases were timed at 800.0 ps by sign-off's timing group alone,
in the C0 configurations with B0's DEF, GDS and partition views given in place
of C0's (c0-base-1). Each level was timed alone with sign-off's extraction,
and flat timing (``make flat-timing`` with ``PIPE_PERIOD_PS=800.0``) linked
B0's netlists and sign-off's parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS (ps)
     - Ends under 0
     - Hold, FF (ps)
   * - ``tcam_part``
     - -1.1
     - 1 of 14,210
     - +14.8
   * - ``tcam_top``, on B0's partition views
     - -17.4
     - 510 of 11,268
     - +10.4
   * - flat, functional mode
     - -2.0
     - 77
     - +10.4

The top also fails the partition view's minimum period, 812.3 ps at B0, by
12.3 ps at each of the four instances. The view states the partition's own
worst internal path, so it follows the partition's round.

The ends were put in classes by where their worst path starts and ends, timed
by the layout tool on the same parasitics. The table gives the ends under
20 ps of setup, and the worst end of each class.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 20 ps
     - Worst (ps)
   * - top, ``hdr_in`` to ``hdr_stage1_q``
     - 520
     - -13.3
   * - top, ``key_data`` to the K1 registers
     - 26
     - -10.7
   * - top, registers to ``res_*``
     - 0
     - +87.8
   * - top, ``hdr_out``
     - 0
     - +57.6
   * - top, into the partitions through the spine
     - 0
     - +117.7
   * - top, out of the partitions through the spine
     - 0
     - +84.6
   * - partition, from its input ports (``key_valid``, ``wr_*``)
     - 0
     - +45.0
   * - partition, to its output ports (``res_*``)
     - 0
     - +104.8
   * - partition, register to memory (``ram_sel_q`` to ``wd_in``)
     - 31
     - -1.5
   * - partition, memory read (memory to register, P2)
     - 0
     - +73.4
   * - register to register, partition and top
     - 0
     - +40.4 and +26.1
   * - top, register to action memory
     - 0
     - +40.4
   * - hold at FF, both levels
     - 0 under 10 ps
     - +14.8 and +10.4 (sign-off)

The layout tool reads the top's port ends about 4 ps above sign-off on the
same parasitics (-13.3 against -17.4 ps), so the top's round aims 10 ps above
zero in the layout tool.

What the frozen tree takes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the input budgets from the clock at a reference register that
sits at the mean arrival of the port registers, 515.5 ps at SS. The launch is
taken at that register's late arrival, 553.7 ps with the 5% late derate, and
the capture at the port register's early arrival, 488.8 ps for
``hdr_stage1_q[423]`` with the 5% early derate, against about 514.5 ps
without it. That register is at the mean as well, so the 64.9 ps that the tree
takes from the header bus at 800 ps is OCV on both sides of a shared clock
path that gets no common-path credit, about 38 ps late and 26 ps early. It
grows with the tree's latency and not with the period, so it costs C0 what it
cost B0. Of the 320 ps that the bus keeps inside the block, 242.4 ps is left
after it and the register's 12.7 ps setup time for the input buffer and the
hold buffers, which take 260 ps at RVT. The hold buffers are there because A0
gave the port registers 30 ps of hold margin. A later clock branch for the
port registers would gain almost nothing, since the derate scales with the
whole latency. The tree stays, so the port paths must get faster.

The partition's memory read path keeps 73.4 ps at 800 ps. Its memory output
is 240 ps (218 ps and the 10% derate), so the path would bind at about 727 ps.
The memory write data path (``ram_sel_q`` to ``wd_in``, with the memory's
50 ps setup time) is the partition's worst, -1.5 ps.

Fixes and cost
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Cost (cells)
   * - partition, register to memory
     - RVT to LVT swaps on the ``ram_sel_q`` fan-out, aimed 30 ps above zero
       in the layout tool, so that the partition view's minimum period stays
       clear of 800 ps
     - 2 in the trial round
   * - top, ``hdr_in`` and ``key_data``
     - SLVT swaps of the slowest cells of each path (the input buffer and the
       hold buffers), the slowest first, each taken back if its end's hold
       slack at FF falls under 10 ps
     - 901 in the trial round
   * - every other class
     - none
     - 0

An RVT to LVT swap gains about 5 ps on a hold buffer at SS and an SLVT swap
about 8 ps, against 2 ps and 3 ps at FF (BUFx2, light load). A port end
needs up to 24 ps, so LVT swaps from the end backwards took 1,902 cells in a
trial aimed 20 ps above zero, which with B0's 242 is more than the top's 6%.
SLVT swaps by gain took 901. Sign-off counts a cell that B0 and C0 both
swapped once (41 of the 901), so C0 changes 1,102 cells of A0's top (4.3%)
and 6 of the partition's (0.02%), and the top's SLVT share goes from 14.0% to
17.5%. Each round counts its changes from A0's netlist as sign-off does and
stops before 6%.

Sign-off and the layout tool read the port ends differently on the same
parasitics, because the layout tool picks the reference register before the
parasitics are read: setup 4.1 ps higher and hold 6.5 ps lower in the layout
tool. The 10 ps hold floor of the swaps is therefore about 16.5 ps in
sign-off. After the trial swaps the ``hdr_in`` ends keep +32.3 ps of hold at
FF in sign-off and the ``key_data`` ends +51.2 ps, and the partition's
``ram_sel_q`` to ``wd_in`` ends +25.3 ps.

Only where swaps fall short are cells sized, added and moved, by the layout
tool's repair with SLVT barred, as in B0. New and changed cells are legalised
with every other cell locked, and the global route runs without
``-allow_congestion``, so the router stops the round on any overflow before
detailed routing. The partition has room for added cells (no 10 um bin above
42% cell area). The top's header region does not: its central bins are 91%
to 98% full, and 521 of the trial's swapped cells are in them, so a repair of
the port paths there would need cells legalised at the region's ends.

The static drop rises with the clock. B0 has 0.68% in the partition and
1.39% at the top, of 1.5%. The drop is linear in the currents, so scaling
B0's powers by 833.3/800 gives about 0.70% and 1.42% to 1.44% with the
memory powers of the requirements at 1.2 GHz, and 0.71% and 1.45% with them
scaled to 1.25 GHz. The SLVT swaps add about 0.01 mW of leakage. Sign-off
uses the requirements' memory powers at 1.2 GHz, and the drop with them
scaled is given beside it.

Rounds
~~~~~~

A round reads the routed database before it and the parasitics that sign-off
extracted from that database, and holds the clock nets, the registers, the
clock gates and the memories. Its own extraction afterwards reads the top's
port ends 2 to 7 ps below sign-off, so it is only a report. It
then works in the two steps of Revision B0, with the swaps and targets given
above, writes the database, the DEF, the netlist, the GDS and its own
extraction, and lists its changes by kind. The partition's round comes first,
and the top's is timed on the partition's C0 views.

Each round's netlist is proved equal to A0's routed netlist by the
equivalence checker, register by register, scan chains included. Each level
then has a whole sign-off run in its C0 configuration. It includes the level's
locked limits, times both modes with the pipe clock at 800.0 ps, runs the
power workload at 800.0 ps, and holds a ``[frozen]`` table whose start is
A0's final DEF (logic, ports, pins, pin order, outline and clock tree must
stay). Its goals are ``period_ns`` of at most 0.8000 and ``eco_changed_pct``
of at most 6. Flat timing at 800.0 ps, the scan shift through all chains, the
SLVT share and the comparison of each C0 DEF with A0's die, rows, fixed
cells, blockages and supply wiring are checked by the project's own scripts.

A class that three well-founded rounds miss stays in ``signoff/pending`` with
its best figure and cause, and its round report names the paths, their limit
and the A0 layout change that would give the margin. A0 is released, so that
change is not made for C0.

Revision B1
-----------

B1 is B0 with the partition enable of Interface, Revision B1, at B0's period
of 833.3 ps. It is made by one ECO round a level on B0's final routed
databases, and adds spare cells to both levels, so that a later change can
be made in metal only. A0, B0 and C0 stay as released.

The RTL carries B1 behind the define ``TCAM_B1``. Without it, the sources
give A0's function, and the top's synthesis is byte-equal to A0's netlist of
release 1.1. The partition's sources do not change.

Logic
~~~~~

The enable write travels as any write: its message is queued on both sides
of the crossing, takes an empty key slot, and reaches K1 in the slot
registers of the key encoder. The write assembly refuses target 7 alone, so
target 6 is now passed on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Module
     - Bits
     - Reset
     - Function
   * - K2
     - ``enable_write_q``
     - ``tcam_key_fanout``
     - 1
     - 0
     - slot valid and target 6, decoded from the K1 slot registers
   * - edges 3 to 7
     - ``slot_enable_q``
     - ``tcam_merge``
     - 5
     - 0
     - the flag carried to M0 beside the slot's own delay (``slot_valid_q``)
   * - M0
     - ``part_enable_q``
     - ``tcam_merge``
     - 4
     - 1111
     - loaded with address bits 3:0 from the slot's address delay when the flag reaches M0

The hit of partition ``p`` is ANDed with bit ``p`` of ``part_enable_q`` ahead
of every gate of the merge, so the merge, the action address and the result
are as in A0 for the masked hits. The address bits already travel to M0 in
``slot_addr_q``, which delays the action address of every slot. The enable
register is loaded at the M0 edge of the slot, which is the edge that merges
the hits of the keys on either side of it, so no key sees a mix.

The ten registers have no clock gate. Four bits loaded once per swap do not
pay for an integrated clock gate, and a new gate would add a branch to B0's
clock tree. The enable register holds its value through a mux instead. All
ten are scan flops of the top's pipe domain (``SDFHx1``, LVT as every flop of
the top) and join the pipe chain of ``u_merge.slot_valid_q[4]``, just ahead
of it, in pipeline order. Their clock pins join the clock leaves of the
registers beside them (``u_key_fanout.action_valid_q`` for K2, and
``u_merge.slot_valid_q`` of the same stage for the rest), and no clock buffer
is added, moved or resized.

The change is 35 cells: 10 flops, and 25 gates (the target decode, the flag
delay, the enable mux and set, the four hit masks and the target-7 term of
the write assembly).

Timing
~~~~~~

The hits leave the partitions' P4 registers and cross the spine to the merge
at the centre. In B0 the worst of these ends had +117.9 ps of setup slack at
SS, in the layout tool on sign-off's B0 parasitics. After the B1 round it is
+59.1 ps on the round's own extraction (``u_part2/res_hit`` to
``u_merge.ram_enable_q[5]``), so the mask and its wiring cost 58.8 ps there,
not the 35 ps of the gate alone. The mask gates stand next to the merge's
first gates, near the vertical arm (x about 363 um), and the enable register
stands with the merge's slot registers about 60 um east of them, so the
enable reaches the masks over that distance on a path that changes only at
a swap. The decode reads the K1 slot registers as the K2 action slot
register already does, with one more gate. The worst setup slack of the top
after the round is +11.8 ps at the ``hdr_in`` ports, as in B0, and no end
has less than 10 ps of hold at FF in functional mode with ``scan_en`` free,
which includes the new scan links.

The new registers join three clock leaves of the pipe tree (those of
``u_key_fanout.action_valid_q`` and of ``u_merge.slot_valid_q``), so those
leaf nets gain sinks and are routed again, as are the reset and scan enable
nets that gain loads. Leaf 115 also clocks the pipe reset synchroniser.
Sign-off times the changed leaves. Three of the eleven scan links of the new
segment cross from one leaf to another.

In sign-off (top-b1-signoff-1) the top's worst ends are B0's own, +15.9 ps
of setup at SS and +10.4 ps of hold at FF, and flat timing gives +31.6 ps
and +10.4 ps.

Spare cells
~~~~~~~~~~~

Each cluster holds one cell of each kind below, with every input on one
``TIELOx1`` of its own cluster and every output open. The 7.5-track library
has no two-input mux, so a later change forms one from the ``AO22x1`` and the
cluster's inverter. Spares are named ``spare_<cluster>_<kind>``, join no scan
chain, and are held against repair. A tie drives 22 inputs, and neither the
kit's Liberty nor the SDC sets a fanout or capacitance limit on it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
   * - scan flop
     - ``SDFHx1`` in the flavour of the level's flops
   * - logic
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``INVx2``, ``BUFx2``, ``XOR2x1``, ``AO22x1`` (RVT)
   * - tie
     - ``TIELOx1`` (RVT)

In the partition the clusters stand on a grid from (59.23, 17.0) um with a
pitch of 38.088 by 34.0 um. The x pitch is a third of the period of the macro
column pairs (114.264 um), so the points fall in the three logic channels and
in the open logic below the fifth and sixth columns. Points on macros and
their blockages are dropped, which leaves 33 of 72. In the top they stand
about 50 um apart on the middle lines of both arms of the spine, clear of the
header regions and the action memories, with two beside the merge.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, ties included
     - Share of placed cells
     - Farthest placed cell from a cluster
   * - ``tcam_part``
     - 33
     - 330
     - 1.15%
     - 28.7 um
   * - ``tcam_top``
     - 28
     - 280
     - 1.09%
     - 38.9 um

A later change reaches a spare in metal. The tie's wiring to each input that
it uses is cut where it reaches the pin, which is on M1 for most cells and on
M2 for the scan flop's ``D``, ``SE`` and ``SI``, and the new nets are routed to
the pins. The spare flop's clock pin is tied like the rest, so a change that
uses it routes a clock leaf to it.

Rounds
~~~~~~

Each round reads B0's final database of its level and the parasitics that
sign-off extracted from it, holds every start cell (registers, clock gates,
clock nets, memories and partitions), and ends with an incremental global
route that must have no overflow, a detailed route, fill and the global
supply connections. The partition's round only adds the spares. It comes
first, and its views are written one corner a session, as A0's.

The top's round is a script of cell and net edits on the database, written
from the difference between A0's netlist and the synthesis of B1's RTL. That
synthesis adds the ten registers and changes only the cones of the merge's
M0 registers and the write assembly's done term. The script finds each net
that it needs by the register or gate that drives it (the K1 slot
registers, the merge's slot delays, the partitions' hit pins, and the pipe
reset tree from its synchroniser), adds the cells beside the logic that they
serve, rewires the hit loads and the scan chain, legalises the new cells and
the spares with every start cell locked, and takes up the wires of every net
whose pins changed. Timing repair then runs under B0's rules, where an end
needs it: sizing and buffers in RVT and LVT, and SLVT only by counted swaps.
Each round writes the database, DEF, netlist, GDS and its own extraction,
and lists its changes by kind.

Sign-off
~~~~~~~~

Each level has a configuration of its own, which includes the level's locked
limits and times both modes with the pipe clock at 833.3 ps, and runs the
power workload at 833.3 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - ``[frozen]`` start
     - Kept
     - Goals
   * - ``tcam_part``
     - A0's final DEF
     - logic, ports, pins, pin order, outline, clock tree and placement, except ``spare*``
     - ``period_ns`` at most 0.8333, ``eco_changed_pct`` from A0 at most 6.0
   * - ``tcam_top``
     - B0's final DEF
     - ports, pins, pin order, outline and placement (no cell is removed)
     - ``period_ns`` at most 0.8333, changed cells from B0 at most 2.0% (the edits, the spares and repair)

In the top, ``files.synth`` is the synthesis of B1's RTL, and the design file
names the same sources with ``TCAM_B1`` defined.

.. list-table::
   :header-rows: 1

   * - Point
     - Check
   * - function of target 6, enables, resets, target 7
     - the testbench's ``enable`` run on B1's RTL, with mutants of the new logic as faults of the sign-off configuration
   * - every other behaviour unchanged
     - every earlier testbench run, on A0's RTL and on B1's
   * - A0's netlist unchanged
     - the hash of A0's top synthesis against release 1.1's
   * - top netlist equal to B1's RTL
     - sign-off's equivalence and RTL checks, and the equivalence checker against the synthesis of B1's RTL, register by register, with a bad case refused
   * - partition equal to A0
     - the equivalence checker against A0's netlist, register by register
   * - scan of the new registers
     - the scan shift through every chain of both levels
   * - timing at 833.3 ps
     - sign-off's timing at SS and FF in both modes, and flat timing
   * - layout frozen where it must be
     - sign-off's frozen check, and the comparison of each B1 DEF with A0's die, rows, fixed cells, blockages and supply wiring
   * - SLVT share
     - the project's target check
   * - spares' ties and open outputs
     - sign-off's structure and electrical checks
