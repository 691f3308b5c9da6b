Partition placement: per-memory P0 registers and decoded writes
===============================================================

Two RTL changes went into this run. Each memory has its own P0 registers
(commit ``5fb0530``), and the top decodes the write slot into one write
enable per memory before its K2 copies, so that a partition input reaches a
memory's P0 registers through wire and one address mux (commit ``b724dd2``).
Top routing had shown the partition's decode from ``wr_target`` to the far P0
registers needing about 800 ps inside the partition (``top-route-2``). The
floorplan no longer pulls those registers into the inner-corner region.

Synthesis gave 16,525 cells, of which 8,529 are the per-memory write data
multiplexers. Placement on the same floorplan flow, slow corner, ideal clocks,
``repair_design`` only and no setup repair:

.. image:: img/part-place-2.png

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Placed cells
     - Utilisation
   * - part-place-1
     - -198.0
     - -7,502.9
     - 106
     - 15,252
     - 52.8%
   * - part-place-2
     - -67.5
     - -692.9
     - 13
     - 28,016
     - 53%

The 13 ends that still fail all start at the ``wr_sel`` and ``key_valid``
inputs and end at the P0 registers of the farthest memories::

    end                               start      slack  launch  buffer  wire   distance  buffers
    u_slot_s10_a.ram_sel_q/D          wr_sel     -67.5   347.8   344.2   114.6   426.2      12
    u_slot_s7_a.ram_ce_q/D            key_valid  -64.5   347.8   236.5   192.0   424.3       9

Each is a single input fanned out over 430 um through a buffer tree that
``repair_design`` built for slew, at 1,052 ps/mm against a best of 371 ps/mm.
Setup repair at placement is the next step, and the partition's share of the
input budget (60% of the period) is the figure to revisit if repair can't
close them. Placed cells roughly doubled over synthesis, mostly buffers that
carry the 512 holding-register bits to the 32 memories.

Not run here: setup repair, clock tree, routing, hold and the fast corner.
