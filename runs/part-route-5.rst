Partition routing: back-to-back memory columns apart by the obstruction spacing
===============================================================================

From ``part-route-2`` on, the router's own check ended with 40 markers, one on
each of M1 to M4 beside each of the ten back-to-back memory pairs of columns 1
and 2 and of columns 3 and 4::

    violation type: Metal Spacing
        srcs: inst:u_ram_s0_b.u_sram inst:u_ram_s1_a.u_sram
        bbox = (116.3020, 4.3200) - (116.3160, 51.1200) on Layer M1

The memory is 33.250 um wide, which is not a whole number of 0.054 um sites.
The floorplan put the second column of each pair on the first site east of the
first column's edge, 14 nm away. Each memory blocks M1 to M4 over its whole
outline, so the two obstructions stood 14 nm apart, under the 18 nm spacing of
M1 to M3 and the 24 nm of M4. Sign-off's routing and DRC checks passed,
because they read the memories' obstructions as cell content, but a routed
database handed on must read zero in the router's check too.

Fix: the floorplan script reads the memory's obstructions from its LEF and
takes, for each blocked layer, the spacing that the technology LEF asks for
between shapes of the obstruction's width and length (``getSpacing`` with
width and run length). M4's spacing table asks 72 nm for wide metal, which
binds. The second column of each pair now starts on the first site at least
that far from the first column's edge, 122 nm away. Channel 2 moves east by
108 nm at its width, channel 3 loses 216 nm (47.750 to 47.534 um), and the
outline is unchanged. The floorplan report gives the spacing::

    back-to-back        at least 0.072 um apart (obstruction spacing)

Both runs were made from floorplan to route at 8 threads, before on the
scripts of ``7dcb311`` and after on this commit's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - router markers after detailed route
     - 40
     - 0
   * - worst setup, extracted (ps)
     - +46.9
     - +41.8
   * - worst hold, extracted (ps)
     - +20.1
     - +20.0
   * - congested gcells, global route before and after repair
     - 94, 120
     - 140, 254
   * - detailed route, wall time
     - 117 s
     - 161 s
   * - cell area (um2)
     - 53,602
     - 53,638

The global router counts gcells one track over capacity, and the detailed
router cleared all of them in both runs. In both the most crowded gcell is at
an edge of channel 2 (134% at (147.1, 102.6) um before, 135% at (197.2, 122.0)
um after), whose width did not change. Setup lost 5 ps, which leaves 41.8 ps against
the 36.2 ps that B0 takes from the period. The top was then rebuilt on this
layout's views (``top-final-6``).
