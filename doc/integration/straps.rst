.. written by scripts/integration_tables.py from final.odb of commit ee2c378, make final

.. list-table:: Power straps at the die edge
   :header-rows: 1
   :widths: 8 8 14 14 14 8 12 10

   * - Net
     - Layer
     - Edges
     - First centre (um)
     - Last centre (um)
     - Straps
     - Pitch (um)
     - Width (um)
   * - VPWR
     - met4
     - south and north
     - 37.260
     - 3809.720
     - 140
     - 27.14
     - 1.60
   * - VGND
     - met4
     - south and north
     - 23.690
     - 3823.290
     - 141
     - 27.14
     - 1.60
   * - VPWR
     - met5
     - west and east
     - 38.080
     - 1724.480
     - 63
     - 27.20
     - 1.60
   * - VGND
     - met5
     - west and east
     - 24.480
     - 1738.080
     - 64
     - 27.20
     - 1.60
