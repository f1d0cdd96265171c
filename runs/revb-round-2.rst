Revision B, round 2
===================

The round (``eco/revb_round2.tcl``) ran through ``make revb`` at 8 threads on round 1's final layout
(``build/vendace_revb1``, ``runs/revb-round-1.rst``), on the revision A with the second round's SRAM-input margin
(commit ``01b08f3``), from sign-off's extraction of round 1, with ``CORE_PERIOD = 8.5`` and the clock tree held, and
wrote ``build/vendace_revb2``, revision B's final layout.

Of the 11 paths that missed 8.5 ns at the slow corner, one driver had an edge over 0.8 ns: ``u_fe_p/_14915_/Y``
(``o21ai_1``) again, whose one load went behind ``revb2_buf_1``. Two nets were routed again, and no net was over the
antenna ratio.

.. code-block:: text

   start, slow: setup wns -0.203 ns, tns -1.730 ns, hold wns 0.259 ns, tns 0.000 ns
   start, fast: setup wns 2.479 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed, slow: setup wns 0.159 ns, tns 0.000 ns, hold wns 0.259 ns, tns 0.000 ns
   routed, fast: setup wns 2.479 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

Instances touched: 1 added. With round 1's 32, the rounds touched 33 instances (the round folders'
``6_final_touched.txt``), 0.030% of the base of 109,241 (``tests/count_instances.tcl`` on revision A's final layout),
against the budget of 3% (3,277). Sign-off's own count is in the sign-off record (``runs/signoff-revisions.rst``).

On the previous designed-tree revision A
----------------------------------------

The previous version of this record (revision A of commit ``18b2f1c``):

The round (``eco/revb_round2.tcl``) ran through ``make revb`` at 8 threads in 16 minutes on round 1's final layout
(``build/vendace_revb1``), from sign-off's extraction of it (``build/signoff/extract_vendace_revb1``), with
``CORE_PERIOD = 8.5`` and the clock tree held, and writes ``build/vendace_revb2``, revision B's final layout.

It reads the paths that miss 8.5 ns at the slow corner (up to 200 endpoints, one path each) and puts a ``buf_8``
beside every driver on them whose output edge is over 0.8 ns at the slow corner, with all of that driver's loads
behind it. Of the 11 paths that missed, one driver qualified: ``u_fe_p/_14915_/Y`` (``o21ai_1``, 2.037 ns edge into a
long net, ``runs/revb-round-1.rst``), whose one load went behind ``revb2_buf_1``. Two nets were routed again.

.. code-block:: text

   start, slow: setup wns -0.221 ns, tns -1.985 ns, hold wns 0.257 ns, tns 0.000 ns
   start, fast: setup wns 2.480 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed, slow: setup wns 0.160 ns, tns 0.000 ns, hold wns 0.257 ns, tns 0.000 ns
   routed, fast: setup wns 2.480 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

Instances touched: 1 added. With round 1's 46, the rounds touched 47 instances (the round files'
``6_final_touched.txt``), 0.043% of the base of 109,222 (``tests/count_instances.tcl`` on revision A's final layout),
against the budget of 3% (3,276). Sign-off's own count is in the record below.

Sign-off
~~~~~~~~

``signoff run signoff/vendace_revb.toml --only`` with every check but DRC (lock, design, size, bench, structure,
placement, antenna, grid, crossings, coverage, equiv, macros, gatesim, parasitics, electrical, slack, corners, mutants,
power, exceptions, clocks, constrained, sdc, routing, rtl, ir, lvs, frozen, goals), started at 17:36 UTC:

.. code-block:: text

   PASS  29 of 29 checks
   SIGNOFF PARTIAL vendace_revb (not signed off): 29 passed; not run: drc, rebuilt, levels, faults, record

Its figures: setup slack +0.177 ns at 8.5 ns, hold +0.100 ns, ``eco_changed_pct`` 0.056 (61 instances counted as added,
resized or moved against the frozen start), power 44.2 mW. IR drop 0.69 mV (0.06%) on VDD and 0.83 mV (0.07%) on VSS.
The rtl check passed with the same note as revision A's (compare points on random cycles).

The project's checks on ``build/vendace_revb2``, called one by one: scan shift through 16 chains, the reset check,
the layout measurement in both modes (skew 0.358 / 0.184 ns, every SRAM clock ahead, 29 of 29 targets), TopMetal2
spacing, and the supply shapes on Metal1, Metal5 and TopMetal1 against revision A's (all equal): all pass.

What went unchecked: the kit's DRC deck, so revision B has no verdict, and the levels, faults and record checks, which
run only in a full run.
