Sequence estimator
==================

``seq_est`` turns the front end's stream into soft values. For each burst it runs a forward pass over the trellis and stores one decision word per step in the engine's survivor SRAM. A traceback from the end state then gives the decided symbols, and a second forward pass over the same stream takes, at each decided state, the metric difference to the best competing path. The soft values of the data symbols are packed into the survivor SRAM and drained as a header word and soft words once the whole burst is stored. GMSK bursts (normal and access) use a 16-state trellis with the Ungerboeck metric at one step per cycle. 8PSK bursts use an 8-state trellis with per-survivor feedback and the Forney metric, at ten cycles per step.

You start a burst with a pulse on start and hold the st_* inputs until done. The Python model ``model/engine_back.py`` (``back(params, z_stream)``) computes exactly what this page specifies, and the RTL matches it bit for bit, so you can check any output word against it.

Ports
-----

The ports are those of the section "Front end to sequence estimator" of :doc:`internal`, plus ``clk`` and ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - start
     - in
     - 1
     - one-cycle pulse in the idle state; the st_* inputs hold until done
   * - st_class, st_mode, st_steps
     - in
     - 3, 1, 8
     - class, mode and number of trellis steps L (148 normal N, 172 normal H, 88 access)
   * - st_header
     - in
     - 64
     - header word; bits 39:32 are replaced by the word count
   * - st_rho_re, st_rho_im
     - in
     - 64
     - rho_l (GMSK) or R_0l (8PSK) for l = 1 to 4 in bits 16l-1 : 16(l-1)
   * - st_cross_re, st_cross_im
     - in
     - 72
     - 8PSK cross terms C_0 to C_5 (R_12, R_23, R_34, R_13, R_24, R_14), C_i in bits 12i+11 : 12i
   * - z_valid, z_ready, z_re, z_im
     - in, out, in, in
     - 1, 1, 144, 144
     - step k = 0 to L-1 in nine 16-bit lanes, lane i in bits 16i+15 : 16i, taken on a rising edge with z_valid and z_ready high
   * - z_restart
     - out
     - 1
     - one-cycle pulse after the forward pass has taken z_L-1
   * - out_valid, out_ready, out_data, out_last
     - out, in, out, out
     - 1, 1, 64, 1
     - header, then the soft words; out_data holds while out_valid is high and out_ready low
   * - done
     - out
     - 1
     - out_valid, out_ready and out_last high together (not from a register)

Classes other than GMSK normal (1), 8PSK normal (2) and access (3), and any burst with st_steps = 0, give the header alone with a word count of 0. For them no z value is taken and z_restart stays low. For the GMSK classes lane 0 of z_re holds z_k, and z_im and the other lanes are ignored. For 8PSK lanes 0 to 4 hold w_0 to w_4 of the step and lanes 5 to 8 hold t_1 to t_4 (see "8PSK trellis").

The arithmetic below is exact for any value of the ports. The comparison of path metrics, however, relies on the front end's limits (see "Path metric width").

Operation
---------

A burst passes through these phases:

#. Setup (4 cycles, 10 for 8PSK): the GMSK pair sums or the 8PSK rotated tap correlations are loaded, and every path metric is cleared.
#. Forward pass: z_0 to z_L-1 are taken, and the decision word of step k is written to survivor word k.
#. End (2 cycles): z_restart is pulsed and the end state is chosen.
#. Traceback: the decision words are read from L-1 down to 1 and the decided symbols are written, eight steps to a word, from word 192 up.
#. Soft-output pass: the metrics are cleared, z_0 to z_L-1 are taken again, and the soft values are packed four to a word from word 0 up.
#. Flush: zero values are added up to a multiple of eight values.
#. Output: the header and then W = values / 8 soft words, two survivor words for each.

out_valid rises only in the output phase, so the whole burst is stored before it is offered.

