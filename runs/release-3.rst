Release-3: the clean run of release 1.2
=======================================

The run started at 13:06 from a clean checkout of ``5e35920`` with an empty
build folder::

    make signoff THREADS=8 REVISIONS=b1 B1_SIGNOFF_MODE=--release SIGNOFF_JOBS=14 SPEF_JOBS=4

followed in the same script by ``make handoff-b1``, ``make c0`` and the
hashes of every level's databases. The revision list keeps A0's, B0's and
C0's whole sign-off runs out, so A0 and B0 are built and extracted as B1's
starting points and only B1 is signed off, with B1's records committed
before the run (b1-signoff-1).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - A0, both levels, synthesis to GDS
     - 13:12 (partition), 13:16 (top)
   * - sign-off's extraction of A0
     - 13:19 (top), 13:35 (partition)
   * - B0's rounds
     - 13:35, 13:36
   * - sign-off's extraction of B0
     - 13:39 (top), 13:55 (partition)
   * - B1's rounds and the partition's views
     - 13:56, 13:57
   * - ``tcam_part.b1``, ``--release``
     - 14:52, SIGNOFF PASS (55 minutes)
   * - ``tcam_top.b1``, ``--release``
     - 15:37, SIGNOFF PASS (45 minutes)
   * - B1's own checks, ``make signoff`` ended (status 0)
     - 15:38
   * - ``make handoff-b1``, ``make c0``, hashes
     - 15:39, 15:40, 15:40

A0's and B0's synthesized netlists and final databases came out byte-equal
to release-2's, and B1's to those of b1-round-1 on which the record runs
passed (first 16 hex digits of sha256):

.. list-table::
   :header-rows: 1

   * - File
     - sha256, release-3 (and release-2 or b1-round-1)
   * - ``tcam_part/synth/tcam_part.v``
     - ``edca90c35f00bb0e``
   * - ``tcam_top/synth/tcam_top.v``
     - ``41897e806073ce8a``
   * - ``tcam_part/final/tcam_part.odb``, ``.gds``
     - ``8260010fadf36145``, ``fd52e9f020c8377a``
   * - ``tcam_top/final/tcam_top.odb``, ``.gds``
     - ``516d07c961d7097c``, ``ea740edfc9512f76``
   * - ``b0/tcam_part/final/tcam_part.odb``, ``.gds``
     - ``a914359007946f3d``, ``2664692c5d711cbb``
   * - ``b0/tcam_top/final/tcam_top.odb``, ``.gds``
     - ``ae3ec6ad192de4a8``, ``e6ef83ddfac36936``
   * - ``b1/tcam_part/final/tcam_part.odb``, ``.gds``
     - ``c9c62900d111bcfc``, ``8b27c36954e36553``
   * - ``b1/tcam_top/final/tcam_top.odb``, ``.gds``
     - ``f00437a72a96bccd``, ``661c7f37d811d6ff``
   * - ``b1/tcam_top/synth/tcam_top.v``
     - ``4911557c5e6418dc``

The DEFs and netlists of these levels were compared too, and agreed. C0's
rounds, made after the sign-off in the same build, gave databases
byte-equal to release-2's as well (``c0/tcam_part/final/tcam_part.odb``
``cb9dea4b40d65ca9``, ``c0/tcam_top/final/tcam_top.odb``
``a85ae81f18e5ed63``, with their DEFs, netlists and GDS): all 26 files that
release-2's hashes list agree.

The partition's release run passed every check against B1's committed
record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    period_ns=0.8333 setup_slack_ns=0.032164 hold_slack_ns=0.014807 eco_changed_pct=1.16738 power_mw=180.865

A fault of the make rules showed while the partition ran: ``make b1`` did not
build the synthesis of B1's RTL, which the top's configuration reads as
``files.synth`` and its equivalence as the reference. The working build had
it from a ``make synth-b1``. The top's release run would have failed on the
missing file, so the netlist was written into the run's build by the same
synthesis command outside the make, at 14:05, and came out byte-equal to the
working build's. The rules are mended in ``9601ee9`` and ``c255e63``: the
top's round target now builds it.

The top's release run passed too, and B1's own checks after it::

    PASS  faults       11 of 11 items passed, 411 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tcam_top.b1: 33 passed; not applicable: antenna
    period_ns=0.8333 setup_slack_ns=0.015893 hold_slack_ns=0.010436 b1_changed_pct=1.23143 power_mw=785.175
    tcam_part.b1: 0
    tcam_top.b1: 0
    own-b1: 0

The own checks were the equivalence of both levels (and its bad case), the
four-state test on B1's RTL (and its bad case), the scan shift through every
chain of both levels (and both bad cases), flat timing in both modes at SS
and FF (setup +31.6 ps, hold +10.4 ps), the target script and the layout
comparison with A0. The run took 2 hours 32 minutes to the end of
``make signoff``, and ``make handoff-b1`` then built B1's views in the same
build. Release 1.2 is released by this run, with the one step above, the
synthesis of B1's RTL, made outside the make.
