Release 1.1: A0, B0 and C0 from one clean run
=============================================

One ``make signoff THREADS=8 A0_SIGNOFF_MODE=--release
B0_SIGNOFF_MODE=--release`` ran in a clean checkout of ``d1947f6`` with an
empty build folder, on a machine with nothing built. It built A0 from
synthesis to GDS, made B0 and C0 by their rounds, and ran the sign-off
command on five configurations and the own checks on A0 and B0. A0 and B0
ran with the release bars, and C0 wrote its record (``C0_SIGNOFF_MODE``
left at ``--record``), since a release run compares its figures with a
committed record and C0's top had none. The top's C0 run and C0's own
checks were run as separate commands on the same build after a second make spoiled the
first (below). All seven sign-off runs of this record gave SIGNOFF PASS,
and every own check passed.

The make started at 02:05. A0's layout of both levels was done at 02:15,
sign-off's extraction alone at 02:33, and the last round (C0's top) at
03:01. The whole runs then went two at a time on 7 cores each, the
partitions in one chain and the tops in another, each top after its own
partition. Each run took 60 to 90 minutes, 20 to 40 more than alone, and
the top's drc check was most of each top run::

    run             ended    run             ended
    tcam_part       03:32    tcam_top        05:01
    tcam_part.b0    04:51    tcam_top.b0     06:30
    tcam_part.c0    06:02    tcam_top.c0     07:59 (rerun)
    own checks A0   05:09    own checks B0   06:32

The rounds made the same swaps as c0-round-1 and b0-round-1 (B0 4 and 242,
C0 2 and 901), and the picture drawn from A0's and from C0's final DEFs is
byte-equal to ``img/top-final-6.png``.

The top's C0 run was spoiled by a second make in the same build. ``make
handoff THREADS=4`` was started at 06:28 beside it, without the variables
that ``make signoff`` gives its rounds, so the stamps of the B0 and C0
rounds named other parasitics files and another thread count, and make ran
all four rounds again. They wrote byte-equal databases (the DEF, GDS and
netlist hashes equal those in the earlier runs' ``report.json``), but the C0
top's GDS was rewritten while the run read it::

    ERROR drc          0 of 1 items passed, 162 s
            error run: build/c0/tcam_top/final/tcam_top.gds is not a readable layout: Unexpected end-of-file
    ERROR lvs          0 of 1 items passed, 162 s

The make and that run were stopped at 06:34, and the top's C0 record run
was started again outside the make with the same command on 8 cores
(top-c0-signoff-1). The own checks of C0 also ran outside the make, with the
variables of ``make signoff`` (c0-round-1). Since ``c9c88d3`` a later make
in such a build reads the same extraction as ``make signoff``; it must
still be given the same ``THREADS``.

Sign-off::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS tcam_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  rebuilt      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tcam_top: 31 passed; not applicable: frozen, antenna, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tcam_part.b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS tcam_top.b0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcam_part.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcam_top.c0: 30 passed; not applicable: antenna, rebuilt, faults, record

(tcam_top.c0 is top-c0-signoff-1, the second run.)

A0's and B0's figures equal those of release-1 and the record, and the
partition's C0 record equals that of part-c0-signoff-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, 869.5 ps
     - B0, 833.3 ps
     - C0, 800.0 ps
   * - partition setup SS, hold FF (ps)
     - +52.4, +14.8
     - +32.2, +14.8
     - +41.6, +14.8
   * - top setup SS, hold FF (ps)
     - +41.0, +10.4
     - +15.9, +10.4
     - +5.9, +10.4
   * - flat setup SS, hold FF (ps)
     - +52.0, +10.4
     - +31.3, +10.4
     - +21.3, +10.4
   * - power, TT, workload run (mW)
     - partition 176.2, top 764.4
     - partition 180.9, top 785.2
     - partition 185.6, top 806.2
   * - static drop, sign-off (% of supply)
     - partition 0.65, top 1.33
     - partition 0.68, top 1.39
     - partition 0.71, top 1.49
   * - changed cells (goal ``eco_changed_pct``)
     - n/a
     - partition 0.014%, top 0.95%
     - partition 0.021%, top 4.31%

Own checks, each also seen to fail its bad case in this run:

- scan shift through all 4 partition chains and all 24 top chains, on the
  A0, B0 and C0 netlists, 0 bits wrong;
- flat timing of the top with four partitions, functional and shift modes at
  SS and FF, at 869.5 ps on A0, 833.3 ps on B0 and 800.0 ps on C0;
- the target script (SLVT share 6.6% and 14.0% on A0 and B0, 6.6% and 17.5%
  on C0, outline aspect 1.117, keep-outs and channels);
- the four-state test, and the proof of the top's mutant 11;
- B0 and C0 keep A0's die, rows, fixed cells, blockages and supply wiring at
  both levels;
- the equivalence check proved B0 and C0 equal to A0 register by register
  at both levels, and found its bad case not equivalent;
- C0's drop with the memory powers scaled (c0-round-1).

The A0 and B0 checks ran in the make. C0's ran outside the make on the same build
(see above), as did ``make c0-drop``.

C0's release runs
-----------------

With the partition's C0 record written, ``signoff run
signoff/tcam_part.c0.toml --release -j 7 --out
build/signoff_release/tcam_part.c0`` ran on the same build from 06:10 to
07:33, beside the top's runs (part-c0-signoff-3)::

    PASS  frozen       6 of 6 items passed, 370 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the record's. It read the partition's C0 files while the
second make rewrote them with the same bytes, and no check failed to read
them.

Once top-c0-signoff-1's record was committed (``5c704e7``), ``signoff run
signoff/tcam_top.c0.toml --release -j 14 --out
build/signoff_release/tcam_top.c0`` ran alone on the same build, from a
checkout of ``33029c9``, from 08:13 to 09:08 (top-c0-signoff-2). Between
``d1947f6`` and that commit only run records, documents and the Makefile's
choice of extraction for later makes changed, and no make ran in the build
before it::

    PASS  frozen       6 of 6 items passed, 158 s
    PASS  ir           2 of 2 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 3294 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=806.21 period_ns=0.8 setup_slack_ns=0.005923 hold_slack_ns=0.010436 ... eco_changed_pct=4.3081
    SIGNOFF PASS tcam_top.c0: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal the record's, and with it all six configurations of
release 1.1 are released.

Hand-off views
--------------

``make handoff THREADS=4`` (``d1947f6``) wrote GDS, LEF, Liberty at SS, TT
and FF, the netlist, SPEF for each corner, SDC for each mode and the pin
list of both levels into ``build/handoff/a0``, ``b0`` and ``c0``, and ended
with status 0. The pin order files of B0 and C0 are byte-equal to A0's, and
A0's to the committed one (Integration notes, Pins).

Not checked in this run: the drc check of each level runs the deck on a
sample of windows (210 of the partition's 1,050 and 992 of the top's 4,958),
as in every earlier run. Memory timing and power rest on typical-only views
and the specification's figures, so those figures are estimates.
