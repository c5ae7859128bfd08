Internal interfaces
===================

This section fixes the ports between the top and the partition, and between the units of a partition. All of them are on core_clk (the partition's ``clk``) unless stated.

Partition ports
---------------

``eq_part`` has the parameter ``ENGINES`` (default ``eq_pkg::ENGINES``, 1 or 2). The top instantiates it four times with no parameter override, as ``u_part0`` to ``u_part3``. Partition p serves carriers 8p to 8p+7, which it sees as local carriers 0 to 7. Every input is registered inside the partition near its pin, and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - core_clk
   * - rst_n
     - in
     - 1
     - core reset, asserted asynchronously, released synchronously by the top
   * - test_mode, scan_en
     - in
     - 1
     - test controls
   * - scan_in, scan_out
     - in, out
     - 8
     - scan chains (scan_out tied low in the RTL, stitched in the layout)
   * - sw_valid
     - in
     - 1
     - sample write request, at most one per cycle
   * - sw_carrier
     - in
     - 3
     - local carrier
   * - sw_antenna
     - in
     - 1
     - antenna
   * - sw_parity
     - in
     - 1
     - timeslot parity that the sample belongs to
   * - sw_symbol
     - in
     - 8
     - symbol number 0 to 191 (word = symbol / 3, lane = symbol mod 3)
   * - sw_clear
     - in
     - 1
     - with sw_symbol 2: write lanes 0 and 1 of word 0 as zero in the same write
   * - sw_iq
     - in
     - 20
     - {Q[9:0], I[9:0]}
   * - job_valid, job_ready
     - in, out
     - 1
     - burst job handshake; the partition gives the job to its lowest-numbered idle engine
   * - job_carrier
     - in
     - 3
     - local carrier
   * - job_parity, job_mode
     - in
     - 1
     - buffer parity of the burst's samples, and the mode of its timeslot
   * - job_slot
     - in
     - 3
     - timeslot number
   * - job_frame
     - in
     - 16
     - frame number
   * - job_context
     - in
     - 18
     - bits 18:1 of the context word (window start, window length, threshold), the only bits an engine reads
   * - sb_valid, sb_ready
     - out, in
     - 1
     - soft-bit word handshake, held for a whole burst
   * - sb_data
     - out
     - 64
     - header or soft word; the header's carrier field holds the local carrier in bits 21:19 and 0 in bits 23:22
   * - sb_last
     - out
     - 1
     - the burst's last word
   * - res_valid
     - out
     - 1
     - one-cycle pulse when an engine has finished a burst (its last word taken by part_out)
   * - res_engine
     - out
     - 1
     - local engine number
   * - res_cycles
     - out
     - 16
     - cycles from the cycle in which the engine takes the job to the last word taken, saturating

A sample write never waits. Job and soft-bit transfers take place on a rising edge with valid and ready both high.

Engine ports
------------

``burst_engine`` runs on its own gated clock. Its clock gate (``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``) sits in ``eq_part`` and is enabled by ``busy`` or by a job offered to that engine, and forced on by scan_en.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - gated core_clk, core reset
   * - job_valid, job_ready, job_carrier, job_parity, job_mode, job_slot, job_frame, job_context
     - 
     - 
     - as at the partition, except that job_context is the whole 64-bit context word (the partition passes bits 18:1 and zeros); job_ready is ``!busy``
   * - busy
     - out
     - 1
     - from the job handshake until the last word is taken, straight from a register
   * - rd_req
     - out
     - 1
     - sample read request, held until granted
   * - rd_parity
     - out
     - 1
     - the buffer pair to read
   * - rd_addr
     - out
     - 9
     - {carrier[2:0], word[5:0]}
   * - rd_gnt
     - in
     - 1
     - the request is taken in this cycle
   * - rd_valid
     - in
     - 1
     - rd_data0 and rd_data1 hold the words read; exactly two cycles after rd_gnt
   * - rd_data0, rd_data1
     - in
     - 64
     - the words of antenna 0 and antenna 1 at rd_addr
   * - out_valid, out_ready, out_data, out_last
     - 
     - 
     - the burst's words, header first; out_valid rises only when the whole burst is stored
   * - done
     - out
     - 1
     - one-cycle pulse with the last word taken
   * - done_cycles
     - out
     - 16
     - cycles from the cycle in which the engine takes the job to the last word taken, saturating

Buffer SRAMs
------------

A partition has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper ``sram_512x64``, indexed {parity, antenna}. The address is {carrier[2:0], word[5:0]}, and a word holds symbols 3w, 3w+1 and 3w+2 in bits 19:0, 39:20 and 59:40. Bits 63:60 are written as zero. The writer always writes its sample's parity. ``buf_arb`` gives each SRAM in each cycle to the writer if it writes there, else to one engine's read, alternating between the engines when both ask. Read data leaves each SRAM into a register next to its pins, so rd_valid comes two cycles after rd_gnt.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Ports
   * - sram_512x64
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - clk, enable, write, addr[8:0], wdata[63:0], wmask[63:0], rdata[63:0]
   * - sram_256x64
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - clk, enable, write, addr[7:0], wdata[63:0], wmask[63:0], rdata[63:0]
   * - sram_256x32
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - clk, enable, write, addr[7:0], wdata[31:0], wmask[31:0], rdata[31:0]
   * - clock_gate
     - sg13g2_slgcp_1
     - clk_in, enable, test_enable, clk_out
   * - sync_2ff
     - two flip-flops
     - clk, rst_n, d, q (one bit; a parameter gives the reset value)
   * - reset_sync
     - two flip-flops, bypassed by test_mode
     - clk, rst_in_n, test_mode, rst_out_n

An SRAM read is ``enable`` with ``write`` low, and its data is on ``rdata`` after the next rising edge, held until the next read. A write with ``enable`` and ``write`` high changes the bits whose ``wmask`` is 1. The BIST inputs are tied low and A_DLY is tied high.

Front end to sequence estimator
-------------------------------

Inside ``burst_engine`` the front end (sample reader, correlator bank, channel and noise estimator, classifier, table build and matched filter) hands each burst to ``seq_est``, which runs the trellis, the traceback and the soft-output pass, stores the soft values in the survivor SRAM and drains the burst. For the GMSK classes the front end sends the Ungerboeck coefficients and the matched-filter output z. For 8PSK it sends the tap correlations of the Forney metric and, per step, the outputs of every tap for the newest sample.

.. list-table::
   :header-rows: 1

   * - Port of seq_est
     - Dir
     - Width
     - Function
   * - start
     - in
     - 1
     - one-cycle pulse; the st_* inputs below hold from start until done
   * - st_class
     - in
     - 3
     - burst class; none and dummy give a header alone
   * - st_mode
     - in
     - 1
     - mode of the burst's timeslot, which sets its format
   * - st_steps
     - in
     - 8
     - trellis steps L, one per symbol of the burst format
   * - st_header
     - in
     - 64
     - the header word with bits 39:32 (word count) zero; seq_est fills them
   * - st_rho_re, st_rho_im
     - in
     - 4 x 16
     - GMSK classes: Ungerboeck coefficients rho_1 to rho_4 (channel autocorrelation summed over both antennas). 8PSK: the tap correlations R_01 to R_04.
   * - st_cross_re, st_cross_im
     - in
     - 6 x 12
     - 8PSK: the tap correlations R_12, R_23, R_34, R_13, R_24 and R_14, in this order from bit 0. Zero for the other classes.
   * - z_valid, z_ready
     - in, out
     - 1
     - stream handshake, one step per transfer
   * - z_re, z_im
     - in
     - 9 x 16
     - GMSK classes: z_k in lane 0, lanes 1 to 8 zero. 8PSK: w_0 to w_4 of step k in lanes 0 to 4, and w_1 to w_4 turned by an eighth in lanes 5 to 8. Steps k = 0 to L-1 in order.
   * - z_restart
     - out
     - 1
     - one-cycle pulse: the front end sends the stream again from k = 0 (for the soft-output pass)
   * - out_valid, out_ready, out_data, out_last, done
     - 
     - 
     - as the engine's ports

Lane i of z_re is bits 16i+15 : 16i, and cross term i of st_cross_re is bits 12i+11 : 12i. The sequence estimator page gives the exact definitions of R_lm, w_l and the turn. The front end keeps every part of z, w and rho within plus or minus 8,191, and every part of a tap correlation R_lm within plus or minus 1,024, so that a branch metric fits in 19 bits and the path metrics in 20.

For 8PSK ``seq_est`` reads the lanes of a step throughout its eight predecessor reads and raises z_ready only after the last one. The front end must therefore hold the lanes while z_valid is high, as the handshake requires, and it starts the products of a step only while its output register is empty.
