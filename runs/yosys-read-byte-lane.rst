Zero bytes in the stream on the RTL as Yosys reads it
=====================================================

Run: ``signoff run signoff/jaipur_rx.toml --only mutants`` on commit bc485b6. Before drawing mutants, the check runs the bench on the RTL as Yosys reads it, with no mutant on. The workload failed there, although the same bench passed all twelve runs on the RTL:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 115 s
   error run: with no mutant on, run test=workload of jaipur_rx_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL workload: 18 errors, after: ERROR 597537 ns frame 0 of workload:
   workload frame 0 FCH packet 0 byte 2 is 00, expected 34

Acquisition, cell search and the header were right in every frame. One byte in each packet was zero, in the FCH, which is not randomized, as well as in randomized packets, so the fault lay after the derandomizer, in the packing of bytes into 32-bit words. stream_out chose the byte lane with a variable part-select in a clocked block (``assembly[8*fill[1:0] +: 8] <= clear_byte``). The control units alone, read by Yosys and mapped to gates, passed their unit bench, so the lane write was lost only in some cycle patterns of the full design.

Fix (commit 4120323): the lane is written through an explicit case on fill. No other register in the RTL is written through a variable part-select.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - workload on the RTL as Yosys reads it
     - 18 byte errors
     - pass
   * - mutants
     - not drawn
     - 20 of 30 caught overall, 14 of 20 in control logic

The synthesized netlists made before the fix carry the same fault, so no netlist older than commit 4120323 is used for any figure.
