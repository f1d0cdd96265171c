Revision B, round 1
===================

The round (``eco/revb_round1.tcl``, commit of this record) ran through ``make revb`` at 8 threads on a copy of revision
A's final layout with the second round's SRAM-input margin (commit ``01b08f3``, ``runs/revision-a-designed-tree.rst``),
from sign-off's extraction of it, with ``CORE_PERIOD = 8.5`` and the clock tree held. It repairs slew and capacitance,
setup with a margin of 0.15 ns, and hold with the flow's 0.1 ns, and writes ``build/vendace_revb1``.

The resizer's rebuffering stopped the round
-------------------------------------------

The first run of the round on this start stopped in its setup repair, in the first pass:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_fe_p/place29279/X      (18 such warnings first)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fe_p/_14862_/Y' and net 'u_fe_p/_06439_'
   at grid (464400, 435600): found route to 1 pins, expected 2

The resizer's buffering move builds the buffered net from the incremental global route, and on this routed block that
route does not reach every pin of some nets. On the previous designed-tree start (below) the same round had warned 339
times (RSZ-0075, ``build/logs/make_revb_s6.log`` of this build folder) and its setup repair had inserted no buffer at
all (28 cells resized, 46 pin swaps). Here one such net reached the error instead of the warning. The net
(``u_fe_p/_06439_``, a ``nand3_1`` into two loads at about 465, 435 um) is about 100 um from the nearest of the second
round's new SRAM buffers; why its route is short was not found.

Since the move has never inserted a buffer in this round, the setup repair now runs with ``-skip_buffering``; sizing,
pin swaps and cloning stay, and round 2 buffers what they leave.

Paths before and after
----------------------

Slack from sign-off's extraction of the start, and from the round's own extraction after it:

.. code-block:: text

   start, slow: setup wns -0.224 ns, tns -2.166 ns, hold wns 0.210 ns, tns 0.000 ns
   start, fast: setup wns 2.445 ns, tns 0.000 ns, hold wns 0.019 ns, tns 0.000 ns
   start: slew violations 0, capacitance violations 0
   routed, slow: setup wns -0.203 ns, tns -1.730 ns, hold wns 0.259 ns, tns 0.000 ns
   routed, fast: setup wns 2.479 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

As before, the setup repair's own estimate (-0.007 ns at its end) is far from the routed result, because the nets of
resized cells have no parasitics in a round that reads an extraction (EST-0027), and the worst path still runs through
``u_fe_p/_14915_`` (below). Round 2 takes it.

Instances touched
-----------------

14 added (``dlygate4sd3_1`` hold cells), 18 resized (the setup repair reports 19 upsizings, and the round's comparison of masters
finds 18 cells changed: five ``nand2_1``, four ``buf_1``, four ``buf_2``, three ``a21oi_1``, two ``nor2_1``), 11 moved in
legalization: 32 distinct instances (``build/vendace_revb1/final/6_final_touched.txt``). No net was over the antenna
ratio after the route.

Sign-off
--------

``make signoff`` and ``make signoff-b`` sign the round off on its own, ahead of revision B's last round, by
``signoff run signoff/vendace_revb_round.toml -D round=1`` (the name ``vendace_revb_round-1``, output in
``build/signoff/vendace_revb_round-1``). It is judged as the last round is, with the equivalence to the frozen netlist,
the frozen check against revision A's final layout, the 3% goal, slack, electrical, DRC, LVS and the other checks. A
run with ``--record`` writes its figures to ``runs/signoff.csv`` under its own name, and a ``--release`` run compares
with them. No such sign-off has run on this layout yet, so the round has no verdict and no recorded figures.

On the previous designed-tree revision A
----------------------------------------

The previous version of this record, on revision A before the SRAM-input margin (commit ``520dfdd``):

The round (``eco/revb_round1.tcl``) ran through ``make revb`` at 8 threads in 22 minutes on a copy of revision A's
final layout on the designed clock tree (``build/vendace_eco2``, ``runs/revision-a-designed-tree.rst``), from sign-off's
extraction of it (``build/signoff/extract_eco2``), with ``CORE_PERIOD = 8.5`` and the clock tree held. It repairs slew
and capacitance, setup with a margin of 0.15 ns, and hold with the flow's 0.1 ns, and writes ``build/vendace_revb1``.

Paths before and after
~~~~~~~~~~~~~~~~~~~~~~

Slack from sign-off's extraction of the start, and from the round's own extraction after it:

.. code-block:: text

   start, slow: setup wns -0.224 ns, tns -2.184 ns, hold wns 0.211 ns, tns 0.000 ns
   start, fast: setup wns 2.445 ns, tns 0.000 ns, hold wns 0.019 ns, tns 0.000 ns
   start: slew violations 1, capacitance violations 0
   routed, slow: setup wns -0.221 ns, tns -1.985 ns, hold wns 0.257 ns, tns 0.000 ns
   routed, fast: setup wns 2.480 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

The round mended hold and the slew pin but barely moved setup. The worst path, from ``u_fe_p/neighbour_sum[4][1]`` to
``u_fe_p/out_value[57]``, spends 1.589 ns in one gate: ``u_fe_p/_14915_``, an ``o21ai_1`` (the kit has no larger
``o21ai``), drives a long net to ``u_fe_p/place29279`` with a 2.037 ns edge at the slow corner. The setup repair could
neither upsize it nor buffer it usefully, since a net that it creates has no parasitics in a round that reads an
extraction (EST-0027). Round 2 takes it (``runs/revb-round-2.rst``).

