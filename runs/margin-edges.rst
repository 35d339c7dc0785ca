Decoding edges of the margin cases
==================================

The phase check (runs/margin-phases.rst) fails 4 of its 20 plays on main's RTL. To size the gain that a change of the demodulator must bring, each margin case was written again from its own seed at a grid of SNRs around its own, from 1.0 dB below to 1.2 dB above in steps of 0.2 dB, and played at the four decimator phases on the RTL. make_cases.py builds a case's signal and noise from its seed and scales the noise by the SNR alone, so the grid changes only the noise level of one realization.

``JOBS=4 model/margin_edges.sh OUT qpsk_margin qpsk_margin_b qam16_margin_c`` and ``JOBS=4 model/margin_edges.sh OUT qam16_margin qam16_margin_b``, side by side on the RTL of commit 84e179b, played 240 cases in about 12 minutes. Each row gives the plays at phases 0 to 3 (P decodes, F fails):

.. code-block:: text

   qpsk_margin     7.30 FFFF  7.50 FFPF  7.70 FPPP  7.90 PPPP
   qpsk_margin_b   6.05 FFFF  6.25 PPPP
   qam16_margin   11.30 FFFF 11.50 FPFF 11.70 PFFF 11.90 PPPP
   qam16_margin_b 10.20 FFFF 10.40 FFPF 10.60 FPFP 10.80 FPPF 11.00 FPPP 11.20 FPPP 11.40 FPPP 11.60 PPPP
   qam16_margin_c 10.65 FFFF 10.85 FPFF 11.05 FPFF 11.25 PPPF 11.45 FPPP 11.65 PPPP

Every play below these rows failed and every play above them decoded. The edge of a case at a phase is the lowest SNR of the grid from which every higher point decodes:

.. list-table:: Edges on the RTL of 84e179b (dB)
   :header-rows: 1

   * - Case (SNR)
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
     - Worst edge less the SNR
   * - qpsk_margin (7.7)
     - 7.9
     - 7.7
     - 7.5
     - 7.7
     - +0.2
   * - qpsk_margin_b (6.25)
     - 6.25
     - 6.25
     - 6.25
     - 6.25
     - 0
   * - qam16_margin (11.9)
     - 11.7
     - 11.9 (also 11.5)
     - 11.9
     - 11.9
     - 0
   * - qam16_margin_b (10.6)
     - 11.6
     - 10.6
     - 10.8 (also 10.4)
     - 11.0 (also 10.6)
     - +1.0
   * - qam16_margin_c (11.25)
     - 11.65 (also 11.25)
     - 10.85
     - 11.25
     - 11.45
     - +0.4

A figure in parentheses is an SNR below the edge at which that one play decoded. The edges of qpsk_margin agree with the probe runs that doc/verification.rst gives for it (7.9, 7.7, 7.5 and 7.7 dB). The largest gap is that of qam16_margin_b at phase 0, which decodes only from 11.6 dB against its 10.6 dB. A change that lets every case decode at every phase must bring about 1.0 dB at that case, or move the one realization across its edge by luck. The bit-exact chain (runs/margin-losses.rst) puts the whole loss of the cluster estimate of qam16_margin_b at 1.1 dB and the gain of the fitted line at 0.41 dB over 200 draws.

Not run
-------

* The grid is 0.2 dB, so an edge is known to within 0.2 dB, and the gaps of qpsk_margin_b and qam16_margin are those of the grid.
* The edges were measured on main's RTL only, not on a candidate change or a netlist.
