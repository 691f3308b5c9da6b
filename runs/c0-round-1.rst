C0 round 1: LVT swaps in the partition, SLVT swaps on the top's port paths
=========================================================================

Round 1 (``make c0``, scripts ``eco/tcam_part/c0_round.tcl`` and
``eco/tcam_top/c0_round.tcl``) started from B0's final databases of
release-1 and from the parasitics that sign-off extracted from them in
part-b0-signoff-2 and top-b0-signoff-2. The partition's round ran first and
the top's on the partition's new views. Both were decided by c0-base-1: one
memory write data end short in the partition, and every ``hdr_in`` end and
26 ``key_data`` ends short at the top.

In the partition, RVT to LVT swaps on the worst path to each end under 30 ps
were enough. Two cells on the ``ram_sel_q`` fan-out of ``u_slot_s13_a``
carry all 31 short ends, and the partition view's minimum period went from
812.3 ps to 768.8 ps. At the top, a first trial with the same method (LVT
first, from the end backwards, 20 ps target) swapped 1,902 cells, which with
B0's 242 is more than 6% of A0's top. The round therefore swaps the slowest
cells of each short port path straight to SLVT, aimed 10 ps above zero in
the layout tool (about 6 ps in sign-off), each swap taken back if the end's
hold at FF falls under 10 ps. None was taken back. Step 2 (sizing, buffers,
routing) did not run at either level, so every wire and filler stayed::

    tcam_part: swap_late_paths: 2 cells swapped, 0 swaps taken back for hold
    tcam_part: after the swaps: 0 ends under the setup margin, 0 under the hold margin
    tcam_part: against A0 (28611 cells): added 0, resized 6, removed 0, moved 0; 6 changed, 0.02% of a 6.0% budget
    tcam_top:  swap_by_gain: 901 cells swapped to SLVT, 0 swaps taken back for hold
    tcam_top:  after the swaps: 0 ends under the setup margin, 0 under the hold margin
    tcam_top:  against A0 (25580 cells): added 0, resized 1102, removed 0, moved 0; 1102 changed, 4.31% of a 6.0% budget

The top's swaps are 430 ``BUFx2`` and 425 ``BUFx4`` from RVT and 46 of B0's
LVT buffers, on the input buffers and hold buffers of the ``hdr_in`` and
``key_data`` paths. Each round took about a minute on its thread count (8
for the partition, 4 for the top).

