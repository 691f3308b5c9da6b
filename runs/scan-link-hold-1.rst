Shift hold on the scan links into the valid masks
=================================================

The partition's two-cycle exception for write data ran from the holding
registers (``hold0_q``, ``hold1_q``) to the memories' ``wd_in`` and to the
mask registers named as cells (``mask_a_q*``, ``mask_b_q*``). A cell end
point takes in every data pin of the scan flop, ``SI`` included. With setup 2
and hold 2 the hold check of a path into ``SI`` sits one cycle before the
launch edge, where it can't fail, so a chain link from a holding register
into a mask was never hold-checked in shift mode: not by sign-off at either
corner, not by flat timing, and not by the layout flow's hold repair, which
times the shift paths in functional mode under the same exception. In shift
mode both groups load at every edge, so the check at the launch edge is the
one that guards such a link.

The case before the mend
------------------------

The databases were rebuilt on a new machine from ``92e3d12`` with
``make -j4 SIGNOFF_SCHEDULE=1 A0_SIGNOFF=build/extracted THREADS=8
SPEF_JOBS=4 b1 c0``. A0's partition came out byte-equal to release-3's
(``tcam_part/final/tcam_part.odb`` ``8260010fadf36145``). The new check
``scan-link-hold`` (``scripts/scan_link_hold.tcl``) was run on sign-off's
extraction of that database with the shift constraints of ``92e3d12``. The
script finds each mask register whose scan input is fed by a holding
register, times the link for hold as the constraints read, then adds a
pin-to-pin exception of one cycle on the link and times it again::

    PASS links: 15 from 512 holding registers into 512 mask registers
    FAIL exceptions: 15 links timed otherwise than as one cycle
    PASS hold: worst link 19.7 ps, 0 links below zero
    LINKS FAIL: FF

The chains hold 15 such links. Fourteen are a wire from the holding
register's ``QN`` to the mask's ``SI``, and one (``hold1_q[45]`` to
``mask_a_q[44]``) passes two inverters (``INVx4``, then ``INVx1``). As read, every link had about
10 ns of hold slack, the shift period, because the check sat a cycle early.
As one cycle, every link met hold at both corners:

.. list-table:: Shift hold of the links, A0 partition (ps)
   :header-rows: 1

   * - From
     - To (``SI``)
     - FF as read
     - FF as one cycle
     - SS as read
     - SS as one cycle
   * - ``hold0_q[68]``
     - ``mask_a_q[106]``
     - 10036.6
     - 36.6
     - 10088.4
     - 88.4
   * - ``hold1_q[38]``
     - ``mask_a_q[164]``
     - 10030.0
     - 30.0
     - 10075.6
     - 75.6
   * - ``hold0_q[164]``
     - ``mask_a_q[205]``
     - 10036.5
     - 36.5
     - 10090.5
     - 90.5
   * - ``hold0_q[215]``
     - ``mask_a_q[215]``
     - 10028.0
     - 28.0
     - 10076.0
     - 76.0
   * - ``hold1_q[242]``
     - ``mask_a_q[221]``
     - 10025.5
     - 25.5
     - 10069.1
     - 69.1
   * - ``hold1_q[114]``
     - ``mask_a_q[229]``
     - 10029.5
     - 29.5
     - 10079.8
     - 79.8
   * - ``hold0_q[28]``
     - ``mask_a_q[235]``
     - 10033.1
     - 33.1
     - 10088.9
     - 88.9
   * - ``hold1_q[45]``
     - ``mask_a_q[44]``
     - 10066.5
     - 66.5
     - 10173.7
     - 173.7
   * - ``hold1_q[230]``
     - ``mask_a_q[46]``
     - 10022.4
     - 22.4
     - 10068.9
     - 68.9
   * - ``hold0_q[230]``
     - ``mask_a_q[64]``
     - 10033.4
     - 33.4
     - 10090.7
     - 90.7
   * - ``hold0_q[236]``
     - ``mask_a_q[97]``
     - 10045.2
     - 45.2
     - 10111.6
     - 111.6
   * - ``hold0_q[22]``
     - ``mask_b_q[105]``
     - 10023.5
     - 23.5
     - 10064.2
     - 64.2
   * - ``hold0_q[220]``
     - ``mask_b_q[171]``
     - 10019.7
     - 19.7
     - 10059.4
     - 59.4
   * - ``hold0_q[55]``
     - ``mask_b_q[188]``
     - 10023.6
     - 23.6
     - 10066.8
     - 66.8
   * - ``hold0_q[125]``
     - ``mask_b_q[222]``
     - 10030.2
     - 30.2
     - 10084.0
     - 84.0

The layout flow had repaired none of them, since it saw them under the
exception too. They meet hold by the flops' clock-to-output and the wires
alone, and nothing in the flow aimed at it.

The mend
--------

The exception now ends at ``wd_in`` and at the masks' ``D`` pins, in the
partition's constraints, which sign-off, the ECO rounds and the hand-off SDC
read, and in flat timing, which repeats it for each partition. In shift mode
the masks load from ``SI``, which it leaves out, and what the memories take
during shift is no part of the scan test. The comment on the exception now
names the K2 fan-out, where the assertions on ``hold_load`` are.

