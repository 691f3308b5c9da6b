Top sign-off from the clean build, repeated without the stale pending row
=========================================================================

The clean ``make signoff THREADS=8`` of ``3d870de`` built the top on the
partition's views of ``part-route-5`` (``top-final-6``) and ran ``signoff run
signoff/tcam_top.toml --record`` after the partition's whole run had ended
(``part-signoff-5``). It passed 29 checks and failed one item of
``levels`` (top-signoff-4)::

    PASS  power        4 of 4 items passed, 2434 s
            note: each tcam_part counts with the 176.2 mW of its own run
    PASS  ir           2 of 2 items passed, 3252 s
    PASS  mutants      2 of 2 items passed, 5017 s
            note: survivor 11 (all): rtl/tcam_write_assembly.v:45: bit 1 of a constant inverted in 'count_q >= 5'd2', in the logic of u_write_path.u_assembly.shift
            note: survivor 18 (all): rtl/tcam_top.v:26: u_part0.scan_en stuck at 0 in 'test_mode | scan_en', in the logic of u_key_fanout.u_copy0.u_gate_key.test_enable
    PASS  drc          3 of 3 items passed, 5402 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row tcam_top:levels: remove the row
    SIGNOFF FAIL tcam_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The partition's run was found and judged, and the only failure was the row
that ``signoff/pending`` kept from the race of ``top-signoff-3``, under which
nothing failed any more. The row was removed (``06c8ff2``), and the same
command was run again in the same clean build, with no layout change.

The second run took 94 minutes and gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 4482 s
    PASS  power        4 of 4 items passed, 4821 s
            note: each tcam_part counts with the 176.2 mW of its own run
    PASS  drc          3 of 3 items passed, 5281 s
    PASS  ir           2 of 2 items passed, 5615 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tcam_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (top-final-5)
     - this run (top-final-6)
   * - setup, SS (ps)
     - +36.0
     - +41.0
   * - hold, FF (ps)
     - +11.0
     - +10.4
   * - power
     - 60.1 mW, partitions left out
     - 764.4 mW, 176.2 mW per partition
   * - IR drop
     - 1.17%, partitions left out
     - 1.33% (9.3 mV), partitions at 176.2 mW each (estimate)
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The top's two survivors are those of top-signoff-3: survivor 11 changes the
write assembly's compare of its flit count from 2 to 0, and survivor 18 holds
``scan_en`` low in one gate's test enable, which acts in scan mode alone. No
better test for them was tried before this run.
