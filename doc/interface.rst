Interface manual
================

jaipur_rx has five functional interfaces: the sample port on the west edge, the AXI4-Lite slave on the north edge, and the AXI4-Stream master, the status outputs and the frame strobe on the east edge. This manual specifies what is seen at each of them. The behaviour behind the registers is specified in the control section of the specification, and the frame itself in its downlink frame section.

Ports
-----

.. table:: Ports

   ====================  =====  =====  ===========  ================================================================
   Port                  Dir    Width  Clock        Function
   ====================  =====  =====  ===========  ================================================================
   core_clk              in     1                   datapath clock, 75 MHz
   cfg_clk               in     1                   register clock, core_clk divided by two, rising edges aligned
   core_rst_n            in     1      core_clk     core reset, active low
   cfg_rst_n             in     1      cfg_clk      register reset, active low
   rx_rst_n              in     1      rx_fclk      sample port reset, active low, may assert without a clock
   rx_fclk               in     1                   sample clock forwarded by the transceiver, 44.8 MHz
   rx_data               in     6      rx_fclk      sample beats, one on each edge
   rx_frame              in     1      rx_fclk      high during beat 0 of a sample
   cfg_awaddr            in     16     cfg_clk      write address, byte address
   cfg_awvalid           in     1      cfg_clk      write address valid
   cfg_awready           out    1      cfg_clk      write address ready
   cfg_wdata             in     32     cfg_clk      write data
   cfg_wstrb             in     4      cfg_clk      write byte strobes
   cfg_wvalid            in     1      cfg_clk      write data valid
   cfg_wready            out    1      cfg_clk      write data ready
   cfg_bresp             out    2      cfg_clk      write response, OKAY (00) or SLVERR (10)
   cfg_bvalid            out    1      cfg_clk      write response valid
   cfg_bready            in     1      cfg_clk      write response ready
   cfg_araddr            in     16     cfg_clk      read address, byte address
   cfg_arvalid           in     1      cfg_clk      read address valid
   cfg_arready           out    1      cfg_clk      read address ready
   cfg_rdata             out    32     cfg_clk      read data
   cfg_rresp             out    2      cfg_clk      read response, OKAY (00) or SLVERR (10)
   cfg_rvalid            out    1      cfg_clk      read data valid
   cfg_rready            in     1      cfg_clk      read data ready
   dl_tdata              out    32     core_clk     stream data, first byte in bits 7:0
   dl_tkeep              out    4      core_clk     byte lanes that carry data
   dl_tlast              out    1      core_clk     last beat of a packet
   dl_tuser              out    1      core_clk     error mark, only with dl_tlast
   dl_tvalid             out    1      core_clk     beat valid
   dl_tready             in     1      core_clk     beat accepted
   stat_acquired         out    1      core_clk     a frame is being received
   stat_cell_valid       out    1      core_clk     the cell result belongs to the current frame
   stat_error            out    4      core_clk     the ERROR register
   stat_irq              out    1      core_clk     interrupt, level
   ul_strobe             out    1      core_clk     frame strobe to the uplink timer, one-cycle pulse
   scan_clk              in     1                   scan shift clock, 25 MHz
   scan_mode             in     1                   selects scan_clk at every domain root
   scan_en               in     1                   scan shift enable
   scan_in               in     8      scan_clk     chain inputs
   scan_out              out    8      scan_clk     chain outputs, tied low until the chains are stitched
   ====================  =====  =====  ===========  ================================================================

Every functional output is driven from a register next to its pin. dl_tready reaches only the skid buffer of the stream port. The sample port's timing is given in the specification's sample port section.

Resets
------

Each reset is synchronized in its own domain. The core and cfg domains pass registered in-reset flags to each other, and the sample FIFO reports a restart of its rx_fclk side to the core. A reset of one domain never resets another, and no port accepts a transfer while the logic behind it is in reset.

