Tugtupite-EQ interface
======================

Tugtupite-EQ takes the channelizer's symbol-spaced samples for 32 carriers with two receive antennas each, synchronizes and equalizes every burst, and sends soft values to the channel decoder. This document gives what is seen at the ports and registers of ``eq_top``. It is meant to be complete enough to build a testbench or a driver from.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk_n, core_clk_h
     - in
     - 1
     - own
     - north
     - core clock sources, 104 MHz (mode N) and 124.8 MHz (mode H)
   * - smp_clk_n, smp_clk_h
     - in
     - 1
     - own
     - north
     - channelizer launch clocks, 78 MHz and 93.6 MHz
   * - scan_clk
     - in
     - 1
     - own
     - north
     - 25 MHz scan shift clock
   * - cfg_clk_o
     - out
     - 1
     - cfg_clk
     - north
     - the AXI clock, core_clk divided by 2
   * - core_rst_n, smp_rst_n, cfg_rst_n
     - in
     - 1
     - none
     - north
     - active-low resets of the three domains, asserted asynchronously, released synchronously inside the block
   * - s_axi_*
     - 
     - 
     - cfg_clk
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data (see below)
   * - smp_data
     - in
     - 28
     - smp_clk
     - west
     - one sample of one stream (format below)
   * - smp_valid
     - in
     - 1
     - smp_clk
     - west
     - smp_data holds a sample in this cycle
   * - sb_data
     - out
     - 64
     - core_clk
     - east
     - header or soft-value word
   * - sb_valid
     - out
     - 1
     - core_clk
     - east
     - sb_data holds a word
   * - sb_ready
     - in
     - 1
     - core_clk
     - east
     - the channel decoder takes the word
   * - scan_en, test_mode
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable, and test mode (clock muxes and reset synchronizers bypassed)
   * - scan_in, scan_out
     - in, out
     - 8
     - scan_clk
     - south
     - the eight scan chains

The AXI4-Lite ports are s_axi_awaddr[11:0], s_axi_awvalid, s_axi_awready, s_axi_wdata[31:0], s_axi_wstrb[3:0], s_axi_wvalid, s_axi_wready, s_axi_bresp[1:0], s_axi_bvalid, s_axi_bready, s_axi_araddr[11:0], s_axi_arvalid, s_axi_arready, s_axi_rdata[31:0], s_axi_rresp[1:0], s_axi_rvalid and s_axi_rready. They follow the AXI4-Lite protocol, and the AXI master must be clocked by cfg_clk_o.

In functional operation test_mode and scan_en are held low, and scan_clk may be stopped. To leave test mode, assert every reset first and then lower test_mode, because the state that the scan chains leave behind is not a functional one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode N
     - Mode H
     - Shift
   * - core_clk
     - glitch-free mux of core_clk_n and core_clk_h
     - 104 MHz
     - 124.8 MHz
     - scan_clk
   * - smp_clk
     - glitch-free mux of smp_clk_n and smp_clk_h
     - 78 MHz
     - 93.6 MHz
     - scan_clk
   * - cfg_clk
     - core_clk divided by 2, forwarded on cfg_clk_o
     - 52 MHz
     - 62.4 MHz
     - scan_clk

A symbol period is 384 core_clk cycles in both modes. A timeslot is 60,000 cycles (156.25 symbols) in mode N and 72,000 cycles (187.5 symbols) in mode H. smp_clk is asynchronous to core_clk. cfg_clk keeps a fixed phase to core_clk. No pulse at either mux output or on cfg_clk_o is shorter than half a 124.8 MHz period (4.006 ns), in a mode switch or at any reset, once the resets have been held at power-up for the 200 ns with running generators that the integration notes ask for (Integration, Resets).

Sample stream
-------------

Each smp_valid cycle carries one sample of one stream. A stream is one antenna of one carrier, and the stream number is 2 x carrier + antenna.

.. list-table::
   :header-rows: 1

   * - smp_data bits
     - Field
   * - 9:0
     - I, two's complement
   * - 19:10
     - Q, two's complement
   * - 24:20
     - carrier, 0 to 31
   * - 25
     - antenna, 0 or 1
   * - 26
     - slot start: the stream's first sample of a timeslot
   * - 27
     - frame start: set with slot start on the first timeslot of a TDMA frame

Samples of one stream arrive in symbol order, at one sample per symbol. Streams may be interleaved in any order. The sample that carries slot start is symbol 0 of the stream's timeslot, and each later sample of the stream takes the next symbol number. Symbols 0 to 191 are stored. A sample with a higher symbol number is dropped and counted in DROP_COUNT. The block reads smp_valid in every smp_clk cycle, so at most one sample is taken per cycle.

The block's slot and frame timer is loaded from the frame start of the reference stream (REF_STREAM). Every stream's slot start must fall within 384 core_clk cycles of the timer's slot boundary. A slot start outside that window is counted in SLIP_COUNT, and the stream is still served as marked.

