Make-signoff-1: one clean make signoff of every revision
========================================================

The run started at 15:03 from a clean checkout of ``65ce7d1`` with an empty
build folder and the default revision list (``a0 b0 c0 b1``)::

    make signoff THREADS=8

It built A0 from synthesis to GDS, made the B0, C0 and B1 rounds on
sign-off's extraction of the database before, ran the sign-off command on
both levels of each revision with ``--record`` (the default), two whole runs
side by side on 7 cores each, and each revision's own checks once its two
runs had ended. The make ended with status 0 at 20:42, after 5 hours 39 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - A0, both levels, synthesis to GDS
     - 15:07 (partition), 15:10 (top)
   * - sign-off's extraction of A0
     - 15:12 (top), 15:23 (partition)
   * - B0's rounds
     - 15:23, 15:24
   * - sign-off's extraction of B0
     - 15:27 (top), 15:41 (partition)
   * - C0's and B1's rounds
     - 15:41 to 15:42
   * - ``tcam_part``, ``tcam_part.b0``, ``tcam_part.c0``, ``tcam_part.b1``
     - 16:04, 16:58, 17:49, 18:38
   * - ``tcam_top``, ``tcam_top.b0``, ``tcam_top.c0``, ``tcam_top.b1``
     - 17:10, 18:11, 19:16, 20:40
   * - own checks of A0, B0, C0, B1
     - 17:15, 18:13, 19:19, 20:42

The status lines at the end of the make::

    tcam_part: 0
    tcam_top: 0
    tcam_part.b0: 0
    tcam_top.b0: 0
    tcam_part.c0: 0
    tcam_top.c0: 0
    tcam_part.b1: 0
    tcam_top.b1: 0
    own-a0: 0
    own-b0: 0
    own-c0: 0
    own-b1: 0

Sign-off
--------

