Partition: first sign-off of the routed layout
==============================================

The first routed partition (40,305 cells, SRAMs paired by antenna, pins on
the south edge) went through sign-off until the RTL changed underneath it.
The run was stopped during the extra DRC rules, so it gave no verdict. Three
checks had failed::

   FAIL  structure  fail unread_input: 47 unread inputs not listed under
         [[allow]] what = "unread_input": job_context[0], job_context[19],
         job_context[20], job_context[21], job_context[22] and 42 more
   FAIL  slack      fail setup/func_h/slow_1p08V_125C: -0.27021 ns (at least 0),
         u_engine0.u_front.u_reader.remaining[1]$_DFFE_PN0P_/Q to
         u_engine0.u_front.u_multipliers.a_q[28]$_DFF_PN0_/D; 6 of 9768
         endpoints miss, by 0.4833 ns in all
   drc (main deck): M2.b 2,576 markers, NW.b1 258 markers

Cause and fix
-------------

Unread inputs. The engine reads bits 18:1 of job_context, and test_mode has
no use inside the partition. The RTL now carries only bits 18:1 to the
partition, and test_mode is listed under ``[[allow]]`` in
``signoff/eq_part.toml``.

Setup. The flow's last repair saw 0.173 ns of slack on nominal extraction.
Sign-off times the slow corner with 1.12 times the wire capacitance, and the
worst path runs through three nets of 140 to 240 fF, which took 0.44 ns.
The repair after detailed routing now keeps 0.45 ns of setup in hand
(``ROUTED_SETUP_MARGIN`` in ``flow/common.mk``).

DRC. Every marker lay on the seam at y = 536.76 um, where the two SRAM pairs
abutted: the SRAMs' edge shapes on Metal2 and their N-wells come closer than
the rules allow (0.21 um and 1.8 um) once two of them touch. The pairs now
stand 12 um apart, two halos, which no row enters.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Final run
   * - unread inputs
     - 47
     - 1, listed
   * - setup WNS, func_h, slow
     - -0.270 ns
     - see part_signoff.rst
   * - M2.b and NW.b1 markers
     - 2,576 and 258
     - see part_signoff.rst

The partition's cells grew to 45,819 with the next RTL, which put the
floorplan's utilization at 71.4% against its 62% target. The outline was
derived again from the new area: 1641.6 x 1122.66 um in place of
1572.96 x 1073.52 um, with the top grown to match.