A burst of a carrier is queued for equalization once both of its streams have marked the start of their next timeslot. The job carries the timeslot and frame numbers of the timer boundary nearest that slot start, less one slot, so a stream that starts its slot just ahead of the reference still gets the right timeslot. The first slot start that a stream sees after a reset, or after the timer is loaded, queues no burst. Slot starts that arrive while the timer is unloaded queue none either. A burst is equalized only when RUN is set and the enable bit of its context is set.

Burst formats
-------------

Symbol numbers count from the stream's slot start. Every burst is taken as one forward pass over all of its symbols. The equalizer decides the derotated symbols, so the soft values are those of the symbols as transmitted after differential encoding, where the transmitter applies it.

.. list-table::
   :header-rows: 1

   * - Burst
     - Mode N symbols
     - Mode H symbols
   * - normal, GMSK or 8PSK
     - tail 0-2, data 3-60, training 61-86, data 87-144, tail 145-147
     - tail 0-3, data 4-72, training 73-98, data 99-167, tail 168-171
   * - access, GMSK
     - tail 0-7, synchronization 8-48, data 49-84, tail 85-87
     - the same as mode N
   * - dummy, GMSK
     - the dummy pattern at the normal burst's training symbols
     - the same, at mode H's training symbols

The timing window of the context shifts every symbol number above by the burst's delay, which the correlator finds. The engines use symbols 0 to 155 in mode N and 0 to 186 in mode H, and read any later symbol, and any symbol before 0, as zero, since a stream sends only as many samples as its timeslot holds.

East port
---------

Each burst leaves as one header word followed by its soft-value words. The words of one burst are never interleaved with another burst's words, but sb_valid may fall between them. sb_data and sb_valid hold until sb_ready is seen high on a rising core_clk edge. A burst whose class is none or dummy has no soft-value words.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - frame number
   * - 18:16
     - timeslot
   * - 23:19
     - carrier
   * - 26:24
     - class: 0 none, 1 GMSK normal, 2 8PSK normal, 3 access, 4 dummy
   * - 29:27
     - training sequence (0 for access, dummy and none)
   * - 30
     - mode of the slot (0 N, 1 H)
   * - 31
     - 0
   * - 39:32
     - number of soft-value words that follow
   * - 47:40
     - quality
   * - 55:48
     - timing offset in symbols, two's complement, relative to the nominal position
   * - 63:56
     - noise level

Soft values are 8-bit two's complement, from -127 to +127. A positive value stands for bit 0 and a negative one for bit 1, and the magnitude grows with confidence. Value j of a burst lies in bits 8(j mod 8)+7 to 8(j mod 8) of soft-value word j/8, and the unused values of the last word are 0. GMSK bursts give one value per data symbol, in symbol order. 8PSK bursts give three values per data symbol, in the order of the symbol's three Gray-mapped bits.

.. list-table:: Soft values and words per burst
   :header-rows: 1

   * - Class
     - Mode N values (words)
     - Mode H values (words)
   * - GMSK normal
     - 116 (15)
     - 138 (18)
   * - 8PSK normal
     - 348 (44)
     - 414 (52)
   * - access
     - 36 (5)
     - 36 (5)
   * - dummy, none
     - 0 (0)
     - 0 (0)

Every burst's last word leaves within the slot length less 384 cycles of the slot start that queued it. After a switching boundary the streams mark that slot start on symbol 2, and the deadline counts from the slot's real start, two symbol periods (768 cycles) before the mark. A burst that leaves later is logged with its late bit and counted in LATE_COUNT.

Registers
---------

Addresses are byte addresses of 32-bit registers. Writes to a read-only address are ignored with an OKAY response, and an unmapped address gives SLVERR with read data 0. Bits that a register does not define read as 0, and writes to them are ignored. Partial writes (s_axi_wstrb not all ones) are applied byte by byte.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54455131
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 RUN: dispatch enable
   * - 0x008
     - REF_STREAM
     - RW
     - 0
     - 5:0 stream whose frame start loads the timer
   * - 0x00C
     - SLOT_CYCLES_N
     - RW
     - 60000
     - 16:0 timeslot length in mode N, core_clk cycles
   * - 0x010
     - SLOT_CYCLES_H
     - RW
     - 72000
     - 16:0 timeslot length in mode H, core_clk cycles
   * - 0x014
     - FRAME_SLOTS
     - RW
     - 8
     - 3:0 timeslots per frame, 1 to 8
   * - 0x018
     - MODE
     - RW
     - 0x800
     - write: 0 target mode, 31:16 switching frame. An accepted write stores bits 0 and 31:16. Read: 0 target mode, 8 current mode, 9 switch pending, 10 last write rejected, 11 waiting for the first mode write after a core reset, 31:16 switching frame
   * - 0x01C
     - STATUS
     - RO
     - 0
     - 0 timer loaded, 10:8 current timeslot
   * - 0x020
     - FRAME
     - RW
     - 0
     - 15:0 read: current frame number. Write: loaded into the frame counter at the next reference frame start
   * - 0x030
     - DROP_COUNT
     - RO
     - 0
     - 15:0 samples dropped, saturating, cleared on read
   * - 0x034
     - SLIP_COUNT
     - RO
     - 0
     - 15:0 slot starts outside the timer's window, saturating, cleared on read
   * - 0x038
     - LATE_COUNT
     - RO
     - 0
     - 15:0 bursts that missed their deadline, saturating, cleared on read
   * - 0x040 + 4e
     - BURST_CYCLES e
     - RO
     - 0
     - 15:0 largest cycle count of any burst of engine e mod 2 of partition e/2 since the last read, cleared on read (0 for an engine that the build does not have)
   * - 0x080
     - CTX_ADDR
     - RW
     - 0
     - 7:0 context address {timeslot[2:0], carrier[4:0]}
   * - 0x084, 0x088
     - CTX_WDATA_LO, CTX_WDATA_HI
     - RW
     - 0
     - context word to write, bits 31:0 and 63:32
   * - 0x08C
     - CTX_CMD
     - RW
     - 0
     - write 1: write the context word at CTX_ADDR; write 2: read it into CTX_RDATA. Read: bit 31 busy
   * - 0x090, 0x094
     - CTX_RDATA_LO, CTX_RDATA_HI
     - RO
     - 0
     - context word read, bits 31:0 and 63:32
   * - 0x0A0
     - LOG_ADDR
     - RW
     - 0
     - 7:0 log address {timeslot[2:0], carrier[4:0]}
   * - 0x0A4
     - LOG_CMD
     - RW
     - 0
     - write 2: read the log word at LOG_ADDR into LOG_RDATA. Read: bit 31 busy
   * - 0x0A8
     - LOG_RDATA
     - RO
     - 0
     - log word read

