C0 round, step 2 alone: trials outside the build
================================================

Step 2 of the C0 round (sizing, buffers, incremental global and detailed
routing, the route hook's repair, fill) never ran in round 1, since the
swaps of step 1 were enough at both levels. This trial ran the top's round
script on release-2's build with ``ECO_SETUP_TARGET=-100``, so that step 1
found no end to swap and step 2 had all of B0's short ends at 800.0 ps. It
wrote only to a scratch folder, on 6 threads, and took about four minutes.
Its database is not a revision and was not signed off. The partition's
script then had the same trial.

The first try stopped in the route hook, after detailed routing::

    Error: c0_round.tcl, 81 can't read "::round": no such variable

The top's route hook writes its check report into the folder named by
``::round``, which B0's round script sets and C0's did not. C0's round now
sets it to its own stage folder. With that change ``make c0`` on release-2's
build gave C0 databases, netlists, GDS and parasitics byte-equal to the
released ones at both levels, since round 1 takes no branch that reads it.

The second try ran step 2 to its end::

    after the swaps: 521 ends under the setup margin, 0 under the hold margin
    [INFO RSZ-0051] Resized 1201 instances: 84 up, 0 up match, 521 down, 596 VT
    [INFO GRT-0752] Incremental routing of 2128 nets left an overflow of 13. Rerouting them ... in up to 3 passes.
    [INFO DRT-0198] Complete detail routing.
    [INFO RSZ-0032] Inserted 85 hold buffers.
    [INFO RCX-0910] Routed: setup slack 2.420, total 0.000, hold slack 10.555, pins at or over limits 0.
    Against A0 (25580 cells): added 85, resized 1350, removed 0, moved 399; 1834 changed, 7.17% of a 6.0% budget
    Error: c0_round.tcl, 87 the changes from A0 are 7.17% of the cells, over the budget of 6.0%

Sizing and buffering in RVT and LVT closed the top at 800.0 ps in the layout
tool's own extraction, with no router violation, but it changed 1,834 cells
(B0's 242 included), against 1,102 for round 1's SLVT swaps. The round's
budget check stopped it before it wrote a database. Legalisation also moved
399 cells, among them ``hdr_in`` stage 1 registers. This is the measured
case for round 1's method: only swaps straight to SLVT fit the budget.

The incremental global route ended with overflow 13 and removed it in its
own passes, so detailed routing started from a route without overflow. The
router's stop on overflow that is left (no ``-allow_congestion``) therefore
still did not act. Before the hook's repair the router warned that the
global routes in memory overflowed by 40 tracks; that repair reroutes only
the nets that it changes, and its detailed routing ended with 0 violations.

The partition's trial, with the fixed top script beside it, ran step 2 on
its 31 short ends to the end and wrote its database::

    after the swaps: 31 ends under the setup margin, 0 under the hold margin
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 3 down, 0 VT
    [INFO DRT-0198] Complete detail routing.
    [INFO RCX-0910] Routed: setup slack 26.614, total 0.000, hold slack 20.022, pins at or over limits 0.
    against A0 (28611 cells): added 0, resized 7, removed 0, moved 0; 7 changed, 0.02% of a 6.0% budget

Not run: sign-off and equivalence on either trial's database.
