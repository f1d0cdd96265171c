Revision A closure: third routed block
======================================

This run rebuilt revision A from synthesis with the fixes of the second block's sign-off: register names kept through
synthesis (``runs/rtl-check.rst``), wire RC fitted to the extraction in every stage (``runs/rc-correlation.rst``),
slew and capacitance repaired again after hold buffering, clock gates moved among their registers before the tree,
a hold margin of 0.1 ns, and the shift constraints that time neither the bridge's crossing registers' data inputs nor
a ``core_rst_n`` that the tester holds high. The stage scripts are those of commit ``3f68446``, run at 8 threads in
``build/vendace``; the synthesized netlist has the same cell area as the second block's (2,441,843 um2).

Stages
------

Slack from each stage's own estimate (extraction at the final stage), setup at the slow corner and hold at the fast
corner, 8.8 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - area
   * - placement
     - -0.337 ns
     - -0.342 ns
     - (clock ideal)
     - 0
     - 2.748 mm2, 60%
   * - clock tree (1,563 hold buffers)
     - -0.225 ns
     - -2.104 ns
     - +0.100 ns
     -
     - 2.897 mm2, 63%
   * - global route
     - -0.288 ns
     - -1.571 ns
     - -0.088 ns
     - 0
     - 2.920 mm2, 64%
   * - detailed route, four antenna rounds (27, 7, 4, 1, then 0 nets), fill
     - +0.267 ns
     - 0
     - -0.051 ns
     -
     - 2.921 mm2, 64%

The worst setup path of every stage before routing runs from ``u_fe_p/neighbour_sum[4][1]`` to ``out_value`` of the
phi front end, through a chain of 25 ``rebuffer`` cells of ``sg13g2_buf_1`` that setup repair strung along it at
global route (about 3 ns), after the stage had taken out the 63 chained cells that the earlier repairs had left. The
estimate then read the chain's path heavier than the extraction does, and the routed block meets setup at 8.8 ns with
0.267 ns to spare. Against the 8.5 ns clock of revision B, 11 endpoints miss, by at most 0.033 ns (TNS -0.208 ns),
from the final stage's preview.

A trial of the global-route stage that took the chains out again after setup repair (``build/grttrial``) stopped with
``GRT-0229`` (an edge's usage of 65,519 against 2,800): removing buffers from a routed netlist leaves the global
router's incremental state inconsistent, and the removal also missed 30 cells whose names hold escaped brackets. A
setup repair at global route without buffering (``-skip_buffering``) is the next step, not yet run.

Sign-off of the routed block
----------------------------

``signoff run signoff/vendace.toml`` on the routed block (``build/vendace``, before the ECO round), stopped after
every check but DRC, goals and the record had ended, so that the round's result could be signed off instead:

.. code-block:: text

   OPEN  slack        40 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.050893 ns, u_geom/rdata[56]$_DFF_P_/Q to u_geom/rdata[57]$_DFF_P_/SCD;
              11 of 27002 endpoints miss, by 0.1406 ns in all
   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst u_regs/_5557_/B 2.774 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_pair/u_match/hold40720/X 345.5 fF
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 800.19 ps (at most 150), u_clu_p1/b_rdata[22]$_DFF_P_/CLK; 8 of 13035 pins over
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row vendace:antenna: remove the row
   PASS  rtl          7 of 7 items passed
   PASS  lvs          12 of 12 items passed

Every other check that ran passed (equiv, gatesim, crossings, structure, placement, grid, macros, routing, power, ir,
corners, parasitics, sdc, constrained, exceptions, bench, coverage, mutants with 29 of 30 caught). Setup passes at
every corner in both modes, and shift mode's only misses are the same scan-path holds. Against the second block
(setup -2.006 ns, 117 slew and 84 capacitance pins, one antenna net, hold -0.097 ns at the fast corner, 1.27 ns in
shift) the fitted wire RC and the repair after hold buffering took out most of the electrical misses and every setup
miss; the configuration clock gates' enables, the second block's worst paths, meet setup. The final netlist now
matches the RTL.

Own checks on the final database: scan shift through the 16 chains and the reset check pass; the layout measurement
passes the keep-out's rule and fails on ``core_clk`` skew (1.229 ns slow, 0.720 ns fast) and on three SRAM clocks
that arrive after their read registers (``u_geom`` by 0.484 ns at the slow corner, ``u_clu_p0`` and ``u_clu_p1`` by
up to 0.086 ns), which after the tree had led them. The clock-pin slew misses are at read registers of ``u_clu_p1``,
which stand at the macro's pins, on a leaf net routed to them from the lane area.

Clock balance trial
-------------------

The skew after the tree is set by the gated domains: the lanes' registers arrive earliest (1.13 ns at the slow
corner in the layout measurement) and the small configuration domains of ``u_regs`` latest (1.90 ns). A trial
(``build/ctstrial2``, not committed) moved each clock gate's clock pin one tree level up when its registers' mean
arrival was more than 0.08 ns after the ungated registers' mean, and put a ``sg13g2_buf_8`` before it when more than
0.08 ns before, for up to four passes. It converged in three passes (17, then 5 gates moved) and took the skew after
the tree from 0.768 to 0.707 ns slow and from 0.339 to 0.313 ns fast: the spread inside the lanes' own trees (about
0.4 ns) remains, so balancing the gates alone cannot reach the plan's target.

