Second pass: east channels, tree fanout, macro clocks and the routed block
==========================================================================

This pass starts from the floorplan of ``place-fences.rst`` and the stages of ``first-full-pass.rst`` and takes the
block through global routing to detailed routing, fill, the GDS and sign-off. The runs below were made with the
scripts of the commits named in each section; trial folders were separate builds (``make ... BUILD=build/NAME``).

Loader channel overflow (review row P-6)
----------------------------------------

After the tree of ``first-full-pass.rst``, 894 of the 971 units of global-route overflow lay on tiles of zero
capacity over ``u_geom`` and ``u_clu_p0`` and in the 90 um loader channel between them. The placement of that pass had
put lane logic into the east column's channels: the loader channel held 778 cells of ``u_pair/g_lane[5]`` (and 276 of
``u_geom``), and the phi cluster channel 851 of lane 5, 274 of lane 4 and 205 of lane 1 beside the cluster buffers'
own 700. Each such cell joins the rest of its lane in the east middle region across a macro whose Metal1 to Metal4
the SRAM and its Metal5 grid fill, so the router had to pass over the macros.

Fix: while the placer runs, the loader channel and the phi cluster channel have no rows east of the macros' halos, so
no cell is placed there; the rows come back before legal placement (``flow/scripts/global_place.tcl``). A placement
blockage could not serve, since the placer counts every blockage into each fence's fixed area (GPL-0301). Trials at
6 threads, placement's congestion estimate (20 passes, clock nets left out):

.. list-table::
   :header-rows: 1

   * - trial
     - keep-out gap to the west column
     - overflow east of x = 1,500 um
     - overflow west of it
     - slow setup WNS after placement
   * - placement of ``place-fences.rst``
     - 120 um
     - 67
     - 0
     - -0.723 ns
   * - both channels free of rows
     - 60 um
     - 0
     - 3,226
     - +0.130 ns
   * - loader channel only
     - 60 um
     - 0
     - 1,870
     - +0.137 ns
   * - both channels, kept (12 threads)
     - 120 um
     - 0
     - 0
     - +0.004 ns

The two trials with a 60 um gap also tried the keep-out position of review row P-7 (below).

Keep-out position (review row P-7)
----------------------------------

A gap of 60 um between the west column and the keep-out puts the keep-out at x 875.04 to 1,210.08 um, west of the
die's vertical centre line (1,228.32 um), but narrows the channel beside ``u_ped_p0`` from 140.96 to 80.96 um. In both
trials above the phi side's vertical wires then overflowed that channel: the overflow lay on tiles of zero capacity
inside the keep-out (x 900 to 1,100 um, y 300 to 600 um) and over ``u_ped_p0``, on the nets of ``u_ped_p1``,
``u_fe_p``, ``u_cl_p`` and the front end's output ``fe_p_value``. The gap stays at 120 um and the keep-out crosses the
centre line by 41.76 um; the row stays open. A taller and narrower keep-out at the same gap would reach the centre
line only below 283 um of width, which at the lower half's height of 940 um is 5.7% of the outline.

Tree fanout (review row P-5, second part)
-----------------------------------------

The tree builder ended three small trees with one buffer driving all 16 of their leaf buffers
(``clknet_0_hclk``, ``clknet_0_u_regs/event_clk``, ``clknet_0_u_regs/last_clk``). The tree stage now splits every
tree net with more than 8 loads by position over buffers of its driver's type, so that each load gains the same one
stage (``flow/scripts/cts.tcl``):

.. code-block:: text

   clock net clknet_0_u_regs\/last_clk: 16 loads split over 2 buffers
   clock net clknet_0_u_regs\/event_clk: 16 loads split over 2 buffers
   clock net clknet_0_hclk: 16 loads split over 2 buffers

The stage's own report then lists no fanout, slew or capacitance violator.

Global route after repair (first run, commit 2aa9ee1)
-----------------------------------------------------

With the east channels free of cells while placing, the tree stage ended at a slow setup WNS of +0.166 ns and a fast
hold WNS of +0.049 ns (1,066 hold buffers). Every global route of the stage then ended without overflow; each whole
route took about a minute and a half at 8 threads after a pin access of a few minutes:

.. code-block:: text

   Total          2331388        829224           35.57%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:23

The first run of the stage stopped at its end, after all repair and antenna work, with a Tcl error on the guide
file's write (``Error: global_route.tcl, 165 invalid command name "_db].guide"``) that the same line in a separate
session did not repeat. The database was not written, so the stage was run again with the database written first;
it gave the same figures:

.. code-block:: text

   slow: setup wns -0.655 ns, tns -1.255 ns, hold wns 0.048 ns, tns 0.000 ns
   fast: setup wns 2.891 ns, tns 0.000 ns, hold wns -0.072 ns, tns -0.707 ns

The worst setup path runs from ``u_clu_p0/u_macro`` (``B_DOUT[24]``, 7.007 ns from clock to data at the slow corner)
to ``u_clu_p0/b_rdata[24]``, through seven wire buffers of repair (1.66 ns). With the phi cluster channel free of
cells, the read registers had been placed at the channel mouth, up to 700 um from their pins. The macro's clock
came through ten delay buffers of the tree builder's macro tree and arrived 0.19 ns after the register's:

.. code-block:: text

     2    0.168    0.065    0.123    2.286 ^ delaybuf_9_core_clk/X (sg13g2_buf_16)
                   0.212    0.075    2.361 ^ u_clu_p0/u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.027    0.091    7.007    9.368 ^ u_clu_p0/u_macro/B_DOUT[24] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     ...
     1    0.049    0.073    0.726   11.021 ^ u_clu_p0/wire35407/X (sg13g2_buf_16)
                   0.073    0.006   11.027 ^ u_clu_p0/b_rdata[24]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           -0.264   10.705   clock uncertainty
                                    -0.655   slack (VIOLATED)

Read registers at the pins and macro clocks on the register tree
----------------------------------------------------------------

Two changes followed from that path:

- After global placement, each register that a read-data pin of ``u_geom``, ``u_clu_p0`` or ``u_clu_p1`` drives
  directly is put in the channel in front of its pin (128 registers); legal placement spreads them over the rows.
- The thirteen SRAM clock pins are taken off before the tree is built, so the tree builder makes no macro tree and no
  balancing chains for it (delay buffers 95 -> 43). After the tree each pin is hung on the register tree, fed from
  the net three stages above the leaf that clocks most of its reference registers (its read registers; for a
  write-only port those that drive its address), through a buffer at the pin. Only nets that lead back to the
  macro's own clock through buffers alone count, so that no macro is clocked behind a clock gate.

The first trial hung each pin directly on the net one stage above the leaf: four pins then saw up to 0.47 ns of slew
against the macros' limit of 0.38 ns. With a buffer at the pin, two stages above, the phi cluster buffer
``u_clu_p0`` still came 0.020 ns after its earliest register; the kept version feeds from three stages above.

Measured by ``tests/measure_layout.tcl`` on each tree database (slow corner):

.. list-table::
   :header-rows: 1

   * - tree
     - ``core_clk`` skew, slow / fast
     - least macro clock lead (slow)
     - tree stage's slow setup / fast hold WNS
   * - first run (macro tree)
     - 0.902 / 0.399 ns
     - -0.053 ns (``u_geom``), -0.048 ns (``u_clu_p0``)
     - +0.166 / +0.049 ns
   * - macro pins one stage above the leaf, no buffer
     - 0.670 / 0.295 ns
     - -0.009 ns (``u_clu_p0``); slew over the limit at four macro clock pins
     - +0.271 / +0.045 ns
   * - buffer at the pin, two stages above
     - 0.670 / 0.295 ns
     - -0.020 ns (``u_clu_p0``)
     - +0.271 / +0.041 ns
   * - buffer at the pin, three stages above (kept)
     - 0.670 / 0.295 ns
     - +0.077 ns (``u_clu_p1``)
     - +0.271 / +0.050 ns

Detailed routing and antennas
-----------------------------

First run (commit 2aa9ee1, 8 threads): detailed routing took about 30 minutes and ended with no violation after its
passes, and ``check_antennas`` then found 33 nets over the ratio, which the stage did not repair. The second run's
stage (commit of this record) repairs antennas after routing for at most five rounds. Run again on the routed block,
the router first stopped with ``DRT-1010`` (an unsupported non-orthogonal wire) on nets that end on an SRAM pin or a
port, for example:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.205, 126.21) end=(52.8, 126.84), layer Metal2 on net net...
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2456.16, 1105.86) end=(2455.68, 1106.28), layer Metal3 on net hrdata[21]

