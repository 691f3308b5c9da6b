Partition sign-off: bench-based checks after the memory model entry
===================================================================

The whole sign-off run on ``part-final-2`` failed its bench-based checks only
because the partition's configuration had no model of the top's action
memories, which the partition's bench (the top's, with the partition where it
stands) builds. With that entry added, those checks were run again on the same
layout, with ``--record`` to write ``runs/signoff.csv``::

    signoff run signoff/tcam_part.toml --only bench,coverage,mutants,gatesim,power,ir,slack,placement,record --record

    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow
     - +57.0 ps
   * - hold slack, fast
     - +10.6 ps
   * - line and branch coverage
     - 100%, 100%
   * - power (workload run)
     - 176.0 mW, of which 168.5 mW memories (estimate)
   * - static IR drop
     - 0.65% (4.54 mV), limit 1.5%
   * - placed cells
     - 27,834

Every gate-level run failed, on the synthesized and the final netlist, from
every start::

    fail synth/test=workload: fails from seed1, seed3, ones:
      %Error: tcam_merge.v:97: Assertion failed in tcam_tb.dut.u_merge

The partition's netlist stands in the top's RTL, whose assertions run. From a
random start every register, the reset synchronisers included, holds a random
value at the first pipe edges, so an assertion qualified by the synchronised
reset can run before the reset has acted. The bench's own checks pass in those
runs. The assertions must be written so that they hold from any start; this is
listed in ``signoff/pending``.

The memories' power and the IR drop rest on the kit's typical views and the
specification's 2.0 mW per memory, so both are estimates. The drop is fed over
the partition's 28 M6 supply pins of each rail.
