Top units
=========

The top level ``eq_top`` holds the clock and reset control, the sample FIFO, the sample steering, the slot timer and mode control, the slot scheduler with the context and log SRAMs, the output arbiter and the register file with its AXI4-Lite front end. The four partitions are placed as ``u_part0`` to ``u_part3``. This section gives the behaviour that :doc:`interface` leaves to the implementation, so that you can predict every port and register cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - u_clk_ctrl
     - clk_ctrl, clock_mux
     - own
     - clock muxes, cfg_clk divider, reset synchronizers
   * - u_smp_fifo
     - smp_fifo
     - smp_clk, core_clk
     - 8 x 28 asynchronous FIFO with Gray pointers
   * - u_smp_steer
     - smp_steer
     - core_clk
     - symbol numbering, slot pairing, sample writes to the partitions
   * - u_mode_ctrl
     - mode_ctrl
     - core_clk
     - slot and frame timer, MODE and FRAME registers, switch sequence
   * - u_slot_sched
     - slot_sched
     - core_clk
     - burst queue, context fetch, dispatch, result log, BURST_CYCLES and LATE_COUNT
   * - u_ctx_ram, u_log_ram
     - sram_256x64, sram_256x32
     - core_clk
     - context and log SRAMs, address {timeslot[2:0], carrier[4:0]}
   * - u_out_arb
     - out_arb
     - core_clk
     - round-robin merge of the partitions onto the east port
   * - u_axi_regs, u_axi_regs.u_front
     - axi_regs, axi_front
     - core_clk, cfg_clk
     - register file, and the AXI4-Lite front end on cfg_clk

Every signal into a partition is launched from a top register, and every partition output goes into a top register before any logic uses it.

Registers that are always written whole under one enable load through a ``clock_gate`` of their own instead of an enable multiplexer on each bit: each carrier's queued burst, each partition's job fields and context, each entry of the partitions' lists of bursts in flight, the SRAM write words of the context and log SRAMs, and the scheduler's read word in slot_sched, each stream's symbol count and parity and the sample and queue registers in smp_steer, and the output slots and burst header in out_arb. Each gate's test enable is scan_en, so that the chains shift through every gated register.

A register that is read back straight after reset (CTX_WDATA, CTX_RDATA and LOG_RDATA) loads through an enable instead, and each stream's gate in smp_steer also opens while the block is held in reset. A reset held low from power-up has no edge, so an edge-driven simulation model of an asynchronous reset clears a gated register only at a clock edge, and these registers are then cleared by one.

Clocks
------

Each clock mux has two branches. A branch asks to run when the select names it and the other branch's enable is off. The request passes through a two-flop synchronizer on the branch's own source, and the synchronized enable goes through a guard latch (``sg13g2_dllrq_1``), which is transparent while that source is low and holds the enable while it is high. A NAND gate then gates the source with the held enable, so an enable change takes effect only while that source is low. The old branch therefore stops after a complete pulse, two of its own cycles after the select changes, and the new branch starts two of its own cycles after that. No pulse is shorter than the high or low phase of either source.

Every stage from a generator port to its tree's root is an inverting gate. A NAND gate merges the two gated branches, and the gate of a stopped branch rests at 1. An inverter pair follows, then a NAND test gate, which blocks the merged clock while test_mode is high, and a NAND test select, which takes scan_clk in its place. Two inverters drive the root. The NAND gates come in pairs, each one whose output falls with a rising source followed by one whose output falls with a falling source, so that their slow falls land on opposite edges and each pulse keeps its width at gate level. test_mode also clears both guard latches, whatever the sources do.

cfg_clk comes from the divider flop ``u_clk_ctrl.divide_q``, which toggles on core_clk, through the NAND gate ``u_cfg_gate`` and the NAND select ``u_cfg_select``, which takes scan_clk in test mode. Define the generated clock on ``u_cfg_select/Y``. The divider is held low only while core_rst_n and cfg_rst_n are both asserted, through a synchronizer on core_clk, so either reset alone leaves cfg_clk_o running, and the hold never shortens a pulse. cfg_clk_o is driven by an inverter pair, which the top's floorplan inserts at the port (see the floorplan's Clock select).

