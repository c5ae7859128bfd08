Partition
=========

The partition ``eq_part`` serves eight carriers. It holds the sample writer ``sample_wr``, the buffer arbiter ``buf_arb``, four 512x64 sample buffers, ``ENGINES`` burst engines, each on its own gated clock, and the output merge ``part_out``. Its ports and the engine ports are listed in :doc:`internal`, sections "Partition ports" and "Engine ports". The rules below hold cycle by cycle at those ports.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - u_sample_wr
     - sample_wr
     - registers the sample pins and writes each sample into its lane of a buffer word
   * - u_buf_arb
     - buf_arb
     - gives each buffer SRAM to the writer or to one engine read in every cycle, and holds the read data registers
   * - u_buf_p0_a0, u_buf_p0_a1, u_buf_p1_a0, u_buf_p1_a1
     - sram_512x64
     - sample buffers, named by parity and antenna
   * - u_engine0, g_engine1.u_engine1
     - burst_engine
     - burst engines (the second one only with ENGINES = 2)
   * - u_cg_engine0, g_engine1.u_cg_engine1
     - clock_gate
     - one clock gate for each engine
   * - u_part_out
     - part_out
     - merges the engines' bursts onto the sb_* pins and reports results on the res_* pins

``ENGINES`` may be 1 or 2, and its default comes from ``eq_pkg::ENGINES``. Every other size in the partition is fixed.

Pins and their registers
------------------------

Every input is captured in a register next to its pin, and every output is driven from a register. The pin registers capture in every cycle, with no enable, except for the job registers, which stop capturing while they hold a job (see below).

.. list-table::
   :header-rows: 1

   * - Pins
     - Register
   * - sw_valid, sw_carrier, sw_antenna, sw_parity, sw_symbol, sw_clear, sw_iq
     - u_sample_wr.pin_valid, pin_carrier, pin_antenna, pin_parity, pin_symbol, pin_clear, pin_iq
   * - job_valid, job_carrier, job_parity, job_mode, job_slot, job_frame, job_context
     - job_valid_q, job_carrier_q, job_parity_q, job_mode_q, job_slot_q, job_frame_q, job_context_q
   * - job_ready (out)
     - job_ready
   * - sb_ready
     - u_part_out.ready_q
   * - sb_valid, sb_data, sb_last (out)
     - u_part_out.sb_valid, sb_data, sb_last
   * - res_valid, res_engine, res_cycles (out)
     - u_part_out.res_valid, res_engine, res_cycles

The clock, the reset and the test pins have no pin register. rst_n is released synchronously by the top. scan_en drives the test enable of each clock gate directly, and it will also drive the scan enables of the flops once the chains are stitched in the layout. The RTL ties scan_out low and leaves scan_in and test_mode unused.

Sample write path
-----------------

A sample is written at the third clock edge after it reaches the pins. If sw_valid is high in cycle c, the pin registers hold the sample in cycle c+1, the write request registers hold it in cycle c+2, and the SRAM writes it at the end of cycle c+2. A read granted in cycle c+3 or later returns it. Writes never wait.

In cycle c+1 the symbol is split into its word (symbol / 3) and its lane (symbol mod 3). The division is done as a multiplication by 171 followed by a shift of 9 bits, which is exact for every 8-bit symbol. The write request then addresses the buffer {sw_parity, sw_antenna} at {carrier, word}.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Data written
     - Mask
   * - 19:0 (lane 0)
     - the sample if its lane is 0, else 0
     - set if the lane is 0, or if sw_clear is set
   * - 39:20 (lane 1)
     - the sample if its lane is 1, else 0
     - set if the lane is 1, or if sw_clear is set
   * - 59:40 (lane 2)
     - the sample if its lane is 2, else 0
     - set if the lane is 2
   * - 63:60
     - 0
     - always set

The top sends sw_clear only with symbol 2, so that the write of symbol 2 also clears symbols 0 and 1. A symbol above 191 must never reach the partition. An assertion in ``sample_wr`` checks this, because such a symbol would land in the next carrier's words.

Read arbitration
----------------

An engine reads both antennas of one parity at one address in one read, so each read uses a pair of SRAMs: u_buf_pN_a0 and u_buf_pN_a1 for parity N. ``buf_arb`` decides the grants in the cycle of the request, from these rules:

