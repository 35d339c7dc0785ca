Margin cases at the four decimator phases
=========================================

test=qpsk_row fails from some random starts of sign-off's gate-level runs, and on the RTL from seeds 2 and 6, because the start of its margin case depends on the stalls of dl_tready before it, and so does the decimator phase at which the case's first word arrives. The earlier records played the cases at the four phases inside the bench's own runs on unmerged branches (runs/fft-window-slope.rst). The phase check now plays each margin case alone, at each phase by construction, on main's RTL, as ``make check-margin-phases`` (scripts/margin_phases.sh and the bench run margin_phase, doc/verification.rst).

The phase is the decimator's input count modulo 4 when the case's first word enters it. A probe copy of the bench read u_rx_decimator's count at the case's first word in two plays of qpsk_margin. The first word came as the decimator's input 11 (input_phase 3) when it was the 12th word that the bench had driven since the resets ended, and as input 8 when it was the 9th, so the decimator's count is one word behind the bench's in this reset sequence, and the bench starts a play at phase K on the word that makes its own count K + 1 modulo 4. The records of runs/fft-window-slope.rst and runs/fft-window-est.rst counted from time zero, one word later, and their phase k is phase k + 1 modulo 4 here.

Result
------

``JOBS=5 scripts/margin_phases.sh`` on the RTL of commit 84e179b (with --bench, on the bench that an earlier run of the script had built from the same sources, five plays at a time, 1 min 40 s):

.. code-block:: text

   PHASE qam16_margin_b 0 FAIL qam16_margin_b frame 0 burst packet 2 byte 25 is c1, expected e5
   PHASE qam16_margin_b 2 FAIL qam16_margin_b frame 0 burst packet 2 byte 148 is b4, expected 8b
   PHASE qam16_margin_c 3 FAIL qam16_margin_c frame 0 burst packet 0 byte 36 is b5, expected c2
   PHASE qpsk_margin 0 FAIL qpsk_margin frame 0 burst packet 1 byte 80 is f7, expected fd
   MARGIN PHASES FAIL: 4 of 20 plays failed

.. list-table:: Plays of the margin cases on the RTL of 84e179b
   :header-rows: 1

   * - Case (SNR)
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - qpsk_margin (7.7 dB)
     - fails, byte 80 of burst packet 1 (f7 for fd)
     - decodes
     - decodes
     - decodes
   * - qpsk_margin_b (6.25 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qam16_margin (11.9 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qam16_margin_b (10.6 dB)
     - fails, byte 25 of burst packet 2 (c1 for e5)
     - decodes
     - fails, byte 148 of burst packet 2 (b4 for 8b)
     - decodes
   * - qam16_margin_c (11.25 dB)
     - decodes
     - decodes
     - decodes
     - fails, byte 36 of burst packet 0 (b5 for c2)

These are the failures and bytes of runs/fft-window-slope.rst, one phase on. The failing byte of qpsk_margin is the one that sign-off's gate-level runs report from seed2. The check fails on main, so it stands in signoff/pending under the key margin-phases, and ``make ci`` and ``make checks`` report it as open while that row is there.

``scripts/margin_phases.sh --bad --only qam16_margin`` on the same commit built a copy of the RTL with tests/cases/margin_phases_bad.patch, which negates every soft value, and failed all four plays on the first byte of the FCH packet (03 for fc).

With the line estimate
----------------------

The cluster estimate is now the line through the cluster's four pilots (the specification's "Pilots and cluster estimate"), and the margin cases are seven, with qam16_margin_d and qpsk_margin_peak. ``JOBS=3 scripts/margin_phases.sh`` on that RTL, built by the script (28 plays):

.. code-block:: text

   PHASE qam16_margin 0 FAIL qam16_margin frame 0 burst packet 0 byte 72 is bb, expected cc
   PHASE qam16_margin 2 FAIL qam16_margin frame 0 burst packet 0 byte 99 is 06, expected 29
   MARGIN PHASES FAIL: 2 of 28 plays failed

.. list-table:: Plays of the margin cases on the RTL with the line estimate
   :header-rows: 1

   * - Case (SNR)
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - qpsk_margin (7.7 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qpsk_margin_b (6.25 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qam16_margin (11.9 dB)
     - fails, byte 72 of burst packet 0 (bb for cc)
     - decodes
     - fails, byte 99 of burst packet 0 (06 for 29)
     - decodes
   * - qam16_margin_b (10.6 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qam16_margin_c (11.25 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qam16_margin_d (11.4 dB)
     - decodes
     - decodes
     - decodes
     - decodes
   * - qpsk_margin_peak (20 dB)
     - decodes
     - decodes
     - decodes
     - decodes

This is the table of runs/margin-estimate-line.rst, where the line was measured on another branch, with the same two bytes, so the merged RTL is the line that was measured. The line decodes the four plays that fail with the interpolation and loses two that the interpolation decodes. Each play is one noise draw at an SNR where the line still fails 14% (qpsk_margin_b) to 65% (qpsk_margin) of new draws (runs/margin-losses.rst, section Candidates), so a change of the datapath's arithmetic moves some plays across the edge in both directions. The check stays open under the key margin-phases of signoff/pending.

Not run
-------

* The check was not run on either netlist. Sign-off's gatesim covers the netlists in the bench's own runs, and equivalence ties them to the RTL.
* The first full run of the script was cut short at its verdict, because the script was edited while it ran. Its plays completed, and the figures above come from the script run again on the bench that the first run built.
