.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - die
     - 3845.14 x 1759.84 um, origin at its lower left corner, 6.767 mm2
   * - core rows
     - 5.06 to 3840.08 um in x, 5.44 to 1754.40 um in y
   * - band between die edge and rows
     - 5.06 um west and east, 5.44 um south and north