The select registers ``core_select_h`` and ``smp_select_h`` are core_clk registers in mode_ctrl. mode_ctrl keeps the mode that it wants of each mux (``current_mode`` and ``smp_mode``), and a select takes that mode only while two-flop copies of the mux's enables on core_clk (``u_clk_ctrl.u_core_on_n``, ``u_core_on_h``, ``u_smp_on_n`` and ``u_smp_on_h``) show the mux running from the branch that the select names. A select therefore holds until a handover has finished. The interlock needs this, because a branch cannot see the other branch's request while it is still inside that branch's synchronizer. A core reset sets both wanted modes to N, so each mux finishes any handover under way and then returns to mode N through the same handover as a mode switch. The first MODE write after the reset likewise reaches each mux once it has settled.

The selects and the enable copies are reset only by ``select_rst_n``. It falls once the synchronized core and cfg resets have both been seen low at ten consecutive core_clk_n edges (``u_clk_ctrl.select_clear``, 96 ns at least), and rises with the first of them to be released, on core_clk. The rest of a handover takes at most three edges of each source of a mux, 71 ns for the sample mux, so under a joint reset each mux first hands back to mode N as under a core reset alone, and the clear then finds the selects at N. The chain runs on the core_clk_n port, so at power-up it clears the selects whatever state the muxes start in, and they settle in mode N within the 200 ns that the resets are held. The enable flops have no reset of their own.

.. list-table:: Clock cells of each mux (``u_clk_ctrl.u_core_mux``, ``u_clk_ctrl.u_smp_mux``)
   :header-rows: 1

   * - Instance
     - Cell in the RTL
     - Function
   * - u_guard_n, u_guard_h
     - sg13g2_dllrq_1
     - holds the branch enable while the source is high; cleared by test_mode
   * - u_gate_n, u_gate_h
     - sg13g2_nand2_1, sg13g2_nand2_2
     - gates the source with the held enable
   * - u_branch_merge
     - sg13g2_nand2_2
     - merges the two gated sources (the idle one rests at 1)
   * - u_delay_1, u_delay_2
     - sg13g2_inv_1, sg13g2_inv_2
     - set the insertion ahead of the test gate
   * - u_test_gate, u_test_select
     - sg13g2_nand2_2
     - block the merged clock and take scan_clk in test mode
   * - u_root_drive_1, u_root_drive_2
     - sg13g2_inv_4
     - drive the tree's root (u_root_drive_2/Y carries core_clk or smp_clk)
   * - u_test_off, u_scan_gate
     - sg13g2_inv_1, sg13g2_nand2_1
     - decode test_mode and gate scan_clk

.. list-table:: Clock cells of cfg_clk (``u_clk_ctrl``)
   :header-rows: 1

   * - Instance
     - Cell in the RTL
     - Function
   * - u_cfg_gate
     - sg13g2_nand2_1
     - passes divide_q while test_mode is low
   * - u_cfg_select
     - sg13g2_nand2_2
     - cfg_clk (Y), scan_clk in test mode
   * - u_cfg_test_off, u_cfg_scan_gate
     - sg13g2_inv_1, sg13g2_nand2_1
     - decode test_mode and gate scan_clk

The sizes in the RTL are starting points. The layout gives these cells their final sizes, because the pulse widths depend on the routed loads.

Keep these flops out of the scan chains, because test_mode bypasses them: the enable synchronizers ``u_enable_n`` and ``u_enable_h`` of both muxes, the reset synchronizers ``u_clk_ctrl.u_core_reset``, ``u_smp_reset``, ``u_cfg_reset`` and ``u_smp_fifo.u_core_reset_smp``, the reset stages ``u_clk_ctrl.u_divide_release``, ``u_axi_regs.u_front.u_front_hold`` and ``u_axi_regs.u_core_hold``, and the select clear's stages ``u_clk_ctrl.resets_apart``, ``u_select_clear_sync``, ``select_wait`` and ``select_clear``. Every instance of ``sync_2ff`` and ``reset_sync`` has a first stage on which no chain may end.

