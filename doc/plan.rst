Tugtupite-EQ design specification
==================================

Tugtupite-EQ synchronizes and equalizes the uplink bursts of 32 GSM/EDGE carriers, each received on two antennas, and sends soft values to the channel decoder. It is built in IHP SG13G2 and runs at 104 MHz in mode N and at 124.8 MHz in mode H. The block has two levels. The top level ``eq_top`` holds the sample input, the slot scheduler, the output arbiter and the registers, and it places the hardened partition ``eq_part`` four times. Each partition serves eight carriers with four sample buffers and one burst engine. The block was planned at about 112,000 placed cells (4 x 23,000 in the partitions and 20,000 at the top) and 26 SRAMs with two engines per partition. The first synthesis gave an engine of about 34,000 cells, so the build has one engine per partition, about 182,000 cells and 22 SRAMs.

This document gives the design and derives its main sizes and margins. The ports, formats and registers that you see from outside are the contract of :doc:`interface`, and the ports between the levels and between the units are the contract of :doc:`internal`.

Data flow
---------

A sample travels through the block in these steps:

#. The channelizer sends at most one sample per smp_clk cycle on the west port. An asynchronous FIFO carries it into the core_clk domain.
#. The sample steering counts the symbols of each of the 64 streams and writes the sample into the partition that owns its carrier (carrier bits 4:3), in the buffer half of the current slot parity.
#. Once both streams of a carrier have started their next timeslot, the slot scheduler queues the carrier's burst, reads its context word and offers the job to the partition.
#. The partition gives the job to its lowest-numbered idle engine. The engine correlates the training sequences, estimates the channel and noise, classifies the burst, runs the sequence estimator and stores the soft values in its survivor SRAM.
#. When the whole burst is stored, the engine asks for the output. The partition, and then the top's output arbiter, grant one whole burst at a time, and the burst leaves on the east port as a header word followed by its soft-value words.
#. When the last word has left, the scheduler writes the burst's result into the log SRAM.

Timing follows the sample stream. The slot and frame timer is loaded from the frame start of a reference stream, and a burst is dispatched only after its streams have marked the start of the next slot. Each job carries the buffer parity, the mode, the timeslot and the frame number of its burst. A burst then stays correct when the timer, the mode or the dispatch order moves.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Function
   * - eq_top
     - clk_ctrl
     - glitch-free muxes for core_clk and smp_clk, the cfg_clk divider, test clock muxes and reset synchronizers
   * - eq_top
     - smp_fifo
     - asynchronous FIFO from smp_clk to core_clk, 8 entries of 28 bits with Gray pointers
   * - eq_top
     - smp_steer
     - symbol counters and slot parity of the 64 streams, write requests to the owning partition, burst queueing
   * - eq_top
     - axi_regs
     - AXI4-Lite slave on cfg_clk, register file, indirect access to the context and log SRAMs
   * - eq_top
     - mode_ctrl
     - slot and frame timer locked to the reference stream, switch between modes N and H at a frame boundary
   * - eq_top
     - slot_sched
     - context load from ``ctx_ram``, dispatch to the engines, result log into ``log_ram``
   * - eq_top
     - out_arb
     - round-robin merge of the four partitions' bursts onto the east port, one whole burst per grant
   * - eq_part
     - sample_wr
     - writes each 20-bit sample into its third of a 64-bit buffer word under the SRAM bit mask
   * - eq_part
     - buf_arb
     - arbitration of the four buffer SRAMs between the writer and the engines, cycle by cycle
   * - eq_part
     - burst_engine
     - correlator bank, least-squares channel and noise estimator, burst classifier, sequence estimator with soft output (ENGINES copies)
   * - eq_part
     - part_out
     - merges its engines' bursts and results onto the partition ports

The units are specified in :doc:`top_units`, :doc:`partition`, :doc:`engine_front` and :doc:`engine_back`.

``ENGINES`` is the number of burst engines in a partition and the block's sizing parameter. It was planned at 2 and may be 1 or 2. It is set to 1, because one engine alone synthesizes to about 34,000 cells and two would put a partition over the 69,000 cells that its sign-off allows. The value is the default of a parameter of ``eq_part``, taken from ``eq_pkg::ENGINES``, because the top places the partition with no parameter override. The partition sees local carriers 0 to 7, and the top adds the partition number.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 40

   * - Memory
     - Kit macro
     - Count
     - Address and use
   * - sample buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 per partition
     - SRAM index {parity, antenna}, address {carrier[2:0], word[5:0]}
   * - survivors
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 per engine
     - one word per trellis step, then the decided symbols and the soft values
   * - burst context
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1 at the top
     - address {timeslot[2:0], carrier[4:0]}
   * - result log
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 at the top
     - address {timeslot[2:0], carrier[4:0]}

With two engines the block holds 4 x (4 + 2) + 2 = 26 SRAMs, and 22 with one. Each SRAM is instantiated through its wrapper, with the BIST port tied off and A_DLY tied high.

Slot timing
-----------

