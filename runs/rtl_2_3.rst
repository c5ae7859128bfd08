Release 2.3's RTL
=================

Release 2.3 mends three faults that release 2.2 (commit 7be9621) showed at
the ports of ``eq_top`` with legal input. All three are in the top's units
(axi_regs, slot_sched, clk_ctrl, axi_front), and the partition is unchanged.
Each has a test in the top-unit benches that fails on release 2.2's RTL and
passes on release 2.3's: ``tests/top_units/release_2_2_faults.sh`` runs every
top-unit bench on 7be9621's RTL and requires the fault benches to fail.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A read of a register kept in slot_sched (LATE_COUNT, BURST_CYCLES,
       CTX and LOG) gives RVALID at the fourth cfg_clk edge after AR, one
       later than every other register
     - axi_regs copied slot_sched's word two core_clk cycles after the read
       executed and acknowledged only then, because a core reset cleared that
       word between edges
     - slot_sched's read register has no reset and loads only for a read, so
       it changes only at core_clk edges; axi_regs acknowledges in the
       executing cycle and passes that word while the acknowledge is high
   * - Core and cfg resets asserted together during a handover give core_clk
       and cfg_clk_o short phases, with both enables of the core mux high
     - the selects were cleared at once while both resets were asserted, so a
       select reversed while its request was still inside the other branch's
       synchronizer, which the interlock cannot see
     - the clear waits until both synchronized resets have been seen at ten
       core_clk_n edges in a row (``resets_apart``, ``u_select_clear_sync``,
       ``select_wait``, ``select_clear``), 96 ns at least against at most
       71 ns of handover, and the first synchronized reset to rise releases
       it, on core_clk; until then each mux hands back to mode N as under a
       core reset alone
   * - s_axi_awready, s_axi_wready and s_axi_arready fall at the instant that
       core_rst_n falls, between cfg_clk edges
     - the readys were gated with ``u_core_on``, a reset synchronizer that
       asserts without a clock edge
     - ``u_core_on`` is gone, and the readys are gated with ``front_up``, the
       cfg_clk register that shows the core up, so they fall at the second or
       third cfg_clk edge; every transfer taken before then is ended with
       SLVERR as every held request already was

Tests
-----

On release 2.2's RTL, from ``tests/top_units/release_2_2_faults.sh``:

::

   FAIL clk_ctrl bench: 20 errors in 9842341 edges
   FAIL axi_front bench: 149 errors in 336 core resets, 149 changes between clock edges, ...
   FAIL axi_front bench: 37 errors in 280 timed transfers, 36 answered at another edge than the third
   PASS release faults: every fault bench fails on 7be9621

On release 2.3's RTL every top-unit run passes (13 runs, ``make test-units``):

::

   PASS clk_ctrl bench: 9842025 edges checked
   PASS axi_front bench: 336 core resets, every register and output on its own clock's edges, readys closed by the third edge, 256 transfers taken in a reset ended with SLVERR
   PASS axi_front bench: 280 transfers to 35 addresses in both modes, each answered at the third cfg_clk edge after its handshake

clk_ctrl_tb's new part asserts core_rst_n and cfg_rst_n together, 0 to 1 ns
apart, at 405 offsets after a select changes, in switches of both
directions. On release 2.2 the short phases came 24.5 to 28.0 ns after
core_select_h rose (a core_clk low pulse of 1.158 ns, a cfg_clk high pulse of
5.164 ns) and 26 to 35.5 ns after smp_select_h rose (an smp_clk low pulse of
2.039 ns). The 51 resets at 4.5 to 9.5 ns after the core_clk edge, where the
fault was first seen at the ports, find nothing in this zero-delay bench: a
select changed there is undone before the first core_clk_n edge samples it,
and the timed offsets of the ports include clock and reset tree delays that
the RTL lacks. The bench's finer spread catches the fault on every seed from
1 to 9. It also checks that select_rst_n rises only while a synchronized core
or cfg reset is high, which the constraints' exception on ``select_clear``
rests on; a copy of clk_ctrl whose select_clear toggles fails it with 3,541
errors.

axi_front_tb's crossing case no longer lets the readys change when
core_rst_n falls, and its new latency case times every decoded register and
six unmapped addresses in both modes. A copy of the RTL whose readys close at
the fourth edge, one whose readys never close, one that answers a cut
transfer with OKAY and one that passes the register file's own word for
slot_sched's each fail it.

Sign-off's crossing check
-------------------------

The reset crossing entry of the top's sign-off configuration is split by
reset, and each entry names the synchronizers that its reset may reach. The
crossing check takes cfg_clk as part of core_clk's domain, because cfg_clk is
generated from it, and it judges no reset-domain crossing (``signoff help
logic``, crossings, "Not judged"). The core reset into the front end's ready
flops through ``u_core_on`` was therefore never a crossing there: on release
2.2's layout the narrowed entries pass, so no entry can make the check fail on
release 2.2, and axi_front_tb's crossing case is the test of the mend.

What stays open
---------------

- The locked top-level testbench's AXI master requires the three readys low
  at every cfg_clk_o edge while core_rst_n is low. Only a ready that falls
  without a clock edge meets that at the first edge after core_rst_n falls,
  so its three reset runs (reset_core, reset_smp and reset_cfg) stop at the
  first core reset: "AXI ready high during reset (awready 1 wready 1 arready
  1, cfg_rst_n 1 core_rst_n 0)". Sign-off's bench, gatesim, coverage and
  mutant checks, which repeat those runs, fail with it at both levels, and
  ``signoff/pending`` lists them while the testbench is held fixed.
- The three-edge bound on the readys is met with an edge to spare in the
  zero-delay bench (they close at the second edge). A variant without the
  ``front_up`` gate, whose readys close at the third edge, still passes it,
  because the bench cannot make the synchronizer take its extra edge.
- The select clear's margin is two smp_clk_n periods (96 ns against 71 ns) and
  shrinks if core_clk_n runs faster or the sample clocks slower. At power-up
  ``select_clear`` starts unknown, so it may fall once while the resets are
  held before the chain first fills; the muxes then settle by about 177 ns,
  inside the 200 ns power-up reset. A joint reset shorter than 96 ns clears
  no select and acts as a core reset alone. No check bounds the width of a
  select_rst_n pulse when the release comes exactly as the clear rises.