Resets
------

Each reset port passes through a ``reset_sync`` on its own clock, which asserts at once and releases two edges after the port. The FIFO carries the core reset to smp_clk through another ``reset_sync``, and the sample reset to core_clk as data through a ``sync_2ff``, ``u_read_live``, so that the sample reset clears no core_clk register. The core reset reaches the AXI front end on cfg_clk only as data, through ``core_up`` and its synchronizer ``u_axi_regs.u_front.u_front_up``.

.. list-table::
   :header-rows: 1

   * - Reset
     - At assertion
     - At release
   * - core_rst_n
     - Every core_clk register is cleared at once, with these exceptions. The selects and the enable copies keep running, and each select returns to N once its mux has finished any handover under way, so the muxes hand over as in a mode switch. The registers that drive the context and log SRAMs' pins change only at core_clk edges, because the macros keep their clock and contents. The cleared logic before them turns the enables and write enables off at the first edge after the assertion, a synchronizer (``u_slot_sched.u_ram_run``) holds them off from the third or fourth, and the address and data registers have no reset and load only for an access. The register file's acknowledge registers are cleared at the second core_clk edge after core_up falls (``u_axi_regs.u_core_hold``). The FIFO read side, the write side, the smp_clk input register and the drop counter are cleared. The front end keeps running on cfg_clk. Its ready signals fall at the second or third cfg_clk edge after the port, when ``front_up`` falls, and within two cfg_clk cycles of seeing the core down, the front end ends every request that it holds with SLVERR, on both channels at once, whether or not it had passed the request to the register file, and so also every transfer taken before the readys fell. A write whose address or data alone it held is ended with SLVERR when the rest arrives.
     - The core comes up two core_clk edges after the port, and the SRAM enables are let go two edges after the core, before any request can reach them. It executes requests again only after the front end has seen it down, so no request from before the reset runs after it. The ready signals rise about three cfg_clk cycles after release. The FIFO stays closed (MODE bit 11) until the first MODE write.
   * - smp_rst_n
     - The FIFO write side stops at once, and samples that arrive while it is held are dropped and counted in DROP_COUNT. Its pointer and entries keep their values. ``u_read_live`` shows the reset from the second core_clk edge after the port, or the third where the port falls inside the setup window of the first. At each core_clk edge while it does, the output register drops its word and the read pointer takes the synchronized write pointer, so every word written before the reset is discarded and the steering takes a whole word or none. Until then the read side still delivers words written before the reset.
     - The write side takes samples from the third smp_clk edge after the port. The read side reads again from the third core_clk edge after the synchronized sample reset rises, or the fourth, before the pointer of the first new word arrives.
   * - cfg_rst_n
     - The AXI ready and response flops are cleared at once, so a transaction in flight gets no response. A synchronizer on core_clk stops the core from starting a request within two core_clk edges. The rest of the front end is cleared two cfg_clk edges after the port, so a request cut by the clear is never executed. Core registers keep their values.
     - The front end is released two cfg_clk edges after its synchronizer, and the ready signals rise about seven cfg_clk cycles after the port.

A core register write is applied in a single core_clk cycle, so it is applied whole or not at all.

A core reset clears no cfg_clk register of the front end, and every AXI output is driven by cfg_clk registers, so while cfg_rst_n is high the outputs change only at cfg_clk edges. The acknowledge and the read word reach the front end only on timed paths.

Sample path
-----------

The FIFO captures smp_valid and smp_data in a register at the west port, and writes the sample when the write side is open, out of reset and not full. A sample that arrives while the write side is open but held in reset or full is dropped and counted. While the write side is closed, samples are ignored and not counted. mode_ctrl opens and closes the write side through ``write_open``, which reaches smp_clk through a synchronizer.

