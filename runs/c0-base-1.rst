B0's databases at C0's period
=============================

B0's final databases of release-1 were timed at 800.0 ps by sign-off's
timing group alone (``--only timing``), in the C0 configurations with B0's
DEF, GDS and partition views given in their place (``-D part=build/b0/tcam_part
-D top=build/b0/tcam_top``). Both levels failed setup at SS::

    tcam_part.c0  fail setup/func/SS: -0.00114 ns, u_slot_s13_a.ram_sel_q$_DFF_P_/QN to
                  u_ram_s13_a.u_sram/wd_in[149]; 1 of 14210 endpoints miss
    tcam_top.c0   fail setup/func/SS: -0.017404 ns, hdr_in[423] to u_hdr_bus.hdr_stage1_q[423]$_DFF_P_/D;
                  510 of 11268 endpoints miss, by 5.626 ns in all
    tcam_top.c0   fail min_period/func/SS: -0.012338 ns, u_part0/pipe_clk; 4 of 4 endpoints miss

Hold passed at FF, +14.8 ps in the partition and +10.4 ps at the top. The
top's minimum period fault is the B0 partition view's own, which states
812.3 ps from the partition's worst internal path.

Flat timing (``make flat-timing`` with ``PIPE_PERIOD_PS=800.0`` on B0's
sign-off netlists and parasitics)::

    flat timing func SS:   FAIL setup: worst slack -2.0 ps, 77 endpoints below zero   PASS hold: 31.9 ps
    flat timing func FF:   PASS setup: worst slack 149.1 ps   PASS hold: worst slack 10.4 ps
    flat timing shift SS:  PASS setup: worst slack 7371.9 ps  PASS hold: worst slack 31.9 ps

Its worst end is ``hdr_in[423]`` too. Flat timing times the port budgets from
the linked tree's mean arrival, so its port ends read higher than the top's
run alone. The shift mode at FF was not run, because the first make stopped
at the functional failure.

The layout tool put the ends in classes on the same parasitics (the round's
``classes_before.rpt``, worst end of each class and ends under 20 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 20 ps
     - Worst (ps)
   * - top, ``hdr_in`` to register
     - 520
     - -13.3
   * - top, ``key_data`` to register
     - 26
     - -10.7
   * - top, register to register
     - 0
     - +26.1
   * - top, into and out of the partitions
     - 0
     - +117.7, +84.6
   * - partition, register to memory
     - 31
     - -1.5
   * - partition, memory to register
     - 0
     - +73.4
   * - partition, register to register
     - 0
     - +40.4

Not run here: the other sign-off groups, which the C0 runs cover.