A symbol period is 384 core_clk cycles in both modes, and the two modes give a timeslot of the same duration.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Mode N
     - Mode H
   * - core_clk and smp_clk
     - 104 MHz and 78 MHz
     - 124.8 MHz and 93.6 MHz
   * - symbol rate of a stream (core_clk / 384)
     - 270.833 ksym/s
     - 325 ksym/s
   * - timeslot
     - 156.25 symbols, 60,000 cycles
     - 187.5 symbols, 72,000 cycles
   * - timeslot duration
     - 576.9 us
     - 576.9 us
   * - sample rate of 64 streams
     - 17.33 Msps
     - 20.8 Msps
   * - core_clk cycles per sample, on average
     - 6
     - 6
   * - smp_clk cycles per sample, on average
     - 4.5
     - 4.5
   * - samples of one stream in a timeslot, at most
     - 157
     - 188

A stream has 64 buffer words in a slot, and 64 x 3 = 192 symbol places cover the 188 samples of a mode H slot with four to spare. The FIFO is read at up to one sample per core_clk cycle, which is 1.33 times the fastest write rate (one per smp_clk cycle), so it fills only while a write pointer crosses into the core domain. It holds at most four samples then, including its output register, and its 8 entries leave the same again in hand. The write side is closed while core_clk pauses at a mode switch.

Engine cycle budget
-------------------

An engine must clear a burst, context load included, in at most 6,500 core_clk cycles in mode N and 7,800 in mode H. With one engine per partition a mode H burst must also keep within the bound of 7,349 cycles that the section Deadline below derives for the bursts cleared after a switch to mode N. The planned phases are given below for the longest normal bursts (148 trellis steps in mode N and 172 in mode H). Correlation, estimation and classification do not depend on the burst length. The trellis passes take one cycle per step for GMSK and up to eight per step for 8PSK, and they grow with the number of steps.

.. list-table:: Planned cycles per burst
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Phase
     - GMSK, N
     - GMSK, H
     - 8PSK, N
     - 8PSK, H
   * - context load and job transfer
     - 50
     - 50
     - 50
     - 50
   * - correlation
     - 1,500
     - 1,500
     - 1,500
     - 1,500
   * - channel and noise estimate
     - 600
     - 600
     - 600
     - 600
   * - classifier and table build
     - 200
     - 200
     - 200
     - 200
   * - forward pass
     - 160
     - 185
     - 1,250
     - 1,450
   * - traceback
     - 200
     - 230
     - 200
     - 230
   * - soft-output pass
     - 180
     - 210
     - 1,300
     - 1,500
   * - output drain (2 cycles per word)
     - 32
     - 38
     - 90
     - 106
   * - total
     - 2,922
     - 3,013
     - 5,190
     - 5,636
   * - waiting for the output, worst case
     - 630
     - 742
     - 630
     - 742
   * - total with the wait
     - 3,552
     - 3,755
     - 5,820
     - 6,378
   * - limit
     - 6,500
     - 7,800
     - 6,500
     - 7,800

The drain is budgeted at two cycles per 64-bit word because the 32-bit survivor SRAM gives half an output word per read. The worst wait occurs when every engine finishes in the same cycle and a burst is granted last, behind the other engines' 8PSK bursts of up to 53 words (3 x 132 = 396 cycles in mode H with one engine per partition, at the measured 2.5 cycles per word). The budget assumes that sb_ready is high. Backpressure from the channel decoder adds to the count one for one. The measured phases are given in :doc:`engine_front` and :doc:`engine_back`.

You can read the largest count of each engine since the last read in BURST_CYCLES. The count starts when the engine takes the job and leaves out the few cycles of the scheduler's context read ahead of it, which the first row of the table budgets together with the job transfer. The testbench prints the largest value of its load runs as the figures ``burst_cycles_n`` and ``burst_cycles_h``, which the limits bound at 6,500 and 7,800.

A partition receives eight bursts per slot. Two engines clear them in 4 x 6,500 = 26,000 of the 60,000 cycles of a mode N slot, and in 4 x 7,800 = 31,200 of the 72,000 cycles of a mode H slot. One engine needs 8 x 6,500 = 52,000 and 8 x 7,800 = 62,400 cycles.

Deadline
^^^^^^^^

A burst's last word must leave within the slot length less 384 cycles of the slot start that queued it, which is 59,616 cycles in mode N and 71,616 in mode H. Jobs are queued within 384 cycles of the timer's boundary. With one engine the eight bursts of a partition therefore end by 384 + 52,000 = 52,384 cycles after the boundary in mode N, and the earliest of their deadlines falls 59,616 - 384 = 59,232 cycles after it. With two engines the margin is large in every case.

At a switch from mode H to mode N, the bursts of the last mode H slot are queued by the streams' first slot starts in mode N and cleared in that slot. With ENGINES = 1, as built, the eighth mode H burst of a partition must therefore leave within 59,616 cycles of the mode N slot's start. The streams of that slot mark their start on symbol 2, two symbol periods (768 cycles) after the slot begins, so the bursts must leave within 59,616 - 768 = 58,848 cycles of the marked slot start, and the bound on burst_cycles_h follows from the RTL as below. The scheduler's late check counts from the same real start: a burst queued by a mark within 1,536 cycles after a switching boundary, in either direction, gets a deadline 768 cycles shorter than one queued by an ordinary mark, so LATE_COUNT and the late bit judge it against 58,848 cycles in mode N and 70,848 in mode H.