Instances touched
~~~~~~~~~~~~~~~~~

20 added (15 ``dlygate4sd3_1`` hold cells and 5 ``buf_2``), 26 resized (each to the next drive strength), of which 14
moved in legalization: 46 instances.

On the tree builder's revision A
--------------------------------

The first version of this record, on the tree builder's revision A of the previous session's build:

The round (``eco/revb_round1.tcl``) ran through ``make revb`` at 8 threads in 16 minutes on a copy of revision A's
final layout (``build/vendace_eco2``), from sign-off's extraction of it (``build/signoff/extract_eco2``), with
``CORE_PERIOD = 8.5`` and the clock tree held. It repairs slew and capacitance, setup with a margin of 0.15 ns, and
hold with the flow's 0.1 ns, and writes ``build/vendace_revb1``.

Paths before and after
~~~~~~~~~~~~~~~~~~~~~~

Slack from sign-off's extraction of the start, and from the round's own extraction after it:

.. code-block:: text

   start, slow: setup wns -0.020 ns, tns -0.020 ns, hold wns 0.169 ns, tns 0.000 ns
   start, fast: setup wns 2.644 ns, tns 0.000 ns, hold wns 0.042 ns, tns 0.000 ns
   start: slew violations 0, capacitance violations 0
   routed, slow: setup wns 0.032 ns, tns 0.000 ns, hold wns 0.243 ns, tns 0.000 ns
   routed, fast: setup wns 2.646 ns, tns 0.000 ns, hold wns 0.100 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

One endpoint missed 8.5 ns at the start. After the round the worst setup path runs inside the phi front end, from
``u_fe_p/xtalk[2]`` to ``u_fe_p/out_value[51]``, the group of paths that carried the rebuffer chain through the
earlier stages. The router rerouted 57 nets (142, 13, 9, then 0 violations), and no antenna repair was needed.

Instances touched
~~~~~~~~~~~~~~~~~

Eleven added (nine ``dlygate4sd3_1`` hold cells, eight of them in ``u_regs``, and two ``buf_8`` wire buffers), five
resized (three gates of ``u_fe_p`` and two buffers, each to the next drive strength), of which three moved in
legalization. That is 16 instances, 0.014% of the base of 110,383 (``tests/count_instances.tcl``), against the budget
of 3% (3,311).

A second round, planned to repair slew after the first round's hold cells, was not needed: the routed round left no
pin over a limit. Its script, a ``repair_design``, could not have mended extracted nets in any case
(``runs/revision-a-final.rst``).

Trial on an earlier layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

In the run of commit ``928bd4f`` a trial round tried the ECO machinery at revision B's period on the hand-edited
second round of revision A of that run (``runs/closure-a.rst``), a layout that was not rebuilt since. It was run as
``make eco ECO_BUILD=build/vendace_revb ECO_START=build/vendace_eco2/final/6_final.odb ECO_SPEFS=build/revb1_spef
ECO_PERIOD=8.5`` at 8 threads (13 minutes), with sign-off's extraction of the start copied to ``build/revb1_spef``.
The round held the clock tree and ran the default repairs (slew and capacitance, setup with 0.05 ns of margin, hold
with 0.1 ns).

Paths before and after
^^^^^^^^^^^^^^^^^^^^^^

Slack from sign-off's extraction of the start, and from the round's own extraction after it, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - after the round
   * - setup WNS at 8.5 ns
     - -0.017 ns
     - -0.007 ns
   * - setup TNS
     - -0.030 ns
     - -0.010 ns
   * - hold WNS, fast corner
     - +0.093 ns
     - +0.100 ns
   * - pins over the slew limit
     - 0
     - 2
   * - router violations
     -
     - 1, then 0; no antenna net

The worst path runs inside the phi front end, from ``u_fe_p/xtalk[1]`` to ``u_fe_p/out_value[55]`` (the same group of
paths that carried the chain of rebuffer cells through the earlier stages).

Instances touched
^^^^^^^^^^^^^^^^^

Five added (four ``sg13g2_buf_1`` wire buffers of the slew repair and one hold delay cell), one resized
(``place36501``, ``buf_2`` to ``buf_4``), none moved, and eight pin swaps, against the budget of 3,311 (3% of the
110,367 instances of revision A's final layout, ``tests/count_instances.tcl``).

Sign-off
^^^^^^^^

``signoff run signoff/vendace_revb.toml -D start=build/vendace_eco2/final/6_final.odb --only
slack,electrical,frozen,equiv,routing,antenna --out build/signoff/revb1``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       10 of 10 items passed
   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ped_p1/u_macro/A_DIN[17] 0.8183 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.006569 ns (at least 0), u_fe_p/xtalk[1]$_DFF_PN0_/Q to
              u_fe_p/out_value[55]$_SDFF_PN1_/D; 3 of 27006 endpoints miss, by 0.01047 ns in all

The frozen logic, ports, pins, pin order, outline, clock tree and TopMetal layers hold, and the netlist stays
equivalent. The round's own slack equals sign-off's to within 1 ps.

What failed or went unchecked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Setup misses by 6.6 ps at three endpoints, and the slew repair's ``sg13g2_buf_1`` wire buffers left two inputs of
``u_ped_p1`` over the SRAM slew limit. A next round should keep the weakest buffers out of the slew repair and give
setup repair a larger margin. DRC, LVS, the goals (period and the 3% bound) and the project's own
checks were not run on this trial, and its start is not revision A's signed layout, so the round is not revision B.
