Top clock tree and route on the partition abstract
==================================================

The top was taken through the clock tree, global and detailed routing on the
abstract of the placed partition (``TOP_PART_VIEWS=abstract``), before the
partition's routed views existed. Timing after routing is on parasitics
extracted with the kit's rules, at the slow corner for setup and the fast
corner for hold, with the port budgets counted from the built tree.

Run ``top-route-1`` routed with no overflow and no router violations, but the
top's own ends failed at the key and header ports::

    end                               start          slack   skew  port delay  buffers  distance
    u_key_input.key_q[76]/D           key_data[76]   -20.1  -89.1       375.0    301.1    207.20
    u_hdr_bus.hdr_stage1_q[346]/D     hdr_in[346]     -6.9  -80.8       455.0    291.1      9.72

Diagnosis
---------

The abstract's clock pin carries the partition's whole unbuffered clock net,
962 fF, and the four partition clock pins saw up to 1,158 ps of slew. The
tree was balanced around them at 640 to 690 ps of latency, where the trials
below with a 3 fF pin gave about 470 ps. The port budgets count from the clock
arrival at one register, and the 5% derates on both clock paths, with no
common path credited, then cost the port paths about 80 ps of skew. The same
skew at the fast corner asks for hold buffers on every input port, and these
took about 290 ps at the slow corner. The partition's own input setup, up to
800.6 ps, still fails the 16 ``wr_target`` and ``wr_addr`` ends as at
placement.

Several trials were run on copies of the placed database, with copies of the
abstract's views edited so that the clock pin had 3 fF and, in one, an
insertion delay of 250 ps (slow) and 150 ps (fast):

- Action memories taken off before the tree and hung on the nearest register
  leaf after it made leaves of two memories (25 fF each) late, with memories
  at 465 to 538 ps against registers at 443 to 528 ps. Left as sinks, each got
  a leaf of its own, at 459 to 465 ps against 456 to 470 ps.
- A hold margin of 20 ps padded 5,029 ends and stopped at the repair's buffer
  cap, because a scan link between flops on one leaf has little hold slack
  (17 ps at the median, 13 ps at least, on the tree of top-final-2). A margin
  of 10 ps padded 2,357 ends and met everywhere.
- With the insertion delay in the view, the partition pins were reached at
  about 242 ps and the partitions' registers at 492 ps, against the top's
  registers at 473 ps, so the tree balances against the view's insertion.

Fix
---

The action memories stay sinks of the tree, the hold margin is 10 ps, and the
route stage repairs setup and hold again on extracted wires before it counts
the router's violations. The electrical check wants a buffer at each port, and
in ``top-route-1`` 562 ports had an inverter or two loads behind them, so the
placement now buffers every port after the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst end of the top's own (ps)
     - Ports without a buffer
     - Cells
   * - top-route-1
     - -99.4
     - -590.5
     - +11.4
     - -20.1 (key_data[76])
     - 562
     - 26,416
   * - top-route-2
     - -126.7
     - -979.5
     - +12.4
     - +3.9 (hdr_in[283])
     - 0
     - 25,271

.. figure:: img/top-route-2.png

   Centre of the spine in run top-route-2, where the header bus crosses the
   horizontal arm, west of the first pair of action memories.

The 16 partition input ends and the 520 header inputs that have less than
B0's 36 ps in hand are open, to be judged again on the routed partition's
views.

The finishing stage was tried on a copy of the top-route-2 database, with an
empty stand-in for the partition's layout. It placed 193,414 fillers and
decaps, after which the router's checker found no violation, and merged the
GDS. The sign-off checks ``slack``, ``electrical`` and ``clocks`` were then run
on that copy, with the abstract's slow view standing in for the typical one::

    PASS  clocks       16 of 16 items passed
    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.09666 ns (at least 0), u_key_fanout.u_copy2.wr_target_q[2]$_DFF_P_/QN to u_part2/wr_target[2]; 14 of 10968 endpoints miss
            fail pulse_width/func/SS: -2.9029 ns (at least 0), u_part0/pipe_clk; 4 of 4435 endpoints miss
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 8 pins over; worst u_part0/pipe_clk 1.242 ns (at most 0.32)
    figures: period_ns=0.8695 setup_slack_ns=-0.09666 hold_slack_ns=0.012164

Every failing item is a partition input or the abstract's clock pin. That run
judges no deliverable, and the copy's GDS was not checked further.