so the stage takes those nets' wires off (about 3,200) before each new run and the router routes them again from
their guides. In the same session this converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 28 nets over the ratio
   wires taken off nets at SRAM pins and ports: 3203
   [INFO DRT-0199]   Number of violations = 2600.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 2: 1 nets over the ratio

Timing ECO trial on the routed block
------------------------------------

A timing ECO stage was written and tried on the first run's routed database in a session of its own: extraction
with the kit's rules, the capacitance scaled by 1.12 and 0.88 for the slow and fast corners (``flow/util/scale_spef.py``),
repair of slew, capacitance, setup and hold, the unchanged cells locked during legalization, the changed nets and the
nets at SRAM pins and ports taken off and routed again. Its extraction read the same slack as sign-off's:

.. code-block:: text

   routed, extracted, slow: setup wns -1.777 ns, tns -47.778 ns, hold wns -0.020 ns, tns -0.026 ns
   routed, extracted, fast: setup wns 3.009 ns, tns 0.000 ns, hold wns -0.039 ns, tns -0.223 ns
   instances new or resized by the ECO: 255

but the router, reading the routed block from the database in a new session, counted 877,938 violations in its first
pass (276,765 shorts on Metal3, 251,386 minimum areas on Metal2) on wires that had been clean, and the trial was
stopped. The stage is not part of the flow; the final stage reads the routed database directly and reports timing
with the same scaled extraction. Revision B's ECO rounds need a way to route a patch on the routed block that this
router accepts (open).

Second run: routed block and sign-off
-------------------------------------

A clean clone of commit ``c2f0f07`` built by ``make ci THREADS=6`` placed the block with the same figures as the
second run (``slow: setup wns 0.116 ns``, ``fast: hold wns -0.246 ns``, the same congestion totals), and CI's four
steps passed.

The second run (read registers at the SRAM pins, SRAM clocks on the register tree, antenna rounds after routing;
6 threads, the scripts of the commit that adds this section) reached the GDS. Detailed routing ended with no
violation; after five antenna rounds one net stayed over the ratio. The final stage's own report, from the nominal
extraction with the capacitance scaled to each corner, gave the same slack as sign-off:

.. code-block:: text

   slow: setup wns -2.006 ns, tns -41.729 ns, hold wns -0.094 ns, tns -0.094 ns
   fast: setup wns 2.954 ns, tns 0.000 ns, hold wns -0.097 ns, tns -0.731 ns

The project's own checks on the final database (``make scan-check reset-check measure measure-shift tm2-check``):

.. code-block:: text

   PASS scan: 16 chains, 13035 flops, 927 shift cycles, 71 s
   PASS reset: no unknown control output for 500 core cycles after release
   FIGURE core_clk_slow_skew_ns 1.118
   FIGURE core_clk_fast_skew_ns 0.703
   FIGURE u_geom/u_macro/A_CLK_fast_lead_ns 0.032      (the least SRAM clock lead)
   FAIL: keep-out off the vertical centre line (x 935.04 to 1270.08 um, centre 1228.32 um)
   measure_layout: FAIL (3 of 28 targets)

The layout measurement first reported 41 nets with wire patches in the keep-out: its Tcl reading took each patch as a
2 um box around its anchor, since the wire decoder's ``getRect`` hands its offsets back through references that Tcl
cannot pass. The measurement now reads routed wires by OpenDB's path iterator in a Python session
(``tests/keepout_wires.py``), which finds none on the final database and finds the probe wire of
``tests/cases/measure_layout_bad.tcl`` (case ``keepout_wires``: ``ENTRY keepout_probe Metal3 944940 415700 1260180
415900``).

