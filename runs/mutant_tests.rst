Tests for the mutants that survived release 1.0
===============================================

The sign-off mutant check of release 1.0 passed at both levels, but four of
its drawn mutants survived the top-level and partition testbenches. The draw
is fixed by the configuration, so the same four survive every run. Each one
now has a test, written from the specification and the model, that fails on a
copy of the RTL with the mutant applied and passes on the released RTL. The RTL
itself is unchanged.

Mutants and tests
-----------------

Each mutant was applied to a copy of ``rtl/`` in ``build/mutants/NAME/rtl``,
and the unit scripts were pointed at the copy with ``RTL_DIR``, for example::

   RTL_DIR=build/mutants/trellis/rtl BUILD_DIR=$PWD/build/mutants/trellis/tests bash tests/seq_est/run.sh
   RTL_DIR=build/mutants/log_scale/rtl BUILD_DIR=$PWD/build/mutants/log_scale/tests bash tests/engine/run.sh

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 36

   * - Mutant
     - Edit in the copy
     - Test that kills it
     - Failing line on the copy
   * - trellis.sv:134, force_upper of unit 8, ``~gmsk_lower_valid`` stuck at 1 (eq_part, survivor 107)
     - ``~gmsk_lower_valid`` replaced by ``((u == 8) ? 1'b1 : ~gmsk_lower_valid)``
     - ``trellis_tb``, known symbols 1, 1, 0, 0 from the start
     - ``ERROR start pattern 3 step 4: decision word 0200, expected 0300``, then ``FAIL trellis bench: 14805 errors``
   * - log_scale.sv:16, noise logarithm, bit 2 of the constant for bit 24 inverted (eq_top, survivor 12)
     - a copy of the module for ``u_noise_log`` alone, with ``exponent = 5'(b) ^ ((b == 24) ? 5'd4 : 5'd0)``
     - ``classifier_tb``, and the ``scan`` run of ``eq_tb`` on n_clean record 24
     - ``ERROR S 000000 N 121925d h 9 threshold 207: noise level 180, expected 149``, then ``2564 passed, 110 failed``
   * - traceback.sv:67, read_left_q stuck at 1 (eq_top, survivor 13)
     - ``read_request = running_q & 1'b1``
     - ``traceback_tb``
     - ``ERROR length 148: read of word 0 requested after word 1 was read``, then ``FAIL traceback bench: 143 errors``
   * - branch_psk.sv:143, ``setup && setup_index < 4'd4`` stuck at 0 in the write of cross_turned_re_q (eq_top, survivor 111)
     - cross_turned_re_q written on every setup step, the other registers as before
     - ``branch_psk_tb``, setup of steps 0 to 3 alone and from step 9 down
     - ``ERROR setup of steps 0 to 3 read 9: even_metric b877e, expected b8eea``, then ``FAIL branch_psk bench: 252 errors``

In the same runs on the copies the whole-estimator bench ``seq_est_tb`` passed
with each of the three sequence estimator mutants, and ``engine_front_tb`` and
``burst_engine_tb`` passed with the log_scale mutant. Their cases cannot show
these mutants, which is why the unit benches were added.

On the released RTL every new bench passes in ``make test-units``
(``build/tests/seq_est.log`` and ``build/tests/engine.log``)::

   2674 passed, 0 failed
   PASS trellis bench
   PASS traceback bench
   PASS branch_psk bench

Each new bench builds in 8 to 14 s and runs in under 0.2 s. In a fresh build
folder the sequence estimator script now takes 31 s, against 7 s before.

The bit-24 record
-----------------

Clipped noise reaches bit 23 of the noise sum at most, because the channel
fit always removes part of it. Record 24 of n_clean, which held zero samples
for bit 5, now holds full-scale samples on the symbols that the access
hypothesis reads in the mixed window, and zero elsewhere.
``model/gen_cases.py`` searches their signs so that the access pattern
correlates weakly with them at every timing. The model gives a noise sum just
above 2^24, a noise level of 148 and class none. The other 31 records are
unchanged, and three records of bit 5 remain. The ``scan`` run sends record 24
in its last group, so the top's own bench now kills the log_scale mutant:

.. code-block:: text

   ERROR at 377345.026 ns (core cycle 39197): header mismatch for frame 259 timeslot 0 carrier 2: got b403060000100103, expected 9403260000100103
   BENCH FAIL

That line is from the sign-off run below (mutant 12, ``test=scan``).

Sign-off
--------

Both levels were run before and after the change with the function checks
alone, at four threads::

   signoff run signoff/eq_part.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eq_part.function
   signoff run signoff/eq_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/eq_top.function

The runs before the change went to ``build/signoff/eq_part.baseline`` and
``build/signoff/eq_top.baseline``. Both levels drew the same mutants before
and after.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench, eq_part and eq_top
     - 14 of 14, 18 of 18
     - 14 of 14, 18 of 18
   * - coverage, eq_part and eq_top
     - 3 of 3, 3 of 3
     - 3 of 3, 3 of 3
   * - mutants eq_part, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutants eq_top, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - survivors
     - 107 (eq_part), 12, 13 and 111 (eq_top)
     - 107 (eq_part), 13 and 111 (eq_top)
   * - burst_cycles_h, burst_cycles_n
     - 7,177, 6,467
     - 7,177, 6,467

Three survivors remain in the sign-off check. It runs only the benches of its
own level, and no input at the partition's ports shows these three, for the
reasons that the test plan gives under "Mutants left alive". Their killing
tests are the unit benches above, which continuous integration runs through
``make test-units``. No equivalence proof was run for them, and the claims
about the partition's ports stay arguments.
