First synthesis and the choice of L
===================================

Run: ``make synth`` from a clean checkout of commit c4548e1 (the design at full size, LANES = 16), as part of a dry run of the CI target. Synthesis maps at ss_100C_1v60 with parallel-prefix adders, clock gates on enabled register groups and a delay-driven ABC script.

.. code-block:: text

       45967 4.38E+05 cells
        9444 1.89E+05   sky130_fd_sc_hd__dfxtp_1
         201 4.53E+03   sky130_fd_sc_hd__sdlclkp_4
   Chip area for module '\jaipur_rx': 438151.472000

The count is 45,967 cells (9,524 flops, 201 clock gates) and 0.438 mm2 of cells, against the planned 40,000 and 0.5 mm2. Each unit was also synthesized alone while it was written (unit scripts, not the flow), which shows where the cells are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - front end (capture, FIFO, decimator, ring, detector, timing, derotator)
     - 15,885
   * - cell_search, L = 16
     - 7,230
   * - fft512
     - 6,668
   * - chan_est with equalizer
     - 4,931
   * - viterbi and deinterleaver
     - 5,382
   * - cfg_regs, frame_ctrl, stream_out
     - 4,742

L was to be set within 15 to 20 to bring the count nearest 40,000. The cell search takes 129 + 2L + 433 P cycles with P passes of three tone classes, which gives 5,788 cycles at L = 15 and 5,357 at L = 16. The timing search's worst qualified close in a channel dispersed over the cyclic prefix is 131 samples (1,754 cycles) after the preamble's last sample, so the deadline of 7,162 - t_close cycles is 5,408 cycles. L = 15 misses that deadline by 380 cycles and L = 16 meets it by 51, so L = 16 is the smallest lane count that serves, and every larger L moves the count further from 40,000. L stays at 16.

The count lies 15% above the plan. Nothing was padded or cut to reach a size. The front end is the largest excess (about 3,900 cells over its share): its detector and timing search each hold a complex correlator, although they never run at the same time. Sharing one correlator would save about 2,800 cells and is open as an architecture change, which would need the design review again.

Not measured here: timing (see the placed timing record) and the cell count after scan, repair and the clock tree.
