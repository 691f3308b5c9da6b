Partition B0 at 833.3 ps, first whole run: SIGNOFF PASS
=======================================================

In the clean ``make signoff`` of ``2204576``, after A0's release runs
(part-signoff-6, top-signoff-6) and the own checks, round 1 of B0 ran on the
clean build's A0 databases and sign-off's parasitics of them. It swapped
the same 4 cells as in b0-round-1 and gave DEFs byte-equal to that round's
at both levels. The equivalence check proved each level's B0 netlist equal
to A0's, register by register, and failed its bad case. Then ``signoff run
signoff/tcam_part.b0.toml --record`` ran, the first whole run of a B0
configuration. It took 57 minutes::

    PASS  frozen       6 of 6 items passed, 330 s
    PASS  gatesim      24 of 24 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 487 s
    PASS  drc          3 of 3 items passed, 1185 s
    PASS  slack        36 of 36 items passed, 1855 s
    PASS  power        3 of 3 items passed, 2628 s
            total: 180.9 mW on the run test=workload +period_ns=0.8333, mode func, corner TT
    PASS  ir           2 of 2 items passed, 3220 s
    PASS  routing      6 of 6 items passed, 3435 s
    PASS  goals        4 of 4 items passed, 0 s
            period_ns 0.8333 (at most 0.8333), eco_changed_pct 0.013981 (at most 6)
    SIGNOFF PASS tcam_part.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of logic, ports, pins, pin order, outline
or clock tree against the A0 database. The power check judges the workload
at the period that it signs off. The design file's clock is A0's, so the B0
configuration gives the workload run B0's period first (``[power]
workload``). Without it the workload would run at A0's 869.5 ps, more than
1% slower than the signed-off period, which the check does not accept for
the main clock. The setting was tried first by ``--only bench,power`` on the
previous build's B0 database (180.9 mW at 833.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (part-signoff-6), at 869.5 ps
     - B0 (this run), at 833.3 ps
   * - setup, SS (ps)
     - +52.4
     - +32.2 (``u_slot_s13_a.ram_sel_q`` to ``u_ram_s13_a`` write data)
   * - hold, FF (ps)
     - +14.8
     - +14.8
   * - changed cells
     - n/a
     - 4 Vt swaps, 0.014% of 28,611
   * - power, TT, ``test=workload``
     - 176.2 mW
     - 180.9 mW
   * - IR drop, VDD and VSS
     - 0.65%, 0.43%
     - 0.68%, 0.45%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The B0 layout picture drawn from the round's DEFs is byte-equal to
``img/top-final-6.png``, since no cell moved.

This run wrote B0's figures to ``runs/signoff.csv``. B0's first release
runs, which compare with them, are in release-1.
