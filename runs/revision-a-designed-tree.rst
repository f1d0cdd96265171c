Revision A on the designed clock tree
=====================================

The tree stage now builds the designed ``core_clk`` tree (``flow/scripts/cts.tcl``, the plan's Clock tree section),
which the tree-stage trials had reached only at global route (``runs/cts-designed.rst``). This record follows it from
the tree to revision A's final layout. Every stage ran at 8 threads in this build folder, from the placement that the
earlier rebuild had left (the same committed placement scripts, so the stages before the tree were not run again).

Tree, global route, detailed route
----------------------------------

``make eco`` (commit ``c76e705``) ran the tree stage and the global-route stage. Both databases are bit-identical to
the 4-thread trial's (sha256 of ``4_cts.odb`` and ``5_1_grt.odb`` equal), so the stages repeat across thread counts as
well. Detailed routing of that database was run twice at the same time: by make, and by a look-ahead copy of the route
stage (same script, same input, 8 threads) started 35 minutes earlier. The look-ahead's first routed database was
bit-identical to the 4-thread trial's, and its result was copied into the build folder in place of make's unfinished
run; the build folder's ``5_route.provenance`` says so. The release run rebuilds it with make.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (TNS), slow
     - hold WNS, fast
     - note
   * - tree (2,143 ``core_clk`` tree buffers, 134 of them delay buffers)
     - -0.453 ns (-1.506 ns)
     - +0.096 ns
     - placement parasitics
   * - global route with repairs
     - -0.339 ns (-3.355 ns)
     - +0.008 ns
     - no overflow
   * - detailed route: three antenna rounds, 0 nets over the ratio
     - 
     - 
     - 50 minutes
   * - final (fill, extraction scaled to each corner)
     - +0.074 ns (0)
     - +0.016 ns
     - 13 endpoints miss 8.5 ns, worst -0.226 ns

``tests/measure_layout.tcl`` on the final database (its extraction at each corner):

.. code-block:: text

   PASS: core_clk skew at the slow corner 0.417 ns over 12943 registers (at most 0.45 ns)
   FAIL: core_clk skew at the fast corner 0.318 ns over 12943 registers (at most 0.20 ns)
   FAIL: u_clu_r0/u_macro/B_CLK at the fast corner 1.078 ns, -0.023 ns ahead of the earliest of its 32 capture registers
   FAIL: u_clu_r1/u_macro/B_CLK at the fast corner 1.078 ns, -0.027 ns ahead of the earliest of its 32 capture registers

The tree builder's tree spread 1.014 and 0.558 ns on the same measure. The latest registers at both corners are
``u_geom``'s 64 read registers in the loader channel (2.808 ns slow, 1.330 ns fast), then the east phi channel; the
earliest are in the centre (lane 3 at the slow corner, ``u_cl_r`` behind its gate at the fast corner). The region
means: west 2.524 / 1.145 ns, centre 2.500 / 1.069 ns, east 2.652 / 1.194 ns (slow / fast). The east tap drives the
loader channel's first delay buffer over a long wire (0.55 ns at the slow corner from the tap's input to that
buffer's), which the global route had read shorter; and the west channels, whose branches carry more wire, are late at
the fast corner only, which a tree balanced at the slow corner does not see.

ECO round 1: clock trim and repairs
-----------------------------------

The first round (``flow/eco_edits/revision_a_round1.tcl``, commit ``22772d7``) reads sign-off's extraction of the final
layout, writes the tree with each pin's arrival at both corners, and lets ``flow/util/clock_trim.py`` choose moves:
take a delay buffer out of a late branch, or put one in front of an early one. It chose 10 (five delay buffers
removed, five added) and predicted 0.372 / 0.160 ns with every SRAM port 0.05 ns ahead. The round then repaired slew
and capacitance (25 buffers), and hold (42 buffers); setup needed nothing.

.. code-block:: text

   routed, slow: setup wns 0.083 ns, tns 0.000 ns, hold wns 0.203 ns, tns 0.000 ns
   routed, fast: setup wns 2.781 ns, tns 0.000 ns, hold wns 0.051 ns, tns 0.000 ns
   routed: slew violations 5, capacitance violations 10

Measured on the routed round: 0.649 ns at the slow corner and 0.254 ns at the fast corner, with every SRAM clock
ahead (least lead 0.059 ns, ``u_ped_r1`` at the fast corner). The fast corner improved and the slow corner got worse
than the prediction by 0.28 ns. Reading the arrivals before and after (the same pins on both databases) shows why:

- a move changes the pins of the net above it, and the round routes that net again. On the long nets of the trunk and
  the taps the new route alone moved whole branches: ``clkbuf_west_r_channel_0_0``, which no move touched, arrives
  0.18 ns earlier at the slow corner, because ``clkbuf_tap_west``'s net was routed again for a delay buffer added
  4 um from the one it replaced;
- a delay buffer removed from the head of a chain joins its loads to the long net that fed it: ``u_fe_r``'s input
  registers moved by -0.41 / -0.25 ns for one buffer of about 0.15 / 0.06 ns, and ``u_geom``'s read registers by
  -0.59 / -0.32 ns for three;
- a delay buffer added in front of a zone root (``clkbuf_centre_north_1_0``) shifted its 5,249 registers by
  +0.156 / +0.068 ns, as predicted: the net above it is a short one.

So a move is predictable where the nets that it changes are short, and not where it changes a trunk or tap net.

A trial with the limit (outside the flow)
-----------------------------------------

The same round, with moves allowed only where every net that they change spans at most 150 um (for an added delay
buffer the net above it, for a removed one the nets at its input and its output), was run from that first round's
result and its extraction, without the repairs, in a scratch folder at 6 threads. It chose 15 moves (all additions, in
front of zone and gate roots and of delay buffers inside the channels), predicted 0.343 / 0.138 ns, and measured
0.390 / 0.149 ns on the routed result with every target of ``tests/measure_layout.tcl`` met (29 of 29); setup was
-0.019 ns without repair.

ECO round 1 with the limit (the flow's)
---------------------------------------

``flow/util/clock_trim.py`` and the first round now apply the limit (commit ``2fea4da``), so ``make eco`` ran the first
round again from the final layout. From the final layout's arrivals (0.417 / 0.318 ns, two SRAM ports behind) it chose
13 moves, predicted 0.324 / 0.173 ns, and found no allowed move that narrows the fast corner further; the prediction
was the same for limits of 100 to 300 um. Moves: delay buffers taken out at ``clkbuf_pad_16``, ``_25``, ``_26``,
``_28``, ``_29``, ``_30``, ``_31`` and ``_100`` (the east channels and the west r channel) and added in front of the
roots of ``u_cl_r``'s gate, lane 3's gate, two centre-north zone nodes and the east r channel. The round then repaired
slew and capacitance (25 buffers, 1 resized) and hold (96 buffers): 126 instances added, 8 removed.

.. code-block:: text

   routed, slow: setup wns 0.075 ns, tns 0.000 ns, hold wns 0.271 ns, tns 0.000 ns
   routed, fast: setup wns 2.848 ns, tns 0.000 ns, hold wns 0.096 ns, tns 0.000 ns
   routed: slew violations 6, capacitance violations 11

   PASS: core_clk skew at the slow corner 0.298 ns over 12943 registers (at most 0.45 ns)
   PASS: core_clk skew at the fast corner 0.188 ns over 12943 registers (at most 0.20 ns)
   measure_layout: PASS (29 targets)

Every SRAM clock leads its read registers, the least by 0.059 ns (``u_ped_r1`` at the fast corner). The fast corner
keeps 0.012 ns of the target, less than the trial's 0.05 ns: the prediction's error on the trial was +0.047 ns slow and
+0.011 ns fast.

Interim sign-off of the first trim's layout
-------------------------------------------

Before the limit, the unlimited trim's second round (``build/vendace_eco2`` built at commit ``589196e``) was copied
to ``build/a_interim`` and judged by ``signoff run signoff/vendace.toml -D build=build/a_interim --out
build/signoff/a_interim``. Every check that finished passed except electrical:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, crossings, equiv, coverage, grid, mutants, macros,
         gatesim, parasitics, slack, corners, constrained, power, exceptions, clocks, sdc, routing, ir, rtl, lvs
   FAIL  electrical   17 of 19 items passed
   N/A   frozen, rebuilt

The two items: ``u_geom/u_macro/A_DIN[62]`` at 0.606 ns against its 0.595 ns slew limit at the slow corner, and
``fanout41928/X`` driving 9 loads against 8. The second round now hands a fanout violator's farthest loads to a buffer
(commit ``18b2f1c``, tried on this layout: 2 of 9 loads moved, and the SRAM input buffered). The run was stopped in
its DRC deck to free memory for the flow, so DRC, goals, record, levels and faults did not run on this layout.

ECO round 2 and revision A's final layout
-----------------------------------------

The second round (``flow/eco_edits/revision_a_round2.tcl``, commit ``18b2f1c``) read sign-off's extraction of the
first round and buffered 16 pins: five inputs over the slew limit (four of them SRAM inputs), and eleven drivers over
the capacitance limit, each with its loads behind a ``buf_4``. No driver was over the fanout limit and no register
clock pin over 0.15 ns. 33 instances added, with the antenna repair's diodes.

.. code-block:: text

   routed, slow: setup wns 0.076 ns, tns 0.000 ns, hold wns 0.211 ns, tns 0.000 ns
   routed, fast: setup wns 2.745 ns, tns 0.000 ns, hold wns 0.019 ns, tns 0.000 ns
   routed: slew violations 1, capacitance violations 0

The project's checks on ``build/vendace_eco2``, called one by one (the commands of ``make scan-check``, ``reset-check``,
``measure``, ``measure-shift`` and ``tm2-check``):

.. code-block:: text

   PASS scan: 16 chains, 13035 flops, 927 shift cycles, 166 s
   PASS reset check, 30 s
   PASS: core_clk skew at the slow corner 0.358 ns over 12943 registers (at most 0.45 ns)
   PASS: core_clk skew at the fast corner 0.184 ns over 12943 registers (at most 0.20 ns)
   measure_layout: PASS (29 targets)
   measure_layout: PASS (9 targets)            (shift mode)
   TopMetal2 spacing (TM2.bR): PASS, the layout has no TopMetal2 shapes, so there is no spacing to check

Every SRAM clock leads its read registers, the least by 0.059 ns (``u_ped_r1`` at the fast corner). ``core_clk``
arrives at its registers between 2.358 and 2.716 ns at the slow corner (mean 2.537 ns) and between 1.033 and 1.217 ns
at the fast corner (mean 1.114 ns); ``hclk`` between 0.531 and 0.540 ns, and 0.223 and 0.232 ns.

Sign-off
--------

``signoff run signoff/vendace.toml`` on this layout, started at 16:49 UTC beside ``make revb``:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, antenna, grid, crossings, equiv, coverage, mutants, gatesim,
         parasitics, macros, slack, corners, power, exceptions, constrained, clocks, sdc, routing, ir, rtl, lvs
   FAIL  electrical
   N/A   rebuilt, frozen

The DRC deck was still running when this record was written, and the goals, record, levels and faults checks come after
it, so the run has no verdict. The rtl check passed with 73 of 40,832 compare points resting on 20,000 random cycles.
IR drop: 0.68 mV (0.06%) on VDD and 0.80 mV (0.07%) on VSS, static at the typical corner.

Electrical fails on one pin, at the slow corner in both modes (the check's items ``slew/func/slow_1p08V_125C`` and
``slew/shift/slow_1p08V_125C``; 17 of 19 items passed):

.. code-block:: text

   u_geom/u_macro/A_DIN[62]                0.595200    0.608732   -0.013532 (VIOLATED)   (slow corner)

Correction: an earlier version of this record, and the README of commit ``471e50d``, also gave ``eco_buf_8/X`` and
``eco_buf_10/X`` (13 and 12 pins against the fanout limit of 8) as failures. Those lines are in the timing tool's own
fanout report in the run's folder, which counts the antenna diodes that the round put on those nets (``ANTENNA_273`` to
``_279`` on ``eco_buf_8_net``), but sign-off's electrical check counts a diode as capacitance and not as fanout (its
note), and passed its fanout items. The record also said that the flow's timing put ``A_DIN[62]`` under its limit: the
round's own extraction after routing shows it over (``routed: slew violations 1``, ``reports/eco_electrical.rpt``).