.. table:: What each reset alone does

   ===========  ================================================  ================================================================
   Reset        Cleared                                           Seen at the other ports
   ===========  ================================================  ================================================================
   core_rst_n   every datapath unit, frame_ctrl, stream_out,      An open stream packet ends without dl_tlast and dl_tvalid falls.
                the status outputs, the strobe chain, the read    AXI4-Lite transfers to core-side addresses (preamble table,
                side of the sample FIFO and both of its pointer   STATUS, CELL, TIMING, SEARCH_CYCLES, SKIPPED, FRAMES) are not
                sets. The SRAM contents, the preamble table       accepted until the reset has ended. An accepted table write that
                included, are kept.                               meets the reset completes after it. Registers of cfg_regs keep
                                                                  their values, so with ENABLE set the receiver acquires again.
   cfg_rst_n    cfg_regs: setup registers, ERROR, IRQ_ENABLE,     The AXI4-Lite slave drops any transfer in progress and its
                COMMIT, every descriptor's VALID. Any AXI4-Lite   master must be reset with it. frame_ctrl treats ENABLE, the
                transfer in progress is dropped.                  descriptors, COMMIT, ERROR and IRQ_ENABLE as zero while the flag
                                                                  is up, so stat_error and stat_irq are low, a frame in progress ends
                                                                  at its pair count without further bursts, and the receiver then
                                                                  stays idle. The stream packet in progress ends normally.
   rx_rst_n     rx_capture and the write side of the sample       The sample FIFO restarts. A frame in progress is dropped with
                FIFO, asserted without a clock. Both pointer      ERROR.RESTART set, its open packet ends with dl_tuser, and
                sets of the FIFO are cleared.                     acquisition starts again when samples return.
   ===========  ================================================  ================================================================

An access may start in the first cfg_clk cycle after cfg_rst_n is released, that is, after the first rising edge at which cfg_rst_n is high. cfg_rst_n reaches the slave through a two-flop synchronizer, so such an access is accepted one cycle later than the slave's acceptance rule gives, and cfg_arready (or cfg_awready and cfg_wready) rises two cycles after the valid signals. An access to a core-side address may start in the first cycle after the core's in-reset flag falls, which is two core_clk cycles after core_rst_n is released through its synchronizer. The flag is held for that extra cycle so that even a one-cycle core reset is seen at a cfg_clk edge.

AXI4-Lite slave
---------------

The slave runs on cfg_clk, with 16-bit byte addresses and 32-bit data. Address bits 1:0 are ignored. It has no protection signals and keeps one read and one write in progress at a time, independently of each other.

A read is accepted one cycle after cfg_arvalid is first seen: cfg_arready is high for exactly one cycle, and that cycle is the handshake. cfg_rvalid rises in the next cycle with the data and stays high until cfg_rready. The next read address is not accepted before the response has been taken. A write needs cfg_awvalid and cfg_wvalid together. One cycle after both are seen, cfg_awready and cfg_wready are high together for exactly one cycle. cfg_bvalid follows in the next cycle, or, for a preamble table write, once the table has taken the word. The master must hold its valid signals and the address and data until the handshake. An access offered in the first cycle after a cfg reset is accepted one cycle later, as stated under Resets.

.. table:: Responses

   ============================================================  ==========================================
   Access                                                        Response
   ============================================================  ==========================================
   register or descriptor in the map                             OKAY
   write to a read-only register                                 OKAY, no effect
   address outside the map                                       SLVERR, read data zero, write ignored
   read in the preamble table window                             SLVERR, read data zero
   table or descriptor write with cfg_wstrb other than 1111      SLVERR, no effect
   ============================================================  ==========================================

Writes to the other registers honour cfg_wstrb byte by byte, and an action bit (REARM, a W1C bit, COMMIT) acts only when its byte lane is enabled.

Address map
~~~~~~~~~~~

.. table:: Registers

   ===============  ======================  ======  ==========================================================
   Address          Register                Access  Content
   ===============  ======================  ======  ==========================================================
   0x0000           CONTROL                 RW      acquisition enable and re-arm
   0x0004           THRESHOLD               RW      detector threshold lambda squared
   0x0008           STATUS                  RO      receiver state, core side
   0x000C           ERROR                   W1C     error flags
   0x0010           IRQ_ENABLE              RW      interrupt enables for the error flags
   0x0014           CELL                    RO      last cell search result, core side
   0x0018           TIMING                  RO      last timing search result, core side
   0x001C           SEARCH_CYCLES           RO      length of the last cell search, core side
   0x0020           SKIPPED                 RO      bursts skipped, core side
   0x0024           FRAMES                  RO      frames acquired, core side
   0x0028           COMMIT                  RW      descriptors complete for a frame
   0x0100 + 4 i     DESC(i), i = 0 to 15    RW      burst descriptor i
   0x1000 + 4 a     PRE(a), a = 0 to 1023   WO      preamble table word a
   ===============  ======================  ======  ==========================================================

Core-side registers are registers of the core domain read across to cfg_clk. A read takes one consistent sample of the register, all of its bits from one core_clk cycle, so a counter read while it moves gives either its old or its new value. Bits not listed read as zero.

