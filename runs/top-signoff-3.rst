Top sign-off with the spread partition load, the new M8 and M9 straps and buffered ports
========================================================================================

``top-final-5`` is the top rebuilt from the floorplan on ``part-final-3``'s
views, with the partitions' supply straps in segments in their LEF
(``37079dd``), M8 and M9 straps at a 5 um pitch (``e759ab1``) and the input
ports buffered again after each repair (``e68871f``). ``make tcam_top`` took
4 minutes on 4 threads, and two builds gave byte-equal DEFs.

.. image:: img/top-final-5.png

A run on ``top-final-4`` (``top-signoff-2``, before the port fix) was stopped
after its first groups, which failed one item::

    FAIL  electrical   12 of 13 items passed, 84 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_data[12]

Setup repair at placement had rebuffered that port's net from the port,
leaving two buffers on it. ``set_dont_touch`` on the port nets, tried in a
side build, did not keep it from doing so; a check after each repair that
puts a buffer next to any port whose net has more than one load, or a load
that is not a buffer, did (two ports after placement, none later).

The whole ``signoff run signoff/tcam_top.toml --record`` on ``top-final-5``
took 75 minutes, beside the end of the partition's
``part-signoff-4``::

    PASS  crossings    7 of 7 items passed, 59 s
    PASS  electrical   13 of 13 items passed, 78 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  power        4 of 4 items passed, 1975 s
            note: the power of fakeram_256x64, tcam_part is only what Liberty and power.macro_mw state ...
    PASS  ir           2 of 2 items passed, 2903 s
    PASS  mutants      2 of 2 items passed, 4085 s
    PASS  drc          3 of 3 items passed, 4515 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tcam_part: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL tcam_top (not signed off): 29 passed; failed: levels

The run started while ``part-signoff-4`` was still writing its report, so it
found no finished run of the partition: ``levels`` failed, and power and drop
counted the partitions with their Liberty power alone (0 W), which gave
60.1 mW and a drop of 1.17% that leave the partitions out. Both figures in
``runs/signoff.csv`` from this run are therefore not the top's. Once the
partition's run had ended, ``--only levels`` passed on the same layout, and
``--only power,ir`` with each partition at its own run's 176 mW was
started; it had not finished when this record was written. The hand rerun of
the analysis in ``top-signoff-1`` read 1.29% for this grid. A whole run that starts after the partition's has ended is still
to be made, and is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-3
   * - setup slack, slow corner
     - +29.3 ps
     - +36.0 ps (hdr_in[38])
   * - hold slack, fast corner
     - +9.9 ps
     - +11.0 ps
   * - IR drop, VDD / VSS
     - 6.58% / 6.28%
     - not read (partitions left out)
   * - power, workload run
     - 764.2 mW
     - not read (partitions left out)
   * - placed cells (top)
     - 25,523
     - 25,877
   * - crossings, electrical
     - fail, pass
     - pass, pass

The partitions are timed by their Liberty views here; flat timing of this
layout with the partition's ``part-signoff-4`` views is in that run's record
(setup +34.1 ps, hold +11.1 ps). Power and drop rest on the memories' figures
from the specification and are estimates.
