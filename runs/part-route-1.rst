Partition routing: detailed route that stalls
=============================================

First route of ``part-cts-3``: ``global_route`` with the stock capacities,
repair on the global routes, then ``detailed_route`` on M2 to M6. Global
routing had no overflow, but warned::

    GRT-9012 18% of the die asks for more than detailed routing can fill,
             up to 142% near (188.1, 84.4) um

The detailed router fell to 843 markers in 2.3 minutes and then stayed
between 171 and 455 for 25 minutes, most of them shorts on M6::

    Short     M3 5   M4 8   M5 9   M6 181      (iteration 13)

The run was stopped at iteration 15. The markers sat in two places: where
channel 2's end registers send their vectors east over columns 3 and 4 on M6,
and at the mouth of channel 3 beside the read pins of ``u_ram_s12_a``.
Over the memories only M5 and M6 are free, and the global router had filled
those gcells to their last track.

.. image:: img/part-route-1.png

The picture shows the markers that ``check_routability`` predicts for a
first detailed route, darker red where more. Less capacity for the global
router spreads the demand. Judged by that prediction before any detailed
route:

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Predicted markers
     - Die over 100%
     - Tightest
   * - none
     - 45,865
     - 19%
     - 126%
   * - M2-M6 0.15
     - 35,094
     - 14%
     - 120%
   * - M5 0.2, M6 0.3
     - 34,990
     - 14%
     - 124%
   * - M2-M3 0.3, M4-M6 0.2
     - 22,960
     - 7%
     - 138%

The last one went into ``route.tcl`` through ``layer_adjustments``; its run is
``part-route-2``.
