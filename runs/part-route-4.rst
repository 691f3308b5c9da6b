Partition routing: lighter adjustments on the decoded-write netlist
===================================================================

The netlist of ``b724dd2`` with global-route adjustments of 0.15 on M2 and
M3 and 0.1 on M4 to M6, and a buffer on every port (``buffer_ports`` before
the tree). The whole flow from floorplan to route took 4.6 minutes, the
detailed route 2.6 of them. The router ended with the 40 floorplan markers of
``part-route-2`` and none of its own::

    GRT-9012 19% of the die asks for more than detailed routing can fill,
             up to 134% near (197.2, 127.7) um ... most such dies close.
    DRT-9910 40 violations are left after 5 rounds

.. image:: img/part-route-4.png

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - clock tree, after repair
     - met
     - 0
     - +10.1
   * - global route, before repair
     - -332.3
     - -7,875.2
     - -13.2
   * - global route, after repair
     - met
     - 0
     - +13.1
   * - extracted
     - +47.9
     - 0
     - +2.2

Setup keeps more than the 36 ps asked for B0. Hold lost 11 ps to extraction,
at the fast corner on the ``hold_data`` inputs into the holding registers,
whose gated clock arrives after the mean that the input delay counts from::

    2.22 fast hold_data[98] -> hold1_q[98]
    2.74 fast hold_data[67] -> hold1_q[67]

Fix: a last repair on extracted wires, with the same margins, and a route of
the nets it touches (``repair_routed_timing`` in the route stage's end hook).
Its run is ``part-final-1``.
