Partition placement trial: channel-end registers at the inner edge
==================================================================

Synthesis builds each bit of a channel's AND as one tree, and the placer put
the channel-end registers halfway up their channels (``chan1_and_q`` at a
median y of 150 um, ``chan2_and_q`` at 113 um), so their vectors cross to the
inner corner through the middle of the die. The trial kept the 256 registers
of channels 1 and 2 to the channel's southern macro row by an inclusive
region during global placement (a scratch copy of ``place.tcl``, netlist of
``part-cts-3``).

.. image:: img/part-place-x1.png

.. list-table::
   :header-rows: 1

   * - Run
     - Predicted first-route markers
     - Die over 100%
     - Placement WNS (ps)
   * - part-cts-3 placement
     - 45,865
     - 19%
     - -393.7
   * - part-place-x1
     - 46,330
     - 21%
     - -194.7

The crowding only moved south: the memories' write-data and read pin bands
stayed as full, and the trees were drawn out along the channel. The region
was not adopted. The better placement WNS comes from dropping the regions
before ``repair_design``, which the flow now does anyway.
