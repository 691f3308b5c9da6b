Partition sign-off on the frozen RTL: SIGNOFF PASS
==================================================

The layout of ``part-final-2`` was signed off again after the RTL's
assertions were made safe from a random start (commits ``4d3ae3d`` to
``5c88c42``). Synthesis of that RTL gives netlists byte-equal to those of
``part-final-2`` at both levels, so the DEF and GDS are unchanged.

Cause and fix
-------------

Every gate-level run of ``part-signoff-2`` failed at the first pipe edge
(time 1.0 ns)::

    %Error: tcam_merge.v:97: Assertion failed in tcam_tb.dut.u_merge
    %Error: tcam_key_encoder.v:161: Assertion failed in tcam_tb.dut.u_key_encoder
    %Error: tcam_write_pipe_entry.v:64: Assertion failed in ...u_pipe_queue.u_entry0

Gate-level simulation starts every register at a random value, the reset
synchronisers included. For the first two edges the synchronised reset can
read high while the port is low and nothing has been reset, and assertions
qualified by the synchronised reset then judged random state. The top's
assertions now also need the reset port high. The partition's own write-rule
assertions ran as RTL in the top's gate-level runs, where the partition's reset
comes from the top's netlist, so they were moved to the K2 fan-out, which
sends the slots and loads to the partitions. A check in the testbench was tried
first and refused by the design check (``bench/inside``: the bench must not
reach inside the design). In a copy of the RTL with the loads delayed five
cycles, the data checks pass and the fan-out's assertion fires 105 times.

.. list-table::
   :header-rows: 1

   * - Check
     - part-signoff-2
     - part-signoff-3
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - verdict
     - FAIL
     - PASS (27 passed, 7 not applicable)

Figures
-------

.. image:: img/part-final-2.png

The whole ``signoff run signoff/tcam_part.toml --record`` took 50 minutes::

    PASS  gatesim      24 of 24 items passed, 411 s
    PASS  slack        36 of 36 items passed, 1535 s
    PASS  drc          3 of 3 items passed, 918 s
            note: 98308 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2663 s
    PASS  routing      6 of 6 items passed, 2753 s
    SIGNOFF PASS tcam_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +57.0 ps
   * - hold slack, fast corner
     - +10.6 ps
   * - clock latency, slow corner
     - 336.9 ps
   * - power, workload run
     - 176.0 mW (estimate)
   * - static IR drop
     - 0.65% (4.54 mV), over the 28 M6 pins of each rail (estimate)
   * - placed cells
     - 27,834
   * - line and branch coverage
     - 100%, 100%

Memory timing rests on typical-only views, and memory power on the
specification's 2.0 mW per memory, so slack through the memories, power and
drop are estimates.

What was left
-------------

The mutant check passed, with five survivors: a stuck input of the priority
encoder's first OR level (two draws), a stuck address bit of one match
memory, an inverted clock at a holding register's gate, and a test enable
stuck low. The first two kinds were then killed by a better tables run
(``7a482fb``, each tried on a hand-made copy of the RTL). The inverted clock
only moves the holding register's load by half a cycle, which zero-delay
simulation cannot see, and the test enable acts in scan mode alone, which the
bench does not drive. This run's bench and mutant figures are from the bench
before ``7a482fb``.
