Partition placement trial: each memory's registers beside it
============================================================

On the netlist of ``part-route-3``, the P0 registers had gathered in
channel 2 between the input pins and the memories. The trial found, for each
memory, the registers that feed that memory alone (288 in all, nine a
memory) and held them to an 8 um strip of the channel beside its pins during
global placement.

.. image:: img/part-place-x2.png

.. list-table::
   :header-rows: 1

   * - Run
     - Worst predicted cell (markers)
     - Placement WNS (ps)
     - Hold buffers after the tree
   * - part-route-3 placement
     - 3,609
     - -67.5
     - 216
   * - part-place-x2
     - 7,432
     - -246.4
     - 552

The hot spot in channel 2 grew, because the AND trees stayed there and the
strips took the rows beside the pins that the trees' wires pass. The input
paths grew by the width of the die. The strips were not adopted.
