Array reads past the end
========================

Synthesis of the frozen partition reported seven reads that could pass the
end of an array (engine_front.sv twice, branch_psk.sv twice, soft_value.sv
three times). The equivalence proof then had to let those reads take any
value (golden_x as don't care). This RTL change after the freeze removes them.

Fix
---

Each array is padded to every code of its index, so no read can leave it, and
an assertion holds each index within the entries that are used.

.. list-table::
   :header-rows: 1

   * - Place
     - Index
     - Fix
     - Assertion
   * - engine_front, ranking
     - ``trial``, 0 to 2
     - rank 2 repeated as code 3
     - ``trial`` never 3
   * - branch_psk, cross terms
     - setup steps 4 to 9
     - pair index of three bits, the two spare pairs read zero
     - no setup step above 9
   * - soft_value, snapshot
     - ``bit_index``, 0 to 2 while pending
     - snapshot padded to four entries with zeros
     - ``bit_index`` never 3 while a bit is pending

Each assertion was seen to fire on a copy of the RTL broken for it in the
build folder (``trial`` stepping by two, a setup sequence ending at step 11,
and a wrong ``bit_index``). The equivalence script now runs with every unknown
free and stops before the proof when synthesis reports such a read; it was
seen to stop on the frozen RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL
     - Fixed RTL
   * - Partition cells after synthesis
     - 46,044
     - 45,858
   * - Equivalence, partition netlist
     - proved with golden_x as don't care
     - proved with golden_x free, 55 s
   * - Coverage, partition (lines, branches)
     - 99.18%, 98.64%
     - 99.18%, 98.64%
   * - Coverage, top (lines, branches)
     - 99.36%, 98.41%
     - 99.36%, 98.41%
   * - Mutants caught, partition and top
     - 30 of 30, 28 of 30
     - 30 of 30, 28 of 30
   * - Burst cycles, H and N
     - 7,177 and 6,467
     - 7,177 and 6,467

The soft_value assertion cannot be reached by stimulus, since the code
already implies it; it guards a later change of the index or of the read's
condition. The branch_psk write into the cross terms can still name entries 6
and 7, which the language drops without effect.
