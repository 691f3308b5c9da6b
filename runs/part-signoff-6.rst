Partition release run from a clean checkout: SIGNOFF PASS
========================================================

``make signoff THREADS=8 A0_SIGNOFF_MODE=--release`` ran in a fresh clone of
``2204576`` with an empty build folder. It built both levels of A0 from
synthesis to GDS in 8 minutes and then ran ``signoff run
signoff/tcam_part.toml --release``, which compares every recorded figure with
``runs/signoff.csv`` and lets no item stay open. It took 49 minutes, against
89 for part-signoff-5, because the bench now builds in minutes
(bench-build-1)::

    PASS  coverage     3 of 3 items passed, 256 s
    PASS  bench        15 of 15 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  mutants      2 of 2 items passed, 439 s
            note: survivor 4 (all): rtl/tcam_clock_gate.v:8: u_gate_chan1.clk inverted at pin CLK of u_gate_hold0.u_icg
            note: survivor 93 (control): rtl/tcam_part.v:25: u_gate_chan1.test_enable stuck at 0
    PASS  power        3 of 3 items passed, 895 s
    PASS  slack        36 of 36 items passed, 1558 s
    PASS  drc          3 of 3 items passed, 2230 s
    PASS  ir           2 of 2 items passed, 2431 s
    PASS  routing      6 of 6 items passed, 2860 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcam_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier clean run of ``9bee4f0`` gave the same verdict and figures in 45
minutes. Its B0 round then failed at once, because the make variable that
held the sign-off mode had the name of A0's sign-off folder in the ECO make
include, so the round looked for its parasitics under ``--release/``. The
variables were renamed and B0's power workload set to B0's period
(``2204576``), and the whole clean run was made again.

Every recorded figure equals that of part-signoff-5, since the layout is rebuilt byte
for byte and the bench's workload run is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-5
     - this run
   * - setup, SS (ps)
     - +52.4
     - +52.4 (``u_slot_s13_a.ram_sel_q`` to ``u_ram_s13_a`` write data)
   * - hold, FF (ps)
     - +14.8
     - +14.8
   * - power, TT, ``test=workload``
     - 176.2 mW
     - 176.2 mW
   * - IR drop
     - 0.65% (VDD)
     - 0.65% (VDD), 0.43% (VSS)
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%

This run is the first whole run of the bench with ``test=test_mode``, the
writes after a pipe reset (DR-15) and the clock gate assertion. All twelve
runs pass on the RTL and, from three random starts and from all ones, on
the synthesized and final netlists.

The survivors are those of part-signoff-5, where the tests tried on each are
given. Survivor 4 is caught by the clock gate assertion in every bench run
on the RTL, but the mutant check simulates without assertions. Survivor 93
changes no output in any mode.

Left out by the command and noted in its report: antenna rules (the kit has
none), glitch power (activity from a run without cell delays), and the
memories' timing and power, which rest on typical-only views and the
specification's figures and are estimates. The DRC deck ran on 210 of the
die's 1,050 windows.