The 8PSK tables of the setup (q_l and c_i) and the 8PSK read registers are in use only during an 8PSK burst's two passes. A GMSK burst keeps its pair sums r3 +- r4 and its partial sums in them, and the output phase keeps the drain's four halves and its output word there. Every burst therefore loads its own tables at setup, and out_data holds its word only while out_valid is high. The symbol feed of the soft-output pass keeps its second word in the traceback's packing register.

The unit that owns each shared register checks its rule with a concurrent assertion, disabled in reset and in test mode. ``soft_value`` checks the timing rule of its reads in the same way.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Assertion
     - Unit
     - Fails when
   * - ``drain_while_idle``
     - branch_psk
     - the output drain writes a half or its output word during setup or while a survivor step reads the tables
   * - ``store_while_idle``
     - traceback
     - the symbol feed stores its word while a trace runs, begins or writes
   * - ``update_after_reads``
     - soft_value
     - a tracking update comes while two or three reads of the last symbol's bits are pending. An update beside the third read is allowed, because it lands after the read.

Burst formats
-------------

Step k of the trellis decides symbol k of the burst. Some symbols are known, and the trellis is forced through them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 22 22

   * - Format
     - L
     - Known at the start
     - Known at the end
     - Data symbols
   * - normal, mode N
     - 148
     - 0 to 2
     - L-3 to L-1
     - 3 to 60, 87 to 144
   * - normal, mode H
     - 172
     - 0 to 3
     - L-4 to L-1
     - 4 to 72, 99 to 167
   * - access
     - 88
     - 0 to 7
     - L-3 to L-1
     - 49 to 84

st_steps must equal L of the burst's format, because the known end symbols are counted back from st_steps while the data symbols are fixed. A known GMSK symbol is +1 (bit 0), except the first eight symbols of an access burst, whose bits are 0, 0, 1, 1, 1, 0, 1, 0 (the extended tail of 3GPP TS 45.002) with symbol = 1 - 2 bit. A known 8PSK symbol has index 0 (bits 111). The symbols before the burst are taken as +1 (index 0), and the path starts in the state made of them.

Notation
--------

Every value is a two's complement integer. ``x >> n`` is the arithmetic shift, which rounds towards minus infinity. A path metric is an integer modulo 2^20. ``a >= b`` between path metrics means that (a - b) mod 2^20 is below 2^19. z' is the corrected GMSK input: z'_k = z_k, except z'_3 = z_3 + rho_4. Because the path starts from +1 symbols, rho_4 times the symbol before the burst appears in the metric of step 3, and the correction cancels it. The steps before the first data symbol carry the same assumed symbols on every path that remains valid, so no other step needs a correction.

GMSK trellis
------------

A state holds the four latest symbols. Bit i of state n is 1 when s_k-i = -1 (i = 0 to 3). New state n has the predecessors u = n >> 1 and u + 8, which differ in s_k-4. The branch value of predecessor x is

    G(x) = Re z'_k - sum over l = 1 to 4 of sgn(x, l-1) Re rho_l,

with sgn(x, i) = -1 when bit i of x is 1, else +1. G is exact in 19 bits. The candidates of new state n are

    c_u = PM(u) + s G(u),   c_l = PM(u + 8) + s G(u + 8)   (mod 2^20),

with s = -1 when bit 0 of n is 1, else +1. Every state carries a valid flag. At the start only state 0 is valid, with every metric 0. At a step whose symbol is known, a new state whose bit 0 differs from the known bit is not allowed. With a_u = valid(u) and allowed, and a_l = valid(u + 8) and allowed, the upper candidate is taken when a_u and a_l are both false, or when a_u is true and (a_l is false or c_u >= c_l). The new metric is the taken candidate and the new valid flag is that candidate's a. Bit n of the decision word is 1 when the lower candidate is taken, so a tie goes to s_k-4 = +1.

The end state is 8 when state 8 is valid and state 0 is not valid or PM(0) - PM(8) is negative in 20 bits, else 0. States 0 and 8 are the only valid ones once the last three symbols are forced. In mode H only state 0 is valid.

8PSK trellis
------------

