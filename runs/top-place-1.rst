Top placement: scan ports and partition inputs
==============================================

The top was synthesized again (9,243 cells, 4,431 registers) and placed on the
abstract of the placed partition, which now registers its reset at its input.
Timing is at the slow corner with ideal clocks, 5% derates and 25 ps of setup
uncertainty, and the partitions are timed by the abstract's slow Liberty.
Run ``top-place-1`` had no setup repair. It failed on 17 ends, in three
groups (from ``place/failing_paths.tsv``)::

    end                                  start                                  slack  setup  distance
    u_hdr_bus.hdr_stage2_q[417]/SI       scan_in[0]                            -156.1   43.6    722.07
    u_part1/wr_target[2]                 u_key_fanout.u_copy1.wr_target_q[2]    -71.0  800.6      5.38
    scan_out[5]                          u_hdr_bus.hdr_stage1_q[87]             -60.1  173.9    692.48
    u_part2/wr_addr[9]                   u_key_fanout.u_copy2.wr_addr_q[9]      -51.5  724.8      2.10

Diagnosis
---------

The scan chains were ordered from the south header up through the arms to the
north header, so chain 0 began and chain 5 ended about 700 um from their scan
ports on the west and east edges. The flow leaves ``scan_en`` free, so these
port links are timed at the pipe period with a fifth of it as port delay.

The partition view asks for 800.6 ps of setup at ``wr_target[2]`` and 711 to
739 ps at ``wr_addr[10:8]``, because the partition decodes the write slot
before the P0 registers that now stand beside each memory. The K2 copy that
drives the pin stands within 6 um of it, and its clock to output (62 ps), one
inverter and one buffer already take more than the 43.9 ps that are left.
The top can't close these ends. The partition's input setup must come down to
about 700 ps, which leaves the top 110 ps at B0's period.

Fix
---

Each chain now starts beside its scan input with its share of the west half
of the horizontal arm, taken in columns from the west edge, then takes its
share of the vertical arm's flops in rows and ends beside its scan output
after its share of the east half. Setup is repaired after the chains are
stitched, with 36.2 ps in hand towards B0's period of 833.3 ps. The place hook
prices area low against period, since the arms are 4.6% full, and has the
repair close every end within reach while the partition inputs stay behind.
Run ``top-place-2`` also reads the fast corner, which changes nothing at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Worst end of the top's own
   * - top-place-1
     - -156.1
     - -660.2
     - 17
     - -156.1 (scan_in[0])
   * - top-place-2
     - -62.6
     - -245.9
     - 4 (u_part0..3/wr_target[2])
     - +78.6 (search_key_q[5])

.. figure:: img/top-place-2.png

   Placement density of run top-place-2. The spine holds 15,909 cells in
   2,601 um2.

A trial global route of the top-place-2 placement, outside the flow, ended
with no overflow after eight rounds (1,059 tracks over at first). Its tightest
spot is at the pins of the westmost action memory, at 112% of what detailed
routing can fill. Hold was not judged, because the clocks are ideal here. The
four ``wr_target[2]`` ends were left to the partition's side. They went away
once the top decoded the partitions' writes itself, as in run
``top-place-3``, where every end met with B0's margin.
