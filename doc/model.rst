Reference model
===============

The reference model describes Tugtupite-EQ bit for bit as it is seen at its ports, without timing. You give it a scenario of timeslots and bursts, and it returns the samples that the channelizer sends on each stream, with their slot and frame marks, together with the header words, soft words and log words that the block must produce for them. The top-level testbench takes its stimulus and expected output from the case sets that the model writes. The model needs Python 3 and NumPy, nothing else.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Module
     - Contents
   * - model/channel.py
     - burst simulator: one burst of a given class, training sequence, delay and SNR on both antennas, each through its own random 5-tap channel, as 10-bit samples
   * - model/tables.py
     - training sequences, the dummy pattern and the engine's ROM constants
   * - model/engine_front.py, model/engine_back.py, model/engine.py
     - the burst engine (``equalize(job, read_sample)``), described in :doc:`engine_front` and :doc:`engine_back`
   * - model/system.py
     - the block at its ports: sample storage, jobs, header fields and log words
   * - model/gen_cases.py
     - the top-level case sets

Running it
----------

Run every command from the top folder of the repository.

.. code-block:: sh

   python3 model/gen_cases.py             # write every case set
   python3 model/gen_cases.py h_load      # write one set
   python3 model/gen_cases.py --check     # compare the sets on disk with the model
   python3 tests/model/check_model.py     # self-test

The generator prints the class mix of each set as it goes. ``--seed`` sets the seed (1 by default) and ``--out`` the folder that receives the sets. A full run takes about 10 seconds.

System model
------------