The engine is idle when the first of these bursts is queued. By the sum below, the bursts of the slot before end within 59,616 cycles of their own slot start, and the first mode N slot start comes at least 72,000 + 768 - 384 = 72,384 cycles after that slot start, because no stream marks a slot start within two symbol periods after a switching boundary. The engine therefore starts on the first carrier queued. The scheduler fetches the next job while a burst runs and dispatches the lowest-numbered carrier queued, so the bursts follow each other with only the job handshake between them. A burst dispatched later was queued no earlier than the first, so its deadline is no earlier either. The spread of the streams' slot starts (up to 384 cycles from the reference, and 768 to 1,152 cycles after the timer's boundary at a switch) therefore never shortens the time, and the worst case is a partition whose eighth burst belongs to a carrier that marked its slot start together with the first. The time from the first slot start to the eighth burst's last word on the east port is then made up as follows.

.. list-table:: Mode H bursts cleared in a mode N slot, one engine
   :header-rows: 1
   :widths: 30 16 54

   * - Part
     - Cycles
     - Stages in the RTL
   * - slot start sample to the first job handshake
     - 13 to 14, at most 18
     - sample FIFO (input register and write on smp_clk, two-flop synchronizer and read on core_clk), the queue register of smp_steer, the pending flag, context read and job register of slot_sched, job_valid, and the job register of eq_part. The four cycles above 14 cover context reads of other partitions and a register command that can take the context SRAM first.
   * - eight bursts
     - 8 x burst_cycles_h
     - BURST_CYCLES, from the job handshake to the handshake of the last word with part_out. It includes the wait for the east port behind the other partitions' bursts, except for a burst of one word (dummy or none), which part_out takes at once, and the drain.
   * - between two bursts, seven times
     - 5 each, 35
     - busy of the engine, job_ready of eq_part, ready_seen and job_valid of slot_sched, the job register of eq_part
   * - last handshake to the east port
     - 3
     - the output register of part_out, the input register and output slot of out_arb
   * - total beside the bursts
     - 56
     -

The eight bursts can therefore take 58,848 - 56 = 58,792 cycles, and burst_cycles_h must not exceed 58,792 / 8 = 7,349 cycles. That is 451 cycles below the budget of 7,800 and 172 cycles above the 7,177 of the workload run. Eight bursts at 7,800 would end 3,608 cycles late. The locked limit on burst_cycles_h stays at 7,800, the top's sign-off configuration adds 7,349 as a goal, and the H to N switch run with full-length slots (see :doc:`testplan`) checks this case with eight 8PSK bursts per partition. The measured figures in the table come from that run. The bound assumes that sb_ready stays high, and backpressure from the channel decoder adds to the time one for one.

The budgets also keep the engines' reads ahead of the writer. The writer returns to a carrier's buffer half at the carrier's second slot start after the burst was queued. If the carrier's two streams lie at opposite ends of the 384-cycle window, that is 60,000 - 768 = 59,232 cycles after the queueing slot start in mode N, later than any budget above.

Memory layout
-------------

Sample buffer
^^^^^^^^^^^^^

Each partition has four 512x64 buffers, one for each parity and antenna. The address is {carrier[2:0], word[5:0]}, which gives a carrier 64 words in each buffer. Word w holds symbols 3w, 3w+1 and 3w+2 in bits 19:0, 39:20 and 59:40, each as {Q[9:0], I[9:0]}, and bits 63:60 are written as zero. A sample is written alone under a bit mask that covers its 20 bits. At a switching boundary the write of symbol 2 also clears symbols 0 and 1. The writer writes the parity of the current slot and the engines read the other parity. The two meet on one SRAM only within 384 cycles of a slot start. An engine reads both antennas at the same address in one cycle, which gives it three symbols of each antenna.

A partition receives a quarter of the samples, which is one sample per 24 core_clk cycles on average, and each buffer of the current parity is written once per 48 cycles. The GMSK forward pass takes one step per cycle and needs one read per three steps. An engine gets at least every second read cycle, which covers that rate.

Survivor SRAM
^^^^^^^^^^^^^

Each engine has one 256x32 survivor SRAM, which it uses in three passes:

#. The forward pass writes one decision word per trellis step at the step's address. A GMSK word holds 16 bits (one per state) and an 8PSK word holds 24 bits (3 bits for each of 8 states). The longest burst has 172 steps, against 256 words.
#. The traceback reads the words backwards and writes each decided symbol back in place of the word that it has read.
#. The soft-output pass runs forward again and packs four 8-bit soft values into each word that it has already read. After step k it has produced at most 3(k + 1) values, which take at most (3k + 6) / 4 words, no more than the k + 1 words that it has read. The largest burst (8PSK, mode H, 414 values) takes 104 words.

The output drain then reads the stored values out, two words for each 64-bit output word. Since the whole burst is stored before the engine asks for the output, a grant lasts only as long as its 16 to 53 words take to drain. The formats are given in :doc:`engine_back`.