A state is the index of s_k-1 (symbol exp(j m pi/4)). Each state keeps the three older symbols of its survivor, all 0 at the start. The branch value is the Forney metric of the newest sample: minus half of the sum over both antennas of ``|x'_a[k + tau] - sum over l of h_a,l s_k-l|^2``, leaving out the terms that are the same on every branch of the step. It is formed from the front end's tables and tap outputs, so that every product with a symbol is a turn by a multiple of pi/4:

* R_lm = sum over a of conj(h_a,l) h_a,m for 0 <= l < m <= 4, the tap correlations (R_0l on st_rho, the cross terms C_i on st_cross)
* w_l = sum over a of conj(h_a,l) x'_a[k + tau] for l = 0 to 4, the tap outputs of step k

Rotation by an eighth of a turn is

    r(a + jb) = ((181(a - b) + 128) >> 8) + j ((181(a + b) + 128) >> 8),

which takes 0.7071 as 181/256 and rounds half up. At setup q_l = r(R_0l) (17 bits) and c_i = r(C_i) (13 bits). The front end sends t_l = r(w_l) with each step. The term of tap l for symbol m is T_l(m) = j^(m >> 1) times (q_l when m is odd, else R_0l), where j(a + jb) = -b + ja. A turned real part P(v, d) = Re(exp(-j pi d / 4) v), for d = 0 to 7, is picked from v and its rotation r(v) as Re v, Im r(v), Im v, -Re r(v), -Re v, -Im r(v), -Im v, Re r(v).

For predecessor p with older symbols h1, h2, h3, write u_1 = p, u_2 = h1, u_3 = h2 and u_4 = h3 for the survivor's s_k-1 to s_k-4. Every term that holds a u_l with l > k is left out, because no symbol is sent before the burst. Then

    e_p = w_0 - sum over l = 1 to 4 of T_l(u_l)   (19 bits),   R_p = r(e_p)   (20 bits),

    A_p = sum over l = 1 to 4 of P(w_l, u_l) - sum over the six cross terms R_lm of P(R_lm, u_l - u_m)   (mod 2^20),

with r(w_l) = t_l, r(R_lm) = c_i for the cross term C_i = R_lm, and the symbol difference taken modulo 8. A_p holds the products of the sample with the older symbols and of the older symbols with each other, which are the same for every new state. The part that depends on s_k, Re(conj(s_n) e_p) for new state n, is taken from this table.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - branch value
     - Re e
     - Im R
     - Im e
     - -Re R
     - -Re e
     - -Im R
     - -Im e
     - Re R

Each new state n visits the predecessors in the order 0, 2, 4, 6, 1, 3, 5, 7, with c = PM(p) + A_p + branch (mod 2^20) and a = valid(p) and allowed(n). The candidate of p = 0 is always taken. A later candidate is taken when a is true and (the kept one is not valid or c >= the kept one), so a tie goes to the predecessor visited last. The taken candidate gives the new metric, the valid flag a, and the history (p, h1, h2). At a step whose symbol is known only n = 0 is allowed. Bits 3n+2 : 3n of the decision word hold the taken p. The end state is 0.

PM(p) + A_p and e_p are registered in the cycle in which predecessor p is read. The even states use them one cycle later, and the odd states use R_p two cycles later. The next step could read state 0 once the last even state has settled, after nine cycles. A step takes ten, because the soft-output pass reads the rivals of the step's last symbol in the three cycles after the step and the next step must not overwrite them before. The odd states have settled by the time the next step reads them. The lanes of the step are read in all eight predecessor cycles, so z_ready rises with the last of them.

Traceback
---------

The traceback starts at the end state of step L-1. Reading the decision word of step k gives the state of step k-1: for GMSK {bit n of the word, n >> 1}, for 8PSK bits 3n+2 : 3n. The decided symbol of step k is bit 0 of the GMSK state (1 for -1) or the 8PSK state.

Soft values
-----------

The soft-output pass repeats the forward pass exactly and reads the decided symbols alongside.

For GMSK, step k gives the value of symbol k-4. At the decided state n of step k, with u = n >> 1 and the metrics before the step,

    D = PM(u) - PM(u + 8) - 2 s Re rho_4   (mod 2^20),

