Design review
=============

The plan was reviewed by reading it against the requirements and working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, clocks and power, and the design's own hazards.
Each finding below is shown by a failing case, and the plan was changed to fix
it. DR-12 to DR-14 come from a second round on the revised plan. Bench runs are
named by their ``test`` plusarg, and layout runs by their record. The twelve
bench runs of the top's design file (eleven tests and a second seed of
``reset_crossing``; ``test_mode`` ends with the pipe reset rounds on a random
stream of its own) pass on the present RTL in the sign-off bench
check.

The changes that later layout runs forced (the partition's registered reset,
each memory's own P0 registers, the write decode moved into the top and the
action write select copied per partition) are recorded with their failing
paths in part-place-1, part-place-2 and top-place-1. They and the RTL
assertions' qualification by the reset port had a third round, which worked
each reset alone and both together in mid-traffic at the minimum length,
writes at one in 128 slots at the B0 rate, and scan shift and capture, and
recomputed the minimum reset length and the multicycle paths of the holding
registers. It found no fault in the logic and the three faults in the
documents that are listed as DR-15 to DR-17. The plan of revision B0 had a
round of its own before its rounds were signed off, which recomputed the
instance budget and the SLVT share, timed hold at FF after the swaps, and
looked at the room in the partition's channel 2. Its faults are DR-18 to
DR-23. The plan of speed grade C0 was read against the requirements before
its rounds were signed off, with sign-off's timing group on the trial round
and the layout tool on B0's parasitics. It worked hold at FF after the SLVT
swaps, the SLVT share, the instance count from A0, the routing room in the
partition and in the top's header region, and the drop at 1.25 GHz. Its
faults are DR-24 to DR-29. The plan of revision B1 (Interface and
Specification, Revision B1) was read against the requirements with the RTL,
the round scripts and the databases of the rounds of both levels, which had
already been run, while the partition's first B1 sign-off run was made. It worked a target-6 write next to keys and other
writes, all partitions disabled, each reset around the write's slot, scan
and clock gating of the new flops, the equivalence plan, the spares' ties,
and hold at FF. It found no fault in the RTL or the netlist edits, and the
faults DR-30 to DR-38 in the documents and checks.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Destination layer boundaries {22, 80, 443, 1024, 8080, 49152} become
       {22, 53, 80, 443, 1024, 49152}, and rule R (80 to 442) moves from row
       000011 to 000111. Both banks shared the same seven rows, so in any
       order of the 56 row writes and the commit, port 53 or 80 is
       misclassified for at least 7,168 cycles.
     - high
     - Bank 1 gives the thermometer code XOR 101010, so the banks use
       disjoint rows. New rows are written while the old ones serve, and the
       commit switches boundaries and codes in one slot.
     - ``test=rebuild``, each lookup checked against the tables as they stood
       at its K1 cycle (passes)
   * - DR-2
     - At 1.2 GHz the keys leave 9.5 M empty slots/s and writes may use
       9.375 M/s. With one holding register busy about 8 cycles after its
       slot and empty-slot gaps alternating 8 and 128, each write lags 8
       cycles more than the last, and about the eighth write of a table load
       overwrites the row still held on the ring side.
     - high
     - Writes are queued two deep on each side of the crossing. Two holding
       registers are used in turn with the select carried in the slot, and
       consecutive writes take consecutive empty slots.
     - ``test=write_rate``: B0 key rate, at least 500 writes at one per 128
       cycles, gaps alternating 8 and 128, every write applied once and in
       order (passes)
   * - DR-3
     - After one write all four handshake flops are 1. A pipe reset alone
       clears the pipe side, the synchronised request then differs from the
       cleared flag, and the held row is written again with no message. A
       reset in mid-toggle loses a write and shows a false acknowledge.
     - high
     - Each reset is also synchronised into the other domain and clears that
       domain's end of the crossing. A cut message is dropped. The minimum
       reset length covers both synchronisers and three ring cycles.
     - ``test=reset_crossing`` with two seeds, ``test=pipe_reset``,
       ``test=ring_reset``, and the pipe reset rounds of ``test=test_mode``:
       memory writes equal accepted messages (passes)
   * - DR-4
     - The valid-mask flops sit behind clock gates enabled only by mask
       writes, so the synchronous reset never reaches them. About half power
       up set, about one lookup in 64 gives a false hit, and a four-state
       simulation shows ``res_hit`` unknown.
     - high
     - The reset is ORed into the enable of every clock gate whose registers
       have a reset value.
     - four-state test (``make xprop``: memories unknown, reset, lookups with
       no writes, ``res_hit`` known and 0), which passes with 1,513 results
       checked over 2,028 cycles, and RTL assertions that those enables are
       high in reset
   * - DR-5
     - Rule 0 of ``u_part0``, from the channel-1 memory in row 6 to the match
       register at the inner corner: 240 ps memory output, six AND gates at
       47 to 67 ps, 430 um of wire and two repeaters arrive at about 756 ps.
       With setup, uncertainty and clock OCV the stage needs 826 ps, 7 ps
       inside 833.3 ps before skew.
     - high
     - A register at the end of each channel (P2), with the channel vectors
       and the valid mask combined in P3. The latency becomes 11 cycles.
     - partition placement records part-place-1 (worst P2 end +18.9 ps, P3
       +53.3 ps, ideal clocks at 869.5 ps) and part-place-2, and the later
       part-cts and part-route runs (part-route-4: every path +47.9 ps or more
       at 869.5 ps on extracted wires). Each placement lists the 256 worst P2
       and P3 ends. Not yet run: that list at 833.3 ps with propagated clocks
   * - DR-6
     - Eight copies of one netlist share the ring and nothing gives a block
       its identity, so a write meant for one block is taken by all eight or
       by none.
     - medium
     - A hop count in the header flit, decremented at each node. A node takes
       the message whose count reaches it as 0.
     - ``test=ring``: a message addressed past the block is forwarded with
       the count decremented and the tables unchanged, one addressed to it is
       taken (passes)
   * - DR-7
     - With valid and data only, a ring reset released at flit 6 of a message
       makes the node take a data flit as a header, write a random target and
       forward a headless tail.
     - medium
     - ``ring_in_sop`` and ``ring_out_sop`` mark message starts. A node
       leaving reset neither takes nor forwards flits until the next start.
     - ``test=ring_reset``: reset released at each flit position,
       no write from a cut message and no headless tail at ``ring_out``
       (passes)
   * - DR-8
     - The clear wrote rows 0 to 63 only, so 1,536 of the 2,048 actions stayed
       random, and a hit on local rule 100 returned random data.
     - medium
     - The clear runs over rows 0 to 255, and the match memories ignore rows
       above 63.
     - ``test=clear``: a hit on a rule whose action was never written returns
       action 0 (passes)
   * - DR-9
     - Counting K0 as edge 0, the stage list put R0 at edge 10, which gives 10
       cycles against the 11 stated.
     - medium
     - The list includes the P2 channel-end register and puts R0 at edge 11.
       Interface gives the latency with both reference edges.
     - ``test=lookup`` asserts the latency on every lookup, and
       ``test=workload`` prints ``key_to_result_cycles`` as 11 (passes)
   * - DR-10
     - B0 may change about 1,200 instances of a partition and 720 of the top.
       An LVT to SLVT swap of an AND3 gains about 10.6 ps, so B0 can bring
       only about 300 zero-slack endpoints of a partition up by the 36.2 ps
       they need, and an SLVT reserve kept back in A0 can't be spent.
     - medium
     - A0's flow repairs setup with a margin towards 833.3 ps, spending SLVT
       within 32% where paths need it. B0 fixes the rest.
     - count of instances on paths with less than 36.2 ps of slack on the
       routed A0 database of each level, against 6% of its instances (about
       1,650 and 1,520 at the sizes of part-route-4 and top-route-2). Not yet
       run
   * - DR-11
     - A 347 x 297 um partition holds 52,195 um2 of memories and cells at
       50.6%, not the 52% planned, so the floorplan check fails.
     - medium
     - Die and core are given apart, with a core of about 343 x 293 um
       (51.9%), and the channel widths are derived from the core.
     - CI floorplan check (``make tcam_part-check``,
       ``scripts/check_floorplan.py``), which passes all 18 items on the
       placement of part-place-2, with 52.19% at the start
   * - DR-12
     - A commit that toggles the bank can be neither repeated nor left out
       around a ring reset. A resent commit that had arrived swaps back to
       the old bank, and one that was lost leaves the old bank active, so the
       next rebuild overwrites the rows in service.
     - high
     - A commit names the bank to make active and a boundary row names its
       bank, so both can be repeated. Interface, Resets states which held
       writes each reset drops.
     - ``test=rebuild`` (repeated commits and boundary rows),
       ``test=reset_crossing`` (both pass)
   * - DR-13
     - A node entering reset forwards a cut message, its header and 8 of its
       16 data flits. The next node, still counting towards 16 data flits,
       completes the row with the header, address and first six data flits
       of the following message and writes a row mixed from two messages.
     - medium
     - Every flit with ``sop`` set ends and discards an unfinished message at
       every node, whatever its hop count.
     - ``test=ring``: a truncated message followed by one with a non-zero hop
       count, nothing written (passes)
   * - DR-14
     - The top's IR-drop analysis stated no load for the four partitions.
       Their memories alone draw 4 x 32 x 2.0 = 256 mW, while the top's
       limits list only the 12 mW of the action memories, so the top's grid
       would be judged at a small part of its load.
     - high
     - The top's analysis loads each partition instance with its own run's
       power (64 mW of memories and its cells), spread over its supply pins.
       The top's sign-off configuration names the partition as a hardened
       block, so the load is taken from the partition's run, and the check
       fails if it is missing.
     - the top's sign-off run, ``ir`` check, with ``tcam_part`` named as a
       hardened block in the top's sign-off configuration. Not yet run
   * - DR-15
     - With a key in every cycle and one empty slot in 128 at 1.2 GHz, a
       32 ns pipe reset alone, and a mask row whose last flit is sampled
       3.5 ns after ``pipe_rst_n`` rises: the pipe domain takes keys from
       the third edge, but the ring side learns of the release through its
       own synchroniser and drops the row. Interface said that only a write
       completing while the pipe domain is in reset is discarded.
     - medium
     - Interface, Resets and Requests that meet, and Integration notes,
       After a reset: a write whose last flit is sampled within 3
       ``ring_clk`` and 4 ``pipe_clk`` cycles after the rise (15.5 ns at
       A0) may be discarded, and software resends it. The logic is as the
       specification and the reference model already had it.
     - ``test=pipe_reset``: after one pipe reset, an action write whose last
       flit is sampled 3.5 ns after the rise, applied or dropped whole; after
       another, a mask write at 20 ns, which must be applied (passes, seeds 1
       to 7, and fails when the mask write is moved to 3.5 ns)
   * - DR-16
     - The specification called the path from P0 into a memory wire only.
       The routed partition has the scan flop's output inverter and hold
       buffers there (``ram_addr_q[4]`` to ``addr_in`` through three
       inverters), as the hold buffer room beside each memory plans.
     - low
     - Specification, P0 registers and memory writes, names the inverter
       and the hold buffers.
     - none needed: a statement of the layout
   * - DR-17
     - With ``test_mode`` high, Interface said that both internal resets
       follow their ports. A partition's registers are reset through its
       input reset registers (``reset_chan1_q`` to ``reset_mask_q``), which
       are scan flops, so in capture they follow one edge later, and at the
       first capture edge they follow the value that was shifted in.
     - low
     - Interface, Scan, and Integration notes, Scan: the partitions follow
       one edge later through their input reset registers.
     - the scan shift check of both levels, which shifts through these
       registers
   * - DR-18
     - B0's equivalence job compared the round's netlist with A0's in
       replace mode with registers free, which would not show a flop added
       by a round, while the plan says that each round is proved equal.
     - medium
     - The job pairs registers one to one in strict mode.
     - ``make eqcheck-b0``: both levels equivalent register by register; its
       bad case, one AND gate turned into an OR, is refused
   * - DR-19
     - Sign-off's frozen check keeps logic, ports, pins, pin order, outline
       and clock tree. The memories, taps, rows, blockages and supply grid,
       which B0 may not change either, were checked by nothing, and a round
       that legalises and refills could move them unseen.
     - medium
     - A script compares the die, rows, fixed cells, blockages and supply
       wiring of each B0 DEF with A0's.
     - ``make check-b0-layout`` in ``make signoff``; its bad case (a memory
       moved by one site, a strap missing) in CI
   * - DR-20
     - The plan let a class of ends that B0 can't close be mended by changing
       A0 and signing it off again, without the rule that a target missed by
       three well-founded attempts stays listed with its best figure.
     - medium
     - Specification, Revision B0: such a miss stays in ``signoff/pending``
       with its figure and cause, and an A0 layout change is made only in
       A0's layout scripts before release, with the RTL frozen.
     - none needed: a rule of the plan
   * - DR-21
     - The plan said that no SLVT is used, but the round's physical repair
       could choose SLVT cells (at most 12.6% and 20.0% of cells even so).
     - low
     - The rounds bar SLVT in their repairs.
     - the target script's SLVT share on the B0 DEFs in ``make signoff``
   * - DR-22
     - The top's round decided on sign-off's parasitics that no end was
       under the 15 ps margin, while its own extraction afterwards read 224
       port ends under it (worst +11.9 ps). Sign-off then read +15.9 ps.
     - low
     - Specification, Revision B0: the round's own extraction is a report,
       and sign-off's figure of the next run decides.
     - B0's sign-off runs
   * - DR-23
     - The plan named the final A0 partition layout ``part-final-4``, a run
       with no record, and the run table had no row for ``b0-base-1``.
     - low
     - The plan names ``part-route-5``, and the table has the rows.
     - none needed
   * - DR-24
     - The round scripts' defaults were B0's (LVT first, 20 ps target), and
       only round 1 was given C0's settings. A second round of the top on
       those defaults would find 503 port ends under 20 ps on its own
       extraction, with 432 changes left in the 6% budget, and no round
       counted its changes from A0.
     - medium
     - C0's method and targets are the scripts' defaults, and each round
       counts its changes from A0's netlist as sign-off does and stops
       before 6%.
     - the round's ``budget.rpt``, and sign-off's goal ``eco_changed_pct`` in
       the C0 runs
   * - DR-25
     - No make target ran C0's sign-off or its own checks. The layout
       comparison named B0's DEFs, and ``make signoff`` covered A0 and B0
       only.
     - medium
     - ``make signoff`` runs the C0 rounds, their equivalence, both C0
       configurations and the own checks on C0's netlists, parasitics and
       DEFs, and the layout comparison takes the revision.
     - ``make signoff`` (status of each configuration and each revision's
       checks)
   * - DR-26
     - The plan read the 64.9 ps that the tree takes from the header bus as
       an early branch. The port register is at the mean arrival (515.5 ps);
       the figure is OCV at the reference register (38 ps late) and at the
       capture register (26 ps early), so a later branch would gain almost
       nothing.
     - low
     - Specification, Speed grade C0 gives the OCV account, and no fix
       moves the port registers.
     - none needed: a figure of the plan
   * - DR-27
     - The time left inside the block at 800 ps was given without the 25 ps
       uncertainty (425 ps and 345 ps), against the rule of Integration
       notes, Port budgets (400 ps and 320 ps), which had no C0 column.
     - low
     - The plan uses the notes' rule, and the notes have a C0 column.
     - none needed
   * - DR-28
     - The plan asked for a global route without overflow before detailed
       routing, but no script said how that is held.
     - low
     - The rounds' global route runs without ``-allow_congestion``, so the
       router stops the round on overflow.
     - the router's own check; step 2 did not run in C0's round, and in the
       trial of step 2 alone the router removed its overflow of 13 itself,
       so the stop was not seen to act (Run records, C0 step 2 trial)
   * - DR-29
     - Later rounds were to start from the round before's own extraction,
       which reads the top's port ends 2 to 7 ps below sign-off and would
       buy swaps that sign-off does not need.
     - low
     - Every round starts from sign-off's extraction of the database before
       it, run alone (``--only parasitics``) between rounds.
     - the make rules of the rounds; only round 1 ran for C0
   * - DR-30
     - A swap that also changes the boundaries is not atomic. The bank
       commit and the enable write take two slots, which the sender spaces
       by at least 128 cycles, and keys between them are encoded with the
       new bank and merged with the old enables, so the old generation's
       range rules miss them.
     - medium
     - Target 6 keeps the function that was asked for, so no commit joins
       it. Interface, Revision B1 states the window, what keys in it see,
       and that a generation that needs atomic swaps keeps the live
       boundaries.
     - none: a property of the interface, stated in it
   * - DR-31
     - The interface let a disabled partition be written by target 5, but a
       table clear writes row ``v`` of every partition, so a clear sent in
       step 2 of a swap zeroes rows and actions of the live generation.
     - medium
     - A disabled partition is written by targets 0, 1 and 2. The swap
       sequence clears the new partitions' rows by match rows of zeros and
       sends no table clear while a generation is live.
     - ``clear`` (a clear writes every partition)
   * - DR-32
     - After a pipe reset in the middle of a swap every enable is 1, so
       masks resent before the enable write let the half-built generation
       match.
     - low
     - Interface, Revision B1 gives the order: the live generation's
       target-6 write first, then the masks.
     - ``enable`` (reset cases: all enables are 1 after a pipe reset)
   * - DR-33
     - The specification named the new logic's mutants as faults of the
       sign-off configuration, but the top's B1 configuration listed none.
     - medium
     - Each mutant patch of the new logic is a ``[[fault]]`` of the top's
       B1 configuration that the bench must catch.
     - sign-off's ``faults`` check of ``tcam_top.b1``
   * - DR-34
     - The four-state test did not cover B1. With the enables' reset taken
       out it still passed, since no mask is written and no hit reaches
       the enables.
     - low
     - The four-state test runs on B1's RTL too and checks that the enables
       are known after reset.
     - ``xprop-b1``, and ``xprop-b1-bad`` with the reset taken out
   * - DR-35
     - No check held the new flops on a chain: the scan shift traces back
       from the scan outputs, so a chain without the new segment still
       passes. The spare flops, on no chain, were not exempted in the scan
       rules.
     - low
     - The chain trace fails any scan flop of a level that is on no chain,
       but those named ``spare_*``, and Specification, Scan exempts them.
     - ``scan-shift`` of each revision, and its bad case of a loose flop
   * - DR-36
     - The plan gave the mask's cost as 35 ps and called the enable's path
       and the new scan links local, and said the round holds the clock
       nets, but the worst hit path lost 58.8 ps, the enable register
       stands about 60 um from the masks, three of the eleven links cross
       clock leaves, and three leaf nets were routed again.
     - low
     - Specification, Revision B1 gives the measured figures and names the
       leaf nets that change. Slack stays positive.
     - sign-off's timing of ``tcam_top.b1`` in both modes at SS and FF
   * - DR-37
     - The interface used the stage names K2 and M0, which it does not
       define, and gave a write's discard window as "shortly after".
     - low
     - The enables' timing is given in edges of the write's slot, and the
       discard window as in Resets.
     - ``enable`` (reset between the slot and edge 8, and after it)
   * - DR-38
     - The spare text read as if the ``AO22x1`` and the inverter were wired
       as a mux, and as if a tie's via were cut at every pin, but every
       spare input is on the tie and the scan flop's ``D``, ``SE`` and ``SI``
       are reached on M2.
     - low
     - Specification, Revision B1 says that a later change forms the mux,
       and gives the pin layers.
     - none: the spares are unused in B1
