.. written by scripts/integration_tables.py from final.odb of commit bb314a1, make final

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
     - 32.200
     - 3831.800
     - 141
     - 27.14
     - 1.60
   * - VGND
     - met4
     - south and north
     - 18.630
     - 3818.230
     - 141
     - 27.14
     - 1.60
   * - VPWR
     - met5
     - west and east
     - 32.640
     - 1746.240
     - 64
     - 27.20
     - 1.60
   * - VGND
     - met5
     - west and east
     - 19.040
     - 1732.640
     - 64
     - 27.20
     - 1.60
