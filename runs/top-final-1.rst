Top on the routed partition: port hold at sign-off
==================================================

The top was synthesized again from the RTL that decodes the partitions'
writes in the top (9,650 cells, 4,531 registers) and built by ``make
tcam_top`` on the routed partition's LEF, GDS and slow and fast timing
views. The views give the partition's clock pin 2.6 fF and an insertion delay
of 352 to 389 ps at the slow corner and 231 to 246 ps at the fast corner,
depending on the slew at the pin. The partition's inputs now ask for at most
113 ps of setup at the slow corner (``key_data[45]``), so every end of the
top met at placement, with B0's 36 ps in hand.

In run ``top-final-1`` the flow reported +78.0 ps of setup and +12.5 ps of
hold on extracted wires, with no overflow and no router violation. The
sign-off checks ``slack``, ``electrical`` and ``clocks`` then failed on hold
at the fast corner, in both modes::

    fail hold/func/FF: -0.01 ns (at least 0), hdr_in[422] to u_hdr_bus.hdr_stage1_q[422]$_DFF_P_/D; 156 of 11258 endpoints miss, by 0.6905 ns in all

Diagnosis
---------

Port budgets count from the clock arrival at one register near the mean,
which each timing session picks from its own parasitics. For the same path
the flow took ``u_hdr_bus.hdr_stage1_q[388]``, reached at 300.7 ps, and
sign-off took ``u_key_fanout.u_copy1.wr_ram_q[25]``, reached at 289.8 ps.
Sign-off's own extraction also put the capturing register 11 ps later
(349.1 ps against 338.0 ps). The input's arrival counts from the first
register's clock and its capture from the second's, so the flow read this end
22.8 ps better than sign-off did (+12.8 ps against -10.0 ps). A path between
two registers is timed from its own two clock pins in both sessions and did
not move this way.

Fix
---

The registers that capture from input ports are repaired for hold as if their
uncertainty were 30 ps, where the constraints give 8 ps. In the routed
top-final-1 database these were 728 clock pins: the north header stage, K0,
the ring side of the ring node and write path, and the first flop of each
scan chain. The override holds only during the repairs of the clock tree and
route stages, so every report reads the constraints as written. Scan enable
is left out, since it is held constant in both sign-off modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ps)
     - Flow hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Cells
   * - top-final-1
     - +78.0
     - +12.5
     - +94.4
     - -10.0 (156 ends)
     - not kept
   * - top-final-2
     - +36.9
     - +10.1
     - +57.7 (hdr_in[337])
     - +9.5
     - 24,218
   * - top-final-3
     - +22.2
     - +10.2
     - +29.3 (hdr_in[333])
     - +9.9
     - 25,523

In ``top-final-2`` the three checks pass at the slow, typical and fast
corners in both modes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.8695 setup_slack_ns=0.057658 hold_slack_ns=0.009491

Sign-off gives a mean clock arrival of 506 ps at the slow corner and 311 ps
at the fast one, 44 ps of skew, 23 ps between the registers on port paths,
and 47.8 ps of clock slew at the typical corner. The flow's own figures put
the action memories at 494 to 513 ps and the partitions' registers, through
their pins and the views' insertion delay, at 532 ps, against the top's
registers at 486 to 511 ps (slow corner). The global route began with 2,876
tracks over and ended with none, its tightest spot at the pins of the
westmost action memory::

    [INFO GRT-9038] Overflow of the first routes: 2876 tracks on 1780 gcell edges, 1780 edges short of tracks.
    Total         24016645       1185446            4.94%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (443.5, 340.9) (445.7, 343.1) um: 120% of what detailed routing can fill; 0.1% of the die is above 100%.

The router's checker found no violation after detailed routing, and none
again after the 194,831 fillers and decaps were placed.

The partition was then routed again (part-final-1), and ``make tcam_top``
rebuilt the top on its new views with the same scripts (``top-final-3``).
The three checks pass again, with 29.3 ps of setup at the header inputs,
9.9 ps of hold, 511 ps of mean clock arrival at the slow corner, 36.6 ps of
skew, 19.1 ps of port skew and 47.3 ps of clock slew. Its global route began
with 2,323 tracks over and ended with none (tightest spot 118%), and the
router's checker found no violation before or after the 193,380 fillers and
decaps. This is the layout in ``build/tcam_top/final`` and the sign-off run in
``build/signoff_top_timing``.

.. figure:: img/top-final-3.png

   Run top-final-3, routed, without the supply nets.

The worst setup ends are the header and key inputs, which carry the hold
buffers of the port margin. In ``top-final-3`` seven buffers (210 ps at the
slow corner) stand between ``hdr_in[333]`` and its register, and the port
budget is counted from a gated register whose clock arrives 61 ps after the
capturing one. These ends have 29.3 ps, less than the 36.2 ps that B0 takes
away, so they are left to B0's rounds. The partitions' registers are clocked
26 ps (slow) to 37 ps (fast) after the mean of the top's registers, which the
boundary paths absorb. Sign-off's other checks (routing, DRC, LVS, drop and
the rest) were not run on this layout, and the partition's views come from a
route with 40 router markers of its own.
