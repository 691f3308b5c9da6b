Integration notes
=================

The block is a hard macro of 738.288 x 660.96 um (as measured in run
top-route-2), delivered in two revisions
with the same function, outline, pins and memories. A0 is timed for a
1.15 GHz pipe clock and B0 for 1.2 GHz. The switch carries eight copies, two
ACL stages in each of four ingress pipes, all on one table-write ring. The
behaviour at the ports is specified in Interface, and the design in
Specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Sets
   * - GDS
     - full layout, the four partitions and all memories merged
     - A0, B0, C0, B1
   * - LEF
     - abstract: outline, signal pins, supply pins on M9, obstructions
     - A0, B0, C0, B1 (same outline and pins)
   * - Liberty
     - timing view of the block
     - A0, B0, C0, B1, each at SS, TT and FF
   * - netlist
     - final Verilog netlist, scan chains included
     - A0, B0, C0, B1
   * - SPEF
     - extracted parasitics
     - A0, B0, C0, B1, each at SS, TT and FF
   * - SDC
     - constraints of the block
     - ``func`` and ``shift`` modes
   * - partition abstract
     - LEF, Liberty per corner, netlist and SPEF of ``tcam_part``
     - A0, B0, C0, B1, for a flat timing run

``make handoff`` writes every view of each revision and both levels into
``build/handoff/a0``, ``build/handoff/b0``, ``build/handoff/c0`` and
``build/handoff/b1``, from the
finished databases of the layout flow and of the ECO rounds. Each Liberty
view is written in a session with one corner loaded and from constraints
without the input driving cells, so no driver delay is counted twice. The SDC of each mode is
the block's constraints written back with every query resolved, with the port
delays counted from the register of mean clock arrival. Arcs through the
memories rest on their typical-only views with a 10% derate, so they are
estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Layers
     - Ports
   * - west, within the horizontal arm
     - M4, M6
     - ``pipe_clk``, ``pipe_rst_n``, ``key_valid``, ``key_data[103:0]``, ``scan_en``, ``test_mode``, ``scan_in[23:0]``
   * - east, within the horizontal arm
     - M4, M6
     - ``res_valid``, ``res_hit``, ``res_index[10:0]``, ``res_action[63:0]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_out[23:0]``
   * - north, within the vertical arm
     - M5, M7
     - ``hdr_in[519:0]``
   * - south, within the vertical arm
     - M5, M7
     - ``hdr_out[519:0]``

The header pins are in ascending bit order from west to east, three in every
0.192 um (M5, M7, M5), and ``hdr_out[i]`` stands at the same x position as
``hdr_in[i]``. A block that abuts on the north or south can therefore run the
bus straight through. The west and east pins were placed by the layout tool
within their arm, so their bits are in no order. The list of every pin with
its edge, layer, position and order along the edge is part of the hand-off
views (``pins.csv`` of each level), and the table below sums it up by port.
B0 has the pins of A0.

.. include:: pin_order.rst

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Shift
   * - ``pipe_clk``
     - 1.15 GHz (A0), 1.2 GHz (B0)
     - 100 MHz
   * - ``ring_clk``
     - 250 MHz, asynchronous to ``pipe_clk``
     - 100 MHz

The Liberty view gives the latency from each clock pin to the port registers,
and the port budgets below count from the mean of those arrivals. Both resets
are asynchronous, active low and may be asserted alone or together at any
time. Each must be held for the minimum length of Interface, Resets with both
clocks running. Every output comes straight from a register, and no reset
port has a combinational path to an output. The result and ring outputs are 0
from the edges given in Interface, Resets. ``scan_en`` and ``test_mode`` are
held low in functional operation.

Port budgets
------------

