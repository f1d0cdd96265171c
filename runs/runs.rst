Runs
====

Setup at the slow corner and hold at the fast corner. Up to the placement rows, clocks are ideal with placement
parasitics, and overflow is the global router's total after 20 congestion iterations with the unbuffered clock nets
left out. Rows at the clock tree use propagated clocks, and their overflow is the global route of the tree stage's
database. Area is the placed instances' area with the macros, and utilization is over the core. On a routed block, the
endpoints that miss setup against revision B's 8.5 ns clock are counted from the final stage's extraction.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - misses at 8.5 ns
     - overflow
     - DRC
     - area
     - record
   * - first complete RTL, constraints from write_sdc
     - placement (picture step stopped)
     - -1.613 ns
     - -124.9 ns
     - no hold path left
     -
     -
     -
     - 2.877 mm2, 60%
     - place-first
   * - first complete RTL, row on the keep-out's edge unconnected
     - placement
     - -7.857 ns (core_clk to core_clk -0.11 ns)
     - -15,005 ns
     - -0.279 ns
     -
     - 21,117
     - not run
     - 2.881 mm2, 60%
     - place-first
   * - first complete RTL, row cut
     - placement
     - -7.480 ns (core_clk to core_clk +0.15 ns)
     - -14,517 ns
     - -0.277 ns
     -
     - 21,283
     - not run
     - 2.884 mm2, 60%
     - place-first
   * - keep-out raised by 98.28 um
     - placement
     - -7.706 ns
     - -14,793 ns
     - -0.277 ns
     -
     - 12,977
     - not run
     - 2.884 mm2, 60%
     - floorplan-keepout
   * - clusterizers fenced
     - global placement failed
     -
     -
     -
     -
     -
     -
     -
     - floorplan-keepout
   * - six lanes, enables' setup left out of the flow
     - placement
     - +0.638 ns
     - 0
     - -0.277 ns
     -
     - 17,676
     - not run
     - 2.715 mm2, 59%
     - place-lanes6
   * - west column fenced, fence kept through legal placement
     - legal placement failed (DPL-0036, 2,159 cells)
     -
     -
     -
     -
     -
     -
     -
     - place-fences
   * - west column fenced, fence lifted before legal placement
     - legal placement failed (DPL-0036, 39 cells)
     -
     -
     -
     -
     -
     -
     -
     - place-fences
   * - channels 420 um, keep-out 120 um east, one phi fence
     - placement
     - -0.260 ns
     - -0.477 ns
     - -0.223 ns
     -
     - 17,156
     - not run
     - 2.736 mm2, 60%
     - place-fences
   * - channels 460 um, three fences, keep-out blockage lifted while placing
     - placement
     - +0.183 ns
     - 0
     - -0.242 ns
     -
     - 5,934
     - not run
     - 2.738 mm2, 60%
     - place-fences
   * - the same, clock tree (trunk 300 um, balanced)
     - global route (50 passes)
     - +0.296 ns
     - 0
     - +0.050 ns
     -
     - 5,888
     - not run
     - 2.878 mm2, 63%
     - first-full-pass
   * - the same, detour buffers on crossing nets
     - global route
     -
     -
     -
     -
     - 7,739 and 7,331
     - not run
     -
     - first-full-pass
   * - channel beside u_ped_p0 kept clear while placing
     - placement
     - -0.723 ns
     - -2.775 ns
     - -0.180 ns
     -
     - 67
     - not run
     -
     - place-fences
   * - the same, clock tree
     - clock tree; global route with the tree's rules taken off (30 passes)
     - -1.140 ns (rebuffer string in u_fe_r)
     - -9.565 ns
     - +0.048 ns
     -
     - 971
     - not run
     - 2.885 mm2, 63%
     - first-full-pass
   * - east channels free of rows while placing, keep-out gap 60 um (trial, 6 threads)
     - placement
     - +0.130 ns
     - 0
     - -0.215 ns
     -
     - 3,226 (inside the keep-out and over ``u_ped_p0``)
     - not run
     -
     - route-pass
   * - loader channel only, keep-out gap 60 um (trial, 6 threads)
     - placement
     - +0.137 ns
     - 0
     - -0.260 ns
     -
     - 1,870 (the same places)
     - not run
     -
     - route-pass
   * - first run: both channels, gap 120 um (2aa9ee1; placement at 12 threads, later stages at 8)
     - placement
     - +0.004 ns
     - 0
     - -0.246 ns
     -
     - 0
     - not run
     - 2.742 mm2, 60%
     - route-pass
   * - the same, clock tree (fanout split)
     - clock tree
     - +0.166 ns
     - 0
     - +0.049 ns
     -
     -
     - not run
     - 2.881 mm2, 63%
     - route-pass
   * - the same, global route (whole routes after each repair)
     - global route
     - -0.655 ns (``u_clu_p0`` read through wire buffers)
     - -1.255 ns
     - -0.072 ns
     -
     - 0
     - not run
     - 2.903 mm2, 64%
     - route-pass
   * - the same, detailed route, fill, final database, GDS
     - GDS; trial sign-off run
     - -1.777 ns at sign-off (u_bridge address to a configuration clock gate)
     - -47.78 ns
     - -0.039 ns
     -
     - 0
     - 0 after 20 router passes; 33 antenna nets
     - 2.903 mm2, 64%
     - route-pass
   * - second run: read registers at the SRAM pins, SRAM clocks on the register tree (55d1c44, 6 threads)
     - placement
     - +0.116 ns
     - 0
     - -0.246 ns
     -
     - 0
     - not run
     - 2.740 mm2, 60%
     - route-pass
   * - the same, clock tree
     - clock tree
     - +0.271 ns
     - 0
     - +0.050 ns
     -
     -
     - not run
     - 2.877 mm2, 63%
     - route-pass
   * - the same, global route
     - global route
     - +0.006 ns
     - 0
     - -0.081 ns
     -
     - 0
     - not run
     - 2.898 mm2, 63%
     - route-pass
   * - the same, detailed route with antenna rounds, fill, final database, GDS, full sign-off
     - GDS; sign-off in both modes (SIGNOFF FAIL, misses listed)
     - -2.006 ns at sign-off (configuration clock-gate enables)
     - -41.72 ns
     - -0.097 ns (func); -1.271 ns (shift, slow corner)
     - not measured
     - 0
     - 0 after the router's passes; the kit's deck passes
     - 2.898 mm2, 63.4% (measured)
     - route-pass
   * - third run: register names kept in synthesis, fitted wire RC, repair after hold buffering, gates among their registers (3f68446, 8 threads)
     - placement
     - -0.337 ns
     - -0.342 ns
     - (clock ideal)
     -
     - 0
     - not run
     - 2.748 mm2, 60%
     - closure-a
   * - the same, clock tree
     - clock tree
     - -0.225 ns
     - -2.104 ns
     - +0.100 ns
     -
     -
     - not run
     - 2.897 mm2, 63%
     - closure-a
   * - the same, global route
     - global route
     - -0.288 ns
     - -1.571 ns
     - -0.088 ns
     -
     - 0
     - not run
     - 2.920 mm2, 64%
     - closure-a
   * - the same, detailed route with four antenna rounds, fill, final database, GDS, full sign-off
     - GDS; sign-off in both modes (misses listed)
     - +0.267 ns
     - 0
     - -0.051 ns
     - 11 endpoints, worst -0.033 ns
     -
     - 0 after the router's passes; the kit's deck: see closure-a
     - 2.921 mm2, 64%
     - closure-a

   * - the third run's scripts rebuilt from an empty build folder (3f68446 stages, 8 threads), every stage
     - GDS
     - +0.267 ns
     - 0
     - -0.051 ns
     - 11 endpoints, worst -0.033 ns
     - 0
     - not run on this database
     - 2.921 mm2, 64%
     - revision-a-final
   * - the same, ECO round 1 (default repairs, ``buf_1`` kept out)
     - GDS
     - +0.279 ns
     - 0
     - +0.092 ns
     -
     -
     - not run on this database
     -
     - revision-a-final
   * - the same, ECO round 2 (pins over a limit buffered, seven clock buffers): revision A's final layout
     - GDS; full sign-off
     - +0.280 ns
     - 0
     - +0.042 ns
     - 1 endpoint, -0.020 ns
     -
     - see the README
     -
     - revision-a-final
   * - revision B, round 1 at 8.5 ns on revision A's final layout
     - GDS; full sign-off
     - +0.032 ns (8.5 ns)
     - 0
     - +0.100 ns
     - none
     -
     - see the README
     -
     - revb-round-1
   * - designed ``core_clk`` tree on the same placement (``flow/trials/cts.tcl``, 4 threads)
     - clock tree and global route (trial)
     - -0.453 ns after the tree
     - -1.506 ns
     - +0.096 ns
     -
     -
     - not run
     - 2.826 mm2, 62%
     - cts-designed
   * - designed tree in the flow (``c76e705`` stages, 8 threads), clock tree
     - clock tree
     - -0.453 ns
     - -1.506 ns
     - +0.096 ns
     -
     -
     - not run
     - 2.826 mm2, 62%
     - revision-a-designed-tree
   * - the same, global route
     - global route
     - -0.339 ns
     - -3.355 ns
     - +0.008 ns
     -
     - 0
     - not run
     - 2.847 mm2, 62%
     - revision-a-designed-tree
   * - the same, detailed route with three antenna rounds, fill, final database, GDS
     - GDS
     - +0.074 ns
     - 0
     - +0.016 ns
     - 13 endpoints, worst -0.226 ns
     - 0
     - 0 after the router's passes; the kit's deck not run
     - 2.847 mm2, 62%
     - revision-a-designed-tree
   * - the same, ECO round 1 with the clock trim unlimited (``22772d7``)
     - GDS
     - +0.083 ns
     - 0
     - +0.051 ns
     -
     -
     - not run
     -
     - revision-a-designed-tree
   * - trial: clock trim limited to 150 um nets on that round's result, no repairs (scratch folder, 6 threads)
     - GDS
     - -0.019 ns
     - -0.051 ns
     - +0.066 ns
     -
     -
     - not run
     -
     - revision-a-designed-tree
   * - ECO round 1 with the limited clock trim (``2fea4da``), from the final database
     - GDS
     - +0.075 ns
     - 0
     - +0.096 ns
     -
     -
     - not run
     -
     - revision-a-designed-tree
   * - ECO round 2 (``18b2f1c``): revision A's final layout
     - GDS; sign-off without its DRC
     - +0.076 ns
     - 0
     - +0.019 ns
     - worst -0.224 ns, TNS -2.184 ns
     -
     - not run (the run was stopped in its DRC deck)
     -
     - revision-a-designed-tree
   * - revision B, round 1 at 8.5 ns on that revision A (``520dfdd``)
     - GDS
     - -0.221 ns (8.5 ns)
     - -1.985 ns
     - +0.100 ns
     - 
     -
     - not run
     -
     - revb-round-1
   * - revision B, round 2: one buffer after a weak driver of a long net
     - GDS; sign-off without its DRC
     - +0.160 ns (8.5 ns)
     - 0
     - +0.100 ns
     - none
     -
     - not run
     -
     - revb-round-2
   * - ECO round 2 with the SRAM-input margin (``01b08f3``): revision A's final layout
     - GDS; full sign-off
     - +0.077 ns (sign-off)
     - 0
     - +0.071 ns (sign-off)
     - worst -0.224 ns, TNS -2.166 ns (sign-off's extraction, read by revision B's round 1)
     -
     - pass, 0 markers (with the extra rules)
     - 1.724 mm2 of cells, 62.4%
     - signoff-designed-tree
   * - revision B, round 1 without rebuffering (``6fe76d8``)
     - GDS
     - -0.203 ns (8.5 ns, the round's own extraction)
     - -1.730 ns
     - +0.100 ns
     -
     -
     - not run
     -
     - revb-round-1
   * - revision B, round 2 (``6fe76d8``): revision B's final layout
     - GDS; full sign-off
     - +0.213 ns (8.5 ns, sign-off)
     - 0
     - +0.100 ns (sign-off)
     - none
     -
     - pass, 0 markers (with the extra rules)
     -
     - signoff-designed-tree
   * - first release run (``506063a``, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``): revision A
     - GDS; full sign-off, SIGNOFF PASS
     - +0.077 ns (sign-off)
     - 0
     - +0.071 ns (sign-off)
     - worst -0.224 ns, TNS -2.166 ns (the run's revision B round 1, at its start)
     -
     - pass, 0 markers (with the extra rules)
     - 1.724 mm2 of cells, 62.4%
     - release-run-1
   * - first release run: revision B
     - GDS; sign-off killed for memory after 22 minutes
     -
     -
     -
     - none
     -
     - not run
     -
     - release-run-1
   * - release 1.0 (``fde19f3``, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``): revision A
     - GDS; full sign-off, SIGNOFF PASS
     - +0.077 ns (sign-off)
     - 0
     - +0.071 ns (sign-off)
     - worst -0.224 ns, 15 endpoints (revision B's round 1, at its start)
     -
     - pass, 0 markers (main deck; a release leaves out the extra rules)
     - 1.724 mm2 of cells, 62.4%
     - release-1.0
   * - release 1.0: revision B
     - GDS; full sign-off, SIGNOFF PASS
     - +0.213 ns (8.5 ns, sign-off)
     - 0
     - +0.100 ns (sign-off)
     - none
     -
     - pass, 0 markers (main deck)
     - 1.725 mm2 of cells, 62.4%
     - release-1.0
   * - fill trials v1 to v8: the routed block filled with other tiles, spacings and gaps
     - fill and GDS (not signed off)
     - +0.074 ns without fill; -0.325 to -0.267 ns with grounded fill (v4, v6, v8)
     -
     -
     -
     -
     - density by a quick estimate: Metal2 36.3% to 38.2% over the die
     - 1.724 mm2 of cells
     - density-fill
   * - final stage with the new fill (commit ``7b11089``)
     - final database and GDS
     -
     -
     -
     -
     -
     - the kit's density deck: AFil.g2 (2 windows), TM2.c; every metal rule passes
     - 1.724 mm2 of cells
     - density-fill
   * - revision A round 1 with the new fill (commit ``7b11089``)
     - ECO round 1
     - +0.076 ns without fill; -0.224 ns with grounded fill
     - 0; -0.328 ns with grounded fill
     - +0.070 ns; +0.085 ns with grounded fill
     -
     -
     -
     - 126 instances added, 8 removed, as in release 1.0
     - density-fill
   * - revision A with the new fill (commit ``7b11089``)
     - GDS; release sign-off started
     - +0.077 ns without fill; -0.214 ns with grounded fill
     - 0; -0.324 ns with grounded fill
     -
     -
     -
     - the kit's density deck: AFil.g2 (2 windows), TM2.c; sign-off's DRC did not report
     - 35 instances added by round 2, as in release 1.0
     - density-fill
   * - fill trials fN, fT3, fG, fGC, fGR on the final stage of ``781e5f0``: no gap, and gaps by net slack
     - fill and GDS (not signed off)
     - +0.074 ns without fill; -0.458 (no gap) to -0.026 ns (fGC) with grounded fill
     - -5.401 to -0.084 ns with grounded fill
     -
     -
     -
     - density by a quick estimate: Metal2 in the keep-out window 23.3% (fGC) to 25.4% (fN, fGR)
     - 1.724 mm2 of cells
     - density-fill
   * - revision A with the gap within 0.6 ns (commit ``781e5f0``)
     - release sign-off
     - +0.077 ns without fill; -0.045 ns with grounded fill
     - 0; -0.221 ns with grounded fill
     -
     -
     -
     - SIGNOFF PASS, 30 checks, the main DRC deck passes; Metal2 24.6% in the keep-out window by the quick estimate
     - 126 instances added by round 1, 35 by round 2
     - density-fill
   * - release run of commit ``c3e49cf``, revision A (gap within 0.3 ns)
     - release sign-off and density run
     - +0.077 ns without fill; -0.191 ns with grounded fill
     - 0; -0.593 ns with grounded fill
     - +0.071 ns; +0.080 ns with grounded fill
     -
     -
     - SIGNOFF PASS, 30 checks; the density run fails M2Fil.h (24.999%) besides the listed items
     - as release 1.0
     - density-fill
   * - release run of commit ``c3e49cf``, revision B
     - release sign-off and density run
     - +0.213 ns at 8.5 ns without fill; -0.081 ns with grounded fill
     - 0
     - +0.100 ns; +0.090 ns with grounded fill
     -
     -
     - SIGNOFF PASS, 31 checks, record 21 of 21; the density run fails M2Fil.h besides the listed items
     - eco_changed_pct 0.040%
     - density-fill
   * - trial passC: revision A with the 0.25 ns first-round margin, fill passes and decaps (commit ``9bf5792``)
     - fill passes, stream, the kit's density deck
     - +0.151 ns without fill; +0.025 ns with grounded fill (last pass)
     -
     - +0.085 ns with grounded fill (passB, the same fill without decaps)
     -
     -
     - density deck: only AFil.g2 at (800, 0), 21.507%, and TM2.c
     - 22,594 decaps west of the keep-out
     - density-fill
   * - revision A of commit ``9bf5792`` on the ``c3e49cf`` route (``make eco``)
     - release sign-off of revision A
     - +0.151 ns without fill; +0.025 ns with grounded fill
     - 0
     - +0.071 ns; +0.085 ns with grounded fill
     -
     -
     - SIGNOFF FAIL, electrical only (``u_ped_r0/u_macro/A_DOUT[33]`` 67.15 fF against 64 fF); DRC, LVS and record pass
     - round 1: 128 added, 6 resized; round 2: 36 added; 22,605 decaps
     - density-fill
   * - pairing repair, commit ``0d50065`` (``make route``)
     - detailed route
     - +0.187 ns (global route)
     - 0
     - -0.181 ns at the fast corner (global route)
     -
     - 0
     - 0 violations
     - 2,965,853 um2 (65%)
     - rtl-pairing-repairs
   * - revision A of ``0d50065`` with the SRAM hold guard (``make signoff SIGNOFF_FLAGS=--record``, commit ``561a657``)
     - sign-off of revision A
     - +0.180 ns; +0.101 ns with grounded fill
     - 0
     - +0.067 ns; +0.057 ns with grounded fill
     -
     -
     - SIGNOFF PASS (28 checks); density run FAIL, M2Fil.h (24.41% in the window at (800, 0)) with AFil.g2 and TM2.c; tree spread 0.602 / 0.412 ns fails the layout measurement
     - round 2: 128 added (48 delay cells), 32 diodes; 1,844,603 um2 (65%)
     - rtl-pairing-repairs
   * - revision B of the same (``make revb``)
     - routed and filled, not signed off
     - +0.257 ns at 8.5 ns (flow); +0.033 ns with grounded fill
     - 0
     - +0.100 ns (flow)
     - 0
     -
     - not run
     - round 1: 15 added (10 delay cells), 4 resized, 3 moved; round 2: none
     - rtl-pairing-repairs
   * - batch and stop repair, commit ``1233732``, with the keep-out move at placement and a tap for each channel
       (``make signoff SIGNOFF_FLAGS=--record`` at ``ca570a6``, rebuilt from synthesis)
     - global route
     - +0.104 ns (placement); +0.276 ns (tree); +0.245 ns (global route)
     - 0
     - +0.095 ns (tree); +0.066 ns (global route)
     -
     - 0
     -
     - 2,376 tree buffers (189 pads), 910 hold buffers at the tree stage
     - rtl-batch-and-stop-repairs
   * - the same, detailed route and final stage
     - final stage
     - -0.150 ns (sign-off's extraction, one endpoint)
     - -0.150 ns
     - -0.014 ns
     - 5 (-0.450 ns, flow)
     -
     - 0 violations, 0 antenna nets after three antenna rounds
     - 2,985,566 um2 (65%)
     - rtl-batch-and-stop-repairs
   * - revision A of the same, first round (``build/vendace_eco``)
     - revision A's first round (second round, revision B and sign-off not run)
     - +0.106 ns (round's extraction)
     - 0
     - +0.100 ns
     -
     -
     - 4 slew and 12 capacitance misses left for the second round
     - 64 added, 5 resized, 3 moved, 2 tree pad buffers removed
     - rtl-batch-and-stop-repairs
   * - revision A of the same, start of the second round (``build/vendace_eco2``)
     - second round started, not finished
     - -0.088 ns (sign-off's extraction of the first round; ``sp_ready`` to ``u_fmt/spare_data[19]``)
     - -0.112 ns
     - +0.080 ns
     -
     -
     - 4 slew and 12 capacitance misses
     - 22 SRAM outputs buffered before the run was stopped
     - rtl-batch-and-stop-repairs
   * - diodes at every SRAM input and tie cells on their pins (clone at ``583005f``, rebuilt from synthesis)
     - final stage (the ECO rounds, revision B and sign-off not run)
     - +0.138 ns (global route); +0.079 ns (final stage, its own and sign-off's extraction)
     - 0
     - +0.062 ns (global route); -0.005 ns (final stage)
     - 10 (-0.221 ns, flow)
     - 0
     - 0 violations; antenna rounds of 23, 3 and 0 nets
     - 3,082 diodes at SRAM pins; 2,994,918 um2 (66%)
     - macro-diodes
   * - revision A of the same, first round (clone at ``ba72ef4``, ``build/vendace_eco``)
     - revision A's first round
     - +0.275 ns (round's extraction and sign-off's)
     - 0
     - +0.099 ns (round's), +0.088 ns (sign-off's)
     -
     -
     - antenna rounds of 3 and 0 nets; 7 slew and 13 capacitance misses left for the second round
     - 71 added, 4 resized, 4 moved, 2 tree pad buffers removed; 6 diodes at SRAM pins
     - macro-diodes
   * - revision A of the same, second round (``build/vendace_eco2``)
     - revision A's second round, its GDS and sign-off
     - +0.182 ns (round's extraction); sign-off's slack check passed
     - 0
     - +0.086 ns (round's)
     -
     -
     - sign-off's electrical check failed on 2 pins (``u_geom/u_macro/A_ADDR[4]`` 0.6725 ns slew,
       ``u_cl_p/flag_value[2][3]$_DFF_P_/Q`` 300.2 fF); LVS passed; stricter antenna count 0 markers
     - 236 added; 83 diodes at SRAM pins
     - macro-diodes
   * - revision A of the same, third round (clone at ``7122dcd``, ``build/vendace_eco3``)
     - revision A's third round and its GDS; sign-off without DRC and record: 27 checks passed, none failed
     - +0.225 ns (round's extraction and sign-off's slack check, 42 of 42 items)
     - 0
     - +0.086 ns (round's), +0.098 ns (sign-off's)
     -
     -
     - antenna rounds of 1 and 0 nets; no slew or capacitance miss; sign-off's electrical (19 of 19) and clocks (16 of 16) checks passed
     - 19 added; 8 diodes at SRAM pins
     - macro-diodes