.. table:: CONTROL (0x0000), reset 0

   ====  ======  ======  ==================================================================
   Bits  Field   Access  Meaning
   ====  ======  ======  ==================================================================
   0     ENABLE  RW      1 lets the receiver acquire frames one after the other. Cleared,
                         a detection in progress stops at once and a frame in progress is
                         finished. A timing search already running is part of the frame.
   1     REARM   W, 0    Writing 1 drops the frame in progress without an error flag (its
                         open packet ends with dl_tuser) and restarts detection. Reads 0.
   ====  ======  ======  ==================================================================

.. table:: THRESHOLD (0x0004), reset 0x0000_114E

   =====  ======  ==================================================================
   Bits   Field   Meaning
   =====  ======  ==================================================================
   15:0   LAMBDA  lambda squared of the frame detector, unsigned with 16 fraction
                  bits. The reset value is round(0.26^2 x 65,536). The detector uses
                  bits 15:4, and a value of 0x8000 or more acts as 0x7FF0. The value
                  is taken each time detection is (re)started, so a write takes
                  effect at the next re-arm.
   31:16  (none)  stored, not used
   =====  ======  ==================================================================

.. table:: STATUS (0x0008), reset 0

   =====  ==========  ============================================================
   Bits   Field       Meaning
   =====  ==========  ============================================================
   0      ACQUIRED    from the timing close until the frame ends or is dropped
   1      CELL_VALID  CELL holds the current frame's search result
   2      SEARCHING   the cell search runs
   3      FCH_VALID   the FCH of the current frame was decoded and accepted
   4      DLMAP_DONE  the DL-MAP's last byte has left the decoder
   5      KEPT_WAIT   the DL-MAP's last row waits for its descriptors
   6      DRAINING    a finished or dropped frame is leaving the decoder
   7      ARMED       the detector searches for a preamble
   11:8   PAIRS       pair count from the FCH, 0 until FCH_VALID
   15:12  ROW         slot row (pair) being demapped
   20:16  NEXT_DESC   index of the next descriptor to be taken, 16 when all are used
   =====  ==========  ============================================================

.. table:: ERROR (0x000C), reset 0, write 1 to clear

   ====  ===========  ==================================================================
   Bits  Field        Set when
   ====  ===========  ==================================================================
   0     OVERRUN      A sample still needed would be overwritten in the ring before it
                      is loaded, the sample buffer refused a load, or the cell search
                      ended while an earlier frame's header still waited at the stream
                      port. The frame is dropped.
   1     SEARCH_LATE  The first data symbol would be parked in u_chan_mem before the
                      cell search ended. The frame is dropped.
   2     RESTART      The sample FIFO restarted or overflowed while the receiver was
                      enabled. Detection starts again, and a frame in progress is
                      dropped.
   3     FCH          The FCH copies differ or a field is out of range. The frame is
                      dropped after the FCH packet.
   ====  ===========  ==================================================================

A flag set by an event in the same cycle in which a write clears it stays set. A flag is set within three core_clk cycles of its event.

.. table:: IRQ_ENABLE (0x0010), reset 0

   ====  =======  ============================================================
   Bits  Field    Meaning
   ====  =======  ============================================================
   3:0   ENABLE   stat_irq is high while any ERROR bit with its enable is set
   ====  =======  ============================================================

.. table:: CELL (0x0014), reset 0, updated when a cell search ends in a frame that sends its header

   =====  ========  ================================================
   Bits   Field     Meaning
   =====  ========  ================================================
   6:0    PREAMBLE  preamble index p, 0 to 113
   13:8   CELL_ID   c = p mod 38
   17:16  SEGMENT   s = floor(p / 38)
   22:20  OFFSET    integer offset mu, two's complement, -2 to +2
   =====  ========  ================================================

.. table:: TIMING (0x0018), reset 0, updated at each timing close

   =====  ==========  ==========================================================
   Bits   Field       Meaning
   =====  ==========  ==========================================================
   15:0   PHASE_STEP  fractional offset estimate as the derotator's phase step,
                      in the format of the front end section
   25:16  INDEX       ring index of the first sample of the preamble's FFT window
   =====  ==========  ==========================================================

.. table:: Counters, reset 0

   ===============  =====  =====================================================================
   Register         Bits   Meaning
   ===============  =====  =====================================================================
   SEARCH_CYCLES    12:0   cycles of the last cell search, from its start to its result
   SKIPPED          15:0   bursts skipped: descriptors that were late, out of range or never
                           reached, counted once each and wrapping at 65,536
   FRAMES           15:0   frames whose header was sent, wrapping at 65,536
   ===============  =====  =====================================================================

