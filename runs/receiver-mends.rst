Seven receiver mends after release 1.2
======================================

Seven legal inputs made the RTL of release 1.2 hang, lose or corrupt frames, or detect frames in noise. Each mend below changes the RTL, and each has a step in an existing run of the sign-off bench that fails on the RTL of release 1.2 and passes on the mended RTL. The bench still has twelve runs. The unit benches of the changed units were brought along and pass: ctrl_tb, the decoder's, the front end's and the channel estimation unit's (make check-chan-est, bit-exact at both seeds).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Bench step
   * - A drop while a block waits for the deinterleaver hangs the receiver (DRAINING for good)
     - WALK_DRAIN requested the waiting block's slots with slot_req_qam16 of the slot requested before, so the deinterleaver never completed the block
     - WALK_DRAIN sets slot_req_qam16 from the block's own modulation
     - test=axi_collide, drop_block: REARM while the QPSK block of DESC(1) waits for pages behind 16-QAM slot requests
   * - After a drop with dl_tready low the decoder does not drain and ARMED waits for dl_tready
     - stream_out's STATE_PUSH waited for the port, so the discards in STATE_IDLE never began
     - STATE_PUSH leaves on a pending drop and discards the assembled word; a drop met in STATE_CLOSE or STATE_TAIL marks the queue for discard at once
     - test=backpressure, drop_stall: dl_tready low from the FCH packet's end, ARMED without DRAINING while dl_tready is still low
   * - A kept row of one-slot 16-QAM bursts overruns the ring at its deadline
     - the deadline allows 643 cycles a kept slot, and a one-slot 16-QAM block takes 835 in the decoder, which the two deinterleaver banks paced one block at a time
     - u_dint_mem is a ring of eight 128-byte pages, a block taking one to three, and frame_ctrl and stream_out keep up to eight blocks ahead; D(K) = 984 - 48 K stays
     - test=dlmap_row_deadline, kept_slots: K = 14, fourteen one-slot 16-QAM bursts, ERROR 0
   * - A row of 14 or 15 one-slot 16-QAM bursts overruns the ring with dl_tready high
     - the next pair's first symbol waits for the row's end, and the row's slot requests were paced by the decoder's 12,525 cycles
     - the same page ring
     - test=qam16_row, row_slots: fifteen one-slot 16-QAM bursts and a 15-slot burst, ERROR 0
   * - 16-QAM bursts decode wrong without noise over a mild channel, by carrier phase and level
     - soft values scaled with the pair level from the sum of abs(I) + abs(Q), which moves with the carrier phase, and were rounded so coarsely that 16-QAM clusters 6 dB down gave 0
     - the pair level is the mean log power of the pilots, products are kept in eighths and 16-QAM values are rounded one step finer (runs/soft-values.rst)
     - test=qam16_row, qam16_fade: the noise-free frame at gain 1.1 and a carrier turned by an eighth
   * - The detector declares preambles in a quiet noise floor
     - the correlator took the decimator's words as floor(x / 16), whose bias of half an LSB correlates at every lag
     - the words are rounded to nearest, halves up, held at 2,047
     - test=low_snr, noise_floor: noise 54 dB below the data level, no strobe or packet, ERROR 0
   * - A restart early in a preamble takes a frame from the first data symbol
     - the detector fired on the first measured sample above the threshold, without the metric having been below it
     - the detector fires where the metric crosses the threshold from below after 16 measured samples below in a row, and after a full window above it without a hit only after 32
     - test=offsets, offset_p2 from decimator phase 0 with REARM 136 samples into its preamble, then offset_p1 decoded; test=low_snr, restart_tail from phase 0 with REARM 132 samples into its first preamble, then its second frame decoded

First errors of the new steps on the RTL before each mend, each taken on the branch of its mend:

.. code-block:: text

   drop_stall    stall from the FCH: STATUS 0000134a 6001 cycles after OVERRUN, ARMED without DRAINING expected
   kept_slots    ERROR 2596423 ns frame 2 of kept_slots: stat_error 0001 where only 0000 may be set
   row_slots     ERROR 2198163 ns frame 2 of row_slots: stat_error 0001 where only 0000 may be set
   qam16_fade    ERROR 2111066 ns frame 2 of qam16_fade: qam16_fade frame 2 burst packet 1 byte 0 is 24, expected 2e
   noise_floor   ERROR 2671974 ns noise floor: header of frame number 3 with no frame left to receive
   restart       ERROR 1539797 ns restart in a preamble: ul_strobe 7712 cycles after the input word of the expected closing sample
   restart_tail  restart_tail frame 2 header cell word 00701e1e, expected preamble 64 cell 26 segment 1 offset -1 (after ul_strobe 7752 cycles after the input word of the expected closing sample)

Measured after the mends
------------------------

