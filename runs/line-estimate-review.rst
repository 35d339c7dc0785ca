Cluster estimate as a line: review cases
========================================

The cluster estimate of the channel estimation unit is a line through the cluster's four pilots, in place of the interpolation between neighbouring pilots of releases 1.0 and 1.1 (the specification's "Pilots and cluster estimate"). The change was reviewed against the requirements apart from its design work, and the cases worked are the rows L1 to L11 of doc/design_review.rst. This record holds the runs behind the rows that needed one.

Long echoes
-----------

A line cannot follow a notch that falls inside a cluster, so a long echo leaves a fit error that noise does not explain. ``model/echo_floor.py`` plays the frame of a margin case through the bit-exact chain of runs/margin-losses.rst with a two-path channel, the echo 3 dB down, over 24 channel draws (seeds 1000 to 1023) of 4 noise draws each, the decimator phases taken in turn. The three columns are the line, the interpolation and the true channel of the chain's ideal variant, on the same frames.

``python3 model/echo_floor.py --delays 16,20,24,32`` (38 s):

.. code-block:: text

   case qam16_margin at 30.0 dB, echo -3.0 dB, 24 channels of 4 draws
   delay (samples)  delay (us)           line  interpolation   true channel
                16        2.86        0 of 96        0 of 96        0 of 96
                20        3.57       14 of 96        0 of 96        0 of 96
                24        4.29       11 of 96        0 of 96        0 of 96
                32        5.71       45 of 96        6 of 96        0 of 96

``python3 model/echo_floor.py --case qpsk_margin --snr 20 --delays 24,32,40,48``:

.. code-block:: text

   case qpsk_margin at 20.0 dB, echo -3.0 dB, 24 channels of 4 draws
   delay (samples)  delay (us)           line  interpolation   true channel
                24        4.29        0 of 96        0 of 96        0 of 96
                32        5.71        4 of 96        0 of 96        0 of 96
                40        7.14       20 of 96        0 of 96        0 of 96
                48        8.57       25 of 96        0 of 96        0 of 96

The line loses frames at 30 dB from an echo of 3.6 us on for 16-QAM and of 5.7 us for QPSK, all well inside the 11.4 us cyclic prefix, where the true channel loses none. The margin cases' profile ends at 1.34 us, and on it the line is no worse than the interpolation at any case and phase (runs/margin-losses.rst, section Candidates). The specification now states that the estimate is built for delay spreads up to about 3 us. The review also tried a choice per cluster by the pilots' curvature, the interpolation where 16 abs(P0 - P1 - P2 + P3)^2 exceeds abs(S)^2, which removed these losses on the chain and kept most of the gain at the margin cases. It changes what the margin cases decode, so it was not built.

Runs of the merged RTL
----------------------

All on the RTL of the line in its carry-save form, which the unit testbench found bit-exact with the first form and with the model.

* ``make check-chan-est``: PASS with seeds 1 (16 pairs, 6,816 soft words) and 2 (24 pairs, 11,136), no mismatch, and the model reports all four limits in the second pair. The RTL with the interpolation fails the same vectors (2,062 mismatches), and prints the same FIGURE lines on them as the line does, so the cycle figures and the latency are unchanged.
* ``python3 model/margin_chain.py --selftest``: PASS, the equalizer's soft words of 30 slot requests with the line and with the interpolation against the unit model.
* ``JOBS=3 scripts/margin_phases.sh``: 26 of 28 plays decode, qam16_margin fails at phases 0 and 2 with the bytes of runs/margin-estimate-line.rst (runs/margin-phases.rst).
* ``signoff run signoff/jaipur_rx.toml --only lock,design,bench,mutants,coverage -j 8``: SIGNOFF PARTIAL with every check it ran passed, bench 18 of 18, mutants 29 of 30 and 19 of 20 (the survivors 20 and 102 of doc/verification.rst), coverage 98.1% of lines and 97.2% of branches. Before qam16_margin_d and qpsk_margin_peak were added, the same check on the first form held 26 of 30, with the estimate's upper limit, the FFT multiplier's rounding addend and a carry-save row of the equalizer's product surviving.
* The bench binary of that run from the random starts of sign-off's gatesim (``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1, 2 and 3, and ``+verilator+rand+reset+1``): all 48 runs end with BENCH PASS, test=qpsk_row from seed2 among them.

Placement
---------

``make place THREADS=4`` of the merged RTL in a build folder of its own, timed with the flow's placement parasitics at ss (setup, ideal clocks). The first form summed 16 S and two negated copies of D in three carry-propagate adds, and its path from the slope register through 21 cells left the estimate's register little room:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Main (release 1.1 placement)
     - Line, first form
     - Line, carry-save
   * - u_chan_est.channel_i and channel_q
     - 3.498 ns
     - 0.727 ns
     - 2.025 ns
   * - slope sums
     -
     - 2.602 ns
     - 1.619 ns
   * - level sums
     -
     - 3.249 ns
     - 2.261 ns
   * - worst core_clk path
     - 1.838 ns (FFT multiplier)
     - 0.727 ns (channel_i)
     - 0.744 ns (u_sync_detect.u_correlator.lagged_power)

In the carry-save form the estimate's paths keep the margins of main's worst path. The synthesis of that RTL has 48,564 cells against 47,700, and in its placement the worst core_clk path moved to the detector's lagged power, which the change does not touch, at 0.744 ns. That path was not studied, and the layout has not been taken past placement.

Not run
-------

* The echo runs are on the chain, not on the RTL. The chain is bit-exact with the RTL on the committed cases (runs/margin-losses.rst), but was not compared with it on these channels.
* The curvature choice was run only in the review's scratch copy of the chain, so its figures are not given here.
* The line's loss against the true channel on the margin cases' own profile was not measured.
* No netlist of the line has been simulated, and no layout of it has been built past placement.
