.. written by scripts/integration_tables.py from final.odb of commit ee2c378, make final

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - die
     - 3845.14 x 1759.84 um, origin at its lower left corner, 6.767 mm2
   * - core rows
     - 10.12 to 3835.02 um in x, 10.88 to 1748.96 um in y
   * - band between die edge and rows
     - 10.12 um west and east, 10.88 um south and north
