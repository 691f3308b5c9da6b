Top B0 at 833.3 ps, first whole run: SIGNOFF PASS
=================================================

The clean ``make signoff`` of ``2204576`` ran ``signoff run
signoff/tcam_top.b0.toml --record`` after the B0 partition's whole run
(part-b0-signoff-1) had ended with SIGNOFF PASS. The top's round 1 had
swapped the same 242 cells as in b0-round-1, the hold buffers and three
input buffers on the ``hdr_in`` and ``key_data`` paths, RVT to LVT, on the
B0 partition's views. The run took 45 minutes::

    PASS  slack        36 of 36 items passed, 90 s
            setup/func/SS 0.015896 ns, hdr_in[423] to u_hdr_bus.hdr_stage1_q[423]$_DFF_P_/D
    PASS  frozen       6 of 6 items passed, 146 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  power        4 of 4 items passed, 855 s
            note: each tcam_part counts with the 180.9 mW of its own run
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2654 s
    PASS  levels       1 of 1 items passed, 0 s
            tcam_part: build/signoff/tcam_part.b0/report.json says PASS
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tcam_top.b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (top-signoff-6), at 869.5 ps
     - B0 (this run), at 833.3 ps
   * - setup, SS (ps)
     - +41.0
     - +15.9 (``hdr_in[423]`` to the header bus's first stage)
   * - hold, FF (ps)
     - +10.4
     - +10.4
   * - changed cells
     - n/a
     - 242 Vt swaps, 0.95% of 25,580
   * - power, TT, ``test=workload``
     - 764.4 mW
     - 785.2 mW, partitions at 180.9 mW each
   * - IR drop, VDD and VSS
     - 1.22%, 1.33%
     - 1.27%, 1.39% (8.9 and 9.7 mV)
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The worst setup path is a header bus input, whose budget of 455 ps is the
same at both periods, so the 36.2 ps cut of the period falls on it. The
survivors are those of top-signoff-6. The B0 layout picture drawn from the
round's DEFs is byte-equal to ``img/top-final-6.png``, since no cell moved.

This run wrote B0's figures to ``runs/signoff.csv``. B0's first release
runs, which compare with them, are in release-1.