Sign-off on the round's databases, whole runs of the C0 configurations
(``--record``). The partition's first run (part-c0-signoff-1) was on this
round's databases. The clean run of release 1.1 (release-2) then made the
round again from its own B0 databases, with the same swaps, and its record
runs (part-c0-signoff-2, top-c0-signoff-1) gave::

    tcam_part.c0  PASS frozen 6 of 6, slack 36 of 36, goals 4 of 4
                  SIGNOFF PASS tcam_part.c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                  period_ns=0.8 setup_slack_ns=0.041604 hold_slack_ns=0.014807 eco_changed_pct=0.020971 power_mw=185.56
    tcam_top.c0   PASS frozen 6 of 6, levels 1 of 1, goals 8 of 8
                  SIGNOFF PASS tcam_top.c0: 30 passed; not applicable: antenna, rebuilt, faults, record
                  period_ns=0.8 setup_slack_ns=0.005923 hold_slack_ns=0.010436 eco_changed_pct=4.3081 power_mw=806.21
                  ir: 1.3627 % (at most 1.5), 9.54 mV at hold11705 (350.433, 648.27); 1.4861 % (at most 1.5), 10.4 mV at clkbuf_leaf_54_pipe_clk (350.757, 648.54)

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 at 800.0 ps (c0-base-1)
     - C0 round 1
   * - partition setup SS, hold FF (ps)
     - -1.1, +14.8
     - +41.6, +14.8 (part-c0-signoff-1)
   * - top setup SS, hold FF (ps)
     - -17.4, +10.4
     - +5.9, +10.4 (top-c0-signoff-1)
   * - flat setup SS, hold FF (ps)
     - -2.0, +10.4
     - +21.3, +10.4
   * - partition ends under 20 ps (layout tool, sign-off's parasitics)
     - 31 (register to memory, worst -1.5 ps)
     - none after the swaps
   * - top ends under 20 ps (layout tool, sign-off's parasitics)
     - 520 ``hdr_in`` (worst -13.3 ps), 26 ``key_data`` (worst -10.7 ps)
     - none under the 6 ps margin after the swaps
   * - changed cells from A0, partition and top
     - 4 and 242 (B0)
     - 6 (0.021%) and 1,102 (4.31%)
   * - SLVT share, partition and top
     - 6.6%, 14.0%
     - 6.6%, 17.5%

Hold at FF was read per port end in sign-off's timing of the trial top,
which is byte-equal to this round: the ``hdr_in`` ends keep +32.3 ps (B0
+35.9 ps) and the ``key_data`` ends +51.2 ps. The top's worst hold end is
still the scan link ``hdr_stage2_q[56]`` to ``hdr_stage2_q[54]`` (+10.4 ps),
which the swaps do not touch. The round's own extraction reads the top's
port ends 2 to 7 ps below sign-off (``hdr_in`` +3.6 ps, ``key_data``
+0.8 ps), so it is a report, and sign-off's figure decides.

The picture that ``scripts/floorplan_picture.py`` draws from C0's final DEFs
is byte-equal to ``img/top-final-6.png``, since no cell moved.

.. image:: img/top-final-6.png
   :width: 320

Own checks on C0, on release-2's build and sign-off's C0 netlists and
parasitics (run outside the make beside the top's record run, with the variables
that ``make signoff`` gives its own checks)::

    eqcheck-c0        tcam_part EQUIVALENT, tcam_top EQUIVALENT (strict, register by register);
                      the changed netlist NOT-EQUIVALENT
    check-eco-layout  die, rows, fixed cells, blockages and supply wiring as in A0 at both levels: C0 LAYOUT PASS
    check-targets     SLVT share tcam_part 1893 of 28611 cells (6.6%), tcam_top 4484 of 25580 (17.5%)
    scan shift        4 partition chains and 24 top chains, 0 bits wrong
    flat timing       func SS setup +21.3 ps, hold +31.9 ps; func FF setup +155.3 ps, hold +10.4 ps;
                      shift SS +7371.9 / +31.9 ps; shift FF +7648.8 / +10.4 ps
    c0-drop           memory powers as locked and scaled by 1.0417 to 1.25 GHz, layout tool's analysis:
                      tcam_part VDD 5.377 mV (0.768%) in both cases, at the memories' pins 2.481 and 2.519 mV
                      tcam_top  VDD 9.864 and 9.872 mV (1.409%, 1.410%), VSS 10.031 and 10.032 mV (1.433%)

The scaled memory power moves the worst drop by 0.1% of itself or less,
since the worst pins lie among the logic (in the partition a clock buffer,
``clkbuf_3_6_0__11076_`` in sign-off's ir check), where little of the
memories' current flows. The drop at the memories' own pins rises by
1.2 to 1.5%. Sign-off's ir check uses the locked powers.

The top's drop rose from 9.71 mV (1.39%, top-b0-signoff-3) to 10.40 mV
(1.49%, top-c0-signoff-1) at the same VSS pin, ``clkbuf_leaf_54_pipe_clk``
at (350.8, 648.5) um, which is 7.1% against a 2.7% rise in the top's power
(785.2 to 806.2 mW). The cause is where the swaps stand. The instance powers
that sign-off's ir check was given, and the voltages that it wrote, were
summed from both runs' ir folders:

- The 238 pins above 8 mV all lie between x = 350 and 379 um and
  y = 641 and 650 um, at the north end of the vertical arm, where
  ``hdr_in`` enters its first register stage.
- 888 of the round's 901 SLVT swaps stand above y = 600 um, on the
  ``hdr_in`` input and hold buffers. A swapped ``BUFx4`` draws 1.07 uW
  against 0.60 uW at RVT.
- In the 50 x 50 um square around the worst pin, cell power rose from
  2.60 to 2.84 mW (9.6%). The 601 swapped cells there (561 from RVT, 40
  from LVT) add 0.154 mW, and the faster clock about 0.108 mW.

The drop stays within the top's 1.5% share. LVT swaps on the same paths
needed more cells than the budget allows (the first trial above), so more
margin there would need more feed to the grid at the north end of the
vertical arm. The grid is A0's and frozen.