#. The writer goes first. If it writes either SRAM of a pair in this cycle, no read of that pair is granted.
#. Reads of different pairs are granted together.
#. If both engines request the same free pair, one of them is granted. A one-bit register hands the next such contest to the engine that lost this one, so under contest the engines are granted in turn.
#. A request of a free pair that no other engine contests is granted at once.

The engine must hold rd_req, rd_parity and rd_addr until it sees rd_gnt. rd_gnt depends on rd_req in the same cycle, so the engine must not derive rd_req from rd_gnt without a register.

.. list-table:: One read, granted in cycle g
   :header-rows: 1

   * - Cycle
     - What happens
   * - g
     - rd_gnt is high. The SRAMs of the pair get enable and rd_addr, and they read at the end of the cycle.
   * - g+1
     - The SRAM outputs settle. The read registers u_buf_arb.read_q capture all four SRAM outputs at the end of every cycle.
   * - g+2
     - rd_valid is high, and rd_data0 and rd_data1 hold the words of antenna 0 and antenna 1.

The read registers take the SRAM outputs with no logic between, because the 512x64 SRAM leaves less than 1 ns of the cycle after its clock-to-output time. rd_data0 and rd_data1 are selected from those registers by the parity of the read, so an engine's read data are valid only in the cycle of its rd_valid.

Jobs
----

A job is transferred at the pins on a rising edge with job_valid and job_ready both high. The job registers then hold it as the pending job. In each cycle with a pending job and an idle engine (busy low), the partition offers the job to its lowest-numbered idle engine, which always takes it at the end of that cycle and raises busy. A job that arrives at the end of cycle c is thus offered in cycle c+1 if an engine is idle.

job_valid is seen one cycle late, so the partition cannot tell in cycle c whether a job arrives at the end of cycle c. It raises job_ready for cycle c+1 when more engines are idle in cycle c than jobs are pending::

   job_ready(c+1) = idle engines in cycle c > (1 if a job is pending in cycle c)

job_ready therefore stays high while an engine is idle and no job arrives. When the last idle engine is claimed, one more job can still arrive in the same cycle. That job waits in the job registers, which stop capturing the pins while they hold it, until an engine is idle again. The partition thus takes at most ENGINES + 1 jobs at once, and job_ready stays low while it holds one. Assertions check that a job is offered only to an idle engine and that job_ready is never high while a job is held.

Engine clock gating
-------------------

Each engine runs on the output of its own clock gate. The gate of engine e is enabled while busy[e] is high or while a job is offered to engine e, and scan_en forces it on. The gate is therefore open at the edge that transfers the job, stays open for the whole burst, and closes after the edge at which the engine's last word is taken and busy falls. The engine gets no clock edge after that one until its next job, so every register of the engine must already hold its idle value after that edge.

Register clock gates
^^^^^^^^^^^^^^^^^^^^

Synthesis also gates the clock of every set of 16 or more register bits that share a load enable, in place of their hold multiplexers. In release 1.2's RTL that gives 589 gates (sg13g2_slgcp_1) for 4,433 of the partition's 5,298 flops and saves 50,000 um2 of the flat netlist, scan flops counted. Synthesis ties each gate's test enable low, and the scan swap of the floorplan joins it to scan_en, so that every gated register shifts and captures in test as the engine's own gate does. The gates sit behind the engine's gate where their registers do. The tree builder drives each gate's clock pin as a sink and builds a small tree behind it, and the project's clock report measures insertion and skew at the registers behind the gates.

Output merge
------------

``part_out`` grants the sb_* pins to one engine for a whole burst.

#. In a cycle with no grant held, it looks at the engines' out_valid. If only one is high, that engine is granted at the end of the cycle. If both are high, the engine that was not granted last is granted.
#. From the next cycle on, it takes the granted engine's words one at a time (out_ready) and places each in the sb_data register.
#. The grant is released at the end of the cycle in which the engine's last word (out_last) is taken, and the next burst can be granted in the following cycle.

The words pass unchanged, so the engine must place the local carrier in header bits 21:19 and 0 in bits 23:22.

Because sb_ready is registered at the pin, the partition learns one cycle late whether a word was taken. It therefore offers each word for one cycle only, then holds sb_valid low for one cycle while the registered sb_ready tells whether the word went. If it did, the next word can be offered in the following cycle. If it did not, the same word is offered again. The pins thus carry at most one word in two cycles, which is the rate budgeted for the engine's drain. A receiver at sb_* must take a word on any edge with sb_valid and sb_ready high, and must not expect sb_valid to stay high until it has taken the word.

