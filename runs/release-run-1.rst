First release run: revision A signed off, revision B's sign-off killed for memory
==================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of commit ``506063a`` with an empty build folder,
from 23:27 to 05:05 UTC (5 h 38 min). It gave SIGNOFF PASS for revision A (``vendace``); revision B's sign-off was
killed by the kernel for want of memory 22 minutes after it started, so the target failed and revision B has no
verdict from this run. What follows is read from the run's ``make`` log, the sign-off logs and ``report.json`` files,
and the kernel log.

Stages
------

Each time is when the stage's result was written (UTC), from the files' times in the run's build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis, floorplan
     - 23:30
     -
   * - global placement, placement
     - 23:36, 23:40
     -
   * - clock tree
     - 00:04
     -
   * - global route
     - 00:44
     -
   * - detailed route, final stage
     - 01:41, 01:45
     -
   * - revision A: extraction, round 1, extraction, round 2, GDS
     - 01:53, 02:12, 02:20, 02:37, 02:41
     -
   * - revision A's sign-off
     - 02:41 to 05:04
     - beside revision B's rounds and the project's checks on revision A
   * - revision B: round 1, round 2, GDS
     - 03:07, 03:32, 03:35
     - beside revision A's sign-off
   * - revision B's sign-off
     - 03:35, killed 03:57
     - see below

Every database that the run wrote equals, byte for byte, the one of the same name in the working build folder that
``runs/signoff-designed-tree.rst`` judged: placement, tree, global route, detailed route, revision A's round 2 and
revision B's rounds 1 and 2 were compared with ``cmp``.

Revision A
----------

.. code-block:: text

   PASS  design, size, bench, structure, placement, antenna, crossings, equiv, coverage, grid, macros, mutants,
         gatesim, parasitics, electrical, slack, corners, power, exceptions, clocks, constrained, sdc, routing, ir,
         rtl, lvs, goals
   PASS  drc          3 of 3 items passed, 8161 s   (the main and the extra rules)
   N/A   lock         there is no lock beside the clone, so nothing was compared
   N/A   frozen, rebuilt, levels, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vendace: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare, since the clone had no locked limits beside it. The same clone's limits were
then compared by ``signoff run signoff/vendace.toml --only lock`` (its own output folder): PASS, 2 of 2 items.

Every figure in ``report.json`` equals that of the full sign-off in ``runs/signoff-designed-tree.rst``, except the
RTL simulation's run time (9.7 s against 9.1 s): setup slack +0.077 ns at the slow corner at 8.8 ns, hold +0.071 ns at
the fast corner, clock skew as sign-off reads it 0.341 ns, clock slew 85.7 ps, IR drop 0.80 mV (0.07%) on the worse
rail, power 42.6 mW, 110,848 placed cells, 62.4% utilization, 0 router violations, 0 DRC markers. The rtl check's note
stands: 73 of 40,832 compare points rest on 20,000 random cycles, not a proof. One mutant survives (P-12).

The run's ``runs/signoff.csv`` holds revision A's 18 figures; it is committed with this record.

The project's checks
--------------------

All passed on both revisions (from the run's ``make`` log):

.. code-block:: text

   revision A: PASS scan (16 chains, 13035 flops, 927 shift cycles, 241 s); PASS reset check (44 s);
               core_clk skew 0.358 ns slow, 0.184 ns fast over 12943 registers; measure_layout PASS (29 targets),
               shift mode PASS (9 targets); TopMetal2 spacing PASS (no TopMetal2 shape)
   revision B: PASS scan (133 s); PASS reset check (32 s); the same skew; measure_layout PASS (29), shift PASS (9);
               TopMetal2 PASS
   check_supply_shapes: PASS (Metal1 10,848, Metal5 34,972, TopMetal1 10,925 supply shapes and vias, all equal)

Revision B's sign-off
---------------------

It started at 03:35 beside revision A's sign-off, which was then in its DRC deck. At 03:57 the kernel's out-of-memory
killer ended revision B's sign-off process (12.9 GiB resident). The kernel's list at that moment shows revision A's
sign-off process at 10.7 GiB, eight KLayout DRC processes of the two runs at 1.0 to 3.8 GiB each (20.0 GiB together), a
Magic extraction at 2.1 GiB and an OpenROAD at 1.1 GiB: 46.7 GiB resident, the whole of the machine's 47 GiB. Session 7's two sign-offs side by side had peaked at about
42 GB; their deck phases did not coincide as they did here. By then revision B's sign-off had passed lock, design,
size, bench, structure, placement, equiv, crossings, grid, mutants, antenna, coverage, parasitics, electrical, slack,
corners, macros, gatesim, exceptions, constrained, clocks, sdc, frozen, power and routing; those passes are not a
verdict. The ``make`` target waited for revision A's sign-off and the project's checks on revision B, then found
revision B's sign-off ended by a signal and failed (05:04). The DRC processes of the killed run were left running and
were stopped by hand.

Revision B's record
-------------------

A release run compares with the record and refuses ``--record``, so revision B's row was written after the run, in the
same clone, by ``signoff run signoff/vendace_revb.toml --record --only`` with the checks that give the recorded
figures (its own output folder, 05:07 to 05:18 UTC):

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, frozen, parasitics, electrical, slack, corners, power,
         exceptions, constrained, clocks, sdc, routing, goals
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL vendace_revb (not signed off): 18 passed; not applicable: record; not run: coverage, mutants,
         gatesim, equiv, rtl, crossings, macros, grid, antenna, ir, drc, lvs, rebuilt, levels, faults

Its figures equal the full sign-off's in ``runs/signoff-designed-tree.rst``: setup slack +0.213 ns at 8.5 ns, hold
+0.100 ns, power 44.2 mW, ``eco_changed_pct`` 0.040. It is a partial run and no verdict; revision A's row was left as
the release run wrote it. ``runs/signoff.csv`` now has both rows.

Hand-off views
--------------

``make handoff THREADS=4`` in the same clone after the run, from 05:04 to 05:12 UTC, wrote under ``build/handoff`` the
GDS, netlist, abstract LEF, a Liberty view and SPEF at the slow, typical and fast corners (one OpenROAD session a
corner) and the SDC of both modes for each revision, and ended without error; nothing was rebuilt before it. The views
were not read back or judged.

What changed from it
--------------------

- ``make signoff`` now starts revision B's sign-off only when revision A's has ended. With the DRC deck's extra rules,
  that makes the target about 7.5 hours long; a ``--release`` run leaves the extra rules out at this block's size.
- A release run (``--release``) compares every figure with ``runs/signoff.csv`` and refuses ``--record``, so the
  record must be committed before it. This run's ``--record`` wrote revision A's row.