Descriptors and COMMIT
~~~~~~~~~~~~~~~~~~~~~~

Firmware reads each frame's DL-MAP from the stream and describes the frame's bursts in DESC(0) onward, in increasing slot order and without overlaps, as the frame definition requires. frame_ctrl takes them strictly in index order. Each descriptor is one word and is written whole, so a descriptor is never seen half written.

.. table:: DESC(i) (0x0100 + 4 i), VALID reset 0, other fields undefined until written

   =====  ================  ==================================================================
   Bits   Field             Meaning
   =====  ================  ==================================================================
   3:0    FIRST_SUBCHANNEL  subchannel j of the first slot, 0 to 14
   7:4    FIRST_PAIR        pair n of the first slot, 0 to 14
   16:8   SLOTS             N, slots including repetition, 1 to 225
   17     QAM16             0 for QPSK 1/2, 1 for 16-QAM 1/2
   19:18  REPETITION        0, 1, 2, 3 for R = 1, 2, 4, 6 (QPSK only)
   20     VALID             the descriptor describes a burst
   31:24  FRAME             low byte of the frame number of the frame it belongs to
   =====  ================  ==================================================================

Bits 19:0 have the layout of a word of the test cases' descriptors.hex. A descriptor is ready for a frame when VALID is set and FRAME equals the low byte of that frame's number, which every packet's tag word carries. Descriptors of earlier frames therefore never need clearing, and a late write for a finished frame cannot act on the next one. A core reset starts the frame numbers again from 1, so a descriptor or COMMIT written before the core's in-reset flag falls is not ready for any frame after the reset, although it reads back unchanged. Firmware writes it again for the new frame.

