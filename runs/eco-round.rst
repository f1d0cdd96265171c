Timing ECO round on the routed block
====================================

A timing ECO round (``flow/scripts/eco.tcl``) reads a routed and filled database, takes the slack of each corner from
sign-off's own extraction of that database, repairs slew, capacitance, setup and hold or applies a file of edits,
legalizes only the cells that changed, routes the changed nets again on the routed block and fills the block again as
the final stage does. This record gives the cause of the earlier failed trial and two rounds on revision A's final
database at 8.8 ns, run at 4 threads in a build folder of their own (``build/ecodev``).

Router read-back after extraction
---------------------------------

The earlier trial read ``5_route.odb`` into a new session, extracted it with the kit's rules, repaired it, and then
ran the router, whose first pass counted 877,938 violations on wires that had been clean:

.. code-block:: text

   [INFO RCX-0443] 110076 nets finished
   routed, extracted, slow: setup wns -1.777 ns, tns -47.778 ns, hold wns -0.020 ns, tns -0.026 ns
   ...
   [INFO DRT-0199]   Number of violations = 877938.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Min Area             0      0 251386      0  42339      0  18285      0    515
   Short                0      1  23940      3 276765      2  72734      3 149660

The database itself reads back correctly. Read into a new session with nothing else done, one pass of the router over
``5_route.odb`` found no violation and the same wire length (6,129,795 um) as the pass over the block read from DEF.
The two blocks also hold the same tracks, block vias, obstructions and non-default rules, no fill, and the same wire
geometry on every net. They differ only in what the DEF lacks (the guides, which the DEF session reads from a file,
and the stored pin access).

The extraction is the cause. ``extract_parasitics`` orders the wires of every net before it extracts them, and it
writes them back into the database in that order: one path a net, with junctions, shorts and pin references, and
with the router's patches merged into the path. The router's reader takes that encoding wrongly. The opcodes of the
stored wires, counted over all 109,740 routed nets of ``5_route.odb`` before and after an extraction in the same
session:

.. list-table::
   :header-rows: 1

   * - wires
     - paths
     - points
     - junctions
     - shorts
     - pin references
     - patches
     - nets marked ordered
   * - as the router wrote them
     - 1,600,341
     - 2,268,041
     - 0
     - 0
     - 0
     - 183,117
     - 0
   * - after ``extract_parasitics``
     - 109,740
     - 937,727
     - 127,382
     - 2,784
     - 352,285
     - 0
     - 109,740

One pass of the router on the extracted database stopped with the error that the route stage had met on its second
run, on nets at SRAM pins and ports:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.205, 126.21) end=(52.8, 126.84), layer Metal2 on net net1236

With the wires of those nets taken off, as the trial had done, the same pass gave the trial's count and pattern on
the unchanged block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 923200.
   Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Min Area             0 252560      0  43907      0  20046      0    605
   Short                0  25739      4 280762      4  80500      9 175752

.. list-table::
   :header-rows: 1

   * - block read by the router (one pass)
     - violations
   * - ``5_route.odb``, nothing else done
     - 0
   * - ``5_route.odb`` written as DEF with its guides and read from them
     - 0
   * - ``5_route.odb`` after ``extract_parasitics``
     - stopped with DRT-1010
   * - the same, wires at SRAM pins and ports taken off
     - 923,200
   * - the trial: extraction, 255 cells new or resized, 3,736 nets taken off
     - 877,938

A round therefore reads the routed database directly and never extracts before the router has run. It takes the
starting slack from sign-off's extraction files (``read_spef -corner``), and it writes the database before its own
closing extraction. The final stage already writes ``6_final.odb`` before it extracts, and the router rewrites every
wire in its own encoding at the end of each run, so ``5_route.odb`` and ``6_final.odb`` hold no ordered wire. The
route stage's later runs stopped with the same DRT-1010, but its source there was not traced. The antenna check does
not leave ordered wires behind, since a round's result, written after one, holds none.