Context and log
^^^^^^^^^^^^^^^

The context SRAM (256x64) holds one context word for each of 8 timeslots and 32 carriers, 256 words in all, at address {timeslot[2:0], carrier[4:0]}. The scheduler reads the word of each burst as it dispatches the job. The log SRAM (256x32) holds one log word at the same address, written when the burst's last word leaves. You reach both SRAMs through the indirect registers CTX_ADDR, CTX_CMD, LOG_ADDR and LOG_CMD, and the scheduler has priority over your commands.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Clock
     - Source
     - Mode N
     - Mode H
     - Shift mode
   * - core_clk
     - glitch-free mux of ports core_clk_n and core_clk_h
     - 104 MHz
     - 124.8 MHz
     - scan_clk
   * - smp_clk
     - glitch-free mux of ports smp_clk_n and smp_clk_h
     - 78 MHz
     - 93.6 MHz
     - scan_clk
   * - cfg_clk
     - core_clk divided by 2 after the mux, forwarded on cfg_clk_o
     - 52 MHz
     - 62.4 MHz
     - scan_clk
   * - scan_clk
     - port scan_clk
     - not used
     - not used
     - 25 MHz

The generator ports keep their names as clock names in the constraints. cfg_clk and core_clk are timed as synchronous clocks, and smp_clk is asynchronous to both. Only the AXI front end runs on cfg_clk. Each engine runs on a separate gated clock (``sg13g2_slgcp_1``), enabled while the engine has a burst and forced on by scan_en. The sign-off modes are ``func_h`` (the main mode), ``func_n`` and ``shift``.

Insertion delay
^^^^^^^^^^^^^^^

The two core_clk generator ports sit next to each other on the north edge, with the mux right behind them. The modes then share the whole tree after the mux and differ only in the short path from each port to the mux. A trunk runs down the vertical arm to the crossing, where it branches to the clock pins at the four partitions' inner corners and to the top's sinks.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Limit
     - Plan
   * - core_clk
     - 5.1 ns to every flop and SRAM
     - 1.6 ns from the ports to a partition's clock pin and 3.2 ns inside the partition, 4.8 ns in all. The top's sinks are balanced to the partitions' mean.
   * - core_clk, N against H
     - 0.2 ns
     - only the paths from the two ports to the mux differ
   * - cfg_clk
     - 5.1 ns
     - balanced to core_clk at the top's registers within 0.3 ns
   * - smp_clk
     - 2.8 ns
     - mux at the north ports, trunk to the smp_clk domain at the crossing, about 2.0 ns

The core_clk plan leaves 0.3 ns of the limit for the tree's spread. The smp_clk domain (the west input register and the FIFO's write half) is placed near the crossing, about 1.1 mm from the clock ports. A tree from the north ports to the west edge would take about 2.5 mm and 3.2 ns at the slow corner. The samples are carried instead as data from the west edge to the crossing, about 1.6 mm within 5.6 ns (10.68 ns less the 4.8 ns input delay and 0.25 ns of uncertainty).

The clocks as constrained in each mode are given in :doc:`constraints`.

Skew and uncertainty
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Limit
   * - core_clk skew across the block
     - 0.8 ns
   * - core_clk skew within a partition
     - 0.5 ns
   * - skew of smp_clk, cfg_clk and scan_clk
     - 0.5 ns
   * - setup uncertainty
     - 0.25 ns
   * - hold uncertainty
     - 50 ps
   * - on-chip variation, early and late, on cells and nets
     - 5%

For ordinary logic in mode H, 8.013 ns less the uncertainty, a register's clock to output (about 0.45 ns at the slow corner), its setup (about 0.2 ns), the 5% derate and the local skew leave about 6.3 ns. That is 25 to 30 levels of kit gates, or most of a 16 x 16 multiplier.

Scan
^^^^

Full scan covers every flop except the clock muxes' and reset synchronizers' flops, which test_mode bypasses. The top has eight chains. Chain i runs through the top's flops and then through chain i of each partition in turn. Each chain keeps its smp_clk and cfg_clk flops at one end, with a lockup latch (``sg13g2_dllrq_1``) where it changes tree, and no chain ends on the first stage of a synchronizer. The chains are stitched in the layout, and the RTL ties scan_out low.

In shift mode scan_clk drives all three trees. A delay ahead of the smp_clk test mux balances that short tree to the core tree.

SRAM timing
-----------

