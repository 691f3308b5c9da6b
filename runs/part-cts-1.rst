Partition clock tree: memories hung on the register tree
========================================================

The memories' clock pins were disconnected before ``clock_tree_synthesis``
and, once the tree stood, each was joined to the net of the nearest leaf
buffer whose path from the clock port passes no clock gate. The netlist was
synthesized from the first per-memory P0 revision of the RTL, before it was
committed (``c3364e8`` with uncommitted changes). Two corners (slow, fast),
``SCAN_FREE=1``, setup margin 36 ps, hold margin 10 ps.

.. image:: img/part-cts-1.png

Most registers near the memories sit behind the channel and holding-register
clock gates, and the ungated ones had been placed at the inner corner. Only
four ungated leaves were within reach, up to 356 um from a memory's pin::

    u_ram_s10_a.u_sram   clkbuf_leaf_21_pipe_clk   356.3 um
    2367.47 source latency u_ram_s10_a.u_sram/clk ^
    -395.64 target latency chan1_and_q[24]$_DFF_P_/CLK ^

A memory clocked 2 ns after its registers makes every address and enable a
hold path. Hold repair added 8,358 buffers and still missed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst hold (ps)
     - Hold buffers
     - Cells
   * - part-cts-1, memories hung on leaves
     - -1,515.8
     - -1,548.8
     - 8,358
     - 41,346
   * - b3 trial, memories as sinks of the tree
     - -241.6
     - +10.2
     - 1,437
     - 31,221

With the memories left as sinks, the tree builder balanced them with the
registers (428 to 478 ps against a register median of 454 ps, in a trial on
the placement of the first synthesis), so the flow keeps them on the tree that it builds. The b3 trial
is recorded as ``part-cts-2``. Not checked here: routing and extracted timing.