A budget counts from the mean clock arrival at the block's port registers. An
input budget is the latest arrival of the data at the pin, and an output
budget is the time that the outside needs from the pin to its next capturing
edge. The minimum is 0 for every port. Budgets are the same at every
revision, and the block was constrained with a ``BUFx2_ASAP7_75t_R`` driver
and a 5 fF load on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Budget
     - Left inside at A0
     - Left inside at B0
     - Left inside at C0
   * - ``key_valid``, ``key_data``
     - west
     - pipe
     - input 375 ps
     - 469.5 ps
     - 433.3 ps
     - 400.0 ps
   * - ``res_*``
     - east
     - pipe
     - output 335 ps
     - 509.5 ps
     - 473.3 ps
     - 440.0 ps
   * - ``hdr_in``
     - north
     - pipe
     - input 455 ps
     - 389.5 ps
     - 353.3 ps
     - 320.0 ps
   * - ``hdr_out``
     - south
     - pipe
     - output 455 ps
     - 389.5 ps
     - 353.3 ps
     - 320.0 ps
   * - ``ring_in_*``
     - east
     - ring
     - input 1.6 ns
     - 2,375 ps
     - 2,375 ps
     - 2,375 ps
   * - ``ring_out_*``
     - east
     - ring
     - output 1.6 ns
     - 2,375 ps
     - 2,375 ps
     - 2,375 ps
   * - ``scan_en``, ``test_mode``
     - west
     - pipe
     - input, 20% of the period (173.9 ps, 166.7 ps, 160.0 ps)
     - 670.6 ps
     - 641.6 ps
     - 615.0 ps
   * - ``scan_in``, ``scan_out`` of chains 0 to 5 and 8 to 23
     - west, east
     - pipe
     - input and output, 20% of the period (173.9 ps, 166.7 ps, 160.0 ps)
     - 670.6 ps
     - 641.6 ps
     - 615.0 ps
   * - ``scan_in``, ``scan_out`` of chains 6 and 7
     - west, east
     - ring
     - input and output 800 ps
     - 3,175 ps
     - 3,175 ps
     - 3,175 ps

The share left inside is the period less the budget and the 25 ps setup
uncertainty. The test ports take a fifth of their clock's period, so that a
partition's chain still meets that partition's own input and output budgets
through the spine. In shift mode the same budgets hold in picoseconds, against
the 10 ns shift clock, except that the test ports take 2 ns. The sign-off
configuration asks every port in shift mode for at least 335 ps, the smallest
functional budget.

Power
-----

.. list-table::
   :header-rows: 1

   * - Load
     - Figure
     - Basis
   * - 64x256 memory
     - 2.0 mW each, 64 mW per partition, 256 mW in all
     - at 1.2 GHz, used at both revisions
   * - 256x64 memory
     - 1.5 mW each, 12 mW in all
     - at 1.2 GHz, used at both revisions
   * - cells
     - to be measured
     - workload run on the final netlists

The static drop is at most 3% per rail, shared as 1.5% to the top and 1.5% to
the partitions. The top's analysis feeds the M8 and M9 mesh at the bumps and
loads each partition with its own run's power. The partition's LEF gives
each supply strap as 16 overlapping segments of the same metal, so that an
analysis which draws a block's current at the centre of each pin shape
spreads it along the strap.

The bump map is not yet given, so the analysis assumes VDD bumps on a 50 um
pitch and VSS bumps on the same pitch offset by half of it in both directions,
with 16 um pads over the M9 straps. That is about 14 x 13 bumps per rail over
the die. The assumption must be confirmed by chip integration, and a coarser
map or smaller pads calls for the top's drop to be analysed again.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Logic
     - Clock
   * - 0 to 5
     - top
     - ``pipe_clk``
   * - 6, 7
     - top
     - ``ring_clk``
   * - 8 to 11
     - ``u_part0``
     - ``pipe_clk``
   * - 12 to 15
     - ``u_part1``
     - ``pipe_clk``
   * - 16 to 19
     - ``u_part2``
     - ``pipe_clk``
   * - 20 to 23
     - ``u_part3``
     - ``pipe_clk``

Chain ``i`` runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge. ``test_mode`` is held high for the whole test, which makes both
internal resets of the top follow their ports and opens every clock gate. The
partitions' registers follow the pipe reset one edge later, through each
partition's input reset registers, which are scan flops. ``scan_en``
high shifts the chains, with the shift clock on both clock ports. The kit's
scan flops have an inverting output, so each chain's order and inversions are
taken from the netlist. B0 adds no flop and keeps the chains of A0.

The ring
--------

The eight copies stand on one ring, and each forwards a flit one ``ring_clk``
cycle after it arrives. The hop count in the header flit is the number of
blocks that a message passes before the one it addresses. The first block
after the sender is reached with count 0 and the eighth with count 7. Each
block decrements the count of a message it forwards and takes the message
whose count is 0, which it does not forward. A message with a count of 8 or
more passes all eight blocks with its count reduced by 8. The message format
is given in Interface, Ring messages.

