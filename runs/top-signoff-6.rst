Top release run from a clean checkout: SIGNOFF PASS
===================================================

The same clean ``make signoff`` of ``2204576`` as part-signoff-6 ran
``signoff run signoff/tcam_top.toml --release`` once the partition's run had
ended with SIGNOFF PASS. The top was built on the partition's views from
that build (``top-final-6``, byte-equal to the earlier builds). The run took
46 minutes, against 94 for top-signoff-5 (37 minutes, with the same verdict
and figures, in the earlier clean run of ``9bee4f0``)::

    PASS  slack        36 of 36 items passed, 104 s
            note: timed by the project's Liberty views as given, not flat: tcam_part
    PASS  bench        16 of 16 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 661 s
    PASS  power        4 of 4 items passed, 744 s
            note: each tcam_part counts with the 176.2 mW of its own run
    PASS  mutants      2 of 2 items passed, 852 s
            note: survivor 11 (all): rtl/tcam_write_assembly.v:45: bit 1 of a constant inverted in 'count_q >= 5'd2', in the logic of u_write_path.u_assembly.shift (Yosys's $ge, pin B, bit 1 of 2)
            note: survivor 18 (all): rtl/tcam_top.v:26: u_part0.scan_en stuck at 0 in 'test_mode | scan_en', in the logic of u_key_fanout.u_copy0.u_gate_key.test_enable
    PASS  ir           2 of 2 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 2525 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_top: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5
     - this run
   * - setup, SS (ps)
     - +41.0
     - +41.0 (``hdr_in[229]`` to ``u_hdr_bus.hdr_stage1_q[229]``)
   * - hold, FF (ps)
     - +10.4
     - +10.4
   * - power, TT, ``test=workload``
     - 764.4 mW
     - 764.4 mW (742.5 mW of it in memories, partitions at 176.2 mW each)
   * - IR drop, VDD and VSS
     - 1.33% (worst rail)
     - 1.22%, 1.33% (8.5 and 9.3 mV)
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%

Survivors
---------

Both survivors change nothing that the specification lets a test see, and
so no bench run can catch them:

- Survivor 11 lets the write assembly's row register also shift at the
  address flit (``count_q >= 0`` for ``count_q >= 2``). Between a header and
  the last flit a message has exactly 16 body flits, the address and 15 data
  flits, and the register keeps the last 240 bits, so the address flit is
  pushed out again and every completed write carries the same row. The ring
  queue loads the row only with a completed write, or at every edge in test
  mode, where both gates are open and both copies shift alike. This is now
  proved: ``make survivor-proof`` compares the module with its mutant under
  any flits, resets and test enable, and shows by property-directed
  reachability that a completed write is the same in both (proof passed in
  4 minutes; a cover reaches a completed write 35 steps after reset). Its
  bad case, which drops the first data flit from the shift, fails the proof
  at step 35 (``make survivor-proof-bad``, run in CI).
- Survivor 18 removes ``scan_en`` from one gate's test enable, which is
  ``test_mode | scan_en``. In every mode of the block (functional, both
  low; capture, ``test_mode`` high; shift, both high) that enable has the
  same value with or without ``scan_en``. Only ``scan_en`` high with
  ``test_mode`` low would show the mutant, and Interface, Scan now states
  that this is no mode of the block. On the netlist it would also shift the
  chains, so a bench run in it could not pass gate-level simulation. The
  command's help sets such a mutant aside where ``[[inserted]]`` holds the
  input at 0, as this configuration does, but its analysis did not settle it
  on the top.

The mutant figures stay at 28 of 30 and 20 of 20, above the bars of 26 and
14.

Left out by the command and noted in its report: antenna rules (none in the
kit), glitch power, a flat timing of the partitions (the level above times
them by their Liberty views; the project's flat timing covers it), and the
memories' timing and power, which are estimates. The DRC deck ran on 992 of
the die's 4,958 windows.