The figures below are read from the kit's Liberty views of the three macros, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -55 C). They are taken at clock slews of 62 to 192 ps, data slews of 29 to 107 ps and output loads of 1.4 to 10 fF. The sizes are those of the macros' LEF views.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 512x64
     - 256x64
     - 256x32
   * - size (um)
     - 784.48 x 191.34
     - 784.48 x 118.78
     - 416.64 x 118.78
   * - clock to data out, slow
     - 6.32 to 6.50 ns
     - 5.07 to 5.24 ns
     - 5.04 to 5.22 ns
   * - clock to data out, fast
     - 2.33 to 2.39 ns
     - 1.86 to 1.92 ns
     - 1.85 to 1.91 ns
   * - data and mask hold, slow
     - 0.86 to 1.09 ns
     - 0.86 to 1.09 ns
     - 0.77 to 0.94 ns
   * - data and mask hold, fast
     - 0.32 to 0.42 ns
     - 0.32 to 0.42 ns
     - 0.29 to 0.37 ns
   * - address hold, slow and fast
     - 0.65 to 1.00 ns, 0.26 to 0.42 ns
     - 0.65 to 1.00 ns, 0.26 to 0.42 ns
     - 0.65 to 1.00 ns, 0.26 to 0.42 ns
   * - enable hold, slow and fast
     - 0.33 to 0.56 ns, 0.13 to 0.27 ns
     - 0.33 to 0.56 ns, 0.13 to 0.27 ns
     - 0.33 to 0.56 ns, 0.13 to 0.27 ns
   * - data, mask and address setup, slow
     - -0.97 to -0.55 ns
     - -0.97 to -0.55 ns
     - -0.89 to -0.55 ns
   * - enable setup, slow
     - -0.23 to 0.49 ns
     - -0.23 to 0.49 ns
     - -0.23 to 0.49 ns
   * - largest load on data out
     - 64 fF
     - 64 fF
     - 64 fF

Read path
^^^^^^^^^

The 512x64 read is the tightest path of the block. In mode H at the slow corner it leaves 8.013 - 6.50 x 1.05 - 0.20 - 0.25 = 0.74 ns, after the late derate on the access time, the capture register's setup and the setup uncertainty. That margin must also cover the wire and the clock derate on the part of the tree that the SRAM and its register do not share. In mode N the same path leaves 2.34 ns, and the 256-word SRAMs leave about 2.1 ns in mode H.

The data out of each buffer SRAM therefore goes straight into a register within 50 um of its pins, with no logic between them. A 50 um wire and the register's input keep the load near 10 fF, within the range of the figures above, with an output slew below 0.1 ns. A longer wire would add delay and slew to a path that has no room for either, and about 350 um of wire (at about 0.17 fF/um) would reach the 64 fF limit. The engine takes the data from that register one cycle later, and rd_valid comes two cycles after rd_gnt. The SRAM clock may be taken from an earlier tap of the tree, within the partition's skew limit, which adds the difference to the read margin.

Input hold
^^^^^^^^^^

The slow corner, not the fast one, sets the SRAMs' hold needs. A register of the kit (``sg13g2_dfrbp_1``) gives 0.3 to 0.45 ns from clock to output at the slow corner, against a data and mask hold of up to 1.09 ns plus 50 ps of uncertainty. Without help, each of the 128 data and mask inputs of a 512x64 SRAM would need about 0.5 to 0.8 ns of added delay. An earlier SRAM clock, as for the read path, covers most of it, and hold repair adds the rest. The negative setup of these inputs leaves room for both.

Outline
-------

The outline was first sized from the requirement's estimates of 23,000 cells and 1.45 mm2 for a partition, 20,000 cells and 0.9 mm2 for the top, and 6.7 mm2 in all (see Partition and Top below). It was then fixed from the frozen netlists (see Outline at RTL freeze), and it is now derived from release 2.1's netlists (see Outline of release 2.1). The layout itself is given in :doc:`floorplan`.

Outline of release 2.1
^^^^^^^^^^^^^^^^^^^^^^

The outline follows from the cell area at the floorplan, scan flops included, and from what the two arms must hold. Utilization is the cell area over the level's own area. The own area is the core less the area that every macro and its 6 um halo cover inside the core, where a halo beyond the core's edge covers nothing and two overlapping halos count once. The targets are 62% in the partition and 64% at the top, in a 1.4:1 top. ``flow/scripts/outline.py`` does the arithmetic below, and the floorplan check measures the own area in the same way on the layout. Pins and tracks lie on the flow's routing grid, 0.48 um across on the vertical layers Metal2 and Metal4 and 0.42 um up on the horizontal layers Metal3 and Metal5.

The vertical arm is as wide as its north pin row needs. The north edge carries 115 pins (AXI, clocks and resets) on Metal4 at 0.96 um, two tracks apart, so the row is 114 x 0.96 = 109.44 um long. The row lies between the partitions' 6 um halos, which needs 121.44 um, and the arm is rounded up to a whole pin pitch, 127 x 0.96 = 121.92 um, so that the row's centre and every pin lie on a Metal4 track. The arm's rows end at the partitions' halos, so the pins cover them across the whole arm, and the arm's top row is left out because no via stack can reach its rail under the pins. The clock trunk runs down the middle of the arm in its rows and takes no width of its own.

The arm must also carry the nets that cross it north of the crossing, which run on the vertical tracks, with at least a fifth of those tracks free. 121.92 um give 2 x 254 = 508 tracks on Metal2 and Metal4, which allows up to 406 crossing nets, against 216 on release 2.0's placed top. With half of Metal2 taken by the cells' own pins and wires the arm still leaves 381 tracks for them. The south end carries only the 18 test pins on Metal4 at 2.4 um (40.8 um).