The sender must send at most one write to one block in any 128 pipe clock
cycles, which is 111.3 ns at A0 and 106.7 ns at B0. A message is 18 flits,
72 ns without idle cycles, so writes to one block that end 28 ring cycles
(112 ns) apart meet it at every revision, for example 18 flits followed by 10
idle cycles.
Messages to different blocks may follow each other with no gap. The ingress
pipe must leave ``key_valid`` low in at least one cycle of any 128, because
each write takes an empty key slot.

The block has no read path, so software keeps its own copy of every table.
Every write names the whole state it sets, so a write can be repeated without
harm.

Loading the tables
------------------

After power-up and reset, every valid mask is 0, every boundary is 0 and bank
0 is active, so every port encodes as 111111, a value that no bank 1 code
takes. The memories hold random data. Software loads each block in this
order:

.. list-table::
   :header-rows: 1

   * - Step
     - Writes
     - Target
     - Messages
   * - 1
     - table clear of rows 0 to 255
     - 5
     - 256
   * - 2
     - match rows, port slices coded for bank 1
     - 0
     - up to 8,192
   * - 3
     - action rows
     - 2
     - up to 512
   * - 4
     - boundary rows of bank 1, both ports
     - 3
     - 2
   * - 5
     - commit of bank 1
     - 4
     - 1
   * - 6
     - mask rows, partition 0 half A first, in rule order
     - 1
     - 8

The clear comes first because it also writes rows 0 to 63 of the match
memories. No rule is valid until step 6, so every lookup misses during steps 1
to 5. Actions, boundaries and the bank are in place before any rule becomes
valid, and because the masks are written in rule order, a lookup during step 6
returns either its final result or a miss. A full load is 8,971 messages,
about 1.0 ms for one block at 112 ns per write. Loading all eight copies takes
about 5.2 ms, because every message passes the sender's link.

Rules added later are written with their action and rows first and their mask
row last. A rule is removed by its mask row first.

Rebuilding the boundaries
-------------------------

A change of boundaries recodes the four port slices of every rule. With bank
``a`` active and ``b`` the other bank, software sends:

.. list-table::
   :header-rows: 1

   * - Step
     - Writes
     - Target
     - Messages
   * - 1
     - boundary rows of bank ``b``, both ports
     - 3
     - 2
   * - 2
     - rows of the seven bank ``b`` codes in each port slice, half and partition
     - 0
     - 224
   * - 3
     - commit of bank ``b``
     - 4
     - 1

Bank ``b`` holds both ports, so the boundaries of the port that does not
change are written too. Keys ahead of the commit's slot use bank ``a``'s
boundaries and rows, and keys behind it use bank ``b``'s, so no lookup is
misclassified. Writes take slots in message order, so any write sent after the
commit reaches only keys encoded with bank ``b``, and the rows of bank ``a``'s
codes are free for the next rebuild. Between rebuilds, rule changes write the
rows of the active bank's codes.

After a reset
-------------

A ring reset drops the message being taken and the writes held on the ring
side (Interface, Resets). At most the last four writes to a block can be lost
that way: two held, one being taken and one in transit on the ring. Software
resends, in their order, the last four writes that it sent to each block
before the reset and any write that it sent during the reset. A commit or
boundary row among them is repeated unchanged, which leaves the same bank
active. The sender resumes once the blocks take flits again, as given in
Interface, Resets.

A pipe reset drops every write in the pipeline and on both sides of the
crossing, and clears the masks, the boundaries and the active bank. The match
and action memories keep their contents. At most the last five writes to a
block are lost: two in each queue and one being taken. Software resends the
match rows, action rows and clears among the last five writes that it sent to
the block before the reset, any that it sent during the reset, and any whose
last flit went out within 15.5 ns (A0) of the end of the reset, which the ring
side may still discard (Interface, Resets). It then
writes the boundary rows of the bank that the rows are coded for, commits that
bank, in B1 sends the target-6 write of the live generation whenever a
partition is to stay disabled, and writes the masks last in rule order, as in
a table load. A boundary rebuild that the reset interrupts is started again
from its step 1.

Revision B0
-----------

B0 has A0's function, outline, pins, memories, clock tree, clock gates, scan
chains and supply grid, and only its cells along late paths differ (Specification,
Revision B0). For whoever places the block this means:

.. list-table::
   :header-rows: 1

   * - Item
     - B0 against A0
   * - clock latency
     - the same tree, so the same latency to the port registers at each corner
   * - key source, result sink, header bus neighbour
     - the same port budgets at the shorter period, so each side keeps the same time in ps and the block keeps 36.2 ps less
   * - supply feed points and drop
     - the same grid and feed points; the power rises with the clock by about 4%
   * - scan chains and test mode
     - the same chains in the same order, at the same shift clock
   * - reset rules
     - the same minimum length in ns, 8 ``ring_clk`` cycles (32 ns)