which equals c_u - c_l. The margin is D when the decided s_k-4 is +1 and -D otherwise. After step L-1, symbol L-4 takes the margin from D = PM(0) - PM(8) in the same way.

For 8PSK, step k gives the three values of symbol k-1. With n the decided s_k and d the decided s_k-1, the margin of bit b is c(d) - max c(p) over the valid p whose bit b differs from that of d, where c(p) is the candidate of p into n and the maximum uses the modulo compare. The bits (b0, b1, b2) of symbol index 0 to 7 are 111, 011, 010, 000, 001, 101, 100, 110 (3GPP TS 45.004), and the values leave in the order b0, b1, b2. With no valid rival the magnitude is 127.

A margin is read as a signed 20-bit value. The magnitude is 0 for a negative margin, else min(127, margin >> 5) for GMSK and min(127, margin >> 4) for 8PSK. The value is +magnitude for bit 0 and -magnitude for bit 1. Only data symbols give values.

The shifts follow the front end's scaling, which puts rho_0 between 1,024 and 2,048. A single GMSK symbol error costs about 2 rho_0, so a clean GMSK bit lands near 100, and a typical 8PSK bit, whose nearest rival is much closer, near 40.

Packing and output
------------------

Value j goes to byte j mod 4 of survivor word j / 4, and the values are padded with zeros to a multiple of eight. Soft word i is {survivor word 2i+1, survivor word 2i}, so value j lands in bits 8(j mod 8)+7 : 8(j mod 8) of soft word j / 8. The header is st_header with bits 39:32 set to W.

.. list-table:: Survivor SRAM
   :header-rows: 1
   :widths: 25 25 50

   * - Words
     - Written in
     - Contents
   * - 0 to L-1
     - forward pass
     - 16 decision bits in 15:0 (GMSK) or 24 in 23:0 (8PSK)
   * - 192 to 192 + (L-1) / 8
     - traceback
     - decided symbols of steps 8w to 8w+7, step 8w+i in bits 3i+2 : 3i
   * - 0 to 2W-1
     - soft-output pass
     - four soft values per word

The decided symbols lie above the longest burst (172 steps), so the traceback never writes a word that it has still to read. The soft values overwrite decision words that the traceback has finished with. The largest burst (8PSK, mode H) takes 104 soft words.

Path metric width
-----------------

The front end keeps every part of z and rho within plus or minus 8,191. On a valid GMSK path a branch value is then at most 5 x 8,191 = 40,955 in size. Every valid state of a step is reached in four steps from the state through which the best path passed four steps earlier, so two valid metrics differ by at most 4 x 2 x 40,955 = 327,640, and two candidates of one compare by at most 327,640 + 2 x 40,955 = 409,550. For 8PSK the front end also keeps every part of a tap correlation within plus or minus 1,024, because the magnitude of R_lm is at most half the tap energy and the table shift brings that below 1,024. A turned tap output is then at most 11,583 in each part and a turned tap correlation at most 1,448, so A_p is at most 4 x 11,583 + 6 x 1,448 = 55,020 in size. A part of e is at most 8,191 + 4 x 1,448 = 13,983 and a part of R at most 19,773, so an 8PSK branch value is at most 74,793 in size. Every state is reached from every state in one step, so two candidates differ by at most 4 x 74,793 = 299,172. Both stay below 2^19 = 524,288, so the 20-bit modulo compare gives the true order and no normalization is needed.

Cycles
------

You can expect the counts below. They were measured in the unit testbench with z offered in every cycle and out_ready held high. The forward phase runs from start to z_restart, the traceback phase from z_restart to the first z of the second pass, the soft phase from there to out_valid, and the output phase to done.

