Release 2.2's RTL
=================

Release 2.2 mends five function faults and three reset crossings that
release 2.1 (commit f436f25) showed at the ports of ``eq_top`` or that follow
from registers of one reset domain cleared under registers of a running one.
Every change is in the top's RTL, and the partition is unchanged. Each fault
has a test in the top-unit benches that fails on release 2.1's RTL and passes
on release 2.2's.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A burst still in flight when the next burst of its carrier is queued
       is judged against the new deadline, so a late burst is logged on time
     - slot_sched kept one deadline per carrier, which each queue overwrote
     - The deadline travels in the job register and then in a list of each
       partition's bursts in flight (six entries with one engine); a leaving
       burst takes the oldest entry of its carrier and timeslot
   * - After a REF_STREAM write in the second half of a slot, the reloading
       reference's first slot goes to the other half of the sample buffer
     - the load kept the old slot parity, while the frame-start sample took
       the parity of the next boundary from the held position
     - The load takes the parity that the steering gave the frame-start sample
   * - Partitions that wait for the east port are not granted in turn
     - out_arb picked from its copy of sb_valid, and a waiting partition
       offers its word only every second cycle
     - A request flag per partition holds from its first offer until the grant
   * - A core reset during the handover at a switching boundary runs both
       branches of a clock mux together (pulses of 2.6 to 4.0 ns)
     - the core reset cleared the selects at once, reversing a select while
       the new branch's request was inside its synchronizer
     - Each select changes only while synchronized copies of both enables show
       its mux settled, under a core reset too; only core and cfg reset
       together, as at power-up, clear the selects at once
   * - A request held behind another in the AXI front end runs after a core
       reset
     - a held request waited for the core to come up
     - Every request that the front end holds when it sees the core down ends
       with SLVERR within two cfg_clk cycles
   * - The core reset clears the AXI acknowledge and readys under cfg_clk
       registers that keep running
     - ``ack`` and the ready flops took the core reset without a clock edge
     - The acknowledge is cleared at a core_clk edge (``u_axi_regs.u_core_hold``),
       the readys are gated after their flops by a ``reset_sync`` on cfg_clk,
       and each holding register loads its bus while its channel is empty
   * - A sample reset alone clears the FIFO's core-side word under the
       steering's registers
     - the sample reset reached core_clk through a ``reset_sync`` and cleared
       ``out_valid``, ``out_data`` and the read pointers between edges
     - The sample reset reaches core_clk as data (``u_smp_fifo.u_read_live``)
       and empties the read side at core_clk edges; no pointer that the other
       side samples is cleared by the sample reset
   * - The context and log SRAMs' pin registers are cleared by the core reset
       between edges
     - slot_sched cleared them at once while core_clk keeps clocking the macros
     - They take no reset; the cleared logic before them turns the enables off
       at the first edge, and a synchronizer of the core reset
       (``u_slot_sched.u_ram_run``) holds them off from the third

Tests
-----

``tests/top_units/release_2_1_faults.sh`` runs the top-unit benches on
release 2.1's RTL and requires every fault bench to fail with its pass line,
not with a build failure. Its output::

   FAIL clk_ctrl bench: 28 errors in 4344702 edges
   FAIL mode_ctrl bench: 70 errors in 200 checks
   FAIL smp_fifo bench: 468 errors in 141 cases
   FAIL slot_sched bench: 5 of 21 deadlines judged wrong
   FAIL sram_reset bench: 32 of 40 core resets failed, 40 errors
   FAIL out_arb bench: 17 errors in 24 rounds
   FAIL axi_front bench: 114 errors in 52 core resets under held requests
   FAIL axi_front bench: 29718 errors in 336 core resets, 254 changes between clock edges, 29400 empty channels not loaded
   PASS release faults: every fault bench fails on f436f25

On release 2.2's RTL ``tests/top_units/run.sh`` passes 12 of 12 runs. The
benches are described in the top units chapter (Unit testbenches).

The top's sign-off crossing entry of scheme ``reset`` listed the core and
sample resets' synchronized outputs as sources. It now lists the core reset's
alone, which reaches the FIFO's write side while the core side that samples it
is in reset too, and the synchronized sample reset is a synchroniser crossing
into ``u_read_live``. With that entry, sign-off's crossing check fails on
release 2.1's layout and passes on release 2.2's (see Release 2.2).

Sign-off's function checks of the top (lock, design, bench, coverage,
mutants) passed on this RTL, 17 minutes with four cores: the bench 18 of 18
items, burst cycles 6,187 (mode N) and 6,874 (mode H).

What stays open
---------------

- The SRAM pin registers sample logic that the core reset clears without a
  clock edge. At the one edge where that clear arrives, a pin register can
  still take a mix of old and cleared values before ``u_ram_run`` holds the
  enables off. The bench, at zero delay, cannot show it.
- The list of bursts in flight is sized by argument (two per engine and four
  more), not by an assertion. With two engines, two bursts of one carrier and
  timeslot that leave out of order would swap deadlines.
- A core and cfg reset asserted together during a handover still clear the
  selects at once. The documents allow both together only at power-up or when
  test mode ends. The selects sample the mode registers, which the core reset
  clears without an edge, so a settled select can take its change one edge
  late or go metastable at that edge, and then holds until its mux settles.
- The AXI readys fall at once when the core reset is asserted, as the
  interface requires, so the front end's held flags and the master can still
  disagree whether a transfer was taken within a metastability window. A read
  answered before the reset keeps its OKAY. Reads of slot_sched's registers
  take four cfg_clk cycles instead of three.
- After a sample reset that discards three or more unread words, a torn copy
  of the read pointer on smp_clk can show the FIFO full for one cycle and
  drop and count one new sample.
- The unit benches run at zero delay, so setup and hold tears and
  metastability are argued, not simulated.