``A_DIN[62]`` is driven by ``u_geom/place35589``, a ``buf_1`` of the placement stage. At the round's start, in
sign-off's extraction of the first round, it was at 0.468 ns; the round did not touch its net, but its antenna pass
found nets over the ratio, and that pass routes every net that ends on an SRAM pin or a port again from its guide
(``flow/scripts/eco.tcl``, antennas). The new route took the pin to 0.609 ns. Over all SRAM inputs, 26 were over
0.446 ns (three quarters of the limit) at the round's start and 18 after it, and ``u_ped_p0``'s ``A_DIN[9]`` was at
0.589 ns at the start (read by a scratch script, not part of the flow, from both databases and their extractions).

ECO round 2 with a margin on SRAM inputs
----------------------------------------

Commit ``01b08f3`` adds one step to the second round: each SRAM input whose slew is over three quarters of the SRAMs'
0.5952 ns limit at the round's start gets a ``buf_4`` in front of it, close to the pin, so that the long net then
loads only that buffer's input, whose limit is the cells' 2.5 ns. ``make eco`` in this build folder at 8 threads reran
only the second round (round 1 and both extractions were unchanged) in 16 minutes, plus 15 minutes of GDS stream.

It buffered 19 SRAM inputs from 0.447 to 0.577 ns (the round reads them after its first five buffers are in, and its
figures differ from the scratch script's by up to 0.012 ns, which is why it found 19 and not 26) (12 of them ``u_ped_p0`` data inputs, and ``u_geom`` ``A_DIN[62]``
and ``A_MEN``), besides the same five slew inputs and eleven capacitance drivers as before: 35 instances added. No net
was over the antenna ratio after the first route, so the antenna pass did not run and no SRAM net was routed again.

.. code-block:: text

   routed, slow: setup wns 0.076 ns, tns 0.000 ns, hold wns 0.210 ns, tns 0.000 ns
   routed, fast: setup wns 2.745 ns, tns 0.000 ns, hold wns 0.019 ns, tns 0.000 ns
   routed: slew violations 0, capacitance violations 0

Revision A's final layout now has 109,241 instances in the base of revision B's budget (``tests/count_instances.tcl``).