You call ``system.run(scenario)`` with a ``Scenario`` and get a ``Result``. The scenario lists the timeslots in stream order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - Scenario.slots
     - list of ``Slot``
   * - Scenario.frame, Scenario.timeslot
     - frame and timeslot number of the first slot (0 and 0)
   * - Scenario.frame_slots
     - timeslots per frame, as in FRAME_SLOTS (8)
   * - Slot.mode
     - 0 for mode N, 1 for mode H
   * - Slot.bursts
     - dictionary from carrier (0 to 31) to ``Burst``
   * - Slot.symbols
     - samples that each stream sends in the slot (156 in mode N, 187 in mode H)
   * - Slot.switching
     - the slot starts at a switching boundary (by default, when its mode differs from the previous slot's)
   * - Burst.kind
     - ``gmsk``, ``8psk``, ``access``, ``dummy`` or ``none`` (noise alone)
   * - Burst.context
     - context word (``system.context_word`` builds one from its fields)
   * - Burst.tsc, Burst.delay
     - training sequence, and delay in symbols relative to the nominal position
   * - Burst.snr_db, Burst.seed
     - signal-to-noise ratio per antenna in dB, and the seed of the burst's data, channel and noise

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result field
     - Contents
   * - streams
     - for each stream number, its smp_data words in the order sent
   * - outputs
     - one ``Output`` per equalized burst, by slot and then by carrier
   * - log
     - log words by address {timeslot, carrier}
   * - dropped
     - samples dropped because their symbol number was 192 or more

An ``Output`` holds the burst's words (header first, with frame, timeslot and carrier filled in), its log word, the slot's mode and switching flag, the context word and the samples that each antenna sent.

Samples are stored and read as the sections "Sample stream" and "Mode switch" of Tugtupite-EQ interface specify. The model keeps the buffer of each partition by parity, local carrier and antenna, and the parity alternates from slot to slot, starting at 0. It raises an error when an engine would read a symbol that no sample of the slot wrote, because the block would read stale data there. Every carrier must therefore be present in every slot, and a slot must send at least as many symbols as the engines read.

In the block the bursts of a slot are queued by the next slot start of their streams. The model equalizes them at once, so if you send ``Result.streams`` to the block, you must end every stream with one more slot start to see the bursts of the last slot. Bursts whose context has the enable bit clear give neither words nor a log word.

The model does not cover timing. The late bit of every log word is 0, and LATE_COUNT, BURST_CYCLES, SLIP_COUNT, the order of bursts on the east port, the registers, the resets and the AXI port are outside it. A testbench must match each burst that leaves the block to its record by the header.

Case sets
---------

Each set is a folder in tests/cases with the files size.hex, bursts.hex and README, and holds 32 burst records, except port_wait, which holds 8.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 46 20

   * - Set
     - Mode
     - Context
     - Bursts sent
     - Use
   * - n_mixed
     - N
     - mixed
     - 12 GMSK normal and 8 8PSK normal at 3 to 30 dB, 4 access and 4 dummy at 8 to 30 dB, 4 noise alone
     - every class, bit-exact soft values at low SNR
   * - h_mixed
     - H
     - mixed
     - as n_mixed
     - as n_mixed
   * - n_load
     - N
     - wide
     - 32 8PSK normal at 12 to 30 dB
     - sustained throughput and burst_cycles_n
   * - h_load
     - H
     - wide
     - as n_load
     - sustained throughput and burst_cycles_h
   * - switch
     - N, H, H, N
     - mixed
     - per slot 3 GMSK normal, 3 8PSK normal, 1 access and 1 dummy at 10 to 30 dB
     - mode-switch run
   * - n_clean
     - N
     - mixed
     - 16 clean GMSK, 8PSK, access and dummy bursts at 33 to 47 dB, then 16 records without a burst: noise, loud and clipped, zero samples, and one unfit record
     - noise sums up to their upper bits, and the partition testbench
   * - h_last_slot
     - H
     - wide
     - as n_load, record c for carrier c
     - the last mode H slot before a switch to mode N, eight bursts per partition
   * - port_wait
     - N, H
     - wide
     - 8 records: four 8PSK normal bursts in mode N, then four in mode H, at timing offsets 2 and 5
     - the east port wait run, one burst per partition with the same record in all four

The delays of each set step through every timing hypothesis of its window. The GMSK and 8PSK bursts of the mixed sets take the training sequences in turn. The first burst of each sequence is drawn again until the model decodes it with the class and sequence that were sent, so each mixed set covers all 16 sequences. Every load burst is drawn in the same way, so that each one is a full 8PSK burst. The other bursts keep their first draw, and a few of them come out with another class or sequence than the one sent. Their expected output is still the model's, and the table below counts them.

Record 24 of n_clean is the unfit record. Clipped noise leaves the leading one of the noise sum at bit 23 at most, because the channel fit always removes part of it. The unfit record holds samples of full scale (plus or minus 511 in each part) on the symbols that the access hypothesis reads in the mixed window, and zero elsewhere, so that an access timing is always chosen. The generator searches their signs so that the access pattern correlates weakly with them at every timing, which puts the noise sum above 2^24 (noise level 148).

The port_wait set holds two slots of four records, drawn for one carrier in each partition. Neither slot is a switching slot, because a run takes the records of one mode only. Its records sit at the two timing offsets of the wide window at which the engine takes longest from the job to its first output word. The time depends on the offset alone, from 6,012 cycles at -7 to 6,023 at 2 and 5 in mode N, and 649 cycles more at every offset in mode H.

The switch set consists of four one-slot frames (FRAME_SLOTS = 1) in modes N, H, H and N, with 8 records per slot. Records 8 to 15 and 24 to 31 begin at a switching boundary. The set was drawn for two carriers in each partition, so that each engine takes one burst per slot. The expected output does not depend on the carrier, so you can choose any carriers with that property.

.. list-table:: Context words
   :header-rows: 1

   * - Name
     - Window start
     - Timing hypotheses
     - Threshold
     - Word
   * - mixed
     - -5
     - 11 (-5 to +5)
     - 72
     - 0x24577
   * - wide
     - -8
     - 16 (-8 to +7)
     - 72
     - 0x247F1

Both words have the enable bit set and the reserved bits clear. Each record also carries its context word, so you can program the context SRAM from the record. In 600 bursts of noise alone the model's quality reached at most 66, below the threshold of 72.

.. list-table:: Class mix of the expected output, seed 1 (bursts, and soft words in brackets)
   :header-rows: 1

   * - Set
     - None
     - GMSK
     - 8PSK
     - Access
     - Dummy
     - Other than sent
   * - n_mixed
     - 4
     - 12 (180)
     - 8 (352)
     - 4 (20)
     - 4
     - 0
   * - h_mixed
     - 4
     - 12 (216)
     - 8 (416)
     - 4 (20)
     - 4
     - 0
   * - n_load
     - 0
     - 0
     - 32 (1,408)
     - 0
     - 0
     - 0
   * - h_load
     - 0
     - 0
     - 32 (1,664)
     - 0
     - 0
     - 0
   * - switch
     - 1
     - 12 (198)
     - 11 (532)
     - 4 (20)
     - 4
     - 2
   * - h_last_slot
     - 0
     - 0
     - 32 (1,664)
     - 0
     - 0
     - 0
   * - port_wait
     - 0
     - 0
     - 8 (384)
     - 0
     - 0
     - 0

Record format
-------------

size.hex holds the number of records in hex. bursts.hex holds one 64-bit word in hex per line, readable with ``$readmemh``, and record b starts at line 512 b.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lines
     - Contents
   * - 0
     - context word
   * - 1
     - bit 0 the mode of the burst's timeslot (0 N, 1 H), bit 1 the slot starts at a switching boundary
   * - 2
     - expected header word with frame (15:0), timeslot (18:16) and carrier (23:19) zero, which the testbench fills in
   * - 3
     - number of soft words W, equal to header bits 39:32
   * - 4 to 4 + W - 1
     - expected soft words, and zero up to line 63
   * - 64 to 255
     - antenna 0 samples of symbols 0 to 191, {Q[9:0], I[9:0]} in bits 19:0
   * - 256 to 447
     - antenna 1 samples of symbols 0 to 191
   * - 448 to 511
     - zero

A sample that the channelizer does not send is written as zero, and the testbench must not send it. These are the symbols from 156 on in mode N and from 187 on in mode H, and symbols 0 and 1 of a slot that starts at a switching boundary.

Self-test
---------

``tests/model/check_model.py`` runs the checks below, prints a line for each and ends with the number that passed and failed. It exits with 1 if any check fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it shows
   * - check_read_limits
     - the engines read every sent symbol, and read symbols before 0 and from 156 (N) or 187 (H) on as zero
   * - check_switch_boundary
     - a switching slot starts its streams at symbol 2 with both marks, stores symbols 0 and 1 as zero, and jobs carry the right parity and mode
   * - check_drops
     - samples of symbols from 192 on are dropped and counted
   * - check_header_and_log
     - header fields and log words, timeslot and frame numbering across a frame and a 16-bit wrap, local carrier in the job, and no output for a disabled context
   * - check_unpack
     - samples pack into {Q, I} and back at the limits of 10 bits
   * - check_noise_free
     - GMSK normal bursts with all 8 training sequences, 8PSK normal bursts with all 8 and access bursts in both modes, without noise on a fixed minimum-phase channel, decode with the right class, sequence, timing and word count, and every soft value has the sign of the sent bit and a magnitude of at least 1
   * - check_empty_classes
     - dummy bursts and noise alone give a header with the right class and no soft words
   * - check_stable
     - seven bursts give the words whose digests are stored in tests/model/golden.txt
   * - check_case_format
     - every record of every set keeps the format above, with word counts that fit its class and mode
   * - check_cases_current
     - the sets on disk equal what the model writes now

The noise-free bursts use a channel of their own, built in the test from the burst formats and the Gray mapping of 3GPP TS 45.004, so that they check the channel simulator's mapping as well as the engine. When the engine model changes on purpose, check_stable and check_cases_current will fail. You then rewrite the sets with ``python3 model/gen_cases.py``, rewrite the digests with ``python3 tests/model/check_model.py --update``, and compare the class mix that the generator prints with the table above.