.. list-table:: Context word (one per timeslot and carrier)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - enable: equalize this carrier's bursts in this timeslot
   * - 6:1
     - window start, two's complement symbols relative to the nominal training position
   * - 10:7
     - window length less 1 (1 to 16 timing hypotheses)
   * - 18:11
     - detection threshold
   * - 63:19
     - reserved, stored and read back

.. list-table:: Log word (one per timeslot and carrier, written when the burst's last word leaves)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - class
   * - 5:3
     - training sequence
   * - 6
     - mode
   * - 7
     - late
   * - 15:8
     - quality
   * - 23:16
     - timing offset
   * - 31:24
     - noise level

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI context or log command and the scheduler on the same SRAM
     - The scheduler goes first. The command waits with busy set and completes within 16 core_clk cycles.
   * - Two engines on one sample buffer SRAM
     - The engines take read cycles in turn, so each gets at least every second cycle.
   * - The sample writer and an engine on one sample buffer SRAM
     - The writer goes first and the engine's read waits. This happens only within 384 cycles of a slot start.
   * - A MODE write while a switch is pending
     - The write is rejected and MODE bit 10 is set. The pending switch goes ahead.
   * - A MODE write later than 768 cycles before the boundary of the frame that it names
     - The write is rejected and MODE bit 10 is set.
   * - Bursts of several partitions finishing together
     - The output arbiter grants partitions in round-robin order, one whole burst at a time.
   * - A read-clear counter read in the cycle that it counts
     - The read returns the old value and the new count is kept.

Mode switch
-----------

A MODE write names the target mode and the switching frame F. The switch takes place at the timer's boundary into frame F (the boundary at which the frame counter's bits 15:0 become F). A write whose target equals the current mode, with no switch pending, is accepted and changes nothing else.

Around a switching boundary the channelizer sends no sample for 768 cycles (two symbol periods) on each side, and changes its launch clock inside that window. The block changes smp_clk 384 cycles before the boundary and core_clk at the boundary. The sample FIFO ignores smp_valid from the start of the window until the smp_clk handover is complete. Each stream's first sample after the window is symbol 2 of its timeslot and carries both slot start and frame start. The block stores it as symbol 2 and stores symbols 0 and 1 as zero.

The bursts of the last timeslot before the switch are equalized after it, in the mode of their own timeslot, so no burst is lost at a switch.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. No port takes a transfer while the logic behind it is in reset, except that the AXI port ends one taken before its readys fall with SLVERR (below).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - Every core_clk register returns to its reset value, the registers above among them. Bursts in flight and queued jobs are abandoned, and sb_valid is low. Both clock muxes return to mode N through the normal handover, and cfg_clk_o keeps running. The sample FIFO is emptied on both sides. The context and log SRAMs keep their contents. After release the FIFO ignores smp_valid (MODE bit 11) until software writes MODE. That first write switches both clocks at once to the named mode, and then the FIFO takes samples again.
   * - smp_rst_n
     - The sample FIFO is emptied on both sides. It takes samples from the third smp_clk edge after smp_rst_n rises, and samples captured before that edge are dropped and counted. Everything on core_clk carries on.
   * - cfg_rst_n
     - The AXI front end returns to idle and a transaction in flight gets no response. Every core_clk register keeps its value, and a write is either applied whole or not at all.

While cfg_rst_n is asserted, s_axi_awready, s_axi_wready and s_axi_arready are low. After core_rst_n is asserted they fall at one of the next three cfg_clk edges and stay low until it is released; a transfer taken before they fall is ended with SLVERR. On the AXI port, a transfer offered in the first cycle after a reset is released is accepted.
