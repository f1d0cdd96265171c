Revision A: rebuild and two ECO rounds
======================================

The build folder was empty at the start of this run, so ``make eco`` rebuilt revision A from synthesis with the
stage scripts of commit ``3f68446`` at 8 threads, and then ran the ECO rounds of the Makefile's template. Every stage
repeated the third block's figures exactly (``runs/closure-a.rst``): -0.337 ns at placement, -0.225 ns and +0.100 ns
hold after the tree, -0.288 ns and -0.088 ns at global route, and +0.267 ns setup, -0.051 ns hold (11 endpoints) and
11 endpoints missing 8.5 ns by at most 0.033 ns at the final stage. Synthesis to the final GDS took 2 hours 50 minutes.

First round
-----------

The round (``flow/scripts/eco.tcl`` with its default repairs, ``build/vendace_eco``) now keeps ``sg13g2_buf_1`` out,
which as a wire buffer had left SRAM inputs over their slew limit in revision B's first trial. It added 170
``dlygate4sd3_1`` hold cells, 16 ``buf_2`` and 3 ``buf_8`` and 2 antenna diodes, resized one cell, and rerouted 379
nets:

.. code-block:: text

   start, slow: setup wns 0.267 ns, tns 0.000 ns, hold wns 0.119 ns, tns 0.000 ns
   start, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns -0.051 ns, tns -0.141 ns
   start: slew violations 6, capacitance violations 10
   routed, slow: setup wns 0.279 ns, tns 0.000 ns, hold wns 0.271 ns, tns 0.000 ns
   routed, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns 0.092 ns, tns 0.000 ns
   routed: slew violations 1, capacitance violations 8

The pin over the slew limit is ``u_clu_p0/u_macro/B_MEN`` (0.62 ns against 0.60 ns), and the eight over 300 fF are
drivers of long nets, one of them the round's own hold cell ``u_pair/u_match/hold40720``.

Second round
------------

The second round (``flow/eco_edits/revision_a_round2.tcl``, ``build/vendace_eco2``) starts from sign-off's
extraction of the first. Its first version ran ``repair_design``, which found 9 slew and 39 capacitance pins and
reported none left after 3 buffers, yet the routed result kept the same 1 and 8 pins. Nets with read parasitics have no
estimate of their own (EST-0027), so the repair judged them by wire load. The round now buffers each pin that the
extraction shows over a limit: a ``buf_4`` in front of the SRAM input and one beside each of the eight drivers,
taking all of its loads. It also puts a ``buf_8`` among the register clock pins over 0.15 ns at the slow corner,
which sign-off's clocks check had found on long leaf nets of the tree builder (``u_clu_p1`` read registers at 0.92 and
0.70 ns, two ``u_pair/u_loader`` registers, two of ``u_regs``, one each of ``u_fe_p`` and ``u_ped_r1``); revision A's
round may open the tree for this. A first run stopped on ODB-0373 (a buffer hung on a held clock net); the round
frees the net first.

.. code-block:: text

   routed, slow: setup wns 0.280 ns, tns 0.000 ns, hold wns 0.169 ns, tns 0.000 ns
   routed, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns 0.042 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

It added 16 buffers (7 on the clock), rerouted 32 nets (23, 17, then 0 router violations) and needed no antenna
repair. The hold slack at the fast corner fell from 0.092 to 0.042 ns, since the nine registers behind the new clock
buffers now capture later. ``build/vendace_eco2/final`` is revision A's final layout. It has 110,383 instances
without fill and antenna diodes (``tests/count_instances.tcl``), the base of revision B's 3% budget.
