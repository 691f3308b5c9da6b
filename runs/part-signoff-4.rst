Partition sign-off after the tie cell's removal: SIGNOFF PASS
=============================================================

Flat timing across the levels (``part-signoff-3`` and ``top-signoff-1``'s
views) failed one item in every mode and corner::

    Found 4 unannotated drivers.
     u_part0/_38162_/L
     ...
    FAIL parasitics: 4 drivers without parasitics

``_38162_`` is the ``TIELOx1`` that held ``scan_out`` low in the RTL. The
scan stitching connects each ``scan_out`` to its chain's last flop and
removes the buffer between, which left the tie cell with no load and no
wire. The partition's final stage now removes every cell whose outputs drive
nothing and lists it (``final/unloaded_cells.rpt``: that one cell). Only the
final stage and the views were built again (``part-final-3``); placement and
routing are those of ``part-final-2``. The same rebuild gave the LEF its
segmented supply straps (``top-signoff-1``).

.. image:: img/part-final-3.png

The whole ``signoff run signoff/tcam_part.toml --record`` took 65 minutes,
partly beside the top's runs::

    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 2871 s
            note: survivor 4 (all): rtl/tcam_clock_gate.v:8: u_gate_chan1.clk inverted at pin CLK of u_gate_hold0.u_icg
            note: survivor 93 (control): rtl/tcam_part.v:25: u_gate_chan1.test_enable stuck at 0
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS tcam_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-3
     - part-signoff-4
   * - setup slack, slow
     - +57.0 ps
     - +57.0 ps
   * - hold slack, fast
     - +10.6 ps
     - +10.6 ps
   * - cells
     - 27,834
     - 27,833
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - power, IR drop
     - 176.0 mW, 0.65%
     - 176.0 mW, 0.65%

The bench of this run includes the better tables run (``7a482fb``), which
caught the encoder and memory address mutants that survived before. The two
survivors remain: the inverted clock at a holding register's gate moves its
load by half a cycle, which zero-delay simulation cannot see, and the stuck
test enable acts only in scan mode, which the bench does not drive.

The project's own checks, run on this run's netlist and parasitics with the
top's of ``top-signoff-3`` (``make signoff-own xprop``)::

    flat timing func SS:   PASS setup: worst slack 34.1 ps    PASS hold: worst slack 33.6 ps
    flat timing func FF:   PASS setup: worst slack 210.5 ps   PASS hold: worst slack 11.1 ps
    flat timing shift SS:  PASS setup: worst slack 7429.4 ps  PASS hold: worst slack 33.6 ps
    flat timing shift FF:  PASS setup: worst slack 7645.6 ps  PASS hold: worst slack 11.1 ps
    scan shift: 24 chains of the top with the partitions linked in, 0 wrong bits;
                the broken case fails chain 1, as it must
    targets: 6 passed, 0 failed
    XPROP PASS (2028 cycles, 1513 results, 0 unknown)

Every partition copy is timed flat by ``read_spef -path``, and the links,
parasitics and clock items pass in each mode and corner.
