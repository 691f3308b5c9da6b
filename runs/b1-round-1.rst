B1 round 1: the partition enable at the top, spare cells at both levels
=======================================================================

The rounds (``make b1``, scripts ``eco/tcam_part/b1_round.tcl``,
``eco/tcam_top/b1_round.tcl`` and ``eco/spares.tcl``) started from B0's final
databases of release-2's build and from the parasitics that sign-off
extracted from them. The partition's round ran first, on 8 threads, and the
top's on the partition's new views.

The top's edits follow the synthesis of B1's RTL, which differs from A0's
netlist by ten registers (``u_key_fanout.enable_write_q``,
``u_merge.slot_enable_q[4:0]``, ``u_merge.part_enable_q[3:0]``) and the cones
of the merge's M0 registers and the write assembly's done term. The script
found the nets by the registers and gates that drive them::

    b1: reset nets net4787 (K2, low in reset), net4810 (M0, high in reset)
    b1: partition 0 hit masked ahead of 3 loads
    b1: partition 1 hit masked ahead of 3 loads
    b1: partition 2 hit masked ahead of 2 loads
    b1: partition 3 hit masked ahead of 1 loads
    b1: 10 registers added to the chain of u_merge.slot_valid_q\[4\]$_SDFF_PP0_
    changes after the edits: added 35 resized 0 moved 0 removed 0

The first trial of the edits stopped twice on the start database's holds:
the clock leaf nets and the registers are held against repair, so the new
clock pins and the chain's scan input are connected with the hold lifted for
that connection alone. The first record run of the top then stopped in
sign-off's netlist reader, which refused a cell and a net of one name
(``b1_enable_load``). The gates now take the net's name with ``_cell`` added,
and the round was made again.

.. list-table::
   :header-rows: 1

   * - Level
     - Added
     - Resized, moved, removed
     - Spares (ties included)
     - Router violations by pass
     - Farthest cell from a cluster
   * - ``tcam_part``
     - 330
     - 0
     - 330 in 33 clusters
     - 125, 0, 0, 0
     - 28.7 um
   * - ``tcam_top``
     - 315 (35 of the change, 280 spares)
     - 0
     - 280 in 28 clusters
     - 29, 2, 0, 0, 0
     - 38.9 um

By kind, the top's added cells are 38 ``SDFHx1`` (10 of the change, 28
spares), 33 ``NOR2x1`` (5 and 28), 28 each of the spares' ``NAND2x1``,
``AOI21x1``, ``OAI21x1``, ``INVx2``, ``BUFx2``, ``XOR2x1``, ``AO22x1`` and
``TIELOx1``, and the change's 5 ``AND2x2``, 5 ``INVx1``, 4 ``AOI22x1``, 4
``OR2x2``, one ``AND3x1`` and one ``NOR3x1``. Setup and hold repair found
nothing to do at either level, so no cell was sized or buffered. The
incremental global route reported no overflow at either level. Each round
took under a minute and a half (74 s in the partition, 83 s at the top),
the GDS merge and the extraction included.

Timing in the layout tool, before on sign-off's B0 parasitics and after on
the round's own extraction, which reads the top's port ends lower than
sign-off:

.. list-table::
   :header-rows: 1

   * - Class (top)
     - B0 (ps)
     - B1 round (ps)
   * - ``hdr_in`` to register
     - +20.0
     - +11.8
   * - ``key_data`` to register
     - +22.6
     - +21.2
   * - partition to register (the hits)
     - +117.9
     - +59.1
   * - register to register
     - +59.4
     - +55.0
   * - hold, worst end
     - over +10
     - +10.56

The partition's worst ends stayed over 20 ps of setup and 10 ps of hold.
The hit paths lost 58.8 ps, more than the mask gate, because the masks
stand by the merge's first gates and the enable register about 60 um east
with the merge's slot registers. The top's SLVT share fell from 14.01% to
13.84%, since every added cell is RVT or LVT.

The equivalence checker proved the top equal to the synthesis of B1's RTL
and the partition equal to A0's netlist, register by register (4,557
registers paired at the top), and refused the top with one hit mask made an
OR. Neither round changed A0's or B0's files.

Not checked by the round: the spares' use in a later change, which no run
has tried, and the timing of the changed clock leaves before sign-off.
