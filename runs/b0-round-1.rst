B0 round 1: Vt swaps along the late paths
=========================================

Round 1 (``make b0``, scripts ``eco/tcam_part/round1.tcl`` and
``eco/tcam_top/round1.tcl``) started from the final A0 databases of
``part-route-5`` and ``top-final-6`` and from the parasitics of ``b0-base-1``,
which sign-off had extracted from those databases. The partition's round ran
first and the top's on the partition's new views.

In both rounds step 1 was enough. The swaps left no end under the setup
margin or the hold margin on sign-off's parasitics, so step 2 (sizing,
buffers, routing) did not run, and every wire and filler stayed::

    tcam_part: swap_late_paths: 4 cells swapped, 0 swaps taken back for hold
    tcam_part: after the swaps: 0 ends under the setup margin, 0 under the hold margin
    tcam_top:  swap_late_paths: 242 cells swapped, 0 swaps taken back for hold
    tcam_top:  after the swaps: 0 ends under the setup margin, 0 under the hold margin

The top's swaps are the hold buffers and three input buffers on the
``hdr_in`` and ``key_data`` paths, RVT to LVT. Each round took under two
minutes on 8 threads. The clean ``make signoff`` of ``3d870de`` ran the
same round on its own A0 databases and sign-off's parasitics from its A0 runs,
and gave DEFs byte-equal to these at both levels.

Sign-off on the round's databases, by the B0 configurations with the timing,
frozen, placement and goals checks (``--only``)::

    tcam_part.b0  PASS frozen 6 of 6, placement 4 of 4, slack 36 of 36, goals 4 of 4
                  period_ns=0.8333 setup_slack_ns=0.03216 hold_slack_ns=0.014807 eco_changed_pct=0.013981
    tcam_top.b0   PASS frozen 6 of 6, placement 4 of 4, slack 36 of 36, clocks, electrical, sdc
                  period_ns=0.8333 setup_slack_ns=0.015896 hold_slack_ns=0.010436 eco_changed_pct=0.94605
                  goals: the bench figures are not measured by a run without the bench

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 at 833.3 ps (b0-base-1)
     - B0 round 1
   * - partition setup, SS (ps)
     - +16.2
     - +32.2
   * - partition hold, FF (ps)
     - +14.8
     - +14.8
   * - top setup, SS (ps)
     - +4.8
     - +15.9
   * - top hold, FF (ps)
     - +10.4
     - +10.4
   * - flat setup, func SS (ps)
     - +15.8
     - +31.3
   * - flat hold, func FF (ps)
     - +10.4
     - +10.4
   * - top ends under 20 ps of setup (layout tool, sign-off parasitics)
     - 235
     - 0
   * - changed cells, partition
     - n/a
     - 4 resized (0.014%), none added, moved or removed
   * - changed cells, top
     - n/a
     - 242 resized (0.95%), none added, moved or removed
   * - SLVT share, partition and top
     - 6.6%, 14.0%
     - 6.6%, 14.0%

The round's netlists are equal to A0's (``make eqcheck-b0``, registers paired
one to one, scan chains included), and the bad case of that check, one AND
gate turned into an OR, is refused. The project's own checks on the B0
netlists and parasitics pass: flat timing in both modes at SS and FF with
``PIPE_PERIOD_PS=833.3``, the scan shift through all 24 chains traced from
the B0 netlists, the target script (SLVT share, outline, keep-outs) and the
comparison of the die, rows, fixed cells, blockages and supply wiring with
A0's. The first scan shift run on B0 failed 8 chains because the simulation
read the bench left by an earlier A0 layout in the shared checks folder. The
make rule now takes the bench from its own folder, and the run above traced
B0's chains.

Not run: the whole sign-off run of either B0 configuration. The clean
``make signoff`` reached B0's partition run and was stopped in it to run the
A0 top again (``top-signoff-5``), so B0 is not signed off.