.. list-table::
   :header-rows: 1

   * - Class, mode
     - Forward
     - Traceback
     - Soft-output pass
     - Output
     - Total
   * - GMSK, N
     - 154
     - 175
     - 159
     - 40
     - 528
   * - GMSK, H
     - 178
     - 202
     - 185
     - 47
     - 612
   * - 8PSK, N
     - 1,492
     - 183
     - 1,483
     - 112
     - 3,270
   * - 8PSK, H
     - 1,732
     - 210
     - 1,721
     - 132
     - 3,795
   * - access
     - 94
     - 107
     - 99
     - 15
     - 315
   * - none, dummy
     - 
     - 
     - 
     - 
     - 2

A GMSK pass takes one cycle per step and an 8PSK pass ten, and the forward phase adds about eight cycles of setup and pipeline (12 for 8PSK). The traceback reads one word per cycle and stops one cycle for each word of decided symbols that it writes. The output takes about 2.5 cycles per soft word, because four halves are in flight at most against a read latency of two cycles. A gap in the z stream adds one cycle per missing value in a GMSK pass, and output backpressure adds one for one. In the engine the front end sends an 8PSK step every 12 cycles, which sets the pace of both 8PSK passes, so the tenth cycle of a step costs no cycle there.

Verification
------------

``model/seq_est_cases.py`` makes bursts of every class and mode from random symbols, known symbols at the tails, a random 5-tap complex channel on two antennas and noise at 30, 12, 6 and 0 dB. It forms the stream and the tables from the true taps with the front end's scaling and writes the model's words to ``tests/cases/seq_est``. Seven more cases fill the stream and the tables with random values, within the front end's limits, at the limits or anywhere in the port widths, to exercise the arithmetic. ``tests/seq_est/run.sh`` builds ``tests/seq_est/seq_est_tb.sv`` in Verilator and runs every case twice: once at full rate, and once with 30% gaps in z and 40% stalls at the output. The bench compares every word, checks that a word holds until it is taken, that done comes with the last word and that z_restart comes once, and prints the phases above.

The same script then runs three unit testbenches, which drive a unit at its own ports with inputs that the estimator's sequencing never gives it, and check it against the rules of this page. ``RTL_DIR`` runs all four benches on another copy of the RTL, which ``tests/assertions/fire.py`` uses to fire each assertion above from a mutant.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench
     - Stimulus and checks
   * - ``trellis_tb``
     - 428 GMSK paths of 24 steps from state 0, with known symbols at the start, within the path and at random places, every four-symbol pattern among them. After each step it compares the decision word and the metric and valid flag of all 16 states.
   * - ``traceback_tb``
     - GMSK and 8PSK traces of 1 to 172 steps from random decision words, with the reads served as the estimator serves them (writes first, data two cycles after the grant, and in a second round three) and 0% or 30% of the grants refused. It checks that words L-1 down to 1 are read once each and in that order, that no read is requested after word 1, and every decided symbol written. Between the rounds it writes the symbol feed's held word into the packing register, which the feed borrows in the soft-output pass, and checks that it holds.
   * - ``branch_psk_tb``
     - 400 random predecessor reads after each of five setups: steps 0 to 9, steps 0 to 9 again after an output phase, steps 0 to 3 alone, steps 0 to 9 in random order, and steps 9 down to 0. Each setup step must load its own entry only, so the four-step setup keeps the cross terms. It compares e and PM(p) + A_p on the even outputs and R on the odd outputs. A GMSK round and an output round write the GMSK pair and partial sums and the drain's halves and output word into the tables at random, and check that each holds until its next write and that no 8PSK output moves.

With the known symbols of the burst formats, state 12 is never valid while state 4 is not, and every 8PSK burst loads all ten setup entries before its first step. These cases, and the traceback's read protocol, are therefore checked in the unit benches alone.

At 30, 12 and 6 dB the GMSK and access bursts decide every bit correctly. With the channel's tap profile (1, 0.6, 0.35, 0.2, 0.1) the 8PSK bursts decide every bit correctly at 30 dB and make one error in about 400 bits at 12 dB. The 8PSK trellis uses the Forney metric because, in a trellis reduced to one symbol of state, the Ungerboeck metric decides merges on partial sums that lack the terms of the symbols still to come. On the same channels it leaves a floor of about 2% bit errors at 30 dB.
