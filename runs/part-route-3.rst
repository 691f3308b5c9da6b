Partition routing: global route fails on the decoded-write netlist
==================================================================

First route of the netlist of ``b724dd2`` (writes decoded in the top, the
memories' P0 registers free of the inner-corner region), with the flow of
``part-route-2``. Global routing stopped::

    GRT-1285 4534 nets must cross the edge of the area from (148.8, 102.6)
             to (197.2, 148.2) um, but at these settings the router counts
             4144 tracks across it, so the route can't finish.
             Macros there: u_ram_s4_b.u_sram, u_ram_s5_b.u_sram.
    GRT-0116 Global routing finished with congestion.

With adjustments of 0.2 and 0.15 the count was 4534 against 4490 tracks, and
it failed again.

.. image:: img/part-route-3.png

The area is channel 2 at memory row 3. Its cells were counted: 482 AND5 and
242 AND4 gates, 149 of the ``chan2_and_q`` registers, and 4,050 nets that
cross its edge, of which 242 come from each of the twelve half-B memories.
Synthesis writes each bit of the channel's running AND as one tree over the
twelve slices, and the timing-driven placer puts every tree at the channel's
centre, so all twelve memories' read data meet in one 47 x 25 um box. The
P0 registers, no longer held at the inner corner, gathered in channel 2 too.

Trials at global route on this placement (``check_routability`` prediction,
and a real ``global_route`` of the stage):

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Predicted markers
     - Global route
   * - M2-M3 0.3, M4-M6 0.2
     - not run
     - fails, 4534 nets for 4144 tracks
   * - M2-M3 0.2, M4-M6 0.15
     - 37,440
     - fails, 4534 nets for 4490 tracks
   * - M2-M3 0.15, M4-M6 0.1
     - not run
     - passes, 1 gcell edge short of free tracks
   * - none
     - 42,625
     - not run

The lightest that passed went into the settings; its run is ``part-route-4``.
The tree is the lasting cause. A running AND built one row at a time, with
each row's gate beside its two memories, would carry 256 bits between rows
instead of drawing 2,900 nets to the channel's centre. That needs the RTL or
synthesis to keep the chain, and is left open.
