Release 1.0: A0 and B0 released from one clean run
===================================================

One ``make signoff THREADS=8 A0_SIGNOFF_MODE=--release
B0_SIGNOFF_MODE=--release`` ran in a clean checkout of ``a088109`` with an
empty build folder, followed by ``make handoff THREADS=8`` in the same
folder. It built A0 from synthesis to GDS, ran the sign-off command with the
release bars on each of the four configurations, ran the own checks on A0
and on B0, and made B0 by its ECO round. Every sign-off run gave SIGNOFF
PASS, and both makes ended with status 0. The sign-off make took 222
minutes and the hand-off views 2 minutes.

A release run makes every check, compares each recorded figure with
``runs/signoff.csv`` and fails on any open item. B0's record had been
written by its first whole runs (part-b0-signoff-1, top-b0-signoff-1), so
this is the first release run of B0::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcam_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       6 of 6 items passed, 331 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 153 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcam_top.b0: 31 passed; not applicable: antenna, rebuilt, faults

Each run's input hashes in ``report.json`` equal those of the clean run of
``2204576`` (part-signoff-6, top-signoff-6, part-b0-signoff-1,
top-b0-signoff-1), and so does every figure except the bench's wall time.
The A0 and B0 DEFs of both levels are byte-equal to that run's, and the
picture that ``make picture`` draws from them is byte-equal to
``img/top-final-6.png``.

.. image:: img/top-final-6.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, 869.5 ps
     - B0, 833.3 ps
   * - partition setup SS, hold FF (ps)
     - +52.4, +14.8 (part-signoff-7)
     - +32.2, +14.8 (part-b0-signoff-2)
   * - top setup SS, hold FF (ps)
     - +41.0, +10.4 (top-signoff-7)
     - +15.9, +10.4 (top-b0-signoff-2)
   * - flat setup SS, hold FF (ps)
     - +52.0, +10.4
     - +31.3, +10.4
   * - power, TT, workload run
     - partition 176.2 mW, top 764.4 mW
     - partition 180.9 mW, top 785.2 mW
   * - changed cells (goal ``eco_changed_pct``)
     - n/a
     - partition 0.014%, top 0.95%
   * - sign-off time to the last check, partition and top (minutes)
     - 50, 44
     - 52, 48

Own checks, each also seen to fail its bad case in this run:

- scan shift through all 4 partition chains and all 24 top chains, on the
  A0 and on the B0 netlists, 0 bits wrong;
- flat timing of the top with four partitions, functional and shift modes at
  SS and FF, at 869.5 ps on A0 and 833.3 ps on B0;
- the target script (SLVT share 6.6% and 14.0%, outline aspect 1.117,
  keep-outs and channels) on A0 and B0;
- the four-state test, and the proof of the top's mutant 11;
- B0 keeps A0's die, rows, fixed cells and supply wiring at both levels.

The equivalence check proved B0 equal to A0 register by register at both
levels, and found its bad case not equivalent.

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF
for each corner, SDC for each mode and the pin list of both levels into
``build/handoff/a0`` and ``build/handoff/b0``. The pin order files of A0 and
B0 are byte-equal.

Not checked in this run: the drc check of each level runs the deck on a
sample of windows (210 of the partition's 1,050 and 992 of the top's 4,958),
as in every earlier run. Memory timing and power rest on typical-only views
and the specification's figures, so those figures are estimates.
