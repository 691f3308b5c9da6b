B1 sign-off 1: first whole runs of both levels
==============================================

Both B1 configurations ran once each with ``--record``, one after the other,
on the build of release-2 with the databases of B1 round 1: the partition
(part-b1-signoff-1, ``-j 8``, 76 minutes beside the testbench's own runs),
then the top (top-b1-signoff-1, ``-j 14``, about 70 minutes, 12 of them in the
faults check). The top's first attempt stopped at once in the rtl check,
whose netlist reader refused a cell and a net of one name; the round was
made again with the gates renamed (B1 round 1), the partition's databases
came out byte-equal, and the top's run was started again::

    SIGNOFF PASS tcam_part.b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
            note: logic: frozen.except allows 33 changes
            note: clock_tree: frozen.except allows 33 changes
    SIGNOFF PASS tcam_top.b1: 32 passed; not applicable: antenna, record
    PASS  frozen       5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       11 of 11 items passed

The partition's frozen check lets the 33 spare flops through the logic and
clock tree items by the configuration's ``except``, and nothing else
changed against A0. The top's keeps B0's ports, pins, pin order, outline and
every placed cell. The faults check planted each of the eleven mutants of
B1's logic in a copy of the project, and the bench failed on each.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (release-2)
     - B1
   * - partition setup SS, hold FF (ps)
     - +32.2, +14.8
     - +32.2, +14.8
   * - top setup SS, hold FF (ps)
     - +15.9, +10.4
     - +15.9, +10.4
   * - changed cells
     - partition 0.014% from A0
     - partition 1.17% from A0 (330 spares and B0's 4 swaps), top 1.23% from B0 (315 added)
   * - placed cells, partition and top
     - 28,611 and 25,580
     - 28,941 and 25,895
   * - power, TT, workload at 833.3 ps (mW)
     - 180.9 and 785.2
     - 180.9 and 785.2
   * - static drop, partition and top
     - 0.68% and 1.39%
     - 0.68% and 1.39%

The worst setup and hold ends at both levels are B0's own, so the new logic
and the spares cost no slack that sign-off sees at the worst end. The hit
paths keep over 59 ps of setup in the layout tool's extraction (B1 round 1).
Power and drop agree with B0's to the figure given, since the spares only
leak and the new registers switch only at an enable write.

The top's mutant check drew survivors 11 and 18 again, which were already
analysed for A0 and change nothing at the ports (Run records,
top-signoff-6). The drc check ran on a sample of the die's windows (992 of
4,958 at the top). The project's own checks of B1 ran afterwards on the same build and on
these runs' netlists and parasitics (b1-own-1). Flat timing failed first in
every mode and corner, on the spare cells alone::

    FAIL parasitics: 1440 drivers without parasitics
    FAIL clocks: 16185 of 16345 registers clocked
    PASS setup: worst slack 31.6 ps, 0 endpoints below zero
    PASS hold: worst slack 31.9 ps, 0 endpoints below zero

The 1,440 drivers are the open outputs of the spares (9 a cluster, 28
clusters at the top and 33 in each partition), and the 160 registers are
the spare flops, whose clocks are tied. The script now counts both apart
and still fails any other, and its bad case still fails::

    PASS parasitics: 0 drivers without parasitics, and 1440 open spare outputs
    PASS clocks: 16185 of 16185 registers clocked, and 160 spare flops with a tied clock

Flat setup is +31.6 ps at SS and hold +10.4 ps at FF, in the functional
mode. The scan shift passed through every chain of both levels (chain 3 of
the top holds 623 flops), with no scan flop off a chain but the 28 and 33
spares. The target script gave SLVT shares of 6.5% and 13.8%, and the
layout comparison found B1's die, rows, fixed cells, blockages and supply
wiring as in A0 at both levels.