.. list-table:: One word at the pins, loaded from the engine at the end of cycle c
   :header-rows: 1

   * - Cycle
     - sb_valid
     - What happens
   * - c+1
     - 1
     - The word is on sb_data. The receiver takes it if sb_ready is high at the end of the cycle.
   * - c+2
     - 0
     - ready_q holds sb_ready of cycle c+1. If it is high, the next word can be loaded from the engine at the end of this cycle. If it is low, the word is offered again in cycle c+3.

Results
-------

An engine's done pulse comes in the cycle in which part_out takes its last word. In the next cycle res_valid is high for one cycle, with res_engine giving the engine and res_cycles its done_cycles of the cycle before. Only one engine can finish in a cycle, because part_out takes words from one engine at a time. An assertion checks that done is high exactly in the cycle of the last word's handshake.

Assertions
----------

The RTL holds these checks. Each fires only on a definite failure, so unknown values before the first reset do not trip it.

.. list-table::
   :header-rows: 1

   * - Module
     - Check
   * - sample_wr
     - no sample with a symbol above 191
   * - buf_arb
     - at most one read granted on a pair in a cycle
   * - part_out
     - done high exactly with the handshake of the last word
   * - eq_part
     - a job is offered only to an idle engine, and job_ready is low while a job is held
   * - engine_front
     - trial never reaches 3, so the candidate ranking is read within its three entries
   * - branch_psk
     - no setup step above 9, so the cross terms are read within their six entries
   * - soft_value
     - the snapshot of an 8PSK symbol is never read at bit index 3

The reads that the last three checks guard use arrays padded to every code of their index. A read of an unused code is then defined in the RTL as in the netlist, which lets the equivalence proof keep every unknown strict, and the check shows that the padding is never read.

Unit testbench
--------------

You run the unit testbench with ``tests/partition/run.sh``. It builds the bench with ENGINES = 1 and with ENGINES = 2, runs each one and prints a line with the number of runs that passed and failed. The script exits with a non-zero status if either run fails. It reads the SRAM's simulation model from the PDK under ``$PDK_ROOT`` and builds in ``build/tests/partition`` (``BUILD_DIR`` moves it, and ``SEED`` changes the random seed).

The bench instantiates ``sample_wr``, ``buf_arb``, four ``sram_512x64`` wrappers and ``part_out`` directly, and it plays the engines and the receiver at sb_* itself. It keeps a copy of every buffer word as written at the pins and runs in three phases:

#. It fills all four buffers (8 carriers x 192 symbols each) at one sample per cycle, with sw_clear on some writes of symbol 2, while the engines read.
#. It writes one sample in six cycles, with sb_ready high half of the time.
#. It writes one sample per cycle, with sb_ready high one cycle in ten and held low for 50 to 250 cycles now and then.

It checks:

- the data of every read against its copy of the buffers, except for the few words that were written within three cycles of the read's grant,
- that rd_valid comes exactly two cycles after each grant, and never otherwise,
- that a read is refused only when the writer holds its pair or the other engine is granted the same pair, and that contested pairs go to the engines in turn,
- that every word at sb_* is the next word that the engine of the current burst handed over, with sb_last on its last word and no word lost, repeated or interleaved with another burst,
- that the next burst goes to the other engine when it was waiting at the end of a burst,
- that res_valid comes one cycle after each last word, with the right engine and cycle count, and never otherwise.

.. list-table:: Results with seed 1
   :header-rows: 1

   * - ENGINES
     - Reads checked
     - Contests
     - Samples written
     - Bursts (words)
     - Result
   * - 1
     - 7,990
     - 0
     - 27,762
     - 40 (995)
     - pass
   * - 2
     - 15,982
     - 4,724
     - 35,812
     - 80 (2,300)
     - pass

The job routing, the clock gates and the engines themselves lie outside this bench. They are covered by the block's testbench.

Size
----

The table gives the cells of trial synthesis at 8.013 ns and the slow corner, with the engines left as black boxes. Buffers and inverters are included.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, ENGINES = 1
     - Flops, ENGINES = 1
     - Cells, ENGINES = 2
     - Flops, ENGINES = 2
   * - sample_wr
     - 190
     - 71
     - 190
     - 71
   * - buf_arb
     - 674
     - 260
     - 974
     - 265
   * - part_out
     - 289
     - 86
     - 399
     - 89
   * - eq_part, own logic
     - 140
     - 91
     - 144
     - 91