ECO round
---------

``make eco`` read sign-off's extraction of the routed block (``build/signoff/start``) and ran one round of
``flow/scripts/eco.tcl`` at 6 threads in 35 minutes: slew and capacitance repair (19 buffers, one cell resized), hold
repair with the flow's 0.1 ns margin (170 delay cells), legalization of the new cells alone, detailed routing of the
changed nets (948, then 0 violations) and three antenna rounds (2, 1, then 0 nets, 3 diodes), fill, and its own
extraction. It touched 193 instances, with the clock tree held. Its own report:

.. code-block:: text

   start, slow: setup wns 0.267 ns, tns 0.000 ns, hold wns 0.119 ns, tns 0.000 ns
   start, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns -0.051 ns, tns -0.141 ns
   routed, slow: setup wns 0.283 ns, tns 0.000 ns, hold wns 0.271 ns, tns 0.000 ns
   routed, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns 0.092 ns, tns 0.000 ns
   routed: slew violations 5, capacitance violations 8

The round cleared the hold misses and the six slew misses in ``u_regs``, but its delay cells brought five new ones
at SRAM inputs (``u_clu_p0/u_macro/B_MEN`` at 1.43 ns, ``A_DIN`` pins of ``u_ped_p0`` and ``u_ped_p1``, against
0.6 ns), since the round repairs slew before hold. The capacitance misses of up to 350 fF stay. A round that repairs
slew again after its hold repair is the next step.

The round's result was then revision A's final layout (``build/vendace_eco``).

A second round (``make eco ECO_BUILD=build/vendace_eco2 ECO_START=build/vendace_eco/final/6_final.odb
ECO_EDITS=flow/eco_edits/revision_a_round2.tcl``, 4 threads, 20 minutes) started from sign-off's extraction of the
first round's result and applied edits alone: a ``sg13g2_buf_4`` in front of each of the five SRAM inputs, and one
taking every load of each of the eight drivers over 300 fF. It added 13 buffers and rerouted 24 nets (235, then 0
router violations, no antenna net):

.. code-block:: text

   routed, slow: setup wns 0.283 ns, tns 0.000 ns, hold wns 0.270 ns, tns 0.000 ns
   routed, fast: setup wns 2.952 ns, tns 0.000 ns, hold wns 0.093 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

Sign-off's ``routing, slack, electrical, antenna, equiv, clocks, placement`` on it (``build/signoff/eco2``): slack
42 of 42, routing, antenna, equiv and placement pass, electrical has no miss left (it failed only on the pending row
that the first round's misses need), and clocks stays open on the same eight clock pins. The second round is not
part of revision A's final layout yet: its full sign-off did not fit this run.

Not checked in this run
-----------------------

The hand-off views were not rebuilt. The kit's DRC deck was not run on the routed block before the round, only on the
round's result.

The full ``signoff run signoff/vendace.toml --record`` on the first round's result wrote ``runs/signoff.csv``, but
the machine was replaced before its log and verdict were read, so its DRC, LVS, IR-drop and final verdict are not
known. The layouts of this run were rebuilt in the next one (``runs/revision-a-final.rst``).