Every run gave SIGNOFF PASS. Its figures were written to ``runs/signoff.csv``,
which came out unchanged, so each run's figures equal the committed
record. The lock check did not apply in this checkout, where the sign-off
command found no locked copy of the limits to compare. In the working
checkout, whose ``signoff/`` folder is the same at ``65ce7d1``, ``signoff
lock`` passed (``0 of 2 locked files are missing or changed``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Setup, hold
     - Checks
   * - ``tcam_part``
     - 869.5 ps
     - +52.4 ps, +14.8 ps
     - 27 passed, goals 2 of 2
   * - ``tcam_top``
     - 869.5 ps
     - +41.0 ps, +10.4 ps
     - 29 passed, rebuilt 2 of 2, levels, goals 6 of 6
   * - ``tcam_part.b0``
     - 833.3 ps
     - +32.2 ps, +14.8 ps
     - 28 passed, frozen 6 of 6, goals 4 of 4, changed 0.014%
   * - ``tcam_top.b0``
     - 833.3 ps
     - +15.9 ps, +10.4 ps
     - 29 passed, frozen 6 of 6, levels, goals 8 of 8, changed 0.95%
   * - ``tcam_part.c0``
     - 800.0 ps
     - +41.6 ps, +14.8 ps
     - 28 passed, frozen 6 of 6, goals 4 of 4, changed 0.021%
   * - ``tcam_top.c0``
     - 800.0 ps
     - +5.9 ps, +10.4 ps
     - 29 passed, frozen 6 of 6, levels, goals 8 of 8, changed 4.31%, IR drop 1.49%
   * - ``tcam_part.b1``
     - 833.3 ps
     - +32.2 ps, +14.8 ps
     - 28 passed, frozen 8 of 8, goals 4 of 4, changed 1.17%
   * - ``tcam_top.b1``
     - 833.3 ps
     - +15.9 ps, +10.4 ps
     - 31 passed, frozen 5 of 5, levels, goals, faults 11 of 11, changed 1.23% from B0

The last lines of the top's C0 run, the closest to its limits::

    PASS  ir           2 of 2 items passed, 1646 s
    PASS  drc          3 of 3 items passed, 3889 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tcam_top.c0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    power_mw=806.21 period_ns=0.8 setup_slack_ns=0.005923 hold_slack_ns=0.010436

The top's B1 run::

    PASS  faults       11 of 11 items passed, 775 s
    SIGNOFF PASS tcam_top.b1: 31 passed; not applicable: lock, antenna, record
    period_ns=0.8333 setup_slack_ns=0.015893 hold_slack_ns=0.010436 b1_changed_pct=1.2314

Own checks
----------

Each revision's own checks ran in their sub-make after that revision's two
runs, on sign-off's netlists, parasitics and power, and each check failed
its bad case in the same sub-make.

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
     - C0
     - B1
   * - flat timing, func, SS setup / FF hold
     - +52.0 ps / +10.4 ps
     - +31.3 ps / +10.4 ps
     - +21.3 ps / +10.4 ps
     - +31.6 ps / +10.4 ps
   * - flat timing, shift
     - passes
     - passes
     - passes
     - passes
   * - shift hold of the scan links into the masks, SS / FF
     - 59.4 ps / 19.7 ps
     - 59.4 ps / 19.7 ps
     - 59.4 ps / 19.7 ps
     - 59.4 ps / 19.7 ps
   * - scan shift, bits wrong
     - 0 in 28 chains
     - 0 in 28 chains
     - 0 in 28 chains
     - 0 in 28 chains
   * - equivalence with A0 (B1's top: with its RTL)
     - n/a
     - equivalent, both levels
     - equivalent, both levels
     - equivalent, both levels
   * - layout against A0
     - n/a
     - passes
     - passes
     - passes
   * - SLVT share, partition / top
     - 6.6% / 14.0%
     - 6.6% / 14.0%
     - 6.6% / 17.5%
     - 6.5% / 13.8%
   * - other
     - four-state test, proof of the top's survivor 11
     - n/a
     - drop: partition 0.768%, top 1.409% (VDD) and 1.433% (VSS), locked and scaled alike within 0.001%
     - four-state test on B1's RTL

Databases
---------

The synthesized netlists and final databases are byte-equal to release-3's
(first 16 hex digits of sha256), all 17 values that its record lists:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, make-signoff-1 and release-3
   * - ``tcam_part/synth/tcam_part.v``, ``tcam_top/synth/tcam_top.v``
     - ``edca90c35f00bb0e``, ``41897e806073ce8a``
   * - ``tcam_part/final/tcam_part.odb``, ``.gds``
     - ``8260010fadf36145``, ``fd52e9f020c8377a``
   * - ``tcam_top/final/tcam_top.odb``, ``.gds``
     - ``516d07c961d7097c``, ``ea740edfc9512f76``
   * - ``b0/tcam_part/final/tcam_part.odb``, ``.gds``
     - ``a914359007946f3d``, ``2664692c5d711cbb``
   * - ``b0/tcam_top/final/tcam_top.odb``, ``.gds``
     - ``ae3ec6ad192de4a8``, ``e6ef83ddfac36936``
   * - ``c0/tcam_part/final/tcam_part.odb``, ``c0/tcam_top/final/tcam_top.odb``
     - ``cb9dea4b40d65ca9``, ``a85ae81f18e5ed63``
   * - ``b1/tcam_part/final/tcam_part.odb``, ``.gds``
     - ``c9c62900d111bcfc``, ``8b27c36954e36553``
   * - ``b1/tcam_top/final/tcam_top.odb``, ``.gds``
     - ``f00437a72a96bccd``, ``661c7f37d811d6ff``
   * - ``b1/tcam_top/synth/tcam_top.v``
     - ``4911557c5e6418dc``

The synthesis of B1's RTL was built by the make's own rule.

Dry runs
--------

A dry run of ``make signoff`` in an empty folder (``make -n --debug=b``)
lists every target that each own-check step can remake. The check
``make own-check-reach`` reads those lists and fails if one holds a
synthesis, layout stage, extraction, round or sign-off run of another
revision. Run on ``9afaa01``, whose make ended with ``own-b1: 2``, it
fails::

    FAIL own-c0: reaches a0 synthesis, 4 targets from tcam_part/synth/inputs.sha256
    FAIL own-c0: reaches a0 layout stage, 33 targets from tcam_part/floorplan/tcam_part.odb.md5
    FAIL own-c0: reaches a0 extraction, 2 targets from extracted/tcam_part/done
    FAIL own-c0: reaches b0 round, 8 targets from b0/tcam_part/round1/inputs.sha256
    FAIL own-c0: reaches b0 extraction, 2 targets from extracted/tcam_part.b0/done
    REACH FAIL

On ``a0da3ce`` and ``65ce7d1`` it passes, with 36, 32, 55 and 41 targets
for A0, B0, C0 and B1. C0's step reaches C0's own rounds, its drop check
and sign-off's power run of C0, and B1's reaches the synthesis of B1's RTL.
The check is part of ``make ci`` and fails its bad case, a small makefile
in ``tests/cases/own_check_reach`` whose C0 step reaches A0's synthesis.
CI passed on ``0c07f85``, which adds the check, in 14 minutes beside this
make.

Not checked
-----------

- Every run used ``--record``. No release run (``--release``) was made in
  this make, so the record check was not applicable in it.
- The make that failed at ``9afaa01`` was not run again, and which check of
  B1 failed in it is not known.
- Memory timing and power rest on typical-only views and the
  specification's figures, and drc ran on sampled windows, as in every
  earlier run.