The steering takes one sample per core_clk cycle and keeps a symbol counter and a slot parity for each of the 64 streams (stream 2 x carrier + antenna). A slot start sets the symbol to 0, or to 2 within 1,536 cycles after a switching boundary, and sets the stream's parity to that of the nearest timer boundary. Later samples take the next symbol. A symbol of 192 or more is dropped and counted. A stream that has not seen a slot start since reset is dropped without being counted. A stored sample goes to a central register and then to the sw_* register set of the owning partition (carrier[4:3]), which carries the local carrier carrier[2:0]. The first sample after a switching boundary also carries sw_clear.

A burst of a carrier is queued when both of its streams have marked a slot start since the previous burst of that carrier, and each stream had already seen one slot start since the timer was loaded. The frame start that loads the timer counts as the reference stream's first slot start, and all other marks are cleared at that moment. The burst takes the numbers of the nearest timer boundary less one slot, which is the current slot when the timer is in the second half of its slot and the previous slot otherwise. It takes that slot's mode, and the parity of that slot's samples.

A slot start counts as a slip when the timer is loaded and its position lies more than 384 cycles from the boundary. Within 1,536 cycles after a switching boundary the window is 384 to 1,152 cycles after the boundary, because the first sample there is symbol 2.

.. list-table:: Latency, mode N, no competing request
   :header-rows: 1

   * - From
     - To
     - core_clk cycles
   * - slot start captured at the west port
     - job_valid at the partition, with an idle engine
     - 11
   * - last word taken at the east port
     - log SRAM written
     - 3
   * - CTX_CMD write executed
     - CTX_CMD busy clear, for a write and for a read with its data in CTX_RDATA
     - 3 and 5

Slot timer and mode control
---------------------------

The timer holds a position in the slot, the timeslot, the frame number and a slot parity. It is loaded at the first frame start of REF_STREAM after a reset or a REF_STREAM write. The load sets the position and the timeslot to 0, the parity to the one that the steering gave the loading frame-start sample, and the frame to a pending FRAME write or else leaves it unchanged. The timer's boundary therefore lies about 8 core_clk cycles after the reference sample enters the west port. While the timer is unloaded, its position, timeslot and frame hold, so after a REF_STREAM write in the second half of a slot the loading sample takes the parity of the next boundary, and the loaded slot keeps that parity for the other stream's samples and for the slot's burst. At each boundary the position restarts, the timeslot advances and wraps at FRAME_SLOTS, and the frame counts up at the wrap. The slot length is SLOT_CYCLES_N or SLOT_CYCLES_H of the current mode.

Every later frame start of REF_STREAM moves the position, so that the timer follows the reference through the clock pauses of mode switches. A frame start in the second half of the slot ends the slot at once, and one in the first half restarts the count at 0, or at 768 in the slot after a switching boundary. Only the position moves, and the numbers change only by counting and by FRAME writes.

A FRAME write waits for the next reference frame start, where the slot that starts becomes slot 0 of frame F.

A MODE write is accepted in these cases, and otherwise rejected with MODE bit 10:

* it is the first write after a core reset, which switches both clocks at once;
* no switch is pending and the target is the current mode, which changes nothing;
* no switch is pending, the timer is loaded, and F's boundary lies at least 768 cycles ahead. A frame number more than 32,767 ahead of the current frame counts as passed.

.. list-table:: Switch sequence, position p in the last slot before frame F, slot length L
   :header-rows: 1

   * - Cycle
     - Action
   * - end of p = L - 768
     - write_open falls, and the write side closes two or three smp_clk cycles later
   * - end of p = L - 384
     - smp_select_h takes the target
   * - about 6 cycles later
     - the old sample branch stops, the new one starts, both enables reach core_clk, and write_open rises
   * - end of p = L - 1
     - core_select_h, the current mode and the frame change, and the position restarts with the new slot length
   * - next 2 to 4 cycles
     - core_clk gives two more pulses of the old source, pauses, and starts on the new source
   * - p = 0 to 1,535 of the new slot
     - slot starts are stored as symbol 2 with sw_clear and checked against the window 384 to 1,152

