Partition clock tree: the inner-corner region
=============================================

Same netlist and settings as ``part-cts-1``, with the memories as sinks of
the tree. The tree builder reported sharp leaves, but the timer read long
wires behind them at the typical corner::

    worst clock pin slews: 160.4 hold0_q[37]/CLK, 160.4 hold0_q[17]/CLK ...
    over 60: 1089 of 2908
    clkbuf_leaf_2__11070_/Y at (271.4, 101.5), its 15 sinks at y 24 to 35 um

.. image:: img/part-cts-2.png

The leaf stood on the edge of the inner-corner region, 70 um from its
registers. The floorplan puts the inner-corner cells in an inclusive region
for global placement, and the legaliser then keeps every cell outside that
group, clock and repair buffers among them, out of the region. The placement
stage's own ``repair_design`` buffers were pushed out the same way, which is
part of why placement read -393.7 ps on the input paths.

Fix: the region and its group are destroyed right after the timing-driven
global placement, before ``repair_design`` adds buffers (``place.tcl``). The
rerun is ``part-cts-3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clock pin slew, typical (ps)
     - Tree skew (ps)
     - WNS (ps)
     - Worst hold (ps)
     - Hold buffers
   * - part-cts-2
     - 160.4
     - 99.2
     - -241.6
     - +10.2
     - 1,437
   * - part-cts-3
     - 33.8
     - 19.5
     - +63.7
     - +10.3
     - 386

.. image:: img/part-cts-3.png

Slews are from placement estimates with clock wires priced on M5. Not checked
here: routed slews, which sign-off reads.
