Fill to the kit's density rules
===============================

Release 1.0 signed off both revisions, but its sign-off configurations leave the kit's density rules out, and a probe
with them failed every minimum on the block's own layers (``runs/release-1.0.rst``). This record covers what the
density rules read, the fill that replaces the final stage's and the ECO rounds' fill, its density and its effect on
timing. The RTL, netlist, placement, clock tree and routing are release 1.0's: the stages up to detailed routing were
rebuilt from an empty build folder at ``a3f4b57`` (17:59 to 20:39 UTC, 8 threads) and their stamps are unchanged by
the fill's commits. The routed database's sha256 is ``9cedeaec...ca0ec587``.

What the density rules read
---------------------------

Sign-off's DRC check (``/opt/signoff/signoff/checks/decks.py``, function ``drc``, signoff 1.6d) hands the kit's main
decks a copy of the GDS in which each macro of the kit is a black box (``_drc_layout``, written as ``drc/checked.gds``),
but hands the density deck the GDS as streamed (``decks.density_deck(job, job.file("files.gds"), ...)``), which
``density_deck`` writes out whole with every cell below the top cell (``drc/density.gds``). The density rules therefore
read the SRAMs' own layout. The release 1.0 probe measured 1.6% Metal1 inside a cluster buffer in ``checked.gds``,
which is the black-boxed copy, so its density figures already counted the macros' layout and were not low. In the
streamed GDS of the routed block, a 100 um square at the centre of ``u_clu_p0`` holds:

.. list-table::
   :header-rows: 1

   * - layer
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - the macro's own layout
     - 38.1%
     - 40.6%
     - 28.1%
     - 44.6%
     - 45.0%
     - 4.8%

No density item fails because a macro's layout is unread, so none is listed with a reason that starts with 'tool:',
and no own check stands in for sign-off's density rules.

The kit's density rules are: every layer between 35% and 60% over the die (Activ 35% to 55%, GatPoly at least 15%,
TopMetal1 and TopMetal2 25% to 70%), and Activ (25% to 65%) and Metal1 to Metal5 (25% to 75%) in every window of
800 x 800 um stepped by 400 um.

Why release 1.0's fill fell short
---------------------------------

The old fill drew the kit's 2 x 5 um tiles only, 1.0 um from every wire and 1.2 um apart. Between the pin-access
stubs and the signal wires of the standard-cell area, gaps are mostly 2 to 3 um wide, and a tile needs 4 um, so
Metal2 to Metal4 took fill only in the halos and the die margin. The Metal2 wires alone (1,270,140 um, route log)
cover 5.5% of the die.

Metal fill
----------

Trials on the routed database, each a fill of ``5_route.odb`` by ``flow/metal_fill.tcl`` with the settings below,
streamed as the Makefile streams, with the Activ fill added. The densities are a quick estimate, by a KLayout script
that merges each layer (drawn and fill, less slits) in tiles of 200 um and sums them into the kit's windows. It is not
sign-off's deck and is not committed; the figures serve to choose the settings. "keep-out window" is the window
(800, 0) to (1600, 800) um, of which 42% is the keep-out.

.. list-table::
   :header-rows: 1

   * - trial
     - tiles, spacing to wires and between tiles
     - room at critical nets
     - Metal2 global, keep-out window
     - Metal3
     - Metal4
     - Metal5
     - setup change, 20 worst (grounded fill)
   * - v3
     - 2 x 5 to 1 x 1 (12 sizes), 0.6 um and 0.6 um, Metal5 1.5 um
     - none (see below)
     - fill 16.8% of the die (estimate not streamed)
     -
     -
     -
     -
   * - v1
     - 12 sizes, 0.45 and 0.45, Metal5 1.5
     - none
     - 36.7%, 24.1%
     - 38.3%, 26.2%
     - 46.6%, 24.7%
     - 35.8%, 21.6%
     -
   * - v4
     - 12 sizes, 0.42 and 0.42, Metal5 0.6
     - none
     - 37.3%, 24.6%
     - 38.8%, 26.7%
     - 47.5%, 25.3%
     - 50.3%, 31.6%
     - -0.542 ns (worst slack +0.074 to -0.325 ns)
   * - v5
     - 19 sizes (widths 2, 1.75, 1.5, 1.25, 1), 0.42 and 0.42, Metal5 0.6
     - none
     - 38.2%, 25.4%
     - 39.6%, 27.3%
     - 48.3%, 25.9%
     - 51.0%, 32.1%
     -
   * - v6
     - as v5
     - 2 um on three layers, setup paths within 0.6 ns (1,045 nets)
     - 37.1%, 24.4%
     - 38.0%, 25.0%
     - 45.2%, 24.6%
     - 49.3%, 30.0%
     - -0.501 ns (+0.074 to -0.272 ns)
   * - v8
     - as v5
     - 4 um on three layers, within 0.6 ns
     - 36.3%, 23.6%
     - 36.9%, 23.5%
     - 43.2%, 23.5%
     - 48.0%, 28.5%
     - -0.496 ns (+0.074 to -0.267 ns)