A ready descriptor is checked when frame_ctrl reaches it. It is skipped and counted in SKIPPED if a field is out of range (subchannel above 14, no slots, 16-QAM with repetition, N not a multiple of R, or an end beyond the frame's pair count), if its first slot has already been passed, or if the frame ends before it is reached.

.. table:: COMMIT (0x0028), reset 0

   ====  ======  ===================================================================
   Bits  Field   Meaning
   ====  ======  ===================================================================
   7:0   FRAME   frame the commit belongs to
   8     COMMIT  1 declares the descriptors of frame FRAME complete
   ====  ======  ===================================================================

A commit for the current frame releases the DL-MAP's last row at once instead of at its deadline. It also ends the frame ahead of its pair count at the end of the first row, from the DL-MAP's last row on, after which the next descriptor to be taken is not ready, and any ready descriptors after that one are skipped.

A burst is demapped only if its descriptor is ready at the moment frame_ctrl takes its decision for the burst's first row. For every row after the DL-MAP's last row that moment is the start of the row's demapping. For the DL-MAP's last row it is the row's release, which comes at the first of three events: the commit, the row's deadline, or the moment at which every descriptor from DESC(0) up to one whose first slot lies beyond the row is ready. Whether a ready descriptor with a field out of range, or with a first slot already passed, releases the row is free. At each decision frame_ctrl notes which descriptors are ready. The row's walk takes them in index order and stops at the first one that was not ready then, which is tried again at the next row's decision. The deadlines are derived in cycles in the control section (descriptor deadlines). A write completes in time when its handshake is at least three core_clk cycles before the decision, and is late when its handshake follows the decision. In between the outcome is free.

Preamble table
~~~~~~~~~~~~~~

PRE(a) writes word a of the preamble table in u_pre0 (a below 512) or u_pre1 (a from 512), in the layout given in the cell search section. The table is write only. A table write waits while the cell search runs, because the search owns both table macros: the write is accepted at once, and its response follows with OKAY when the search has ended, at most one search length (SEARCH_CYCLES) later. Reads and writes of other registers are not held up by a waiting table write, apart from further writes, which queue behind it. The table is not cleared by any reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. table:: Outcomes where requests meet on one address or resource

   ==================================================  ==================================================================
   Requests                                            Outcome
   ==================================================  ==================================================================
   read and write of one register in one cycle         The read returns the value before the write.
   read and write of different addresses in one cycle  Both complete, in either order.
   table write while the cell search runs              The write waits and completes after the search, OKAY.
   table write while the core is in reset              Not accepted until the reset ends. An accepted write completes
                                                       after the reset.
   core-side read while the core is in reset           Not accepted until the reset ends.
   descriptor write while its burst is demapped        No effect on the burst, which uses the fields read when it began.
                                                       A descriptor already taken is not taken again in the frame.
   descriptor write near the decision for its row      In time, late or free as stated above.
   status or counter read while it changes             The value of one core_clk cycle, old or new.
   ERROR clear in the cycle of a new event             The flag stays set.
   REARM while a frame is received                     The frame is dropped without an error flag, its open packet ends
                                                       with dl_tuser, and detection restarts.
   THRESHOLD write during detection                    Takes effect at the next re-arm.
   ENABLE cleared during a frame or its timing search  The frame finishes, then the receiver stays idle.
   ==================================================  ==================================================================

AXI4-Stream master
------------------

The stream port carries packets on core_clk. A beat transfers in a cycle with dl_tvalid and dl_tready both high. Within a word the first byte is in bits 7:0 and the fourth in bits 31:24. Every packet begins with a tag word, and only the last beat of a packet may have fewer than four bytes, in which case dl_tkeep marks the lower lanes (0001, 0011 or 0111). dl_tlast marks the last beat of every packet. dl_tuser is set only on a last beat and marks a packet cut short by a dropped frame, whose content is then incomplete.

For each frame the port sends a header packet once the cell search has ended, then the FCH packet, the DL-MAP packet and one packet for each burst that is demapped, in descriptor order. A skipped burst has no packet. A frame dropped before its cell search ends sends nothing. A frame dropped later still sends its header packet whole. Its open packet ends with dl_tlast and dl_tuser, and nothing more of the frame is sent, so a drop while no packet is open sends nothing more. The header may wait at the port through the drop, on its own or behind a packet of the frame before, which does not hold up detection. When dl_tready returns, that packet ends whole and the header follows, possibly after stat_acquired has fallen or a later frame has been detected. The port holds one waiting header, so a frame whose cell search ends while an earlier frame's header still waits is dropped at that moment with ERROR.OVERRUN. It sends nothing, and FRAMES and CELL keep their values. stream_out opens a packet when frame_ctrl queues the packet's first FEC block, before any of its beats is sent, so a packet cut short can consist of its tag word alone.

.. table:: Tag word, the first word of every packet

   =====  ======  ==============================================================
   Bits   Field   Meaning
   =====  ======  ==============================================================
   1:0    KIND    0 header, 1 FCH, 2 DL-MAP, 3 burst
   7:4    INDEX   descriptor index of a burst, 0 otherwise
   15:8   (none)  0
   31:16  FRAME   frame number, the value FRAMES takes with this frame's header
   =====  ======  ==============================================================

.. table:: Packets

   ========  =====================  ================================================================
   Packet    Words after the tag    Content
   ========  =====================  ================================================================
   header    2                      word 1 as the CELL register, word 2 as the TIMING register
   FCH       2 (6 bytes)            the decoded DLFP twice, not derandomized
   DL-MAP    6 L / R bytes          decoded and derandomized
   burst     6 N / R or 12 N bytes  decoded and derandomized
   ========  =====================  ================================================================

Each FEC block is derandomized with the PRBS 1 + x^14 + x^15 restarted from the seed 0x5476 at the block's first byte, as the frame definition specifies.

The port holds no more than it must. When dl_tready stays low, decoded bytes back up into the decoder, the demapper stops, and the next symbol's load waits. If the ring would then overwrite a sample that is still needed, the frame is dropped with ERROR.OVERRUN, the bytes of the frame still in the decoder are discarded while dl_tready stays low, and once dl_tready returns the open packet ends with dl_tlast and dl_tuser. A stall of about 6,300 core_clk cycles beyond the normal schedule is absorbed, and the exact limit is derived in the control section.

Status outputs
--------------

stat_acquired and stat_cell_valid are STATUS bits 0 and 1, and stat_error is the ERROR register, each registered in the core domain one cycle after its source. stat_irq is high while any ERROR bit with its IRQ_ENABLE bit is set, also registered in the core domain. While cfg_rst_n holds cfg_regs in reset, stat_error and stat_irq are low.

Frame strobe
------------

ul_strobe is a one-cycle pulse for each acquired frame, sent when the timing search finds the preamble's timing. It is asserted exactly 3 core_clk cycles after the decimated sample that closes the timing search leaves the decimator: one cycle in the timing unit and two transport registers, the last beside the pin. The chain is enabled from the start of detection until the close, so the latency is the same in every run, and no strobe is sent at any other time.
