Top, first whole sign-off: crossings and IR drop fail
=====================================================

The top of ``top-final-3`` (built on the partition views of
``part-final-2``) was taken through its first whole
``signoff run signoff/tcam_top.toml --record``, which took 75 minutes::

    FAIL  crossings    3 of 4 items passed, 63 s
            fail unlisted/func: 6214 crossings with no [[crossing]] entry: ...
    FAIL  ir           0 of 2 items passed, 4040 s
            fail drop/VDD: 6.583 % (at most 1.5), 46.1 mV at u_part1 (562.464, 510.064)
            fail drop/VSS: 6.2764 % (at most 1.5), 43.9 mV at u_part3 (562.464, 152.36)
    PASS  drc          3 of 3 items passed, 4527 s
            note: 590942 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL tcam_top (not signed off): 28 passed; failed: crossings, ir

Everything else passed: bench, coverage, mutants and gate-level runs,
equivalence, timing in both modes at the three corners, clocks, electrical
rules, placement, grid, power, routing, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +29.3 ps
   * - hold slack, fast corner
     - +9.9 ps
   * - pipe clock latency, slow corner
     - 511 ps
   * - power, workload run
     - 764.2 mW, of which 741.9 mW in memories and partitions (estimate)
   * - placed cells (top)
     - 25,523
   * - die
     - 738.288 x 660.960 um

Crossings
---------

The configuration listed only the reset ports. The ring and pipe domains
also meet in the write crossing: the request and acknowledge toggles, each
domain's reset synchronised into the other, and the ring-side entries that
the pipe side copies when its synchronised toggle changes. With these three
entries (``d9688fb``) the check passed 7 of 7 on the same layout.

IR drop
-------

The drop analysis takes each partition's 176 mW from its own run and draws
it at the centre of each of its 28 supply pin shapes per rail. The partition's
pins are straps that cross its whole width, so the whole current enters the
top's grid along the partition's centre line. The segment currents written
by the analysis show it: the largest flows, 8 to 10 mA, are on M6 from the
centre of each strap to the nearest M7 strap of the top, and on M8 beside the
centre line. The top's own cells read at most 1.45% there. In the partition
the cells draw their current along the straps, which a drop analysis of the
partition alone (0.65%) takes into account but the top's does not.

The partition's LEF now gives each strap as 16 overlapping segments, which
draw the current along the straps (``37079dd``). The top's metal and vias are
unchanged by it: 18,642 M6-M7 vias before and after. The same analysis, run
again outside sign-off from its own script on that grid, read 1.54%, with
the partitions' pins at 0.45% and the worst node on the top's own cells at
the north end of the vertical arm, 24 um past the last bump row.

Strap settings were then tried in the same way, on the routed top with its
grid rebuilt (VDD, the partitions at 176 mW each):

.. list-table::
   :header-rows: 1

   * - M7
     - M8 and M9
     - Drop
   * - 0.544 um, 10.8 um pitch
     - 1.6 um, 10 um pitch
     - 1.54%
   * - 0.816 um
     - 1.6 um, 10 um pitch
     - 1.44%
   * - 1.088 um
     - 1.6 um, 10 um pitch
     - 1.37%
   * - 0.544 um
     - 2.0 um (the layers' widest), 10 um pitch
     - 1.42%
   * - 0.544 um
     - 1.6 um, 5 um pitch
     - 1.35%

M8 and M9 carry only power, while a wider M7 takes tracks from the top's
signals, so M8 and M9 went to a 5 um pitch. At 1.6 um and 0.9 um apart the
router found 555 spacing markers (wide metal needs 1.0 um), so the straps are
1.5 um wide and 1.0 um apart (``e759ab1``). The rebuilt top routes clean and
read 1.29% in the same hand run, with the feed points of the new straps. These
hand runs are a diagnosis, not sign-off; the figure of record is the next
whole run's.