SLOT_CYCLES_N and SLOT_CYCLES_H must be larger than 2,304, so that the closing point L - 768 lies beyond the 1,536 cycles after a switching boundary.

Scheduling
----------

The scheduler keeps one queued burst per carrier with its timeslot, frame, parity, mode and deadline. A new burst of the same carrier replaces one that has not been dispatched. While RUN is 0, queued bursts are discarded and no job is fetched.

Each partition has one job register. When it is empty, the partition's lowest queued carrier is fetched: the context is read from ``u_ctx_ram`` at {timeslot, carrier}, and two cycles later it is captured with the job fields. A context whose enable bit is 0 drops the burst. The context SRAM takes one read per cycle, in turn from the partition after the last one served. An AXI command goes first once it has waited eight cycles, so it completes within 16 cycles even while all eight engines take jobs.

job_valid is offered for one cycle at a time, and only when job_ready was high in the previous cycle. The top learns from its register of job_ready one cycle later whether the job was taken, and offers again no earlier than three cycles after the last offer. This also meets a partition whose job_ready alternates.

Each res_valid updates the BURST_CYCLES register of engine 2p + res_engine with the larger of its value and res_cycles. A read returns the value and clears it in the same cycle, and a result in that cycle is kept.

When a burst's last word leaves the east port, the header fields go to the log. The burst is late when more than SLOT_CYCLES - 384 cycles of the current mode have passed since its slot start. That is the cycle in which it was queued, except after a switching boundary: there the streams mark the slot start on symbol 2, and the deadline counts from 768 cycles before the queue, which slot_sched takes from mode_ctrl's after_switch in the cycle in which smp_steer numbered the mark. The log word is written at {timeslot, carrier} of the header, and LATE_COUNT counts late bursts. Log writes go first on the log SRAM, and a LOG_CMD read waits for a free cycle.

Each burst is judged against the deadline of its own slot start, even while later bursts of its carrier are queued or in the partition. The deadline goes with the job, and when the partition takes the job it enters a list of that partition's bursts in flight. The list has room for 2 x ENGINES + 4 bursts, which covers the engines, the partition's job register, part_out, the arbiter's three slots and the burst being logged. A leaving burst takes the oldest entry of its carrier and timeslot.

Output arbiter
--------------

The arbiter grants the partitions in turn, starting after the last one granted, and holds the grant until it has taken the word with sb_last. A waiting partition offers its word only every second cycle, because part_out withholds it for a cycle while it learns whether it was taken. The arbiter therefore keeps a request flag for each partition from its first offer until it is granted, and picks from these flags. While a partition is granted, its sb_ready stays high as long as the three-word output buffer has room for every word in flight, and it falls in the cycle after the last word is captured. A partition that registers sb_ready never offers a word in the cycle after one was taken, so no word of its next burst is taken under the old grant. The arbiter writes the partition number into header bits 23:22. sb_valid and sb_data come from the first buffer word, which moves on when sb_ready is high.

Registers and AXI
-----------------

The front end on cfg_clk takes AW, W and AR independently, with one write and one read held at a time. It passes one request at a time to the register file, writes before reads. The register file executes a request in one core_clk cycle, at the first core_clk edge after the cfg_clk edge that raised the request, and its acknowledge is sampled by the next cfg_clk edge. Both paths are timed as ordinary core_clk paths. A write reads the register, replaces the bytes named by s_axi_wstrb and writes the result.

The scheduler's registers (LATE_COUNT, BURST_CYCLES and the CTX and LOG registers) are kept in slot_sched. For these the register file passes a read or write strobe with address bits 5:0, the write data and the byte strobes, and slot_sched registers the selected word in the cycle that executes the request. Both are acknowledged in that cycle, and the register file passes slot_sched's word to the front end while the acknowledge is high. The word has no reset and loads only for a read, so a core reset cannot change it between core_clk edges. A read-clear counter is cleared in the cycle that executes the read. Only 77 signals pass between the two units.

The register file acknowledges in the same cycle, so these registers take no more cycles than the others. An AXI write takes three cfg_clk cycles from the AW handshake to BVALID, and a read three from AR to RVALID.