``signoff run signoff/vendace.toml --record`` on this database took 80 minutes (the kit's DRC deck 4,768 s of it)
and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4768 s
           note: density was not checked
   PASS  lvs          12 of 12 items passed, 939 s
   SIGNOFF FAIL vendace (not signed off): 22 passed; failed: routing; open: rtl, antenna, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. Worst paths from that run (``build/signoff/vendace``), one line each as the
command printed them:

.. code-block:: text

   setup/func/slow_1p08V_125C: -2.006 ns, u_pair/u_match/r_state[2]$_DFFE_PN0P_/Q to u_regs/g_window[1].u_gate/u_cell/GATE; 100 of 27006 endpoints miss
   hold/func/slow_1p08V_125C: -0.09416 ns, u_cl_r/bus_data[0][31]$_DFF_P_/Q to u_clu_r0/u_macro/A_DIN[31]; 1 of 27002 endpoints miss
   hold/func/typ_1p20V_25C: -0.056128 ns, u_cl_r/bus_data[0][31]$_DFF_P_/Q to u_clu_r0/u_macro/A_DIN[31]; 2 of 27002 endpoints miss
   hold/func/fast_1p32V_m40C: -0.097086 ns, u_bridge/cmd_wdata[25]$_DFFE_PN0P_/Q to u_pair/g_lane[5].u_lane/next_charge[11]$_DFFE_PP_/SCD; 16 of 27002 endpoints miss
   removal/shift/slow_1p08V_125C: -0.26828 ns, core_rst_n to u_core_rst/meta$_DFF_PN0_/RESET_B; 2 of 1972 endpoints miss
   hold/shift/slow_1p08V_125C: -1.2713 ns, u_bridge/bus_req$_DFFE_PN0P_/Q to u_bridge/u_req_sync/meta$_DFF_PN0_/D; 50 of 26109 endpoints miss
   hold/shift/fast_1p32V_m40C: -0.60201 ns, u_bridge/bus_req$_DFFE_PN0P_/Q to u_bridge/u_req_sync/meta$_DFF_PN0_/D; 63 of 26109 endpoints miss
   slew/func/slow_1p08V_125C: 117 pins over; worst u_regs/_4779_/A 5.703 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 84 pins over; worst u_geom/hold37974/X 518 fF (at most 300)
   clocks slew/func/typ_1p20V_25C: 567.17 ps (at most 150), u_pair/g_lane[4].u_lane/queue_slot[0][2]$_DFFE_PP_/CLK; 6 of 13035 pins over
   antenna: 1 nets break an antenna rule: net35019 on Metal4 at u_ped_p1/place34800/A (ratio 229.90, at most 200.00)
   routing shorts: 1 shorts: htrans[0] to metal fill on Metal3 at 2456.093 900.060 um

Diagnosis, for the next pass:

- Setup: the configuration clock gates' clock comes about 1.1 ns before the launching register's (1.63 against
  2.76 ns), and the enable path passes a ``nand2b_1`` driving 0.234 pF (2.17 ns of slew) and a ``nor4_1`` (1.53 ns).
  The global-route estimate read those nets lighter than the extraction.
- Capacitance: the worst drivers are hold buffers (``u_geom/hold37974``) that the global-route stage inserted after
  its last slew and capacitance repair.
- Clock-pin slew: the six registers hang directly on ``clknet_4_12__leaf_u_pair/g_lane[4].u_lane/gclk``, whose
  buffer stands at y = 654 um in the loader channel, 550 um from its loads across ``u_geom``.
- Shift hold: in shift mode both clocks come from one source and ``hclk``'s tree arrives about 1.2 ns before
  ``core_clk``'s.
- Routing short: fill was drawn over the pin of the unread input ``htrans[0]``, whose net has no wire. The final stage
  now takes fill out within 1 um of every port pin (one shape on this database). The final database was rebuilt with
  it, and ``signoff run --only routing`` on the rebuild found no short (its only failing item was the pending row
  for the short itself).

Router on a routed block read from DEF
--------------------------------------

To see whether a patch can be routed at all, the second run's routed block was written as DEF with its guides
(``write_def``, ``write_guides``) and read into a new session from the technology and cell LEFs, the SRAM LEFs, the
DEF and the guides; one pass of the router over the unchanged block then counted no violation:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.

Read from the database instead, the same router had counted 877,938 (trial above, with the ECO's changes). A timing
ECO round on the routed block through DEF is therefore the next thing to try, for revision A's last misses and for
revision B; it has not yet been run with changes.
