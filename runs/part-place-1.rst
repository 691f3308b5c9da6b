Partition placement: reset and shared P0 registers
==================================================

The first synthesis of the partition (7,919 cells, RULES 512) was placed on
the designed floorplan at the slow corner with ideal clocks, 5% derates and
25 ps of setup uncertainty, after ``repair_design`` and with no setup repair.
The inputs were the RTL of commit ``543bad8``.

The run gave a WNS of -198.0 ps and a TNS of -7,502.9 ps over 106 ends. Of
these, 101 started at the ``pipe_rst_n`` input (from ``place/failing_paths.tsv``)::

    end                          start          slack   launch  buffer  wire   distance
    u_ram_s0_b.u_sram/ce_in      pipe_rst_n    -198.0   347.8   313.8   170.0   241.0
    u_ram_s8_a.u_sram/ce_in      pipe_rst_n    -188.1   347.8   327.8   179.1   548.7
    u_ram_s11_a.u_sram/we_in     pipe_rst_n    -145.7   347.8   288.1   203.2   552.3
    u_ram_s9_a.u_sram/addr_in    key_valid_q   -123.9    45.7   398.1   392.3   365.8

The matching stages themselves met: the worst channel-end register (P2) had
18.9 ps and the worst match register (P3) 53.3 ps of slack.

Diagnosis
---------

The partition gated the 64 memory enables with its reset input, which arrives
at 40% of the period from the top, and fanned it out to all 32 memories in the
same cycle. The shared P0 registers at the inner corner (``key_valid_q``,
``slot_sel_q``) drove the address select of all 32 memories and the write
data select of 8,192 ``wd_in`` pins, up to 640 um away.

Fix
---

The reset is registered at the partition input, one copy per channel, one for
the inner corner and one for the masks, and no memory pin is gated by a reset.
Each memory got its own P0 registers (address, enable, write enable and
holding-register select) in ``tcam_part_slot``, so that they are placed
beside it. The change is commit ``5fb0530``. Its result is in
``part-place-2``.

No picture was kept of this run, because its stage folder was rebuilt.