The horizontal arm holds the context SRAM (784.48 x 118.78 um in its LEF view), 60 um from the west edge, and the log SRAM (416.64 x 118.78 um), 60 um from the east edge. Each has a 6 um row halo on its north edge, which has no pins, and a 20 um placement blockage at its pin edge, and the lower partitions keep their 6 um halo. That is at least 6 + 118.78 + 20 + 6 = 150.78 um, or 40 rows. The channel below the blockage takes what the top's target leaves, in whole rows, so that the arm's edges stay on the rows of the partitions. At 44 rows (166.32 um) the channel is 15.54 um, four rows of cells for the SRAMs' interface, and the SRAMs' nets and the west port's samples run east over the blockage and, on Metal5, over the SRAMs. The 66 east pins and 29 west pins on Metal3 at 2.1 um, five tracks apart, take 136.5 and 58.8 um of the 154.32 um between the partitions' halos.

Both arms hold rows, so neither is a plain channel. The only plain channels are the halos and the 12 um gap between the partition's SRAM pairs, all within the 60 um limit.

The partition's area follows from its own area and its macros. The buffer column stands on the partition's west edge from its south edge to its north edge, so its macros cover (784.48 + 6) x (4 x 191.34 + 4 x 6 + 12) = 633,795 um2, and the survivor SRAM in the north-east corner covers (416.64 + 6) x (118.78 + 6) = 52,737 um2. The partition's shape follows from the top. The top is 2 x partition width + vertical arm wide and 2 x partition height + horizontal arm high, and 1.4 times as wide as high, so the partition's width is 1.4 times its height plus (1.4 x horizontal arm - vertical arm) / 2. Its height is rounded to whole rows and its width to whole sites. At the top, each partition covers its own area and a halo on its two inner edges, and each top SRAM its area with a halo on three sides, since its north halo lies in the upper partitions' halo.

The derivation gives a vertical arm of 121.92 um and a horizontal arm of 44 rows (166.32 um), with the partition at 1500.00 x 1031.94 um (62.2%) and the top at 3121.92 x 2230.20 um (64.1%, 6.963e6 um2). That top does not route. Global routing overflowed at the crossing and along the context SRAM's channel by 4 to 2,009 tracks in every placement tried, and by 88 to 287 tracks with one to three rows more (62.7% to 60.0%), because the top's logic all draws to the crossing and to the partitions' pins beside it, and the SRAMs' nets and the west samples leave through a channel of four rows (run "Release 2.1", Outline). The released outline therefore keeps release 2.0's arms, 140.16 um and 185.22 um, and derives the partition at its target from them. The top fills 63.8% of it, within the band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - cell area at the floorplan
     - 0.536 mm2
     - 0.357 mm2
   * - own area at the target
     - 0.536 / 0.62 = 0.865 mm2
     - 0.357 / 0.64 = 0.558 mm2
   * - covered by macros and halos
     - 0.686 mm2
     - 6.421 mm2
   * - outline
     - 1503.84 x 1031.94 um (3,133 sites by 273 rows)
     - 3147.84 x 2249.10 um, 1.3996:1
   * - die area
     - 1.552e6 um2 (goal 1.45e6)
     - 7.080e6 um2 (goal 6.7e6)
   * - own area of the outline
     - 0.866 mm2
     - 0.660 mm2
   * - utilization at the floorplan
     - 62.0%
     - 63.8%

The utilization at the floorplan is that of release 2.6's layout (run "Release 2.6"), whose top holds the logic added since release 2.1 and the buffers of its timing repair, and whose SRAMs keep a 4.38 um gap to the partitions above in place of a 6 um row halo, so the top lies inside its band. Both dies stay above their goals, by 7.0% and 5.7%, because the partition's cells need 0.536 mm2 where 62% of a 1.45 mm2 partition holds 0.471 mm2 beside its macros (see Release 2.0: area recovery).

The floorplan check holds each level's utilization at the floorplan within one point of its target, 61% to 63% in the partition and 63% to 65% at the top. Rounding the partition's height to whole rows moves the partition's utilization by up to 0.8 point, and the horizontal arm, chosen in whole rows, moves the top's by about 2 points a row, so the row nearest the target always lies within one point of it. A level whose cell area changes by more than the point that is left fails the check until the outline is derived again. Release 2.0's outline fails it at both levels, at 60.4% (partition) and 53.7% (top) by this measure, because its own area counted the halos beyond the core's edge, its vertical arm was wider than its pins need and its horizontal arm kept a 34 um channel.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The figures below come from the synthesis of the frozen RTL, with the array-read fix that followed the freeze, and with scan flops swapped in at the floorplan. Utilization is the cell area over the level's own area, which is the core less every macro with a 6 um halo (the top's partitions included).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - cells after synthesis
     - 45,858
     - 20,229
   * - cell area at the floorplan
     - 0.706 mm2
     - 0.422 mm2
   * - own area at the target
     - 0.706 / 0.62 = 1.14 mm2
     - 0.422 / 0.64 = 0.66 mm2
   * - outline
     - 1636.32 x 1126.44 um
     - 3412.80 x 2438.10 um, 1.3998:1
   * - die area
     - 1.843e6 um2 (goal 1.849e6)
     - 8.321e6 um2 (goal 8.35e6)
   * - own area of the outline
     - 1.139 mm2
     - 0.654 mm2
   * - utilization at the floorplan
     - 62.0%
     - 64.4%