Two further points came up while reading sign-off's extraction. Sign-off writes the tree builder's escaped names
(``clknet_3_2__leaf_u_regs\/read_clk``, 3,598 instances and nets) with a plain slash, so the round makes those names
plain while the files are in use and restores them before it writes the database. Without that, the tree's nets
under such names were read without parasitics (1,001 ``STA-1650`` warnings on the first try). The tool also refuses
a placement estimate mixed with a read extraction (``EST-0104``), so nets that repair changes have no parasitics
until the result is extracted (``EST-0027``).

The round
---------

Each round is one session of ``flow/scripts/eco.tcl``. It reads the start database and sign-off's slow and fast
extraction of it, holds the clock tree (every clock net, and every buffer or inverter on one, is marked not to be
touched, and registers and clock gates are kept at their size by the dont-use list), removes the metal fill and the
filler cells, records every instance's master and place and every net's pins, and starts an incremental global
route. It then repairs slew and capacitance, setup and hold, or sources a file of edits (``ECO_EDITS``). The
legalizer runs with every unchanged cell locked. The wires of each net whose pins changed or whose cells were added,
resized or moved are taken off, the incremental global route gives them new guides, and the router routes them on
the routed block. The round stops if a clock net or a clock cell changed. Antennas are repaired for up to three
rounds, and filler cells and metal fill go in again as in the final stage. The round writes the database, the
netlist, the DEF and a list of the instances it added, resized, moved or removed, and then extracts the result with
the kit's rules, scaled to each corner as the final stage does, for its own report.

Two rounds were run at 8.8 ns with the functional constraints and the test inputs free, as in the flow. The first
started from a copy of revision A's final database (``build/vendace/final/6_final.odb``, rebuilt with commit
``7d59c5e``) and sign-off's extraction of it. The second started from the first round's result and sign-off's
extraction of that. Both rounds ran with the kit's wire values (``setRC.tcl``) and a hold margin of 0.05 ns,
before commit ``3f68446`` brought the fitted wire values (``layer_rc.tcl``), which the round now reads. Setup
margins were 0.05 ns in the first round and 0.15 ns in the second.

First round (``build/ecodev/final/6_final.odb``):

.. code-block:: text

   start, slow: setup wns -2.006 ns, tns -41.729 ns, hold wns -0.094 ns, tns -0.094 ns
   start, fast: setup wns 2.954 ns, tns 0.000 ns, hold wns -0.097 ns, tns -0.731 ns
   [INFO RSZ-0038] Inserted 57 buffers in 243 nets.
   [INFO RSZ-0051] Resized 41 instances: 41 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 26 instances.
   [INFO RSZ-0032] Inserted 80 hold buffers.
   instances added 137, resized 54, moved 25, removed 0
   nets routed again: 437
   [INFO DRT-0199]   Number of violations = 2766.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 12 nets over the ratio
   [INFO GRT-0015] Inserted 28 diodes.
   [INFO DRT-0199]   Number of violations = 2767.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 2: 0 nets over the ratio
   routed, slow: setup wns -0.388 ns, tns -2.191 ns, hold wns 0.080 ns, tns 0.000 ns
   routed, fast: setup wns 2.960 ns, tns 0.000 ns, hold wns 0.011 ns, tns 0.000 ns

Results
-------