.. list-table:: Register behaviour left open by the interface
   :header-rows: 1

   * - Register
     - Behaviour
   * - every address
     - s_axi_awaddr[1:0] and s_axi_araddr[1:0] are ignored
   * - SLOT_CYCLES_N, SLOT_CYCLES_H
     - a write to the current mode's length applies to the slot in progress, and a slot that has already run that long ends at once
   * - FRAME_SLOTS
     - a write of 0 stores 1, and a write above 8 stores 8. When the current timeslot is already FRAME_SLOTS - 1 or above, the next boundary starts timeslot 0 of the next frame
   * - REF_STREAM
     - a write unloads the timer (STATUS bit 0), which reloads at the next frame start of the new stream
   * - MODE
     - with the timer unloaded, a write that changes the mode is rejected, except the first after a core reset
   * - CTX_CMD, LOG_CMD
     - bit 31 busy, bits 1:0 the last command written. A command written while busy is stored but not executed. CTX_ADDR, CTX_WDATA and LOG_ADDR are captured when a command starts.
   * - DROP_COUNT, SLIP_COUNT, LATE_COUNT
     - saturate at 65,535

Clock-domain crossings
----------------------

core_clk and cfg_clk are timed synchronously, so the request and acknowledge between the front end and the register file are not crossings. The table lists every crossing and every stage that carries a reset into another domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - FIFO write pointer (4 bits)
     - smp_clk
     - core_clk
     - Gray code, ``sync_2ff`` per bit (g_write_sync)
   * - FIFO read pointer (4 bits)
     - core_clk
     - smp_clk
     - Gray code, ``sync_2ff`` per bit (g_read_sync). Where a sample reset discards words, the pointer moves several steps at one edge, and a torn copy can only show the FIFO full for one smp_clk cycle.
   * - FIFO entries (8 x 28)
     - smp_clk
     - core_clk
     - read only after the write pointer shows them, at least two core_clk edges after they were written
   * - FIFO drop count (4 bits)
     - smp_clk
     - core_clk
     - Gray code, ``sync_2ff`` per bit (g_drop_sync), one pulse per step
   * - write_open
     - core_clk
     - smp_clk
     - ``sync_2ff`` (u_open)
   * - core reset
     - core_clk
     - smp_clk
     - ``reset_sync`` (u_core_reset_smp)
   * - sample reset
     - smp_clk
     - core_clk
     - ``sync_2ff`` (u_read_live) on its data input, cleared only by the core reset
   * - core_select_h, smp_select_h
     - core_clk
     - each mux source
     - ``sync_2ff`` in each branch (u_enable_n, u_enable_h)
   * - branch enables
     - each mux source
     - the other source
     - same synchronizers, through the other branch's request
   * - core branch enables
     - core_clk_n, core_clk_h
     - core_clk
     - ``sync_2ff`` (u_core_on_n, u_core_on_h)
   * - sample branch enables
     - smp_clk_n, smp_clk_h
     - core_clk
     - ``sync_2ff`` (u_smp_on_n, u_smp_on_h)
   * - cfg reset
     - cfg_clk
     - core_clk
     - ``sync_2ff`` (u_axi_regs.u_cfg_quiet)
   * - core_up
     - core_clk
     - cfg_clk
     - ``sync_2ff`` (u_axi_regs.u_front.u_front_up)
   * - core_up, cleared at once by the core reset
     - core reset
     - core_clk
     - ``sync_2ff`` (u_axi_regs.u_core_hold), which clears the acknowledge registers
   * - joint core and cfg reset
     - core_clk
     - core_clk_n
     - ``sync_2ff`` (u_clk_ctrl.u_select_clear_sync) of ``resets_apart``, then eight stages (``select_wait``) before ``select_clear``
   * - select clear
     - core_clk_n
     - core_clk
     - asserted without an edge, into the selects and the enable copies, only after ten core_clk_n edges of the joint reset; released by the synchronized core or cfg reset, on core_clk
   * - core_rst_n and cfg_rst_n
     - ports
     - core_clk
     - ``sync_2ff`` (u_clk_ctrl.u_divide_release)
   * - core reset, into the SRAM enables
     - core reset synchronizer, asserted without an edge
     - core_clk
     - ``sync_2ff`` (u_slot_sched.u_ram_run)
   * - core, sample and cfg reset ports
     - ports
     - own clock
     - ``reset_sync``