The partition's area follows from its own area and its five macros, and its shape from the top. The top is 2 x partition width + vertical arm wide and 2 x partition height + horizontal arm high, and it must be 1.4 times as wide as high. The vertical arm keeps 140.16 um, which its wires need north of the crossing. The horizontal arm holds the context SRAM (118.78 um), its pin channel (60.44 um) and one row halo of 6 um on the SRAM's north edge, which has no pins, so it is 185.22 um high. With the partition's area and both arms fixed, the partition's shape follows from 1.4:1: 1636.32 x 1126.44 um, 5.28 um narrower and 3.78 um taller than before.

Two earlier outlines missed the target. The first kept a 200.34 um horizontal arm with 20 um halos all round the SRAM, which left the top at 59.7%, and a trial that narrowed the vertical arm to 119.52 um instead stopped in the top's power grid (PDN-0179). The run "Outline at 64% and routing capacity of the cross" records the outline above and the routing changes that it needed.

Partition
^^^^^^^^^

The partition's six SRAMs take 4 x 0.150 + 2 x 0.049 = 0.70 mm2. The remaining 0.75 mm2 of the estimate holds 0.47 mm2 of cells at 62%, which is about 20 um2 per cell. The partition has two regions, and each is sized for 62% by itself:

- The buffer column holds the four 512x64 SRAMs on the outer side, as two pairs whose pin edges face a shared logic channel. The channels hold the read registers, the writer and the arbiter, and they are sized here for the 3,000 cells of the partition outside the engines. The column is 784 + 2 x 20 = 825 um wide, and at least 4 x 191 + 4 x 20 + 125 = 970 um high (SRAMs, halos and channels).
- The engine side holds both engines, next to the vertical arm, with each survivor SRAM facing its traceback logic. Its 20,000 cells take 0.40 mm2, which needs 0.65 mm2 at 62%, and 0.745 mm2 with the two survivor SRAMs.

The partition's height is the free figure of the outline, because it sets the shape of the top (see below). At 1,035 um the engine side is 0.745 / 1.035 = 720 um wide, and the partition is about 1,545 x 1,035 um (1.60 mm2). Measured over the whole partition less its SRAMs, its utilization starts at about 52%, because the halos and the column's channels are set by the SRAM size rather than by the cells. Fencing the correlator banks into the column's channels narrows the engine side and raises that figure. The plain channel between the two SRAM pairs is 40 um wide, within the 60 um limit that applies to every plain channel.

The partition's signal pins lie only on the two edges that face the cross, and its clock pin at the inner corner. The four copies are placed as R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east), which turns the pins of each copy to the cross.

Top
^^^

The top is a 1.4:1 rectangle with a partition in each corner and the top's logic in the cross between them. The arms are sized from what they hold:

- The horizontal arm holds the context SRAM (784.48 x 118.78 um in its LEF view) with a pin channel of about 40 um and two halos of 20 um, so it must be at least 119 + 40 + 40 = 199 um high. It carries about 230 east-west nets. Beside the SRAM, 80 um of Metal3 and Metal5 at 0.42 um pitch give about 190 tracks each, and Metal5 also passes over the SRAM.
- The vertical arm holds the AXI slave, the registers and the clock control at its north end, and the clock trunk along its length. At 120 um it gives about 250 tracks on each vertical layer (Metal2 and Metal4 at 0.48 um) for the north ports and the register nets.

The requirement's 0.9 mm2 for the top holds (0.9 - 0.14) x 0.64 = 0.48 mm2 of cells at 64%, about 24 um2 per cell. The cross therefore needs 0.48 / 0.64 = 0.75 mm2 for its cells and 0.20 mm2 for the two SRAMs with their halos, about 0.96 mm2 in all. With partitions of 1,545 x 1,035 um and a 120 um vertical arm, the outline is 3,210 x 2,290 um (7.35 mm2), and the horizontal arm comes out at 2,290 - 2 x 1,035 = 220 um. The cross is then 0.96 mm2, at about 64%.

.. list-table:: Outline on the estimates
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Estimate
   * - partition
     - 1,545 x 1,035 um, 1.60 mm2
   * - buffer column and engine side
     - 825 um and 720 um wide
   * - top
     - 3,210 x 2,290 um, 7.35 mm2
   * - vertical arm and horizontal arm
     - 120 um and 220 um
   * - cross area and top utilization
     - 0.96 mm2, 64%

The top's utilization is very sensitive to the partition's shape, because the horizontal arm spans the whole width. A partition 10 um taller makes the arm about 30 um lower and raises the top's utilization by about 7 points, and a partition of 1,560 x 1,020 um would give a 3,250 x 2,320 um top at about 50%. If the synthesized areas leave no shape that reaches 64% at the top, the figure and its cause are reported with the floorplan. The 7.35 mm2 is above the requirement's 6.7 mm2 because the regions are sized one by one and the arms for their contents.

Ports and domains
^^^^^^^^^^^^^^^^^

