First synthesis and the RULES setting
=====================================

Both levels were synthesized at full size at the slow corner (SS) with the
A0 period of 869.5 ps, on the RTL of commit ``543bad8``. The specification
plans 20,000 cells per partition and 12,000 for the top's own logic, and asks
for ``RULES`` between 384 and 512 to be set to come nearest the partition's
figure.

.. list-table::
   :header-rows: 1

   * - Level
     - RULES
     - Cells
     - Registers
     - LVT / RVT / SLVT
   * - tcam_part
     - 512
     - 7,919
     - 2,693
     - 34.2 / 65.6 / 0.2%
   * - tcam_part
     - 448
     - 7,156
     - 2,437
     - 34.3 / 65.5 / 0.2%
   * - tcam_part
     - 384
     - 6,363
     - 2,181
     - 34.6 / 65.2 / 0.2%
   * - tcam_top
     -
     - 9,129
     - 4,425
     - 55.0 / 44.6 / 0.4%

Every setting stays under the planned size, so ``RULES`` is 512, the value
nearest it, and the partition holds its full 512 rules. The planned size was
corrected in the specification (Size) once placement had shown where the cells
go: the later RTL of ``b724dd2`` synthesizes to about 16,500 cells per
partition (a write-data multiplexer per memory) and 9,650 for the top, and
places to about 27,500 and 24,200 (runs ``part-final-2`` and ``top-final-2``).
No logic was added or cut to reach a size.
