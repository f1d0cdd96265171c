Designed core_clk tree (tree-stage trials)
==========================================

The tree builder's ``core_clk`` tree of the third block spreads its arrivals over 1.237 ns at the slow corner on the
final layout, runs leaf nets across macros (one from the lane area to read registers at ``u_clu_p1``'s pins, with
0.92 ns of clock-pin slew at the slow corner), and clocks ``u_geom`` 0.485 ns after its read registers. These trials
replaced it with a tree planned from the floorplan, on a copy of the third block's placement (the rebuild of this
session, whose placement is identical to the third block's), at 4 threads. The stage script is kept in
``flow/trials/cts.tcl`` and has the present stage's interface and repair tail, so it can take the place of
``flow/scripts/cts.tcl``; it has not yet been routed, so the flow still builds the tree builder's tree.

Structure
---------

A ``sg13g2_buf_16`` at the ``core_clk`` pin drives three repeater chains along y = 960 um, a row that crosses no
macro, to one tap for each region: the west channels and table column (one repeater), the centre (three) and the east
column (five). A region is divided into zones, the stretches of rows that no macro or keep-out divides (the channels
between facing macros, the west middle, the centre north and corridor, the slot beside the keep-out, the east band
and the loader channel). Registers are grouped zone by zone in groups of at most 8, with ``buf_8`` leaves and
``buf_16`` above, so no leaf net crosses a macro (1 of 1,664 leaf nets has a pin box that clips a macro corner,
against 15 of 2,041 in the builder's tree). Each clock gate gets a branch in every zone that holds its registers,
joined by a ``buf_16`` beside the gate, and the gate stands among them; all 41 gates stand in a zone of their own
registers. Each SRAM clock pin has a ``buf_8`` at its pins in the channel of its read registers. ``hclk`` stays with
the tree builder.

The placement estimate cannot balance this tree: a clock wire into a channel must go round a macro's end (nothing
crosses a macro north to south), which the Steiner estimate does not see, and a tree balanced on it read 0.316 ns
after the tree and 0.71 ns after global route. The stage therefore runs a global route of its own and balances on it,
from the deepest node up: each node's children are brought to the same mean slow-corner arrival by ``buf_4`` delay
buffers (0.13 to 0.19 ns each), the route is renewed after each level, and a last pass covers the whole tree. The SRAM
clocks are aimed 0.30 ns ahead of their registers.

Results
-------

Both stages ran in full, tree and repair tail, on the same placement. "Global route" is the global-route stage's
settings with pin access and ``estimate_parasitics -global_routing``, without that stage's repairs; the skew figures
there are ``tests/measure_layout.tcl`` on SPEF written from that estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder (``flow/scripts/cts.tcl``)
     - designed tree (``flow/trials/cts.tcl``)
   * - skew at global route, slow / fast
     - 1.335 / 0.788 ns
     - 0.350 / 0.248 ns
   * - skew on the placement estimate, slow / fast
     - 0.768 / 0.339 ns
     - 0.644 / 0.274 ns
   * - worst register clock-pin slew at global route, slow corner
     - 1.122 ns (``u_clu_p1`` read registers)
     - 0.144 ns
   * - least SRAM clock lead at global route, slow / fast
     - -0.548 / -0.393 ns (``u_geom``)
     - +0.222 / +0.058 ns; all 13 pins lead
   * - after the stage's repairs: setup WNS (TNS) slow, hold slow / fast
     - -0.225 ns (-2.104 ns), +0.147 / +0.100 ns
     - -0.453 ns (-1.506 ns), +0.281 / +0.096 ns
   * - ``core_clk`` tree buffers
     - 2,663
     - 2,143 (1,661 ``buf_8``, 348 ``buf_16``, 134 ``buf_4`` delay buffers)
   * - instances and area after the stage
     - 109,357, 2.897 mm2
     - 108,424, 2.826 mm2
   * - stage run time, 4 threads
     - 11 minutes
     - 17 minutes

A second run of the script gave a bit-identical database.

Trials that failed
------------------

Equal stage counts on every branch gave 1.41 ns of skew, since a stage takes 0.11 to 0.30 ns. Weighting the fast
corner into the balance took the slow corner to 0.494 ns with no gain at the fast one. Pin access inside the stage
crashed the incremental route once delay buffers were taken out, stopped on stacked delay buffers before
legalization (DRT-0073), and, legalized and used for one more correction pass, gave 0.367 / 0.266 ns in 25 minutes.

Open
----

Against the plan's targets of 0.45 ns slow and 0.20 ns fast, the slow corner passes and the fast corner misses by
0.048 ns at global route. The latest registers are ``u_geom``'s 64 read registers in the loader channel and the east
band's ungated registers, the earliest a 16-register ``u_regs`` bank and lanes 0 and 1. The delay buffer's step of
about 0.15 ns, the router's own variation of 0.02 to 0.06 ns, and balancing at the slow corner alone limit it. Setup
after the stage is 0.23 ns worse than with the builder's tree, at ``u_fe_p/out_value[55]``, a path inside the phi
front end that already misses at placement.

The global-route stage (``flow/scripts/global_route.tcl`` with its repairs, 4 threads, ``build/vendace_cts2``) then
ran on this tree without overflow: setup -0.339 ns (TNS -3.355 ns) at the slow corner, hold +0.008 ns at the fast
corner, against -0.288 ns (TNS -1.571 ns) and -0.088 ns with the builder's tree. Its detailed routing was stopped
after an hour, unfinished, to give the memory to the two sign-off runs, so this tree has no routed result and no
sign-off yet.
