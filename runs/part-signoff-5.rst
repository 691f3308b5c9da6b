Partition sign-off from a clean checkout: SIGNOFF PASS
======================================================

``make signoff THREADS=8`` ran in a fresh clone of ``3d870de`` with an empty
build folder. It synthesized both levels, built the partition from the
floorplan of ``part-route-5`` to its views and the top on them
(``top-final-6``), and then ran ``signoff run signoff/tcam_part.toml
--record``, which took 89 minutes beside the other work of the machine::

    PASS  bench        15 of 15 items passed, 2262 s
    PASS  mutants      2 of 2 items passed, 2614 s
            note: survivor 4 (all): rtl/tcam_clock_gate.v:8: u_gate_chan1.clk inverted at pin CLK of u_gate_hold0.u_icg
            note: survivor 93 (control): rtl/tcam_part.v:25: u_gate_chan1.test_enable stuck at 0
    PASS  coverage     3 of 3 items passed, 2829 s
    PASS  lvs          7 of 7 items passed, 3040 s
    PASS  slack        36 of 36 items passed, 3774 s
    PASS  drc          3 of 3 items passed, 3886 s
    PASS  gatesim      24 of 24 items passed, 4319 s
    PASS  ir           2 of 2 items passed, 4954 s
    PASS  routing      6 of 6 items passed, 5316 s
    SIGNOFF PASS tcam_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-4 (part-final-3)
     - this run (part-route-5)
   * - setup, SS (ps)
     - +57.0
     - +52.4
   * - hold, FF (ps)
     - +10.6
     - +14.8
   * - placed cells
     - 27,833
     - 28,611
   * - router markers
     - 40
     - 0
   * - power, IR drop
     - 176.0 mW, 0.65%
     - 176.2 mW, 0.65%
   * - mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage (lines, branches)
     - 100%, 100%
     - 100%, 100%

The layout is the one with the back-to-back memory columns apart by the
obstruction spacing (``part-route-5``), rebuilt from synthesis in the clean
run and byte-equal to the working build's. Setup lost 4.6 ps against
part-signoff-4 with the new placement. The bench of this run is that of
``3d870de``.

The two survivors are those of part-signoff-4, and better tests were tried
on each after this run, on a mutant bench rebuilt from this run's mutated
netlist with the new bench and model (all twelve runs pass with no mutant,
and mutant 1 is caught by ``test=tables`` as in the run's list):

- Survivor 4, the pipe clock inverted at the holding register's clock gate.
  A new assertion in ``tcam_clock_gate`` requires its gated clock to rise
  only while its clock is high. With the same change applied to a copy of the RTL,
  every bench run fails on it (``Assertion failed in
  tcam_tb.dut.u_part0.u_gate_hold0``), and so does the four-state test. The
  mutant check simulates the mutated design as the synthesis front end writes
  it, without assertions, and there the mutant loads ``hold0_q`` half a cycle
  early at an edge at which the two-cycle rule lets nothing read it, so no
  port differs. It survives the mutant check for that reason.
- Survivor 93, the test enable of channel 1's clock gate stuck at 0. The new
  ``test=test_mode`` run drives ``test_mode`` high with keys in flight and
  checks the ports against the model. It fails on a cut reset bypass (18 and
  35 mismatches), but passes with this mutant, because the gate still opens
  at every lookup and ``chan1_and_q`` reaches an output only through
  ``match_q`` at lookup edges. No output differs in any mode, so no
  port-level test can see it. The mutant check's help says that a mutant that
  shows only when a clock gate's test pin rises is set aside where
  ``[[inserted]]`` holds that pin's input at 0, as the configuration does,
  but its own analysis reported a difference at the first cycle and kept it.

Neither the assertion nor ``test=test_mode`` was part of this run, and the
mutant figures stay at 29 of 30 and 19 of 20, above the bars of 26 and 14.