Sign-off was run on each result with ``signoff run signoff/vendace.toml --only routing,slack,electrical,antenna,equiv``
(``-D build=`` the round's folder), with the configuration and constraints of commit ``2b4c4bd``. Each result was
streamed with the Makefile's KLayout commands, run by hand for its folder. The round's own figures come from its
closing extraction. Its slew and capacitance counts cover both corners that it loads, and sign-off's are given for
the slow corner. The start's figures are revision A's sign-off (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - start (``build/vendace/final/6_final.odb``)
     - first round, own
     - first round, sign-off
     - second round, own
     - second round, sign-off
   * - setup WNS, slow
     - -2.006 ns
     - -0.388 ns
     - -0.388 ns
     - -0.304 ns
     - -0.304 ns
   * - setup TNS, slow
     - -41.729 ns (100 endpoints)
     - -2.191 ns
     - -2.189 ns (16 endpoints)
     - -1.173 ns
     - -1.171 ns (12 endpoints)
   * - hold WNS, fast
     - -0.097 ns (16 endpoints)
     - +0.011 ns
     - +0.011 ns
     - +0.050 ns
     - +0.026 ns
   * - hold WNS, slow
     - -0.094 ns
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
     - +0.080 ns
   * - pins over the slew limit
     - 117
     - 70
     - 70
     - 57
     - 56
   * - pins over the capacitance limit
     - 84
     - 73
     - 71
     - 72
     - 71
   * - router violations after the last pass
     - 
     - 0
     - routing passes
     - 0
     - routing passes
   * - nets over the antenna ratio
     - 1
     - 0
     - 0
     - 0
     - 0
   * - equivalence with the synthesized netlist
     - passes
     - 
     - passes
     - 
     - passes
   * - instances added, resized, moved (the round's own list)
     - 
     - 165, 54, 25 (28 of the added are antenna diodes)
     - 
     - 22, 9, 5 (1 diode)
     - 
   * - time, 4 threads
     - 
     - 35 min
     - 
     - 34 min
     - 

Revision B's [frozen] table (``signoff run signoff/vendace_revb.toml --only frozen``, with revision A's final
database as the start) passes on both results. It counts the diodes apart from the cells:

.. list-table::
   :header-rows: 1

   * - result
     - cells added
     - resized
     - moved
     - share of the 109,035 instances of revision B's goal
     - nets rerouted
   * - first round
     - 137
     - 54
     - 25
     - 0.20%
     - 1,242
   * - second round (both rounds together)
     - 158
     - 60
     - 29
     - 0.23%
     - 1,274

Slack moved from the configuration clock gates' enables to other paths. After the first round the worst setup path
ran from ``u_bridge/cmd_wdata[16]`` to the data input of ``u_ped_p1``'s SRAM through a chain of placement buffers
(``sg13g2_buf_1`` at 1.3 ns of slew), which the round's repair had counted as mended while its changed nets had no
parasitics. After the second round it runs from ``u_geom/rdata[35]``, a register that drives 450 fF with 2.8 ns of
slew:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.30356 ns (at least 0), u_geom/rdata[35]$_DFF_P_/Q to u_pair/u_loader/base[13]$_DFF_P_/D; 12 of 27006 endpoints miss, by 1.171 ns in all
   slew/func/slow_1p08V_125C: 56 pins over; worst u_regs/_4779_/A 5.689 ns (at most 2.507), u_fe_r/_11589_/Y 5.665 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 71 pins over; worst u_geom/rdata[35]$_DFF_P_/Q 449.6 fF (at most 300), u_fe_r/_11589_/Y 443.5 fF (at most 300)

The worst slew and capacitance pins are the same as at the start. ``u_fe_r/_11589_`` is an ``sg13g2_a22oi_1`` that
drives a single inverter 300 um away, and the repair found these nets from sign-off's extraction but left them as
they were, since it judges a repair on its own estimate of the changed net, which it does not have. A repair on the
placement estimate, tried on the first round's result without routing, saw only 31 slew violations and no
capacitance violation. It added 30 buffers, after which the session counted 56 slew and 71 capacitance violations
with sign-off's extraction read in (the new nets without parasitics).

Not run or not checked
----------------------

- Sign-off's other checks (DRC, LVS, gate-level simulation, clocks, crossings, power, IR drop and the rest) and the
  project's own scan, reset, layout and TopMetal2 checks were not run on either result.
- The rounds ran with the kit's wire values, and ``eco.tcl`` now reads ``layer_rc.tcl``. It has not been run with
  those values.
- Shift mode was judged with the constraints of commit ``ec52110``, which are newer than revision A's sign-off. Its
  hold now passes on both results (worst +0.026 ns at the fast corner), but the start was not judged with the same
  constraints, so the change is not credited to the rounds.
- The slew and capacitance misses above are not mended by the round as written.
- Sign-off's antenna check passes on both results. Its only failing item is the pending row for the one antenna
  net of revision A, which no longer fails.
- The DRT-1010 of the route stage's later runs was not traced to its source. A round still takes the wires of nets
  at SRAM pins and ports off before each antenna reroute, as the route stage does.
- No Makefile target calls the round yet, and the GDS was streamed by hand.
