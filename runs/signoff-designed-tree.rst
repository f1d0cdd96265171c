Full sign-off of both revisions on the designed clock tree
==========================================================

Both runs judged the layouts in this build folder at 8 threads: revision A from ``make eco`` with the second round's
SRAM-input margin (commit ``01b08f3``, ``runs/revision-a-designed-tree.rst``), whose base stages are bit-identical to a
build from an empty folder (below), and revision B from ``make revb`` with round 1's setup repair without rebuffering
(``runs/revb-round-1.rst``, ``runs/revb-round-2.rst``). They are full runs, without ``--only``, but not the release
run: that is one ``make signoff`` from a clean checkout, which has not been made.

Revision A
----------

``signoff run signoff/vendace.toml`` on ``build/vendace_eco2``, from 19:22 to 21:47 UTC (2 h 25 min), beside revision
B's rounds, the project's checks, a 4-thread routing build and, from 20:47, revision B's sign-off:

.. code-block:: text

   PASS  lock, design, size, bench, structure, antenna, grid, coverage, placement, crossings, equiv, macros,
         mutants, parasitics, electrical, slack, corners, gatesim, clocks, constrained, exceptions, sdc, power,
         routing, ir, rtl, lvs, goals
   PASS  drc          3 of 3 items passed, 8664 s
   N/A   frozen, rebuilt, levels, faults
   FAIL  record       16 of 20 items passed
         fail cell_area_um2: 1.7243e+06, recorded as 1.7983e+06 (within 3.6e+04)
         fail power_mw: 42.58, recorded as 55.115 (within 1.1)
         fail setup_slack_ns: 0.076667, recorded as 0.28337 (within 0.176)
         fail wire_length_um: 6.0387e+06, recorded as 6.1746e+06 (within 1.23e+05)
   SIGNOFF FAIL vendace (not signed off): 29 passed; failed: record

Every check of the design passed, the kit's DRC deck with its extra rules included. The one failure is the record
check, which holds the run's figures to ``runs/signoff.csv``, still the record of the tree builder's layout of commit
``c75f3e3``: this layout has 4% less cell area, 23% less power (the designed tree: clock power 13.5 mW), 2% less wire
and 0.207 ns less setup slack. The record is renewed only by a run with ``--record``, which the release run makes.

Figures of the run (``report.json``): setup slack +0.077 ns at the slow corner at 8.8 ns, hold +0.071 ns at the fast
corner; clock skew as sign-off reads it 0.341 ns; clock slew 85.7 ps; 0 router violations, 0 DRC markers; IR drop
0.80 mV (0.07%) on the worse rail, static at the typical corner; power 42.6 mW over the workload; 110,848 placed
cells, 62.4% utilization. The rtl check passed with 73 of 40,832 compare points resting on 20,000 random cycles, not a
proof. The DRC deck took 144 minutes here against 103 minutes for the tree builder's layout beside one routing run
(``runs/signoff-revisions.rst``), because two sign-offs and a routing build shared the cores here.

Revision B
----------

``signoff run signoff/vendace_revb.toml`` on ``build/vendace_revb2``, from 20:47 to 22:53 UTC (2 h 6 min), beside
revision A's sign-off for its first hour and the project's checks and the hand-off views:

.. code-block:: text

   PASS  lock, design, size, bench, structure, coverage, equiv, placement, grid, antenna, crossings, mutants,
         macros, gatesim, electrical, parasitics, slack, corners, frozen, power, exceptions, constrained, clocks, sdc,
         routing, ir, rtl, lvs, goals
   PASS  drc          3 of 3 items passed, 7544 s
   N/A   rebuilt, levels, faults
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for vendace_revb: run once with --record, and commit it
   SIGNOFF FAIL vendace_revb (not signed off): 30 passed; failed: record

Every check of the design passed, frozen (10 of 10 items) and the goals (5 of 5) included. The record check fails
because ``runs/signoff.csv`` has no row for revision B yet; the release run's ``--record`` writes it.

Figures: setup slack +0.213 ns at the slow corner at 8.5 ns, hold +0.100 ns at the fast corner; ``eco_changed_pct``
0.040 (15 cells added, 18 resized, 11 moved against the frozen start: 44 of the base of 109,241, against the 3% goal;
the rounds' own lists give 33 distinct instances, since a resized cell that legalization moved counts in both of
sign-off's figures); IR drop 0.69 mV (0.06%) on ``VDD`` and 0.83 mV (0.07%) on ``VSS``; power 44.2 mW; 0 DRC
markers.

The project's own checks
------------------------

Run by ``make CHECK SIGNED=FOLDER THREADS=4`` on each revision, and ``make supply-check``; every one passed:

.. code-block:: text

   build/vendace_eco2 (revision A)
   PASS scan: 16 chains, 13035 flops, 927 shift cycles, 229 s
   PASS reset check, 35 s
   PASS: core_clk skew at the slow corner 0.358 ns over 12943 registers (at most 0.45 ns)
   PASS: core_clk skew at the fast corner 0.184 ns over 12943 registers (at most 0.20 ns)
   measure_layout: PASS (29 targets)        least SRAM clock lead 0.059 ns (u_ped_r1, fast corner)
   measure_layout: PASS (9 targets)         (shift mode)
   TopMetal2 spacing (TM2.bR): PASS, the layout has no TopMetal2 shapes, so there is no spacing to check

   build/vendace_revb2 (revision B)
   PASS scan: 16 chains, 13035 flops, 927 shift cycles, 175 s
   PASS reset check, 34 s
   measure_layout: PASS (29 targets), the same skew and leads (the tree is held)
   measure_layout: PASS (9 targets)         (shift mode)
   TopMetal2 spacing (TM2.bR): PASS

   check_supply_shapes: PASS (Metal1 10,848, Metal5 34,972, TopMetal1 10,925 supply shapes and vias, all equal)

A build from an empty folder
----------------------------

To see that the base stages repeat, a clean clone of commit ``a1153cb`` in its own build folder ran ``make`` stage by
stage at 8 threads (synthesis to the final GDS), beside the work above. Its tree, global-route and routed databases
are byte for byte those of this build folder, whose routed database had come from a parallel run of the same script
(``build/vendace/5_route.provenance``). Stage times there, with other runs sharing the machine: synthesis 2.3 min,
floorplan 0.2, global placement 5.5, placement 5.3, tree 21, global route 46, detailed route 60, final stage and GDS 9.

Extraction from the database alone
----------------------------------

Sign-off's extraction (``--only parasitics``) was run on a folder holding revision B round 1's database and netlist
and no GDS: it passed, and its slow and fast SPEF files equal the ones extracted with the GDS present, except for the
date line. So the Makefile's extraction for the next round now waits for the database only, and the GDS of an
intermediate round is streamed only when asked for.

Hand-off views
--------------

``make handoff THREADS=4`` on these two layouts, from 22:00 to 22:08 UTC, wrote under ``build/handoff/revision_a`` and
``revision_b`` the GDS, netlist and SPEF of each corner (copied from the final folders), the abstract LEF, a Liberty view
at the slow, typical and fast corners (one OpenROAD session each) and the SDC of both modes; it ended without error.
The views were not read back or judged here.
