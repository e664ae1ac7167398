r04 and r05 Line buffer size
============================

``LINE_COUNT`` sizes only the line buffer. At 4 the block has 63,757 cells
(r03), above the planned 50,000, so 2 and 3 were tried to come nearer.

.. list-table::
   :header-rows: 1

   * - ``LINE_COUNT``
     - Cells
     - ``scalar_fields_per_kcycle``
   * - 2
     - 60,153
     - 641
   * - 3
     - not synthesized
     - 942
   * - 4
     - 63,757
     - 955

The scalar workload reads 1,024 fields from two lines and reloads a
presence word every 64 fields. With two lines every reload evicts a field
line, and with three some still do. Only 4 meets the goal of 950, and 2
saves under 6% of the cells, so ``LINE_COUNT`` stays at 4 and the planned
size is corrected to about 65,000 cells (64,977 in r08). The plan, Size,
asks that the scalar figure hold at the chosen value, not at every
value from 2 to 6; it holds at 4, so nothing stays open here. (An earlier
version of this record read the range as a bar at every value and listed 2
and 3 as open.)
