Sign-off of revision A and revision B
=====================================

Both sign-off runs judged the layouts that ``make eco`` and ``make revb`` built in this build folder from an empty
start at 8 threads (``runs/revision-a-final.rst``, ``runs/revb-round-1.rst``). They ran side by side, with the
project's own checks beside them at 4 threads.

Revision A
----------

``signoff run signoff/vendace.toml --record`` on ``build/vendace_eco2``, started at 10:30 UTC:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, grid, crossings, coverage, equiv, macros,
         gatesim, parasitics, electrical, slack, corners, mutants, power, exceptions, clocks, constrained, sdc,
         routing, rtl, ir, lvs
   N/A   rebuilt, frozen

The kit's DRC deck (its extra-rule decks on one core each) had run for 77 minutes when this record was written, and
the goals, record, levels and faults checks and the verdict come after it. That run was stopped at the end of its
session. In the next session a copy of the same final folder was judged by
``signoff run signoff/vendace.toml --only drc -D build=build/builder_a --out build/signoff/drc_builder_a``, beside a
routing run: ``PASS drc, 3 of 3 items passed, 6208 s`` (the main and extra rules; the SRAMs are the kit's black boxes,
and density was not checked, as the configuration leaves it). So every check of revision A's sign-off passed on this
layout, in two runs, but no single run gave it a verdict, and the goals, record, levels and faults checks did not
run. This layout, with the tree builder's tree, has since been replaced by the designed tree's
(``runs/revision-a-designed-tree.rst``).

Setup is +0.280 ns at the slow corner and hold +0.042 ns at the fast corner, in the functional mode. The comparison
with the RTL passed with a note that 74 of 40,832 compare points (``u_fe_p.common_mode`` and others) rest on 20,000
random cycles rather than a proof. Electrical and clocks now pass without their pending rows.

Revision B
----------

``signoff run signoff/vendace_revb.toml --record`` on ``build/vendace_revb1``, started at 10:30 UTC beside revision
A's, was killed by the kernel's out-of-memory handler after about 15 minutes (a 14 GB Python process, with revision
A's sign-off, the hand-off views and a 4-thread routing trial running). Every check that had finished passed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, grid, coverage, crossings, equiv, gatesim,
         macros, mutants, parasitics, electrical, slack, corners, frozen, power, constrained, clocks, exceptions
   N/A   rebuilt

Setup is +0.032 ns at the slow corner at 8.5 ns and hold +0.100 ns at the fast corner (the run's timing reports).
``signoff run signoff/vendace_revb.toml --only frozen,goals --out build/signoff/revb_goals`` then passed frozen and
gave ``eco_changed_pct`` = 0.0172 (19 of the 110,383 base instances counted as added, resized or moved), within the
3% goal; its other goals had no figure in a partial run and errored. The sdc, routing, rtl, ir, drc, lvs, goals,
record, levels and faults checks of revision B have not been run on this layout, so revision B is not signed off.

The project's own checks
------------------------

Run by ``make CHECK SIGNED=FOLDER THREADS=4`` on each revision, and ``make supply-check``:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - scan shift through 16 chains
     - pass
     - pass
   * - reset unknowns
     - pass
     - pass
   * - layout measurement, functional mode
     - fail: skew 1.014 / 0.558 ns against 0.45 / 0.20 ns; ``u_geom``, ``u_clu_p0``, ``u_clu_p1`` SRAM clocks behind
       their read registers (8 of 29 targets)
     - fail: the same figures
   * - layout measurement, shift mode
     - pass
     - pass
   * - TopMetal2 spacing
     - pass
     - pass
   * - supply shapes on Metal1, Metal5 and TopMetal1 of B against A
     -
     - pass (10,848, 34,972 and 10,925 shapes and vias, all equal)

``make handoff`` wrote the views of both revisions under ``build/handoff`` (revision B's at 8.5 ns after a first
pass at 8.8 ns that the Makefile now corrects).