In every trial Metal1 was 42% to 43% over the die and TopMetal1 36% to 41%, and no window of any layer passed its
maximum. v1 and v2 were the same trial with and without the wider gap drawn as routing obstructions, and their fill
was identical to the square micron: ``density_fill`` reads no obstruction. The gap is now drawn as special wires of a
scratch net, which it does read, and the net is removed after the fill.

The flow takes v5's tiles and spacings, with the wider gap of 2 um on three layers for the nets of setup paths within
0.3 ns of the loaded period (47 nets on 11 paths at 8.8 ns on the routed block). Fill stands at the kit's 0.42 um from
wires (MFil.c) and from other fill (MFil.b), and Metal5 tiles 0.6 um apart, since Metal5 is free over the macros and
reached 59.6% of the die with fill alone on the placed block.

The final stage of commit ``7b11089`` filled the routed block so (60 nets kept 4.42 um clear, chosen from the
placement estimate), streamed as the Makefile streams with the Activ fill. The kit's density deck, run by KLayout
as sign-off runs it (``density.drc``, deep mode, 4 threads, 1,374 s), found two items only:

.. code-block:: text

   AFil.g2  (400.000,0.000) - (1200.000,800.000)  ratio_percent 24.194  limit_percent 25.000 (min)
   AFil.g2  (800.000,0.000) - (1600.000,800.000)  ratio_percent 18.406  limit_percent 25.000 (min)
   TM2.c    ratio_percent 0.000  limit_percent 25.000 (min)

Every global and window rule of Metal1 to Metal5, TopMetal1 and GatPoly passed. The quick estimate of the same GDS
read Metal1 43.2%, Metal2 38.1%, Metal3 39.2%, Metal4 47.7%, Metal5 50.7%, TopMetal1 41.2% and Activ 36.3% over the die,
and 25.2% (Metal2) and 25.5% (Metal4) in the keep-out window, the thinnest margins.

Activ fill
----------

The database holds no Activ, and the kit's fill may not lie over a cell, so ``flow/util/fill_front_end.py`` adds
Activ fill to the streamed GDS in the top cell, in the 0.3236 mm2 that no cell covers outside the keep-out (the
margin between core and die and the macro halos), keeping the kit's distances to the cells' own shapes. On the
routed block it drew 0.2634 mm2 in 1,840 strips and took Activ from 30.60% to 36.27% over the die. GatPoly is 16.3%
without fill, so none is drawn. On the tree-stage layout the kit's density deck, run by KLayout, read Activ 36.17%, and
the kit's main deck and the maximal deck's filler rules found no Activ or GatPoly fill marker on five clips and on the
fill layers of the whole block. Two windows over the keep-out stay under 25% Activ (18.4% at (800, 0) and 24.2% at
(400, 0)): the rest of each holds rows of cells, where Activ fill may not go.

Timing with fill
----------------

Sign-off's extraction does not count the fill. On a routed test block (ORFS ``gcd`` on the kit, with fill) the
extraction as sign-off runs it gave byte-identical SPEF, but for the date, before and after every fill was deleted
(498 nets, 1,411.6 fF), while the same fill added as special wires of VSS raised the total to 1,505.1 fF. Sign-off's
figures are therefore the same with and without fill, and revision A's ECO rounds, which read sign-off's extraction
and take the fill off before they route, repair exactly as in release 1.0.

