Final netlist against the RTL: memory words and register names
==============================================================

Sign-off's ``rtl`` check compares the netlist with the RTL register by register, from matching start states, and
pairs the flip-flops of the two designs by name. On the synthesized netlist of the last full run it failed as
follows. On that run's final netlist it listed the same points, except that two drop counters of ``u_regs``
(``drop_queue_p[15]`` and ``drop_queue_r[13]``) could not be compared where the synthesized netlist left them to random
runs, so 1,352 next states failed there.

.. code-block:: text

   fail registers: 1350 of 12532 registers' next states differ from the RTL: u_cl_p.bus_addr[0][7],
        u_cl_p.bus_addr[0][8], u_cl_p.flag_value[1][0], u_cl_p.flag_value[1][10], u_cl_p.flag_value[1][1] and 1345 more
   fail macros: 6 of 2660 macro inputs differ from the RTL: u_clu_r0.u_macro/A_ADDR[7], u_clu_r0.u_macro/A_ADDR[8],
        u_clu_p0.u_macro/A_ADDR[7], u_clu_p0.u_macro/A_ADDR[8], u_clu_r1.u_macro/A_ADDR[0] and 1 more
   note: 258 registers of the RTL have no partner: cl_p_drop_cap[2], cl_r_drop_cap[2], cl_r_drop_queue[1], ...
   note: 197 registers of the final netlist have no partner: u_cl_p.drop_cap[0], u_cl_p.drop_cap[1], ...

Every one of these differences comes from the names that synthesis gives to flip-flops. None is a functional
difference between the RTL and the netlist.

Cause
-----

Many registers of the clusterizers, the front ends and the reciprocal pipeline are unpacked arrays, which the slang
front end reads as memories. The memory pass of ORFS's synthesis merges neighbouring words of such a memory into one
wide word, and the memory is then mapped to flip-flops named after the wide word and the bit within it. The memory
report of synthesis (``mem.json``) shows the merged shapes, for example:

.. list-table::
   :header-rows: 1

   * - memory
     - RTL
     - after the memory pass
   * - ``u_cl_p.flag_value``
     - 8 words of 11 bits
     - 4 words of 22 bits
   * - ``u_cl_p.run_value``, ``u_cl_r.run_value``
     - 8 words of 11 bits
     - 2 words of 44 bits
   * - ``u_fe_p.neighbour_sum``, ``u_fe_r.neighbour_sum``
     - 8 words of 13 bits
     - 4 words of 26 bits
   * - ``u_pair.u_rstream.u_recip.stage_quotient``
     - 17 words of 16 bits
     - 1 word of 241 bits (constant bits removed)
   * - ``u_cl_p.bus_addr``, ``u_cl_r.bus_addr``
     - 2 words of 9 bits
     - 1 word of 16 bits

The netlist's ``u_cl_p/flag_value[1][0]`` therefore holds bit 0 of the RTL's word 2 (its D input is
``fe_p_value[24]``), and the check paired it with bit 0 of word 1. Where the merged word is wider than any RTL word,
the upper bits have no partner at all. In ``bus_addr`` the constant bit 7 of both words is removed (see below), so the
bits after it are numbered afresh: the netlist's ``u_cl_r/bus_addr[0][7]`` drives ``clu_r_a_addr0[8]``,
``bus_addr[0][8]`` drives ``clu_r_a_addr1[0]``, and ``clu_r_a_addr0[7]`` is tied low. These are the six SRAM address
inputs that the check reported. In all, 62 arrays of flip-flops have other names in the netlist of ``rtlsyn1`` than in
that of ``rtlsyn0`` (see Runs).

Every register whose next state reads a wrongly paired or unpaired register cannot be compared either, so the
misnamed arrays pull in the queues, counters and drop counts behind them. The check lists these as ``unmatched``.
``drop_queue`` and ``drop_cap`` of both clusterizers, which the RTL names after the top-level nets ``cl_r_drop_queue``
and the like, and ``run_arrival[4]``, which synthesis merges with ``run_select[4][10]`` (arrival 4 can only start at
candidate 10, so the two always hold the same value), were also left without a partner. Once the arrays kept their
names, the check paired all of them without any setting, so their misses followed from the misnamed arrays.

The differences of that run, taken from the check's list of points that were not proved:

.. list-table::
   :header-rows: 1

   * - item
     - count
     - misnamed array
     - reads a misnamed or unpaired register
     - removed by synthesis
   * - next states that differ
     - 172
     - 144
     - 28
     - 0
   * - next states that cannot be compared
     - 1,178
     - 26
     - 1,152
     - 0
   * - SRAM address inputs
     - 6
     - 6
     - 0
     - 0
   * - RTL registers without a partner
     - 258
     - 202
     - 14
     - 42
   * - netlist registers without a partner
     - 197
     - 185
     - 12
     - 0

The 42 RTL registers that synthesis removed are bits 1 to 7 of ``r2_low`` in each of the six lanes. The product's low
byte only reaches bits below 14 of the angle sums, and the terms added to it are zero there, so it produces no carry
and the bits are dead. Four flip-flops differ only at power-up: bit 7 of ``bus_addr`` in each buffer of each
clusterizer is loaded with a constant 0 and has no reset, so synthesis replaces it with the constant. Once the names
agree, the check raises nothing for these bits. No difference is functional.

Fix
---

The memories are mapped to flip-flops in ORFS's canonicalize step (``SYNTH_CANONICALIZE_TCL`` in
``flow/config.mk``, running ``memory_collect`` and ``memory_map`` from ``flow/synth_memories.tcl``), before the memory
pass can merge words. Each flip-flop is then named after its RTL word, for example ``u_cl_p/flag_value[4][10]``.

The usual remedy, ``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``, does not serve here. ORFS's synthesis
script already runs ``rename -wire`` on every cell at that point (its ``renames -wire``, the name under which Yosys's
Tcl binding gives its ``rename`` pass), and on a small test of an unpacked array of eight 11-bit words, ``splitnets``
followed by ``rename -wire t:*DFF*`` still gave the names ``fv[0][0]`` to ``fv[1][43]``. ORFS also has no variable
that adds commands between its fine synthesis and ``dfflibmap``. Only a whole synthesis script of the project's own
(``SYNTH_SCRIPT``) could do that.

Runs
----

Each trial was synthesized in its own build folder with ``make synth BUILD=build/NAME THREADS=4`` and judged on the
synthesized database by ``signoff run signoff/vendace.toml --only rtl -D build=build/NAME``. Cells are counted in
synthesis's statistics, and the area includes the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - next states
     - SRAM inputs
     - registers without a partner (RTL, netlist)
     - cells, without buffers and ties
     - flip-flops
     - area
     - check time
   * - last full run's synthesis, ``hresetn`` then stated synchronous
     - 1,350 of 12,532 differ
     - 6 of 2,660 differ
     - 258, 197
     - not counted
     - 13,035
     - not counted
     - 412 s
   * - ``rtlsyn0``, settings before the fix
     - 1,350 of 12,532 differ
     - 6 of 2,660 differ
     - 258, 197
     - 88,198, 81,772
     - 13,035
     - 2.438 mm2
     - 450 s
   * - ``rtlsyn1``, memories mapped before synthesis
     - 12,657 of 12,739 proved, 82 on random runs
     - 2,660 of 2,660 proved
     - 42, 0
     - 87,962, 81,503
     - 13,035
     - 2.442 mm2
     - 323 s

The run ``rtlsyn0`` gave exactly the list of points of the earlier run. Its item on ``hresetn``, which had failed
while ``design.json`` called that reset synchronous, no longer appeared. In ``rtlsyn1`` all of the check's items
passed (ports, 99 of 99 outputs, clocks, resets, and 0 differences in 64 random runs of 20,000 cycles). Its only
failure was the pending row for this check, under which nothing fails any more, so that row must be removed. The fix
costs 0.14% of area and changes no flip-flop count. The run ``rtlsyn2`` repeated ``rtlsyn1`` with the final text of
the two files. It gave an identical netlist and the same result and list of points (340 s).

Open and unchecked
------------------

- The 82 points left to random runs are ``common_mode`` and ``out_value`` of both front ends, which lie behind the
  common-mode multiply and the crosstalk products. They are not proved.
- The check does not list bit 0 of ``r2_low`` as an RTL register without a partner, although synthesis removes it
  too. This was not looked into.
- The layout has not been rebuilt with the fix, so the check has not been run on a final netlist with scan and clock
  tree. Before the fix the two netlists gave the same classes of points (1,352 and 1,350 next states).
- Timing of the new netlist was not compared with the old one.
- With every memory mapped in the canonicalize step, ORFS's report of inferred memories and its limit on their size
  (``SYNTH_MEMORY_MAX_BITS``) no longer see any memory.