The west port's input buffers sit at the west edge, and the smp_clk domain at the crossing. The steering and the scheduler with both top SRAMs lie around the crossing, and the output arbiter at the east end of the horizontal arm. The north edge of the vertical arm carries the clock, reset and AXI ports (115 pins), the east end of the horizontal arm the 66 east-port pins, its west end the 29 sample pins, and the south end of the vertical arm the 18 test pins.

Power
-----

The partition's grid uses Metal5 and TopMetal1, with Metal5 straps across the SRAMs' vertical Metal4 supply pins. The top's grid uses TopMetal1 in the cross and TopMetal2 over the whole block, and it reaches the partitions' TopMetal1 pins from TopMetal2. The top SRAMs' Metal4 pins run parallel to TopMetal1, and the two top SRAMs get separate Metal5 straps, joined to TopMetal1. Those straps are the top's only Metal5 power, and their tracks come out of the horizontal arm's routing. Note that the SRAMs have a separate array supply pin (VDDARRAY!), which must be joined to VDD.

Static IR drop is limited to 3% per rail (36 mV of the 1.2 V supply). The drops of the two levels add, so the limit is shared as 1.5% inside the partition, measured from its TopMetal1 pins, and 1.5% in the top, measured from the top's feed points to those pins.

Resets
------

Each of the three domains has its own reset, asserted asynchronously and released synchronously to its clock. Only the AXI front end is on cfg_clk. The registers that control the core, MODE among them, are core_clk registers on core_rst_n.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What happens
   * - core_rst_n
     - The core returns to its reset state and abandons its bursts and jobs. The clock muxes return to mode N through the normal handover, and cfg_clk keeps running. The sample FIFO is emptied on both sides, and the context and log SRAMs keep their contents. The FIFO takes no samples until you write MODE, and that first write switches both clocks at once to the mode that it names.
   * - smp_rst_n
     - The sample FIFO is emptied on both sides, and samples that arrive before both sides are released are dropped and counted. The core carries on.
   * - cfg_rst_n
     - The AXI front end returns to idle, and a transaction in flight gets no response. The core keeps its registers and runs on as configured. A write is applied whole or not at all, because the core-side write enables are blocked by a synchronized reset request before the front end is cleared.

A reset on either side of the FIFO is carried into the other domain, which holds its pointer and its copy of the other pointer at zero until both sides are released. The mux enables and the divider take synchronous resets to avoid cutting a clock pulse short. The AXI ready signals are low while cfg_rst_n or core_rst_n is asserted. The rules as seen at the ports are given in the section Resets of :doc:`interface`, and the sequences in :doc:`top_units`.

Mode switch
-----------

You request a switch by writing MODE with the target mode and the switching frame. The block switches at the timer's boundary into that frame, with traffic running and without draining the engines, which only see a paused clock. Around that boundary the channelizer sends no samples for two symbol periods on each side and changes its launch clock. The block changes smp_clk one symbol period before the boundary and core_clk at the boundary, and its FIFO takes no samples from the start of the window until the smp_clk handover is complete. Each job carries the mode of its slot, so the bursts of the last slot before the switch are equalized after it in their old format. No pulse at either mux output or on cfg_clk_o is shorter than half a 124.8 MHz period.

The clock muxes and the cfg_clk select are inverting gates in pairs, which keep the width of every pulse along the clock paths at gate level (see :doc:`top_units`). Their stage sizes, the masters of cfg_clk's delay chain and the cfg_clk_o drivers are set by the last stage of the top's layout flow on the routed top, from a size table that sizing rounds on sign-off's parasitics choose (see :doc:`floorplan`). The bound holds when the timed mode switch runs on those parasitics give every mux output pulse at least 4.006 ns and every cfg_clk_o pulse at least 8.0115 ns at both corners. Release 1.2 met it with no margin below a picosecond, and a generator's own duty-cycle error is not covered by it.

The rules as seen at the ports, including when a MODE write is rejected and how the first samples after the quiet window are stored, are given in the section Mode switch of :doc:`interface`. The sequence cycle by cycle is given in :doc:`top_units`.

Parts of the specification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - :doc:`interface`
     - ports, formats, registers and the outcome of requests that meet
   * - :doc:`internal`
     - ports of the partition, the engine and the wrappers
   * - :doc:`top_units`
     - the top's units, their crossings and their reset and switch sequences
   * - :doc:`partition`
     - the partition's write path, read arbitration, output merge and clock gating
   * - :doc:`engine_front`
     - the engine's front end, its number formats and cycle counts
   * - :doc:`engine_back`
     - the sequence estimator, soft output, soft store and drain
   * - :doc:`floorplan`
     - the floorplan and power grid of both levels, from the synthesized areas
   * - :doc:`constraints`
     - clocks, port budgets and timing exceptions
   * - :doc:`model`
     - the reference model and the generated cases
   * - :doc:`testplan`
     - the testbench runs and what each covers
   * - :doc:`area_recovery`
     - release 2.0's area budget, the cost of each change and the outline that follows
   * - :doc:`design_review`
     - the findings of the plan's reviews and the test or run that covers each
