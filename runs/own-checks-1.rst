Own checks of make signoff: no rebuild of earlier revisions
===========================================================

A clean ``make signoff`` of ``9afaa01`` ended with status 2 on two
machines, with every revision's own checks passing but B1's::

    own-c0: 0
    own-b1: 2
    make: *** [Makefile:88: signoff] Error 1

Cause
-----

The cause was found by reading the make rules and by dry runs of the own
checks in a build that holds A0, B0, C0 and B1. The failing make itself was
not repeated, so the check of B1 that failed in it is not known.

Each revision's own checks run in a sub-make. That sub-make was given the
revision's period as ``PIPE_PERIOD_PS`` and inherited ``SIGNOFF_SCHEDULE=1``
from ``make signoff``. C0's drop check (``c0-drop``) depends on C0's final
databases. Under the schedule, C0's round stamps depend on sign-off's
extraction of B0, and that extraction's rule depended on the phony target
``b0-tcam_part``, which leads through B0's round and the extraction of A0
to A0's layout stages and synthesis. Each extraction dates its SPEF, so a
second extraction changes the stamps of every round that reads it. A0's
synthesis stamp holds ``PIPE_PERIOD_PS``, which was 800.0 in C0's checks::

    < ... DFF*_ASAP7_75t_SL parameters=RULES=512 869.5
    > ... DFF*_ASAP7_75t_SL parameters=RULES=512 800.0

So C0's checks synthesized and laid out A0 again at 800 ps, extracted it
and remade B0's and C0's rounds, all while B1's whole runs and then B1's
own checks were running. B1's equivalence with A0 (``eqcheck-b1-tcam_part``)
and its layout comparison (``check-eco-layout``) read A0's final netlist and
DEFs.

The dry runs (``make -n`` of each sub-make's targets and settings, as
``make signoff`` gives them) counted these commands. A dry run also lists
every step behind a content stamp, so it shows what a check can reach, not
what would change:

.. list-table::
   :header-rows: 1

   * - Own checks
     - Reached at ``9afaa01``
     - Reached at ``a0da3ce``
   * - A0, B0
     - nothing
     - nothing
   * - C0
     - A0's synthesis and every layout stage of both levels, both
       extractions of A0 and B0, B0's and C0's rounds
     - C0's rounds
   * - B1
     - the synthesis of B1's RTL
     - the synthesis of B1's RTL

Fix
---

In ``a0da3ce`` the own-check sub-makes run with ``SIGNOFF_SCHEDULE`` empty,
so their prerequisites stop at the revision's own round stamps. Flat timing
takes the revision's period as ``FLAT_PERIOD_PS``, so ``PIPE_PERIOD_PS``
stays A0's in every sub-make. Sign-off's extraction alone is redone when its
DEF, GDS, partition LEF or configuration changes, by a content stamp beside
its folder, and no longer at every make.

Result
------

In the build of this record, the first ``make b1 c0`` under the schedule
after the change had no extraction stamps yet, so it extracted A0 and B0
again and remade the B0, B1 and C0 rounds (60 minutes). Every database came
out byte-equal to release-3's (first 8 hex digits of sha256)::

    A0  8260010f fd52e9f0 (partition odb, gds)  516d07c9 ea740edf (top)
    B0  a9143590 2664692c                       ae3ec6ad e6ef83dd
    B1  c9c62900 8b27c369                       f00437a7 661c7f37, synthesis 4911557c
    C0  cb9dea4b (partition odb)                a85ae81f (top odb)

A second identical make took 1 minute 28 seconds and ran no extraction.
It made B0's top round again, whose stamp lies in the folder that its script
empties, with the same bytes.

C0's and B1's own checks then ran from make's own rules for them
(``build/signoff_status/own-c0.status`` and ``own-b1.status``, side by side
under ``-j 4``, with the whole runs' statuses given as made by ``-o``). Their
netlists, parasitics and power came from sign-off runs of the four
configurations with ``--only parasitics,power`` (C0) and ``--only
parasitics`` (B1). Both ended with status 0 in 4 minutes, and neither log
has a round, an extraction or a synthesis. B1's checks had run once on the
same inputs earlier in the same build, from the same targets by hand, and
their content stamps kept what had not changed:

.. list-table::
   :header-rows: 1

   * - Check
     - C0
     - B1
   * - equivalence, and its bad case refused
     - both levels with A0
     - partition with A0, top with B1's RTL (passed at 02:25 on the same
       inputs, so up to date here), bad case refused
   * - scan shift
     - 4 and 24 chains, 0 wrong
     - 4 and 24 chains, 0 wrong (run at 02:55 on the same netlists)
   * - flat timing, func SS setup and FF hold
     - +21.3 ps, +10.4 ps
     - +31.6 ps, +10.4 ps
   * - shift hold, SS and FF
     - +31.9 ps, +10.4 ps
     - +31.9 ps, +10.4 ps
   * - scan links into the masks, SS and FF
     - 15 links, 59.4 ps, 19.7 ps
     - 15 links, 59.4 ps, 19.7 ps
   * - targets, layout against A0
     - 6 passed, C0 LAYOUT PASS
     - 6 passed, B1 LAYOUT PASS
   * - static drop, worst of locked and scaled
     - partition 0.768%, top 1.433%
     - n/a
   * - four-state test and its bad case
     - n/a
     - passed at 02:26 on the same sources, bad case failed as it must

A0's and B0's own checks ran the same way afterwards (10 minutes), on
sign-off's extraction alone of their databases (``build/signoff/LEVEL``
linked to ``build/extracted/LEVEL``). Both ended with status 0, again with
no build step in their logs. Scan shift passed through 4 and 24 chains,
flat timing gave func setup +52.0 ps (A0) and +31.3 ps (B0) at SS and hold
+10.4 ps at FF, the scan links gave 59.4 ps and 19.7 ps, B0's equivalence
with A0 and the layout comparison passed, A0's four-state test, targets and
survivor proof passed, and every bad case failed as it must.

Not run: a clean ``make signoff`` of all four revisions, and the whole
sign-off runs.