Unit testbenches
----------------

Run ``tests/top_units/run.sh`` to build and run the unit testbenches in Verilator. It prints each step and ends with a count of passed and failed benches. Behavioral models of the three kit cells are in ``tests/top_units/cells.sv``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - clk_ctrl_tb
     - clk_ctrl with mode_ctrl, whose timer runs 3,000-cycle slots. Every pulse at core_clk and smp_clk must be at least 4.006 ns, every cfg_clk phase at least 8.0115 ns, and the two enables of a mux must never be high together. This is checked through N-H-N switches, with each reset asserted at 50 random phases in each mode, and in switches from N to H with core_rst_n asserted at 120 offsets from 0 to 59.5 ns after core_select_h rises and at 80 offsets from 0 to 79 ns after smp_select_h rises, held 100 to 200 ns. Half as many offsets are run again with the reset held 20 to 60 ns and the first MODE write naming H straight after the release. After each step the three periods must match the modes, both clocks must end in mode N after every core reset, core_clk must be back in mode N before a long core reset ends, and cfg_clk must keep running through every reset. A third part writes MODE for a switch and asserts core_rst_n and cfg_rst_n together, 0 to 1 ns apart in either order, at offsets after a select changes: 4.5 to 9.5 ns and 0 to 60 ns in 0.5 ns steps after core_select_h rises, 0 to 80 ns after smp_select_h rises, and every 2 ns after each select falls, 405 resets held 200 to 300 ns, with core_rst_n released first and cfg_rst_n 300 ns later. The same pulse and enable checks hold throughout, the selects must be clear and core_clk in mode N before the end of each hold, both muxes must be in mode N after the release, and select_rst_n may rise only while the synchronized core or cfg reset is high, so that the select clear is never released by its own fall. On release 2.2's RTL the first fails with 20 errors, among them a core_clk low pulse of 1.158 ns and a cfg_clk high pulse of 5.164 ns.
   * - mode_ctrl_tb
     - mode_ctrl with smp_steer. A carrier runs with stream 2c as REF_STREAM, and REF_STREAM is written to 2c + 1 at positions 1,500, 5,000, 7,000 and 9,800 of a 10,000-cycle slot. Stream 2c + 1 reloads the timer 100 cycles before the old boundary, and stream 2c starts its slot 160 cycles after the reload. The loaded timer, both streams' first three samples of the reload slot and the burst that the next slot starts queue must all take the parity of the reloading frame-start sample. The same holds for a reload in the write's own cycle at each position from 4,990 to 5,010.
   * - out_arb_tb
     - out_arb with four instances of part_out, each fed by an engine model. The east port is stalled until every partition holds two finished bursts, the first partition's burst being granted during the stall and the others finishing at random offsets. Once the port runs, the bursts must follow in turn from the partition after the one granted, and every burst must arrive whole, in order and with its partition in header bits 23:22. The bench runs 24 such rounds with bursts of 1 to 53 words.
   * - slot_sched_tb
     - the late bit and LATE_COUNT of one burst whose last word leaves exactly at its deadline and one cycle after it, in an ordinary slot and after a switching boundary of each direction. The deadline lies 59,616 cycles after the mark in mode N and 71,616 in mode H, and 768 cycles less after a switch. Then bursts of one carrier in flight together, with slots of 10,000 cycles: one on the east port while the next is in the partition and a third is queued, and bursts that leave at their deadline or one cycle after it while the next is queued or taken. Last, six bursts in partition 1, the most that it holds with one engine, leave out of order, two of them of one carrier and timeslot. ``tests/top_units/earlier_deadline.sh`` runs the bench on release 2.0's slot_sched and requires it to fail.
   * - axi_front_tb ``+case=held``
     - the AXI front end and the register file, with clk_ctrl and mode_ctrl, through core resets asserted 0.1 to 8 ns after the front end takes a pair of transfers and held 1 to 2 us, in both modes: a REF_STREAM write and a FRAME read on one edge, a FRAME read and one cycle later a REF_STREAM or MODE write naming the other mode, the same two cycles later with the read's response held by rready, and a write address taken alone with its data sent after the reset. Every held request must end once with SLVERR within two cfg_clk cycles of u_axi_regs.front_up falling, a read answered before the reset once with OKAY, and after the reset REF_STREAM must read 0 and MODE 0x800 before the port takes ordinary transfers again.
   * - axi_front_tb ``+case=crossing``
     - the same units through 336 core resets, in both modes, with a write and a read taken together, with the read one cycle ahead and of ID or of LATE_COUNT from a model of slot_sched's word, which has no reset and loads only on a read strobe, and with the responses held for eight cycles. The resets fall 50 ps before and after each core_clk edge and half way between, from three core_clk cycles before the first handshake to ten after. While cfg_rst_n is high, every AXI output and the front end's cfg_clk registers may change only at cfg_clk edges, and the acknowledge registers only at core_clk edges. The readys must be low from the third cfg_clk edge after core_rst_n falls until the first edge that sees it released, and every transfer taken while core_rst_n is low must end with SLVERR, a read with 0. While a channel is empty its holding register must load the bus, which takes random values while valid is low. Every transfer must be answered once, a read with OKAY and its value or SLVERR and 0, and the port must work after each reset.
   * - axi_front_tb ``+case=latency``
     - the same units in mode N and mode H, with each of the 29 registers that the register file decodes and six unmapped addresses written with AW and W together, AW first and W first, and read. BVALID and RVALID must first be high at the third cfg_clk edge after the handshake (the later one of a split write), the response must be SLVERR only for the unmapped addresses, settings must read back, and a register kept in slot_sched must return the word that its own read strobe loaded, with one strobe for each access.
   * - smp_fifo_tb
     - each of the core and sample resets alone, with traffic running, at fill levels 0, 5 and 8 and with the read pointer on laps 0 and 1, in both modes. No output may come from before a core reset, outputs must be intact and in order, and after a sample reset every sample is either read or counted as dropped, the one in the first cycle after release included. The sample reset is also asserted at 32 offsets from a core_clk edge at which out_valid rises, among them 1, 10 and 100 ps after the edge and before the next, and at six offsets from 1 ps to 6 ns after an smp_clk edge that writes, with reads always on, samples in every smp_clk cycle or in every fifth, and the port held for 1 ns or past up to nine smp_clk edges. These cases run in mode N, in mode H and with the mode H sample clock against the mode N core clock. In every sample reset, out_valid and out_data may change only at core_clk edges, each edge must take the word shown after the edge before, unchanged, write_gray may change only at smp_clk edges and read_gray only at core_clk edges. Words written before the reset may leave only up to the third core_clk edge after the port, in order and with none skipped. Every sample captured from the one in the input register at the assertion up to the third smp_clk edge after the port must be counted as dropped and never read, and in the offset cases every sample from that edge on must be read, in order. After a core reset the write side takes nothing until it is opened, and then loses nothing. At full rate with reads always on, in mode N, mode H and with the mode H sample clock against the mode N core clock, the FIFO and its output register must never hold more than 4 samples, with no drop and every sample in order.
   * - sram_reset_tb
     - slot_sched behind the core reset's ``reset_sync``, with models of both macros that take their pins on the rising edge and need them held for 1.0 ns after it. A context write (CTX_CMD) and a log write are put in flight, and core_rst_n is asserted 0.1 to 7.9 ns after each of the five edges from the command to after both writes. Every SRAM pin must change only at a core_clk edge, no write may be torn, each word must keep its value or take the whole word written, and the enables must be off while the reset is held. Afterwards a context word is written and read back and a log word read.
