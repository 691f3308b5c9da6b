A0's databases at B0's period
=============================

The final A0 databases of ``part-route-5`` and ``top-final-6`` were timed at
833.3 ps by sign-off's timing group alone (``--only timing``), in the B0
configurations with A0's DEF, GDS and partition views given in place of B0's.
Both passed every timing check, with these figures::

    tcam_part.b0  period_ns=0.8333 setup_slack_ns=0.01623  hold_slack_ns=0.014807
    tcam_top.b0   period_ns=0.8333 setup_slack_ns=0.004782 hold_slack_ns=0.010436

Flat timing (``make flat-timing`` with ``PIPE_PERIOD_PS=833.3`` on the
netlists and parasitics of these two runs) passed in both modes::

    flat timing func SS:  PASS setup: worst slack 15.8 ps   PASS hold: worst slack 31.9 ps
    flat timing func FF:  PASS setup: worst slack 179.0 ps  PASS hold: worst slack 10.4 ps

A0 therefore meets B0's period before any round. The top's margin is small,
and all of its ends under 20 ps are port registers: 232 ``hdr_stage1_q``
inputs from ``hdr_in`` (worst +8.9 ps in the layout tool on these
parasitics) and three K1 registers from ``key_data``. The worst ``hdr_in``
path carries the input buffer and seven hold buffers, about 220 ps::

    0.4550    1.0087 v input external delay
    0.0387    1.0623 v input7423/Y (BUFx2_ASAP7_75t_R)
    0.0307    1.0930 v hold11134/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0401    1.2811 v hold11140/Y (BUFx4_ASAP7_75t_R)
              0.0048   slack (MET)

A0's layout flow adds 30 ps of hold uncertainty at the port registers, which
sign-off does not ask for, and the ``hdr_stage1_q`` inputs have 29 to 43 ps
of hold slack at FF. The partition has one end under 20 ps, a memory's write
data (``u_ram_s13_a.u_sram/wd_in[115]``, +15.8 ps), and no hold end under
10 ps.

This set the plan of Specification, Revision B0: Vt swaps from RVT to LVT
along the late paths wherever the end keeps its hold margin, and a physical
repair only where swaps fall short. A trial of round 1 on these parasitics
swapped 242 cells at the top and 4 in the partition and needed no other
change. An earlier trial that repaired with the layout tool alone, with A0's
port hold margin kept, added 203 hold buffers at the top and left the ports
at +7.3 ps, worse than before.

Not run here: the other sign-off groups, which B0's whole runs cover.
