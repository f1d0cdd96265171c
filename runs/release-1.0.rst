Release 1.0: both revisions signed off in one release run
=========================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean clone of commit ``fde19f3`` with an empty build folder,
with the locked limits beside the clone so that the lock check compared them, from 05:47 to 10:34 UTC (4 h 47 min).
It gave SIGNOFF PASS for revision A (``vendace``, 8.8 ns) and for revision B (``vendace_revb``, 8.5 ns), the project's
own checks passed on both, and the target ended without error. What follows is read from the run's ``make`` log, the
two sign-off logs and their ``report.json`` files.

Stages
------

Each time is when the stage's result was written (UTC), from the files' times in the run's build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - note
   * - synthesis, floorplan
     - 05:49, 05:50
     -
   * - global placement, placement
     - 05:58, 06:02
     -
   * - clock tree
     - 06:31
     -
   * - global route
     - 07:16
     -
   * - detailed route, final stage
     - 08:10, 08:15
     -
   * - revision A: round 1, round 2, GDS
     - 08:41, 09:09, 09:12
     - each round from sign-off's extraction of the database before it
   * - revision A's sign-off
     - 09:12 to 09:42
     - beside revision B's rounds and the project's checks on revision A
   * - revision B: round 1, round 2, GDS
     - 09:36, 10:01, 10:04
     - beside revision A's sign-off
   * - revision B's sign-off
     - about 10:05 to 10:34
     - started once revision A's had ended, beside the project's checks on revision B and the supply-shape comparison

Every database that the run wrote equals, byte for byte, the one of the same name in the working build folder that
``runs/signoff-designed-tree.rst`` and ``runs/release-run-1.rst`` judged: placement, tree, global route, detailed
route, revision A's rounds 1 and 2 and revision B's rounds 1 and 2 were compared with ``cmp``.

Revision A
----------

.. code-block:: text

   PASS  lock, design, size, bench, structure, antenna, placement, crossings, equiv, coverage, grid, gatesim,
         mutants, parasitics, electrical, slack, corners, macros, constrained, exceptions, clocks, sdc, power,
         routing, ir, rtl, lvs, goals
   PASS  drc          3 of 3 items passed, 1786 s   (590 rules of the main deck)
   PASS  record       20 of 20 items passed         (every recorded figure equals runs/signoff.csv)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS vendace: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup slack +0.077 ns at the slow corner at 8.8 ns, hold +0.071 ns at the fast corner, clock skew as
sign-off reads it 0.341 ns, clock slew 85.7 ps, port skew 0.086 ns, IR drop 0.80 mV (0.067%) on the worse rail
(VSS), power 42.58 mW on the workload at the typical corner, 110,848 placed cells, 1.724 mm2 of cells, 62.4%
utilization, 6.04 m of wire, 0 router violations, 0 DRC markers, 55,359 timed endpoints. The rtl check's note: 73 of
40,832 compare points rest on 20,000 random cycles, not a proof. The mutants check passed with one survivor (P-12).

Revision B
----------

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, antenna, placement, grid, crossings, mutants, coverage,
         parasitics, electrical, slack, macros, corners, gatesim, exceptions, clocks, constrained, sdc, power,
         routing, ir, rtl, lvs
   PASS  frozen       10 of 10 items passed   (logic, ports, pins, pin order, outline, clock tree, held layers)
   PASS  drc          3 of 3 items passed, 1783 s   (590 rules of the main deck)
   PASS  goals        5 of 5 items passed   (period 8.5 ns at most 8.5; eco_changed_pct 0.040278 at most 3)
   PASS  record       21 of 21 items passed
   N/A   rebuilt, levels, faults
   SIGNOFF PASS vendace_revb: 31 passed; not applicable: rebuilt, levels, faults

Figures: setup slack +0.213 ns at the slow corner at 8.5 ns, hold +0.100 ns at the fast corner, the same clock skew,
clock slew and port skew as revision A (the tree is held), IR drop 0.83 mV (0.069%) on VSS, power 44.21 mW, 110,863
placed cells, 62.4% utilization, 0 router violations, 0 DRC markers. The frozen check counts 15 cells added, 0
removed, 18 resized and 11 moved, and 176 nets rerouted; ``eco_changed_pct`` 0.040 against the limit of 3. The rtl
check's note: 89 of 40,832 compare points rest on 20,000 random cycles, not a proof.

The project's checks
--------------------

All passed, from the run's ``make`` log:

.. code-block:: text

   revision A: PASS scan (16 chains, 13035 flops, 927 shift cycles, 218 s); PASS reset check (41 s);
               core_clk skew 0.358 ns slow, 0.184 ns fast over 12943 registers; measure_layout PASS (29 targets),
               shift mode PASS (9 targets); TopMetal2 spacing PASS (no TopMetal2 shape)
   revision B: PASS scan (183 s); PASS reset check (33 s); the same skew; measure_layout PASS (29), shift PASS (9);
               TopMetal2 PASS
   check_supply_shapes: PASS (Metal1 10,848, Metal5 34,972, TopMetal1 10,925 supply shapes and vias, all equal)

What the release leaves out
---------------------------

- The kit's extra DRC rules: a release of over 10,000 cells leaves them out, as sign-off notes on both revisions.
  They ran with 0 markers on the same databases in the full sign-offs of ``runs/signoff-designed-tree.rst`` (both
  revisions) and ``runs/release-run-1.rst`` (revision A).
- Density: sign-off notes "density was not checked" on both revisions, since the configuration does not ask for the
  kit's density rules. See below for the probe run after the release.
- The rtl check's compare points on random cycles (73 on A, 89 on B), the equivalence check with ``scan_en`` = 0
  only, and shift mode's crossings, which sign-off does not search, each as sign-off's notes say.

Hand-off views
--------------

``make handoff THREADS=4`` in the same clone after the release run, from 10:35 to 10:46 UTC, wrote under
``build/handoff`` the GDS, netlist, abstract LEF, a Liberty view and SPEF at the slow, typical and fast corners (one
OpenROAD session a corner) and the SDC of both modes for each revision, and ended without error; nothing was rebuilt
before it. Its Liberty views, LEF and SDC files equal, byte for byte, those of the working build folder.

The corner check of the Liberty views (``tests/check_views.py``, added to ``make handoff`` after ``fde19f3``) was run
by hand on the clone's views of both revisions: PASS on each, 1,618 delays in 238 tables of 117 pins, every one
longer at the slow corner than at the typical and longer there than at the fast. It fails on a bad input: the slow
view given as the fast one (1,619 failures), a fast view with one output's clock-to-output table taken from the slow
view (``tests/cases/views_mixed.py``, 7 failures), a truncated view, and a missing file.

``make handoff THREADS=4`` at ``b5e2bb7``, which runs the check in its recipe, rebuilt the views in the working build
folder from 11:16 to 11:24 UTC without rebuilding any stage, and the check passed there on both revisions.

Density probe after the release
-------------------------------

Sign-off's configuration does not ask for the kit's density rules, which sign-off leaves out of a plain block's DRC,
so neither release sign-off checked them. To see where the block stands, a probe configuration of the clone, not
committed (``include = "signoff/vendace.toml"`` with ``[decks] density = true`` and ``extra_rules = false``), was run
as ``signoff run ... --only drc`` on revision A's release GDS from 10:35 to 11:14 UTC (2133 s). The main deck passed
again; the density rules failed, all on minimum density:

.. list-table::
   :header-rows: 1

   * - layer
     - over the die (at least 35%)
     - 800 x 800 um windows below 25%, lowest
   * - Activ
     - 30.6%
     - 2, 17.6%
   * - Metal1
     - 30.2%
     - 4, 14.3%
   * - Metal2
     - 20.1%
     - 18, 10.1%
   * - Metal3
     - 23.8%
     - 14, 12.9%
   * - Metal4
     - 27.6%
     - 8, 14.4%
   * - Metal5
     - 29.3%
     - 4, 17.0%
   * - TopMetal2
     - 0% (at least 25%)
     -

The figures are read from the probe's ``density.lyrdb``. They understate the block: the SRAM macros are black boxes to
the deck (sign-off's note), and the probe's flattened ``checked.gds`` holds little of their interior. In a square of
100 x 100 um inside ``u_clu_p0/u_macro`` it has Metal1 1.6%, Metal2 30.2%, Metal3 8.9%, Metal4 46.9% and Metal5 4.8%
(read with KLayout's Python module), where an SRAM array has dense Metal1; by how much the die's figures would rise
with the macros' own layout was not measured. TopMetal2 belongs to the chip by the statement of work. The keep-out,
which must stay empty, lies in the lowest windows of the south edge. As read, the block's metal fill
(``flow/scripts/final.tcl``) does not bring Metal1 to Metal5 up to the global 35%, and the abstract obstructs those
layers over the block, so the chip's fill cannot add to them there. This is listed as open; revision B was not probed,
and its fill is revision A's.
