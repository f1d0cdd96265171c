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