``tests/fill_coupling.tcl`` measures the fill's effect with an extraction that counts it: every fill shape is added to
VSS as a special wire, an upper bound for floating fill, and the 20 worst endpoints are timed before and after. On the
routed block at 8.8 ns (the trials above, before revision A's rounds) the bound is large:

.. code-block:: text

   v6, slow corner, setup            without fill    with fill   change
   u_fe_p/out_value[57]$_SDFF_PN1_/D        0.074       -0.054   -0.128
   u_bridge/h_rdata[28]$_DFFE_PP_/D         0.229       -0.272   -0.501
   u_regs/framing_p[0]$_DFF_PN0_/D          0.473        0.181   -0.292
   worst slack                              0.074       -0.272   -0.346
   fill coupling: setup worst change -0.501 ns over 20 endpoints

   v4, fast corner, hold: worst change -0.016 ns, worst slack +0.016 to +0.015 ns (before the rounds' hold repair)

On v4 the total capacitance rose 14.2% (median 10.3% a net). On ``u_fe_p/out_value[57]`` the launch clock arrived
0.104 ns later and the capture clock 0.087 ns later, and the data path took 0.347 ns more, a third of it on one net
(``u_fe_p/_14915_``, an ``o21ai_1`` driving 0.136 pF, 0.152 pF with fill). The wider gap on three layers cut that
endpoint's change to -0.128 ns (2 um) and -0.081 ns (4 um), but left ``h_rdata[28]`` at -0.50 ns.

Revision A's first round at commit ``7b11089`` added 126 instances and removed 8, as the first round of release 1.0
did (``runs/revision-a-designed-tree.rst``), so its repairs are unchanged by the fill. It chose the nets for the wider
gap from sign-off's extraction of the final stage: 56 nets on 55 paths within 0.3 ns. Its database, with the fill
extracted as grounded metal:

.. code-block:: text

   slow corner, setup                        without fill    with fill   change
   u_fe_p/out_value[57]$_SDFF_PN1_/D                0.076       -0.045   -0.120
   u_fe_p/out_value[56]$_SDFF_PN1_/D                0.079       -0.015   -0.094
   u_regs/g_window[7].u_gate/u_cell/GATE            0.307       -0.224   -0.531
   u_regs/framing_p[0]$_DFF_PN0_/D                  0.491        0.170   -0.320
   u_regs/read_data[0]$_DFF_PN0_/D                  0.516        0.104   -0.413
   worst slack                                      0.076       -0.224   -0.299
   total negative                                   0.000       -0.328   -0.328

   fast corner, hold: worst slack 0.070 to 0.085 ns, worst change -0.008 ns over 20 endpoints

The nets of the paths within 0.3 ns keep their change to about 0.1 ns, against 0.36 ns with no gap, but the paths
just above 0.3 ns have no gap and lose up to 0.53 ns. Under this bound the flow keeps no margin as large as the fill's
effect. The bound counts every tile as grounded metal, while the tiles float and couple a wire to ground only through
their own capacitance, so the real change is smaller by an amount that no extraction here has measured. Three ways
remain: a wider set (the paths within 0.6 ns held 1,045 nets on the routed block, at a cost of about one point of
Metal2 and Metal4 in the keep-out window, which then fell under 25% in v6), a wider gap at the worst paths, and an
extraction that models floating fill. None of them was run on revision A in this session.

Gap by net slack (commit ``781e5f0``)
-------------------------------------

The five worst paths to each endpoint left the nets of other paths within the figure with no gap. From ``781e5f0``
``fill_critical_nets`` takes every signal net whose driver has less setup slack than a tier's figure (the slack of a
driver is that of the worst path through its net, so every net of every path within the figure is chosen), and the
gap is drawn at its own width on the net's layer and at a narrower width on the layers above and below. Clock nets
are left out. At ``781e5f0`` the flow took one tier, 4 um within 0.6 ns, and 1 um on the layers above and below.

Run: the stages up to detailed routing from an empty build folder in a clean clone at ``64f7bb8`` (``make route``,
00:36 to 03:44 UTC on 28 December, 8 threads), whose stamps equal those of ``a3f4b57`` and ``781e5f0``; the routed
database's sha256 is again ``9cedeaec...ca0ec587``, byte for byte the build of ``a3f4b57``. Then ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in the same clone at ``781e5f0`` from 03:44: the final stage (03:51), sign-off's
extraction of it, round 1 (850 nets chosen, 126 instances added, 1 resized, 8 removed), round 2 (885 nets chosen, 35
added) and revision A's GDS (05:05); revision A's sign-off and own checks then ran beside revision B's rounds.

Trials on the final stage of that run, each its fill taken off and drawn again by ``flow/metal_fill.tcl`` with the
nets chosen from sign-off's slow extraction of the final stage (worst setup slack +0.074 ns at 8.8 ns), streamed as
the Makefile streams and measured by the quick estimate described above; setup at the slow corner by
``tests/fill_coupling.tcl``:

.. list-table::
   :header-rows: 1

   * - trial
     - gap
     - nets
     - Metal2 over the die, keep-out window
     - Metal3, Metal4 keep-out window
     - worst slack with grounded fill
     - total negative slack
   * - fN
     - none
     - 0
     - 38.3%, 25.4%
     - 27.4%, 26.1%
     - -0.458 ns
     - -5.401 ns
   * - fT3
     - 4 um within 0.3 ns, 1 um above and below
     - 546
     - 37.9%, 25.1%
     - 27.0%, 25.9%
     - -0.078 ns
     - -0.494 ns
   * - fG (the flow's setting)
     - 4 um within 0.6 ns, 1 um above and below
     - 941
     - 37.7%, 24.6%
     - 26.2%, 25.4%
     - -0.077 ns
     - -0.304 ns
   * - fGC
     - as fG, and 4 um at the 527 clock nets that drive no register or macro
     - 1,468
     - 35.1%, 23.3%
     - 24.0%, 23.8%
     - -0.026 ns
     - -0.084 ns
   * - fGR
     - as fG, but no wider gap inside the window (800, 0) to (1600, 800) um
     - 941
     - 37.8%, 25.4%
     - 27.3%, 26.1%
     - -0.287 ns
     - -2.939 ns

Revision A of the run (round 2, 885 nets, the flow's setting) read Metal2 37.7% over the die and 24.6% in the keep-out
window by the same estimate, Metal3 26.2% and Metal4 25.4% there: under the kit's 25% window minimum on Metal2.

Where the bound's loss comes from, on fG with the fill grounded (path reports of the three worst endpoints without and
with the fill): on ``u_regs/g_window[7].u_gate/u_cell/GATE`` (-0.251 ns) the launch clock, on the east branch, came
0.149 ns later and the capture clock, on the west branch, 0.039 ns later, so 0.11 ns is skew from the fill beside the
clock tree's long nets (``clknet_tap_east`` 0.759 to 0.888 pF); the data path took 0.14 ns more although its nets
have the wider gap, from cap rises of 2% to 4% on nets driven with slews of 0.5 to 1.3 ns. On
``u_fe_p/out_value[57]`` (-0.121 ns) the skew took 0.06 ns and ``u_fe_p/_14915_`` (``o21ai_1``, 0.136 to 0.141 pF,
slew 2.04 to 2.11 ns) 0.056 ns; on ``u_bridge/h_rdata[28]`` (-0.172 ns) ``u_geom/rdata[60]`` (``sdfrbpq_1`` driving
0.448 pF at a 2.8 ns slew) took 0.058 ns. Widening the set from 0.3 to 0.6 ns kept the worst slack (fT3, fG) and
mended the endpoints between (``u_regs/read_data[0]`` -0.016 to +0.155 ns); the clock nets' gap (fGC) gained 0.05 ns
at a cost of 1.3 points of Metal2 over the keep-out window. With the fill counted as grounded metal no trial keeps
revision A's setup slack positive and its Metal2 window over 25%: the fill's room and the density minimum over the
keep-out conflict under this bound. fGR shows why: the ``out_value`` paths, the worst, cross the window over the
keep-out, and without their gap there they lose 0.36 ns. The bound counts each tile as ground; a floating tile adds less, but no
extraction here models floating fill, so the project's check stays with the bound.

The fill coupling check was seen to fail on its bad input: ``tests/cases/fill_coupling_bad.tcl`` drew the final
stage's fill again with no wider gap (892,236 tiles replaced by 959,000), and ``tests/fill_coupling.tcl`` failed it
at the slow corner (worst setup slack +0.074 ns without fill, -0.458 ns with it, exit status 1).

Revision A of the run, with the fill coupling check at the slow corner (the first of the own checks to fail; the
recipe then stopped before the fast corner, and now runs both corners before it fails):

.. code-block:: text

   slow corner, setup                        without fill    with fill   change
   u_fe_p/out_value[57]$_SDFF_PN1_/D                0.077       -0.045   -0.121
   u_regs/g_window[7].u_gate/u_cell/GATE            0.320        0.068   -0.253
   u_regs/read_data[0]$_DFF_PN0_/D                  0.529        0.306   -0.223
   worst slack                                      0.077       -0.045   -0.121
   total negative                                   0.000       -0.221   -0.221
   fill_coupling: FAIL, worst setup slack with the fill -0.045 ns (0.077 ns without)

against -0.214 ns with the five-path gap of ``7b11089``.

Since no setting passes both, the flow now takes the setting that passed the density estimate with the same worst
slack as 0.6 ns: 4 um within 0.3 ns (fT3). Metal2 in the keep-out window, 25.1% by the estimate, is its thinnest
margin; the kit's density deck, run by KLayout on fT3's GDS as sign-off runs it (deep mode, 4 threads, 27 min), found
only the listed items, AFil.g2 in the two windows over the keep-out (24.194% and 18.406%) and TM2.c (0.000%), so every
Metal1 to Metal5, TopMetal1 and GatPoly rule passed. The fill coupling check fails on it as on every trial, and
stays open: under the grounded bound no gap alone closes it. What remains to decide is outside the fill's room: an
extraction that models floating fill (the bound's tiles are ground), or a margin for fill in the ECO rounds, which
would change revision A's repairs from release 1.0's.

The release run of commit ``c3e49cf`` (gap within 0.3 ns)
---------------------------------------------------------

Run: ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` at ``c3e49cf`` from 06:50 UTC on 28 December, in the clone
whose stages up to detailed routing were built from an empty build folder at ``64f7bb8`` (their stamps are unchanged,
so the run began at the final stage). The wider gap went to 685 nets at the final stage (placement estimate), 520 in
round 1 and 518 in round 2 (sign-off's extraction of each round's start). Revision A's release sign-off ended at
09:22: SIGNOFF PASS, 30 checks passed, lock and record (20 of 20) among them, setup slack +0.077 ns and hold +0.071 ns,
the figures of release 1.0.

The fill coupling check on that revision A, slow corner:

.. code-block:: text

   slow corner, setup                        without fill    with fill   change
   u_fe_p/out_value[57]$_SDFF_PN1_/D                0.077       -0.063   -0.139
   u_fe_p/out_value[48]$_SDFF_PN1_/D                0.133       -0.010   -0.142
   u_regs/g_window[7].u_gate/u_cell/GATE            0.320       -0.191   -0.511
   u_regs/read_data[0]$_DFF_PN0_/D                  0.529        0.124   -0.404
   u_regs/framing_p[0]$_DFF_PN0_/D                  0.512        0.130   -0.382
   worst slack                                      0.077       -0.191   -0.267
   total negative                                   0.000       -0.593   -0.593
   fill_coupling: FAIL, worst setup slack with the fill -0.191 ns (0.077 ns without)

   fast corner, hold: PASS, worst hold slack with the fill 0.080 ns (0.071 ns without), worst change -0.008 ns

The rounds raise the clock gate's enable ``u_regs/g_window[7].u_gate/u_cell/GATE`` from +0.174 ns at the final stage
to +0.320 ns, above the 0.3 ns figure, so on revision A its nets have no wider gap and lose 0.51 ns under the bound,
against 0.25 ns with the gap (``781e5f0``, 0.6 ns). The ``out_value`` paths keep their gap and still lose 0.14 ns,
more than their slack.

Sign-off's DRC with the density rules on that revision A (``signoff/vendace_density.toml``, 09:23 to 10:28, the
density deck alone 2,660 s) failed one item that is not listed, besides the listed ones:

.. code-block:: text

   M2Fil.h  (800.000,0.000) - (1600.000,800.000)  ratio_percent 24.999  limit 25.000 (min)
   AFil.g2  (400.000,0.000) - (1200.000,800.000)  ratio_percent 24.206  (listed)
   AFil.g2  (800.000,0.000) - (1600.000,800.000)  ratio_percent 18.411  (listed)
   TM2.c    ratio_percent 0.000  (listed)

Metal2 in the window over the keep-out misses its minimum by 0.001 points (about 6 um2 of the window's 640,000 um2).
The quick estimate read 25.0% on the same GDS, against 25.1% on the final-stage trial fT3 whose deck run passed:
the setting has no margin there once the rounds have drawn their fill.

Revision B's rounds ran on that revision A beside its sign-off (``build/make_revb.log``), and its own checks ran
after revision A's sign-off. Scan shift, reset, the layout measurements in both modes, TopMetal2 and the supply-shape
comparison passed; the fill coupling check failed at the slow corner:

.. code-block:: text

   slow corner, setup (8.5 ns)               without fill    with fill   change
   u_regs/framing_p[0]$_DFF_PN0_/D                  0.213        0.044   -0.169
   u_regs/read_data[0]$_DFF_PN0_/D                  0.229        0.006   -0.223
   worst slack                                      0.213       -0.081   -0.294
   fill_coupling: FAIL, worst setup slack with the fill -0.081 ns (0.213 ns without)

   fast corner, hold: PASS, worst hold slack with the fill 0.090 ns (0.100 ns without), worst change -0.008 ns

Revision B's worst endpoint with the fill, ``u_pair/u_tally/s2_len0[8]``, is not among its 20 worst without it:
a path above the 0.3 ns figure, so with no wider gap, that lost about 0.3 ns.

An extraction of floating fill
------------------------------

A floating tile adds to a wire's capacitance only in series with its own capacitance to everything else, and the
exact figure needs each tile's coupling to its neighbours. The extractor was tried for them: on the fT3 database,
the 134 fill shapes in a 30 um square around ``u_cl_p/_08391_`` were each made a net of its own (one wire, with a
non-default width equal to the shape's), the rest of the fill was added to VSS, and the block was extracted as the
fill coupling check extracts it (165 s at 4 threads). Every coupling that the extractor wrote between such a net and
a signal net or another tile was 0: the capacitance went to ground on both sides, and the nearby net
``u_cl_p/_02123_`` read 12.384 fF against 12.44 fF with all the fill grounded. ``-coupling_threshold`` at 0, 0.001 and
1.0 fF gave the same file. The extractor's rule file has one width a layer, the minimum, so its figures for 1 to 2 um
tiles are themselves coarse. No extraction here gives the per-tile couplings that a floating model needs, and the
check stays with the grounded bound. KLayout-PEX, whose 2.5D mode eliminates floating conductors, was not installed or tried.

A setup margin in revision A's first round (trials, not the flow)
-----------------------------------------------------------------

The rounds repair setup to a margin of 0.05 ns, and revision A's +0.077 ns is what the first round left. Two trials
in a clone of ``c3e49cf`` (4 threads) measure what a larger margin, which would change revision A's netlist from
release 1.0's, gives against the fill:

- trialM: ``make eco`` with ``ECO_SETUP_MARGIN=0.25`` from the run's final stage. The first round's setup repair
  resized 5 instances and swapped pins on 16 (its estimate +0.251 ns); routed, round 1 read +0.149 ns and round 2
  +0.151 ns at 8.8 ns (sign-off's extraction of each round's start); the gap went to 300 and 457 nets. Metal2 25.1% in
  the window over the keep-out by the quick estimate. Fill coupling at the slow corner: FAIL, -0.192 ns; the
  ``out_value`` paths kept +0.048 ns with the fill, and ``u_regs/g_window[7].u_gate/u_cell/GATE`` (+0.318 ns, above the
  0.3 ns figure) fell to -0.192 ns.
- mT4: trialM's revision A with its fill drawn again with the gap within 0.4 ns (634 nets), chosen from the check's
  slow extraction without fill. Fill coupling at the slow corner: PASS, worst +0.056 ns with the fill (0.151 ns
  without; ``out_value[57]`` -0.095 ns, ``g_window[7]`` +0.318 to +0.065 ns). Metal2 in the window over the keep-out
  24.7% by the quick estimate: under the minimum.

A margin in the first round and a gap within 0.4 ns keep revision A's slack positive under the bound, but the gap's
cost leaves Metal2 under 25% over the keep-out; the margin changes revision A's netlist, which the release 1.1 task
keeps as released. Neither is in the flow.

Room by measured effect, a first-round margin and decaps (trials on the c3e49cf route)
-------------------------------------------------------------------------------------

The flow of commit ``9bf5792`` changes four things. Revision A's first round repairs setup to 0.25 ns. The last
round of each revision draws its metal fill in passes (``flow/fill_pass.tcl``). Each pass draws the fill, writes the
database and times it at the slow corner with the fill extracted as grounded metal, as the fill coupling check does.
Every net on a path under 0.02 ns then gets room, or wider room if it had some. The trunk and tap nets of the core_clk
tree get 4 um on their own layer. In the four density windows that overlap the keep-out, Metal2 keeps no side gap and
only 1 um on its own layer at nets whose room was not widened. Finally, decaps (``flow/decap_fill.tcl``) take the
filler gaps west of the keep-out in those windows.

The trials started from trialM's revision A, whose first round had the same 0.25 ns margin, and its revision B rounds
(``eco/revb_round1.tcl`` and ``eco/revb_round2.tcl`` of ``c3e49cf`` at 4 threads on trialM's revision A: round 2
routed +0.159 ns at 8.5 ns). Each trial took the round's fill off and ran the passes, at 8 threads for revision A and 4
for revision B. The stream was made as the Makefile makes it.

.. list-table::
   :header-rows: 1

   * - trial
     - pass 1, worst with fill
     - last pass
     - fill coupling, slow / fast
     - Metal2, window (800, 0)
   * - passA: passes, 4 um Metal2 gap in the windows
     - -0.174 ns, 13 nets given room, 3 widened
     - pass 2, +0.028 ns
     - +0.028 / +0.085 ns, PASS
     - 25.1% (estimate)
   * - passB: as passA, 1 um Metal2 gap in the windows
     - -0.174 ns, 13 given room, 3 widened
     - pass 2, +0.023 ns
     - +0.023 / +0.085 ns, PASS
     - 25.264% (window sum), no M2Fil.h marker from the kit's deck
   * - passC: as passB, with decaps west of the keep-out
     - -0.166 ns, 13 given room, 3 widened
     - pass 2, +0.025 ns
     - not run
     - 25.3% (estimate)

Pass 1 chose 443 nets from the round's own extraction of its routed result. The 13 nets that it added are those of
the path to ``u_regs/g_window[7].u_gate/u_cell/GATE``, which the 0.3 ns figure left out. The 3 that it widened are
the ports ``htrans[0]``, ``scan_en`` and ``scan_mode``. Their drivers report a slack (-9.552 ns and -5.552 ns) that no
constrained path has, and they stay listed as already whole in later passes. Passes took 8 to 11 minutes at 8
threads. Metal2's "window sum" is the area of Metal2 drawing and fill (10/0, 10/22) in the window of the deck's M2Fil.h
item, computed from the GDS. The kit's density deck ran on a copy of passB's GDS that held only those layers, and it
reported no M2Fil.h item.

The kit's density deck on passC's whole GDS (KLayout, 4 threads) reported only these items:

.. code-block:: text

   AFil.g2  (800.000,0.000) - (1600.000,800.000)  ratio_percent 21.507
   TM2.c    ratio_percent 0.000

The quick estimate of the same GDS reads Activ 29.4% in the window at (400, 0) (24.2% without decaps) and 21.5% at
(800, 0), Metal1 26.7% at (800, 0) and GatPoly 13.7% there.

Decaps. The step places ``sg13g2_decap_8``, then ``sg13g2_decap_4``, in runs of fill cells, and keeps each decap's
Metal1 between the rails 0.22 um (the kit's M1.e) from every other Metal1 shape: neighbours' pins and obstructions and
the Metal1 of routed and supply vias. On passC it placed 19,391 and 3,203 decaps in place of 79,327 of 337,672 fill
cells, and no run lost a decap to a conflict. ``remove_fillers`` at the start of the next round takes decaps out too
(22,594 before, 0 after, on passC's database). A trial with decaps in every filler gap of the block (71,044 and
17,799 decaps, on revision A of the ``c3e49cf`` run) gave these kit deck results:

.. list-table::
   :header-rows: 1

   * - item
     - fill cells only
     - a decap in every gap
   * - AFil.g2, window (400, 0)
     - 24.206%
     - passes (29.4% estimate)
   * - AFil.g2, window (800, 0)
     - 18.411%
     - 24.378%
   * - M1Fil.h, window (800, 0)
     - passes (28.7% estimate)
     - 24.735%, fails
   * - Activ and GatPoly over the die
     - 36.29%, 16.32%
     - 40.85%, 19.88%
   * - Metal1 over the die
     - 43.1% (estimate)
     - 40.23%

A decap in every gap still leaves the window at (800, 0) about 3,970 um2 of Activ short, and its Metal1 takes the room
of the Metal1 fill (732,122 um2 of Metal1 fill over the die against 249,983 um2). The flow therefore puts decaps only
west of the keep-out, where the window at (400, 0) needs them, and the window at (800, 0) stays listed. The kit's main
DRC deck with its extra rules, run on two 150 x 150 um clips of that trial (beside the keep-out and in the centre, 655
and 619 decaps), found no marker away from the clip edges. ``sg13g2_decap_4`` and ``sg13g2_decap_8`` placed against
each of the 78 logic cells, on both sides and in both row orientations, gave no marker either. The closest Metal1
between a decap and a logic cell is 0.235 um. A Via1 pad drawn 0.08 um from a decap's finger gave M1.b and M1.d,
which shows the deck sees such a fault. Sign-off's LVS passed on that trial (12 of 12 items).

Revision B (passRB, 8.5 ns, 4 threads, with decaps as in passC): pass 1 chose 85 nets from the round's extraction,
read -0.067 ns with the fill at ``u_pair/u_tally``, gave room to 34 nets and widened 18. Pass 2 read +0.023 ns and
ended the passes. The fill coupling check passed at both corners:

.. code-block:: text

   fill_coupling: PASS, worst setup slack with the fill 0.023 ns (0.200 ns without)
   fill_coupling: PASS, worst hold slack with the fill 0.093 ns (0.100 ns without)

Its stream read Metal2 25.296% in the window at (800, 0) by the window sum, and Activ 21.5% there and 29.4% at
(400, 0) by the quick estimate; the kit's deck did not run on it.

The passes were seen to fail once on a bad input. The Makefile's loop, run with one pass allowed on trialM's
revision A, which needs two, stopped with an error and a failing status:

.. code-block:: text

   fill pass 1: worst setup slack with fill -0.174 ns at the slow corner, 16 nets under 0.02 ns: 13 given room, ...
   Error: fill_pass.tcl, 157 the fill's room has not converged after 1 passes
   loop: failed, status 1

The flow of commit ``9bf5792`` on the c3e49cf route (revision A)
-------------------------------------------------------------

Run: ``make eco THREADS=8`` at ``9bf5792`` in the clone of the earlier ``make route`` (18:10 to 19:57 UTC on 28
December; the stages up to detailed routing were up to date), then, at ``2c0eecf``, ``signoff run
signoff/vendace.toml --release`` and ``make fill-coupling`` on revision A. The rounds rebuilt trialM's figures exactly:
round 1 added 128 instances, resized 6, moved 4 and removed 8 and routed at +0.149 ns; round 2 added 36 and routed at
+0.151 ns. The decap step placed 19,405 and 3,200 decaps in place of 79,373 fill cells. The fill passes ended after
two passes (pass 1 -0.166 ns with 13 nets given room and 3 widened, pass 2 +0.025 ns), as on passC.

.. code-block:: text

   fill_coupling: PASS, worst setup slack with the fill 0.025 ns (0.151 ns without)
   fill_coupling: PASS, worst hold slack with the fill 0.085 ns (0.071 ns without)

Metal2 read 25.264% in the window at (800, 0) by the window sum; the density run did not run on this revision.

Revision A's release sign-off (19:59 to 20:42) passed 29 checks and failed one, which release 1.0 and the ``c3e49cf``
run passed. DRC (the main deck, with the decaps), LVS, the slack check (setup +0.151 ns, hold +0.071 ns at 8.8 ns) and
the record (20 of 20 within tolerance of ``runs/signoff.csv``) passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 583 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ped_r0/u_macro/A_DOUT[33] 67.15 fF (at most 64)
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_ped_r0/u_macro/A_DOUT[33] 67.15 fF (at most 64)
   SIGNOFF FAIL vendace (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Round 2's antenna passes route every net that ends on an SRAM pin again from its guide. This SRAM output's net read
61.8 fF (51.8 fF of wire) in sign-off's extraction of round 1 and 67.15 fF (56.6 fF of wire) in that of round 2.
Round 2's own report (``eco_electrical.rpt``) shows the same pin over its limit, and round 1's does not. The first
round's new margin changed the routes that round 2 starts from. Round 2 buffered SRAM inputs near their slew limit,
but not SRAM outputs near their capacitance limit.

Round 2 now also buffers every SRAM output whose load at the round's start is over three quarters of 64 fF, with a
buf_4 beside the pin that takes all of its loads (``flow/eco_edits/revision_a_round2.tcl``). A first version lowered
the pins' limit with ``set_max_capacitance``, which ``report_check_types`` did not apply to them, so it buffered none.
The version in the flow reads each net's load from ``report_net``. A trial of round 2 with it, on this run's round 1,
buffered 15 SRAM outputs (48.3 fF to 61.8 fF at the start). Its antenna repair took two passes, and its routed
result had not been extracted when this record was written, so whether the change clears the pin is not known.
What ran and what did not
-------------------------

All runs were at 8 threads unless noted, in a clean clone of the repository with its own build folder.

- Synthesis to detailed routing from an empty build folder at ``a3f4b57`` (17:59 to 20:39 UTC). The fill's commits
  leave these stages' stamps unchanged, and ``make route`` at ``7b11089`` rebuilt nothing.
- ``make signoff SIGNOFF_FLAGS=--release`` at ``7b11089`` from 21:55: the final stage (22:01), revision A's round 1
  (22:35) and round 2 (23:15), and revision A's GDS with the Activ fill (23:19). Revision B's rounds were stopped at
  23:19 before the first one began, since they could not end in this session. Revision A's release sign-off then ran from 23:19: 25 checks passed (design, size, bench, structure, placement, grid, antenna, crossings, coverage, equiv, macros, mutants, gatesim, parasitics, electrical, slack, corners, power, exceptions, constrained, clocks, sdc, routing, ir, rtl), slack +0.077 ns setup at 8.8 ns as in release 1.0, when the session ended before drc, lvs, goals and record had reported. The clone had no locked limits beside it, so lock printed N/A.
- The kit's density deck by KLayout on revision A's GDS, beside its sign-off: the same three items as on the final stage and nothing else (AFil.g2 24.206% and 18.411%, TM2.c 0.000%), 1,402 s.
- ``tests/fill_coupling.tcl`` on revision A's round 1 (both corners) and on revision A (slow corner): on revision A at the slow corner the worst slack went from +0.077 ns (sign-off's figure of release 1.0) to -0.214 ns, a worst change of -0.534 ns over the 20 endpoints, much as on round 1.
- Not run: revision B with the fill, sign-off's DRC with the density rules (``make density``) on either revision,
  the hand-off views of the filled revisions, and the kit's extra rules on the new fill.

Runs of 28 December (commit ``781e5f0`` and the trials), all at 8 threads but the trials and checks at 4:

- ``make route`` from an empty build folder in a clean clone at ``64f7bb8`` (00:36 to 03:44 UTC), the same routed
  database as the build of ``a3f4b57``.
- ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` at ``781e5f0`` in that clone from 03:44: the final stage, revision
  A's two rounds and its GDS (05:05); revision A's release sign-off from 05:05 to 05:47: SIGNOFF PASS, 30 checks
  passed (lock, DRC with the main deck, LVS, slack +0.077 ns, record 20 of 20 among them); the own checks on revision A:
  scan shift, reset, the layout measurements in both modes and TopMetal2 passed, the fill coupling check failed at the
  slow corner as above. Revision B's round 1 ended and round 2 was running when the session's runs were stopped;
  revision A's density run (sign-off's DRC with the density rules) started at 05:47 and had not reported at 06:26,
  when the runs were stopped; revision B's sign-off and density run and the hand-off views did not run.
- Trials fN, fT3, fG, fGC and fGR: a script outside the repository took the final stage's fill off, chose the nets
  with ``fill_critical_nets`` from sign-off's slow extraction of the final stage, drew the fill with ``fill_metal``
  (fGR from a copy of ``flow/metal_fill.tcl`` that clipped the gap to outside the window), wrote the DEF, and streamed
  it as the Makefile streams; the densities are the quick estimate; setup by ``tests/fill_coupling.tcl`` at the slow
  corner. The hold at the fast corner was not run on the trials. A trial fGRC (fGR with the clock nets' gap) was
  stopped before it reported.
- ``tests/cases/fill_coupling_bad.tcl`` on the final stage and ``tests/fill_coupling.tcl`` on its output, as above.
- The kit's density deck by KLayout on fT3's GDS, as above.
- Not run: the setting now in the flow (4 um within 0.3 ns) in an ECO round, and the kit's density deck by KLayout on
  revision A of ``781e5f0``.

Runs of 28 December from 06:50 (commit ``c3e49cf``), at 8 threads but the trials and checks at 4:

- ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in the clone of the earlier ``make route``: the final stage and
  revision A's rounds and GDS (08:25); revision A's release sign-off, SIGNOFF PASS, 30 checks (09:22); its own checks,
  all passing but the fill coupling check at the slow corner; its density run, which failed M2Fil.h (10:28); revision
  B's rounds beside them; revision B's own checks, all passing but the fill coupling check at the slow corner; revision
  B's release sign-off, SIGNOFF PASS, 31 checks, record 21 of 21, setup +0.213 ns at 8.5 ns, eco_changed_pct 0.040; revision B's density run failed as revision A's did (M2Fil.h besides the listed AFil.g2 and TM2.c items). The hand-off views did not run.
- The extractor with fill shapes as nets of their own (three runs, one a coupling threshold).
- trialM (``make eco`` with ``ECO_SETUP_MARGIN=0.25`` in a clone, 07:14 to 09:56) and its fill coupling check at the
  slow corner (the fast corner was stopped to free the cores); mT4, its fill drawn again within 0.4 ns, streamed and
  checked at the slow corner. Their densities are the quick estimate only; the kit's deck did not run on them.

Runs of 28 December from 15:24 (commit ``9bf5792`` and its trials), at 8 threads but the checks and revision B's
trials at 4:

- Trials passA, passB and passC (revision A) and passRB (revision B) on trialM's layouts, each the fill pass loop of
  ``flow/fill_pass.tcl`` by a script outside the repository that runs it as the Makefile does, then the stream and the
  fill coupling check (not on passC). Revision B's rounds for passRB ran with the round scripts of ``c3e49cf``.
- The kit's density deck by KLayout on passC's GDS and on a copy of passB's GDS with only its Metal2; the decap trial
  on revision A of the ``c3e49cf`` run, with its density deck, the DRC clips, the abutment cases and sign-off's LVS.
- ``make eco`` at ``9bf5792`` in the clone of the earlier ``make route``, then at ``2c0eecf`` revision A's release
  sign-off and ``make fill-coupling`` on it. Revision B's rounds (``make revb``) started after it and were stopped
  in round 1 once revision A's round 2 had to change. Revision A's own checks other than the fill coupling check, its
  density run and the hand-off views did not run.
- A trial of the changed round 2 on that run's round 1, without its fill passes.
