Bench build time
================

The clean ``make signoff`` of ``754a8dc`` was stopped 13 minutes into the
partition's whole run, because the machine stood at a load of about 5 of its
15 cores. Four compilers ran, one for each of the bench, coverage, mutant and
gate-level builds, each on one large C++ file. The file of the bench module
held 22.1 MB of C++ (327,871 lines) and took about 30 minutes alone at ``-O1``
in each build. In the top's whole run of ``top-signoff-5`` the bench build
had taken 31 minutes and the mutant build 61.

The simulator inlines every function at each call and unrolls its loops. The
key builders of ``test=tables`` (``slices_key`` with its 16 slices, called
from ``rule_key`` and ``range_key``) gave most of the file::

    9216  __Vfunc_slices_key__N__values[NU] = __Vfunc_rule_key__N__values[NU];
    9216  if ((NU != __Vfunc_rule_key__N__twin)) {
    6912  __Vfunc_rule_key__N__values[NU] = vlSelfRef.__PVT__value_pool[NU][NU];

The eleven functions that read no variable of the module are now kept
out of line (``9bee4f0``). Functions that read the module's tables, such as
``rule_key``, can't be, and stay inlined. The bench's behaviour is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - C++ of the bench module
     - 22.1 MB
     - 3.5 MB
   * - compile of the bench, 2 jobs, under load
     - about 30 min
     - 2.1 min
   * - ``signoff run signoff/tcam_top.toml --only bench,coverage``
     - bench 2,222 s and coverage 2,819 s in the whole run of top-signoff-5
     - 2 min 53 s, both passing; lookups per million cycles 992,187, key to
       result 11 cycles, header bus 2 stages

Four runs of the new build (``lookup``, ``tables``, ``workload`` and
``pipe_reset``) were also run on their own and passed. The clean run was then
started again on ``9bee4f0``.