A0's partition layout flow was first run with the mended constraints alone
(part-route-6). The links' setup then counted one cycle in the timing-driven
placement, which weighted other nets and took another course from its
second start on, and global routing failed::

    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 147% near (197.2, 122.0) um.
      With 13760 tracks over 115% and 10 gcell edges short of free tracks (0.2 tracks a crowded gcell), it is unlikely to close
    [ERROR GRT-0116] Global routing finished with congestion.

A second run (part-route-7) bounded every path into a scan input by one
shift period in the flow, as the flow already bounds the paths from
``scan_en``, and failed the same way (19%, up to 146%, 14,479 tracks over
115%, 11 edges short). The released layout's first global route, at the
same place, had 18%, up to 134%, 4,076 tracks over 115% and no edge short.
The partition's routing room beside the memories of slices 2 to 4 of
half B is small enough that a new placement can fail, and a new A0
partition would also change every revision built on it. A0's layout is
released, so its flow sets ``A0_LAYOUT``, under which the functional
constraints keep the old reach of the exception for the holding-to-mask
scan links alone. With it, A0's placed and final partition databases came
out byte-equal to release-3's. Sign-off, flat timing and the ECO rounds do
not set it. The flow's stage stamps did not list the constraints file that
the stage SDC sources, so a change to it alone would not have made the
stages again in a used build. They list it now, and so does the hand-off
SDC rule.

After the mend
--------------

Every revision's databases were built again from ``a1002f2`` (the
constraints and flow of ``d3692e0``) in an empty build on a new machine,
with the command above, the B0, C0 and B1 rounds reading the mended
constraints. Every one came out byte-equal to release-3's (partition and top
``.odb`` of A0, B0, C0 and B1, the GDS of A0, B0 and B1, and the synthesized
netlists of A0's levels and of B1's top), so no round repaired a link. The links are the same 15 at
every revision, since no round moved or changed a holding or mask register
or its wiring. The partition's Liberty views at SS and FF, written once with
``A0_LAYOUT`` and once without it, were byte-equal, so the tops' inputs did
not change.

The four partition configurations were then run with ``--record``, three
side by side on 6 cores each. Each gave SIGNOFF PASS, and each changed one
figure of the record, ``excepted_endpoints``, from 34,876 to 34,816::

    SIGNOFF PASS tcam_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    period_ns=0.8695 setup_slack_ns=0.05243 hold_slack_ns=0.014807 excepted_endpoints=34816
    SIGNOFF PASS tcam_part.b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    period_ns=0.8333 setup_slack_ns=0.03216 hold_slack_ns=0.014807 excepted_endpoints=34816 eco_changed_pct=0.013981
    SIGNOFF PASS tcam_part.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    period_ns=0.8 setup_slack_ns=0.041604 hold_slack_ns=0.014807 excepted_endpoints=34816 eco_changed_pct=0.020971
    SIGNOFF PASS tcam_part.b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    period_ns=0.8333 setup_slack_ns=0.032164 hold_slack_ns=0.014807 excepted_endpoints=34816 eco_changed_pct=1.1674

The new check and flat timing then ran on each revision's sign-off
extraction of the partition and on sign-off's extraction of the top alone
(``--only parasitics``), since the tops' whole runs were not made again:

.. list-table:: Own checks after the mend (ps)
   :header-rows: 1

   * - Revision
     - Links (covered)
     - Link hold, SS
     - Link hold, FF
     - Flat func setup, SS
     - Flat func hold, FF
     - Flat shift hold, SS
     - Flat shift hold, FF
   * - A0
     - 15 (0)
     - 59.4
     - 19.7
     - 52.0
     - 10.4
     - 31.9
     - 10.4
   * - B0
     - 15 (0)
     - 59.4
     - 19.7
     - 31.3
     - 10.4
     - 31.9
     - 10.4
   * - C0
     - 15 (0)
     - 59.4
     - 19.7
     - 21.3
     - 10.4
     - 31.9
     - 10.4
   * - B1
     - 15 (0)
     - 59.4
     - 19.7
     - 31.6
     - 10.4
     - 31.9
     - 10.4

Both checks ran again at ``048df3f``, once both scripts took their shared
procedures from one file, and gave the same lines. Both bad cases still
failed there. The layout is unchanged, so its picture is still
``img/top-final-6.png``.

Release runs
------------

With the new record committed, each partition configuration ran again
with ``--release`` on the same build, each in a folder of its own, up to
three side by side on 6 cores each::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcam_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 652 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 548 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 400 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tcam_part.b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal the record runs'. Each took 75 to 110 minutes beside the
others.

Not run
-------

The tops' whole sign-off runs, and each revision's other own checks (scan
shift, targets, the four-state test, equivalence, the layout comparison),
were not made again, since none of their inputs changed. No clean
``make signoff`` has run since the mend.
