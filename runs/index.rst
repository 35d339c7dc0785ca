Runs
====

Each row is one flow or sign-off run that decided something. Its record is the file named in the first column. Slacks are at ss_100C_1v60 for setup and at the worst of ss and ff for hold, in ns; overflow is the global-route overflow; area is the standard-cell area in um2 without the macros.

runs/signoff.csv holds the figures that ``signoff run --record`` wrote in the make signoff of bb314a1 (runs/make-signoff-bb314a1.rst), as sign-off wrote them.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - first-synthesis.rst
     - c4548e1
     - synthesis
     -
     -
     -
     -
     -
     - 45,967
     - 438,151
   * - yosys-read-byte-lane.rst
     - bc485b6
     - bench on the Yosys-read RTL
     -
     -
     -
     -
     -
     -
     -
   * - placed-timing.rst
     - c4548e1
     - placement
     - -0.697 (rx_fclk), +1.589 (core_clk), +6.850 (cfg_clk)
     - -4.849
     - +0.055
     -
     -
     -
     - 47% utilization
   * - clock-tree.rst
     - f019841
     - clock trees, estimated parasitics
     - +0.265 (rx_fclk), +1.179 (core_clk), +5.432 (cfg_clk)
     - 0
     - +0.048
     -
     -
     -
     -
   * - global-route-macro-edges.rst
     - ac848df, 6fed4b1
     - global routing
     - +0.528 (core_clk), +1.585 (rx_fclk), +4.128 (cfg_clk)
     - 0
     - -0.101 (ff, fresh session)
     - 35, then 8, then 0
     -
     -
     -
   * - first-full-pass.rst
     - 7bfca13
     - sign-off, both modes
     - +0.897 (func), -0.471 (shift)
     -
     - -0.494 (func, ss), -0.943 (shift, ss)
     - 0
     - 0 (router and deck)
     - 45,958 at synthesis
     - 695,550
   * - rtl-freeze.rst
     - 4120323
     - RTL freeze
     -
     -
     -
     -
     -
     - 45,958
     -
   * - full-make-signoff.rst
     - fdbf14b
     - sign-off, both modes, from a clean checkout
     - +0.888 (func), -1.577 (shift)
     -
     - +0.026 (func, ff), -0.976 (shift, ss)
     - 28 in 17 cells of the first global route, cleared by detailed routing
     - 0 (router and deck)
     - 45,958 at synthesis
     - 698,426
   * - propagated-clocks.rst
     - 8e5793c
     - detailed routing, its database judged for timing, clocks, slew and antennas
     - +0.142 (func), +0.095 (shift)
     -
     - +0.023 (func, ff), -0.009 (shift, ff)
     - 24 in 18 cells of the first global route, cleared by detailed routing
     - 0 (router)
     - 45,958 at synthesis
     -
   * - clock-structure.rst
     - 10b38c2 (tree stage); the placement of 30c1a58
     - global routing, estimated parasitics, both modes
     - +0.839 (core_clk), +0.413 (shift)
     - 0
     - +0.035 (func, ff), +0.012 (shift, ff)
     - 2 in 2 cells of the first global route
     -
     -
     -
   * - fft-window-backoff.rst
     - 30c1a58 with an 8-sample window backoff (not merged)
     - bench on the RTL
     -
     -
     -
     -
     -
     -
     -
   * - fft-window-review.rst
     - ddf419d (not merged), with copies at 2 and 3 samples
     - bench on the RTL, review of the changed sections
     -
     -
     -
     -
     -
     -
     -
   * - strobe-latency.rst
     - 8e5793c
     - final netlist in simulation, functional and with the SDF delays at ss and ff
     -
     -
     -
     -
     -
     -
     -
   * - eco-margin.rst
     - 8e5793c
     - routed and final databases, slack with the flow's and sign-off's parasitics
     -
     -
     -
     -
     -
     -
     -
   * - baseline-routed.rst
     - 30c1a58, make signoff of a clean clone (stopped at the ECO stage for this record)
     - detailed routing, judged by sign-off for slack, clocks, electrical, antennas and rtl
     - +0.281 (func), +0.274 (shift)
     -
     - +0.023 (func, ff), -0.074 (shift, ss)
     -
     - 0 (router)
     - 46,797 at synthesis
     -
   * - eco-repair.rst
     - 8e5793c, with this record's ECO
     - ECO, final and GDS, judged for slack, slew and antennas (third run)
     - +0.143 (func), +0.100 (shift)
     -
     - +0.040 (func, ff), +0.018 (shift, ff)
     -
     - 0 (router)
     - 45,958 at synthesis
     -
   * - make-signoff-d6bef93.rst
     - d6bef93, make signoff of a clean clone
     - sign-off and the project's checks on the final database
     - +0.391 (func), +0.390 (shift)
     - 0
     - +0.044 (func, ff), +0.049 (shift, ff)
     - overflow of the first global route cleared by detailed routing
     - 0 (router), DRC and LVS pass
     - 46,788 at synthesis
     - 626,326 with the tree and repairs
   * - capture-report.rst
     - 0c67a15, make signoff of a clean clone
     - per-lane capture on the final database, ss and ff
     - +0.552 (worst lane, ss)
     -
     - +0.449 (worst lane, ss)
     -
     -
     -
     -
   * - clock-slew.rst
     - bdb1b54 on the placement of d6bef93
     - clock trees and global routing, estimated parasitics
     - +0.642 (core_clk), +0.408 (rx_fclk)
     - 0
     - +0.050 (func, ff)
     -
     -
     -
     -
   * - clock-skew-pad.rst
     - 28c064b on branch clock-pad (not merged), placement of d6bef93
     - clock trees, estimated parasitics
     -
     -
     -
     -
     -
     -
     -
   * - clock-gate-limit.rst
     - 319c317 (59f2507 on branch clock-gate8 over 81a7314), placement of 81a7314
     - clock trees and global routing, estimated parasitics
     - +0.579 (core_clk), +0.607 (rx_fclk)
     - 0
     - +0.052 (func, ff)
     -
     -
     -
     -
   * - release-1.0.rst
     - 81a7314, make signoff of a clean clone (release 1.0)
     - sign-off and the project's checks on the final database
     - +0.171 (func), +0.314 (shift)
     - 0
     - +0.045 (func, ff), +0.017 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 46,788 at synthesis
     - 630,899 with the tree and repairs
   * - fft-window-slope.rst
     - 7145c47, ce821db and 1541801 of the branch fft-window-slope (not merged)
     - bench on the RTL, mutants and coverage on a copy
     -
     -
     -
     -
     -
     -
     -
   * - clock-skew-tree.rst
     - ac8c0eb on branch clock-skew3, placement of 81a7314
     - clock trees and global routing, estimated parasitics
     - +0.623 (core_clk), +0.618 (rx_fclk)
     - 0
     - +0.046 (func, ff), -0.041 (shift, ff)
     -
     -
     -
     -
   * - routed-83556a9.rst
     - 83556a9, make final of a clean clone
     - final database, sign-off limited to slack, clocks, electrical, antenna and routing
     - +0.280
     - 0
     - +0.013
     -
     - 0 (router)
     -
     -
   * - eco-new-buffers.rst
     - 2aae9b3 on the route.odb of 83556a9
     - ECO and final database, sign-off limited to slack, clocks, electrical, antenna and routing
     - +0.280
     - 0
     - +0.014
     -
     - 0 (router)
     -
     -
   * - routed-e33c3eb.rst
     - e33c3eb, make final of a clean clone
     - final database, sign-off limited to slack, clocks, electrical, antenna and routing
     - +0.296
     - 0
     - -0.011 (shift, ff)
     -
     - 0 (router)
     -
     -
   * - eco-shift-hold.rst
     - cc5cbcf on the route.odb of e33c3eb
     - ECO and final database, sign-off limited to slack, clocks, electrical, antenna and routing
     - +0.296
     - 0
     - +0.038
     -
     - 0 (router)
     -
     -
   * - fft-window-est.rst
     - 5efc552 and 1afa522 of the branch fft-window-est (not merged)
     - bench on the RTL, mutants and coverage on a copy
     -
     -
     -
     -
     -
     -
     -
   * - lane-supply.rst
     - e33c3eb with the ECO of cc5cbcf; 11b4638 at the hold stage
     - grid and netlist checks on the final database; supply pins on the hold-stage database
     -
     -
     -
     -
     -
     -
     -
   * - make-signoff-11b4638.rst
     - 11b4638, make signoff of a clean clone
     - sign-off and the project's checks on the final database
     - +0.296 (func), +0.411 (shift)
     - 0
     - +0.066 (func, ff), +0.038 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 47,700 at synthesis
     - 657,440 with the tree and repairs
   * - lane-balance.rst
     - 3b87d23 on branch lane-balance (not merged), make signoff of a clean clone
     - sign-off on the final database; the project's checks in part
     - +0.384 (shift), +0.558 (func)
     - 0
     - +0.064 (func, ff), +0.042 (shift, ff)
     -
     - 0 (router), DRC and LVS pass; electrical fails
     - 47,700 at synthesis
     - 657,540 with the tree and repairs
   * - scan-trunk.rst
     - 9deb238 on branch scan-trunk, make signoff of a clean clone
     - sign-off on the final database
     - +0.404 (shift), +0.542 (func)
     - 0
     - +0.047 (func, ff), +0.042 (shift, ff)
     -
     - 0 (router), DRC and LVS pass; clock pin slew fails at tt (153.62 ps)
     - 47,700 at synthesis
     - 657,432 with the tree and repairs
   * - scan-trunk.rst
     - 659bc65 on branch scan-trunk, make signoff of a clean clone
     - sign-off on the final database
     - +0.158 (shift), +0.549 (func)
     - 0
     - +0.047 (func, ff), +0.053 (shift, ff)
     -
     - 0 (router), DRC and LVS pass; electrical fails (wire3418/A 0.758 ns at ss)
     - 47,700 at synthesis
     - 668,335 with the tree and repairs
   * - scan-trunk.rst
     - 7cc8978 ECO on the route.odb of 659bc65, sign-off of six checks
     - parasitics, electrical, slack, clocks, antenna and routing on the final database
     - +0.160 (shift)
     - 0
     - +0.047
     -
     - 0 (router), antenna pass
     -
     -
   * - make-signoff-7cc8978.rst
     - 7cc8978, make signoff of a clean clone
     - sign-off and the project's checks on the final database
     - +0.160 (shift), +0.549 (func)
     - 0
     - +0.060 (func, ff), +0.053 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 47,700 at synthesis
     - 668,492 with the tree and repairs
   * - margin-losses.rst
     - 77d0769, bit-exact chain of the unit models, and main's RTL in a copy of the bench
     - margin cases at the four phases, 200 noise draws each, losses and candidate changes
     -
     -
     -
     -
     -
     -
     -
   * - margin-phases.rst
     - 84e179b, make check-margin-phases
     - every margin case at the four decimator phases on the RTL
     -
     -
     -
     -
     -
     -
     -
   * - margin-edges.rst
     - 84e179b, model/margin_edges.sh
     - every margin case at the four decimator phases on the RTL, SNR in steps of 0.2 dB
     -
     -
     -
     -
     -
     -
     -
   * - clock-gate-load.rst
     - deabb8b on branch clock, from the placement of f3e7825
     - global routing, estimated parasitics
     - +0.747 (rx_fclk), +1.141 (core_clk), +4.367 (cfg_clk)
     - 0
     - +0.051
     -
     -
     -
     -
   * - margin-estimate-line.rst
     - c27d9be of the branch rtl-line (not merged), and bfc9c95 with the phase check
     - bench and phase check on the RTL
     -
     -
     -
     -
     -
     -
     -
   * - make-signoff-450386b.rst
     - 450386b, make signoff of a clean clone
     - sign-off on the final database; the project's checks in part
     - +0.291 (shift), +0.552 (func)
     - 0
     - +0.073 (func, ff), +0.034 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 47,700 at synthesis
     - 655,760 with the tree and repairs
   * - make-signoff-0c67a15.rst
     - 0c67a15, make signoff of a clean clone
     - the final netlist and DEF of 450386b again, byte for byte; sign-off and the project checks
     - +0.291 (shift), +0.552 (func)
     - 0
     - +0.073 (func, ff), +0.034 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 47,700 at synthesis
     - 655,760 with the tree and repairs
   * - release-1.1.rst
     - 0c67a15 rebuilt by make final of a clean clone of b7a1a81 (release 1.1)
     - the final netlist and DEF of 0c67a15 again, byte for byte; the release run, hand-off, strobe latency with SDF delays at ss and ff
     - +0.291 (shift), +0.552 (func)
     - 0
     - +0.073 (func, ff), +0.034 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 47,700 at synthesis
     - 655,760 with the tree and repairs
   * - line-estimate-review.rst
     - the line estimate after release 1.1
     - review cases on the chain, bench, mutants, coverage, phase check and placement of the merged RTL
     - +0.744 (core_clk, placement, ideal clocks); the estimate's register +2.025
     -
     -
     -
     -
     - 48,564 at synthesis
     -
   * - make-signoff-78a7726.rst
     - 78a7726 (fa3e5a3, the line estimate), make signoff of a clean clone
     - sign-off failed on shift slack (the rx_fclk tree early under scan_clk); project checks stopped after 18 minutes
     - -0.060 (shift), +0.450 (func)
     -
     - +0.056 (func, ff), -0.032 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 48,555 at synthesis
     - 659,830 with the tree and repairs
   * - make-signoff-f31fbcd.rst
     - f31fbcd (the rx_fclk scan delay sized to the gap), make signoff of a clean clone
     - SIGNOFF PASS, 28 passed; every project check, the phase check open (2 of 28)
     - +0.661 (shift), +0.453 (func)
     - 0
     - +0.051 (func removal, ff), +0.050 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 48,555 at synthesis
     - 658,970 with the tree and repairs
   * - release-1.2.rst
     - f31fbcd, the build of its make signoff (release 1.2)
     - the release run (SIGNOFF PASS, 30 passed), hand-off, strobe latency with SDF delays at ss and ff
     - +0.661 (shift), +0.453 (func)
     - 0
     - +0.051 (func removal, ff), +0.050 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 48,555 at synthesis
     - 658,970 with the tree and repairs
   * - soft-values.rst
     - branch softval (not merged), bit-exact chain, RTL bench and phase check
     - soft values without erasures: pair level from the mean log power, products in eighths, 16-QAM one step finer; candidates on 200 draws a case and phase, the report's frame at 16 gains and carrier phases, bench, mutants, coverage, phase check, chan_est alone through Yosys
     -
     -
     -
     -
     -
     - see the record
     -
   * - receiver-mends.rst
     - a298b01 to 8ab41fa, RTL bench, unit benches and models
     - eight receiver mends, each with a bench step that fails before it; the detector's count before a first crossing on the restart probe; the drop while the header waits at the port
     -
     -
     -
     -
     -
     - see the record
     -
   * - make-signoff-a298b01.rst
     - a298b01 (the receiver mends without the detector's count), make signoff of a clean clone
     - sign-off failed on the bench's old drop step alone (24 passed, every layout check); every project check, the phase check open (5 of 36)
     - +0.262 (shift), +0.143 (func)
     - 0
     - +0.055 (func removal, ff), +0.053 (shift, ff)
     -
     - 0 (router), DRC and LVS pass
     - 49,946 at synthesis
     - 671,570 with the tree and repairs
   * - make-signoff-9ed4e4d.rst
     - 9ed4e4d (the mends and the detector's count), make signoff of a clean clone; hand-off and view checks again with 81e4069
     - SIGNOFF PASS, 29 passed; every project check, the phase check open (5 of 40); the hand-off SDC check passed at 2 ps
     - +0.560 (shift), +0.062 (func)
     - 0
     - +0.038 (shift, ff), +0.047 (func, ff)
     -
     - 0 (router), DRC and LVS pass
     - 49,924 at synthesis
     - 671,129 with the tree and repairs
   * - make-signoff-dfd55e9.rst
     - 8ab41fa from an empty build folder through detailed routing, then 00845d0 and dfd55e9 from the ECO on that folder
     - SIGNOFF PASS, 29 passed; every project check, the phase check open (5 of 40); release run SIGNOFF PASS, 30 passed; 00845d0's sign-off had failed shift hold at tt (-0.005) and one data slew
     - +0.644 (shift), +0.415 (func)
     - 0
     - +0.040 (shift, ff), +0.068 (func, ff)
     -
     - 0 (router), DRC and LVS pass
     - 50,117 at synthesis
     - 673,676 with the tree and repairs
   * - soft-levels.rst
     - 27897a5 to 35321e1, bit-exact chain, unit benches, RTL bench, mutants and phase check
     - soft levels: 4-bit codes naming eight levels in quarter steps, summed on the levels, 10-bit path metrics; candidate tables on three sets of 200 draws a case and phase, resolution by cluster, probes of qam16_fade and qam16_notch, the cases for the b2 rounding and start-state mutants, phase check 45 of 48
     -
     -
     -
     -
     -
     - see the record
     -
   * - make-signoff-ee2c378.rst
     - 27897a5 from an empty build folder through make final, then 748f71a, fa55c47 and ee2c378 from sign-off or the ECO on that folder
     - SIGNOFF PASS, 29 passed; 748f71a's sign-off failed antenna and slew, fa55c47's one slew (0.754 ns); project checks: the starting utilization fails (46.61%), the phase check open (3 of 48)
     - +0.156 (shift), +0.178 (func)
     - 0
     - +0.048 (func and shift, ff)
     - 1 in four gcells
     - 0 (router), DRC and LVS pass
     - 51,597 at synthesis
     - 688,927 with the tree and repairs
   * - make-signoff-bb314a1.rst
     - 8549bca (sklansky adders, abc without buffering or upsizing) through the clock trees, stopped in global routing
     - tree stage: setup short in the lag correlator after repair (maj3 ripple of 14 cells); synthesis taken back
     - -0.868 (func, placement estimates after the tree)
     - -65.2
     -
     -
     -
     - 48,421 at synthesis (yosys)
     - 458,666 at synthesis
   * - make-signoff-bb314a1.rst
     - 192092f through make final in the same folder from synthesis on, then make signoff at bb314a1
     - SIGNOFF PASS, 29 passed; every project check passes (starting utilization 46.21%), the phase check open (3 of 48)
     - +0.259 (shift), +0.167 (func)
     - 0
     - +0.040 (shift, ff)
     - 1 in one gcell
     - 0 (router), DRC and LVS pass
     - 51,573 at synthesis
     - 686,744 with the tree and repairs
