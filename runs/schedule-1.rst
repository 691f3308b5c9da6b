First clean make signoff of A0, B0 and C0 side by side
======================================================

``make signoff THREADS=8 A0_SIGNOFF_MODE=--release B0_SIGNOFF_MODE=--release``
ran in a clean checkout with an empty build folder, to try the schedule that
runs sign-off's extraction alone between the rounds and the whole runs side
by side. It was started three times and stopped each time.

1. At ``4c50d68`` make stopped the top's final stage at once, because the
   partition's GDS and DEF, which its final stage writes beside its
   database, had no rule, so a parallel make did not wait for them. Rules
   for these files were added (``c8e8fba``).
2. At ``c8e8fba`` the first extraction could not write its log, because its
   folder did not exist yet (``043f8ee``).
3. At ``043f8ee`` the layout and every round ran to the end. A0's layout
   took 9 minutes, sign-off's extraction alone 4 minutes at the top and 24
   minutes in the partition, and the four rounds a minute or two each.
   Every round was done 59 minutes after the start::

       00:19:45  A0 partition final      00:43:20  A0 partition extracted
       00:23:35  A0 top final            00:43:31  B0 partition round
       00:27:59  A0 top extracted        00:44:52  B0 top round
       01:10:25  B0 partition extracted  01:11:37  C0 partition round
       00:50:49  B0 top extracted        01:13:27  C0 top round

   The A0 and B0 DEFs of both levels are byte-equal to release-1's, though
   the B0 rounds read the extraction run alone rather than the whole runs'
   parasitics, and the C0 DEFs are byte-equal to those of c0-round-1.

   The whole runs then went side by side on 4 cores each: A0's, B0's and
   C0's partitions and B0's top, while C0's top ran its first record run
   (top-c0-signoff-1) in another build. Each run's main process holds about
   10 GB. Past the machine's 48 GB the kernel stopped B0's partition run
   (status 137) and the record run of C0's top. A0's partition run had
   taken 65 minutes to reach its macros check, against 20 minutes alone.
   The make was then stopped.

``make signoff`` now runs two whole runs at a time: the partitions one after
another, and the tops one after another, each after its own partition, with
7 cores each, and the own checks one at a time (``d1947f6``). From the
times above, with runs of about 55 minutes, it should end about 4 hours and
15 minutes after its start. That has not been run.