Speed grade C0
--------------

C0 runs the pipe clock at 800.0 ps (1.25 GHz). It has A0's function,
outline, pins, memories, clock tree, clock gates, scan chains and supply
grid, and differs from B0 only in the threshold of cells along late paths:
the input buffers and hold buffers of the ``hdr_in`` and ``key_data`` paths
at the top, and two buffers of the partition's memory write path
(Specification, Speed grade C0). For whoever places the block this means:

.. list-table::
   :header-rows: 1

   * - Item
     - C0 against B0
   * - clock latency
     - the same tree and the same latency to the port registers at each
       corner; the port budgets still count from the mean arrival, and the
       tree's OCV takes the same 64.9 ps from the header bus at SS
   * - key source, result sink, header bus neighbour
     - the same port budgets in ps at the shorter period, so the block keeps
       33.3 ps less (Port budgets)
   * - hold at the inputs
     - the SLVT port paths are faster at FF too; the ``hdr_in`` ends keep
       +32.3 ps and the ``key_data`` ends +51.2 ps of hold at FF with a
       source that changes at the clock edge
   * - power
     - 806.2 mW at TT for the top with four partitions in the workload run at
       800.0 ps (B0 785.2 mW), 185.6 mW for one partition, memory power
       taken at the specification's figures for 1.2 GHz (estimates)
   * - supply feed points and drop
     - the same grid and feed points. With the memory powers scaled to
       1.25 GHz the layout tool's worst drop at the top rises by 0.001% of
       the supply, and the drop at the memories' pins by 1.2% of itself
       (Specification, Speed grade C0)
   * - scan chains, test mode and resets
     - as at A0 and B0

Revision B1
-----------

B1 is B0 with the partition enable (Interface, Revision B1) and spare cells
at both levels. It runs the pipe clock at 833.3 ps, as B0, and keeps B0's
outline, pins, memories, clock tree buffers, scan chains but one, and supply
grid. ``make handoff`` writes its views into ``build/handoff/b1``, and its pin
order is A0's.

The enable is written by ring target 6, whose address bits 3:0 enable
partitions 3 to 0. It takes one empty key slot like any write and changes
the merge at edge 8 of that slot, so the key just before the slot is merged
with the old enables and the key just after it with the new ones. A rule
generation is swapped by building it in disabled partitions and sending one
target-6 write (Interface, Revision B1, Swapping a rule generation). Target
5 writes every partition, so a swap clears the new partitions' rows by match
rows of zeros, and a swap that changes the boundaries is not atomic.

.. list-table::
   :header-rows: 1

   * - Item
     - B1 against B0
   * - function
     - target 6 is a write of the four partition enables, set by ``pipe_rst_n``; a block never sent target 6 behaves as A0
   * - clock latency
     - the same tree; three leaf nets of the pipe tree gain the ten new registers and are routed again
   * - scan chains
     - chain 3 of the top holds ten more flops (623), ahead of ``u_merge.slot_valid_q[4]``, still inverting; the spare flops are on no chain
   * - port budgets and hold at the inputs
     - as B0
   * - spare cells
     - 330 in 33 clusters in the partition (each of the four copies) and 280 in 28 clusters in the top's spine. A cluster holds one ``SDFHx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``INVx2``, ``BUFx2``, ``XOR2x1`` and ``AO22x1`` and a ``TIELOx1`` that ties every input low, and every output is open. The grid and the farthest cell from a cluster are in Specification, Revision B1
   * - power
     - 785.2 mW at TT for the top with four partitions and 180.9 mW for one partition, in the workload run at 833.3 ps, as B0; the spares only leak, and the new registers switch only at an enable write (memory power at the specification's figures, so estimates)
   * - supply feed points and drop
     - the same grid and feed points; 0.68% in the partition and 1.39% at the top in sign-off, as B0 (estimates)

A metal-only change reaches a spare by cutting its tie's wiring at the pins
that it uses, on M1 for most cells and on M2 for the scan flop's ``D``, ``SE``
and ``SI``, and routing the new nets to them. The spares and their tie nets
are held against repair in the databases, and the change takes that hold off
the cells that it uses. A spare flop used by a change needs a clock leaf
routed to its clock pin, and, to be tested, a place in a chain.
