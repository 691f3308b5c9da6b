Partition to GDS: first whole build and sign-off timing
=======================================================

``make tcam_part`` on commit ``b724dd2`` with the flow of ``part-route-4``
and a last repair on extracted wires (``repair_routed_timing`` with the setup
and hold margins of 36 and 10 ps) ran from floorplan to the hand-off views in
6.4 minutes: fill, DEF, GDS with the memories' cells left empty, final
netlist, LEF abstract, Liberty and SPEF at the slow, typical and fast corners,
each corner in a session of its own.

Sign-off's timing groups then ran on the final DEF
(``signoff run signoff/tcam_part.toml --only slack,electrical,clocks,parasitics,corners``),
and all five passed::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       10 of 10 items passed
    figures: period_ns=0.8695 setup_slack_ns=0.059792 hold_slack_ns=0.001807

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - worst setup, slow (ps)
     - +47.9
     - +59.8
   * - worst hold, fast (ps)
     - +10.2
     - +1.8
   * - clock latency (ps)
     -
     - 338.5
   * - clock skew (ps)
     -
     - 35.6
   * - port skew (ps)
     -
     - 27.3
   * - clock pin slew (ps)
     -
     - 34.9

Hold passed by 1.8 ps at the fast corner, on the ``hold_data`` inputs into
the holding registers, in both modes::

    hold_data[205] -> hold0_q[205]  0.0018  (reference pin chan3b_and_q[197], 198.3 ps;
                                             hold0_q[205] clocked at 228.7 ps)

The input delays count from the register nearest the mean clock arrival, and
the holding registers' gated branch arrives 30 ps after it. Sign-off's
choice of that register and its extraction read these paths 8 ps worse than
the flow did. The top's flat timing reads a block's hold 4 to 6 ps worse
again, so the hold margin went from 10 to 20 ps (``part-final-2``).

Setup keeps 59.8 ps at the slow corner, more than the 36.2 ps that B0's
period takes away. Paths into and out of the memories rest on their typical
view with a 10% derate and are estimates. Not run here: the other sign-off
groups, the floorplan markers of ``part-route-2`` (still 40).
