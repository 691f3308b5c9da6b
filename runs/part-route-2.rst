Partition routing: layer adjustments and the macro gap
======================================================

``part-route-1`` rerun with global-route adjustments of 0.3 on M2 and M3 and
0.2 on M4 to M6. The detailed route went from 19,420 markers to none of its
own in 8.6 minutes, and 40 remained::

    Violations left: 10 Metal Spacing on M1, 10 on M2, 10 on M3, 10 on M4.
      4 at ( 116.30 4.32 ) - ( 116.32 51.12 ): pins or wires hemmed in by obstructions
      Cells under those on the low layers: 20 fakeram7_64x256.

.. image:: img/part-route-2.png

The memories of columns 1 and 2, and of columns 3 and 4, stand 14 nm apart
(for example 83.052 + 33.25 = 116.302 against 116.316 um): the floorplan puts
each column on the next site after its neighbour. Their M1 to M4
obstructions cover the whole memory, so each such pair breaks the spacing
rule on four layers, ten pairs in all. No route can mend it. The floorplan
must either abut these columns or leave a legal gap.

Timing was extracted after the route and read with the SPEF at each corner:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - global route, before repair
     - -485.0
     - -20,034.1
     - -7.0
   * - global route, after repair
     - -75.8
     - -75.8
     - +11.0
   * - extracted
     - -3.7
     - -3.7
     - +3.7

The worst path runs from ``u_ram_s1_b`` through three AND gates of 69 to
157 ps into ``chan2_and_q[247]``, whose gated clock arrives 44 ps before the
memory's. Not checked here: the fill, the GDS and sign-off.