* The page ring: the next symbol of row_slots was loaded 6,423 cycles after pair_start at an age of 650, and that of kept_slots 5,423 cycles after the release at an age of 719 (limit 984), on a probe copy of the bench. The decoder unit bench takes the fifteenth one-slot 16-QAM block 5,870 cycles after the first, against 10,880 with two banks.
* The detector: on the bit-exact front end model, cut words fire at every floor from 40 to 56 dB below the data, and rounded words put no measured sample above the threshold at any floor from 40 to 60 dB (2,000,000 words a floor). Of 14,000 modelled restarts 102 to 171 samples into 200 generated frames, the plain crossing rule fired on 1,952. A guard of 32 samples below only after a full window above fired on 7, because the first full window after a late restart can lie just below the threshold on the falling tail. With 16 samples below required before any crossing as well, model/restart_probe.py fired on none of 700,000 restarts into 10,000 frames (seeds 400 to 599, 2000 to 2599 and 3000 to 4199 at 7, 10, 15, 20 and 30 dB), where counts of 8, 12 and 14 still fired on 8, 8 and 2 of 210,000 (seeds 1000 to 1599 for 8, 2000 to 2599 for 12 and 14). The count costs lead: after a rearm in noise a preamble is found if its crossing comes at least 542 samples after the rearm, against 512 before. The workload's closest crossing comes 546 samples after the rearm that follows the frame before it, so 32 samples before the first crossing, which need 574, missed its frame 1. The restart_tail step of test=low_snr fails on the RTL with the guard alone and passes with the count, and the bench passed at seeds 2, 3 and 7 as well as sign-off's seed 1.
* The soft values: 0 of 1,024 plays of the noise-free frame fail on the chain (16 gains from 0.25 to 2.0, 16 carrier phases, 4 decimator phases), against 225 with release 1.2's format (runs/soft-values.rst).
* The soft levels that followed (runs/soft-levels.rst) keep the 4-bit store and give 16-QAM inner values of clusters 10 dB below the pair's mean, without noise, a value of 0 in 11% of cases, against 53% with the uniform steps of this format. qam16_notch, at the end of test=qam16_row, has its 16-QAM clusters 10 to 12 dB down and fails on the RTL with the uniform steps (byte 0 of its second burst packet 0e for 2e) and decodes with the levels.
* A mutant draw on the merged RTL left the soft scaler's shift of 1 (16-QAM at an even pair level) falling to a shift of 3 in its first lane alive, because every noisy 16-QAM pair of the bench but one sat at an odd level. qam16_margin_g, qam16_margin_e at an input gain of 0.707 (both pairs at level 6), is played at the end of test=dlmap_row_late and catches it (byte 108 of its second burst packet af for a5). The draw on the merged RTL then caught 28 of 30 and 20 of 20.
* The phase check on the merged RTL fails 5 of 40 plays (qam16_margin at phase 0, qam16_margin_b at phases 0 and 1, qam16_margin_d at phases 2 and 3), the table that the chain predicts for the new format.

Open
----

* The bench's restart steps depend on their restart points and decimator phases, which a change of the front end's latency would move.
* The bench's slow-row steps also pass with four blocks ahead; the full depth of eight is held by the decoder unit bench and ctrl_tb. The discards beside a close that waits at the port are reached only by ctrl_tb.
* A DL-MAP that ends at K = 14 in a six-slot block leaves its packet at the deadline, so the firmware has no window for the kept row's descriptors in that case, as before the mends.
* The FFT multiplier's quarter-unit mutant, which qam16_margin_d caught with the soft values of release 1.2, survives in the mutant draws since, and with the soft levels the pair level's squarer mutant survives too (runs/soft-levels.rst); the mutant bars hold.

A drop while the header waits
-----------------------------

On the RTL of 9ed4e4d, a frame dropped while its header waited at the port with dl_tready low stayed DRAINING (STATUS 0x00000042) until dl_tready returned. stream_out sent the header's beats from frame_ctrl's cell and timing words and the live frame count, and answered header_ready only after the third beat had left, while frame_ctrl's drain_done required header_valid low. A drop's discards also began only in STATE_IDLE, STATE_CLOSE and STATE_TAIL, so the FCH block queued behind the header could not drain either.

The mend takes the header's three words (the tag word with the frame number, CELL and TIMING) into stream_out when the header starts, answers header_ready at that moment, and runs a drop's discards in STATE_HEADER as beside a close that waits at the port. frame_ctrl's header_sent, which lets the FCH block be queued, is now set when the header starts; the FCH packet still follows the header, since stream_out leaves STATE_HEADER only after its last beat. stream_out alone grows from 886 to 955 cells (yosys with read_slang, each module alone at ss), the 80 flops of the three words.

The bench step is two plays of drop_stall at the end of test=backpressure, with its descriptors written before the frame without COMMIT and dl_tready low from ul_strobe on: the frame dropped by the OVERRUN that follows, and by REARM 1,000 cycles after dl_tvalid rises with the header's first beat. Each must show ARMED without DRAINING within 6,000 cycles of the drop while the header still waits, and then send the header whole and nothing more of the frame. ``signoff run signoff/jaipur_rx.toml --only design,bench`` with this bench:

.. code-block:: text

   RTL of 9ed4e4d:  FAIL bench 17 of 18 items passed
                    STATUS 00000042 6001 cycles after OVERRUN, ARMED without DRAINING expected
                    STATUS 00000042 6000 cycles after REARM, ARMED without DRAINING expected
   mended RTL:      PASS bench 18 of 18 items passed
                    OVERRUN 28588 cycles after ul_strobe; ARMED 19 cycles after OVERRUN
                    REARM 9549 cycles after ul_strobe; ARMED 426 cycles after REARM

The control unit test (tests/unit/ctrl_tb.sv, Verilator ``--binary --timing``) passes on the mended RTL unchanged.
