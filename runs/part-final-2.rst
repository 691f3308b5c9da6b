Partition to GDS: hold margin of 20 ps and the whole sign-off
=============================================================

``part-final-1`` rebuilt with a hold margin of 20 ps in every repair, on
commit ``b724dd2`` with the layout flow's changes uncommitted. ``make
tcam_part`` took 6.3 minutes from floorplan to views. A second build of the
same scripts gave a byte-equal final DEF and netlist.

.. image:: img/part-final-2.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Cells
     - Cell area (um2)
     - SLVT
   * - place
     - -67.5
     - -692.9
     -
     - 28,015
     - 3,365.3
     - 3.7%
   * - cts, estimated
     - +45.3
     - 0
     - +20.0
     - 27,053
     - 3,385.9
     - 3.8%
   * - global route, after repair
     - -16.2
     - -16.2
     - +20.0
     -
     -
     -
   * - route, extracted
     - +46.9
     - 0
     - +20.1
     - 27,833
     - 3,552.4
     - 8.3%
   * - sign-off
     - +57.0
     - 0
     - +10.6
     - 27,834
     - 3,552.4
     -

The tree has 253 buffers, 359.5 to 377.0 ps of latency and 17.5 ps of skew
at the slow corner by the tree builder. Sign-off read 336.9 ps of latency,
31.1 ps of clock skew, 22.0 ps of port skew and 34.1 ps of clock pin slew at
the typical corner. Hold repair put in 1,584 buffers over all stages. The
detailed route still ends with the 40 markers between the abutting memory
columns (``part-route-2``); sign-off's own checker counts no router
violation and no DRC marker.

The whole ``signoff run signoff/tcam_part.toml`` took 54 minutes::

    SIGNOFF FAIL tcam_part (not signed off): 21 passed; failed: bench, coverage,
    mutants, gatesim, power, ir, record
    error run: the bench does not build: %Error-MODMISSING: rtl/tcam_ram_256x64.v:10:3:
      Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry ...)
    error run: runs/signoff.csv has no row for tcam_part: run once with --record, and commit it

Every failure but ``record`` is that one missing entry: the partition is
tested in the top's bench, which holds the action memories, and the
partition's sign-off configuration names only ``fakeram7_64x256``. Because of
it, no bench, coverage, mutant, gate-level, power or drop figure exists for
this layout. All layout, timing, equivalence and deck checks passed.
