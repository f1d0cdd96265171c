Wire RC correlation
===================

Every stage estimates wire parasitics from the kit's layer values (the platform's ``setRC.tcl``). Global placement,
placement and the clock tree use a Steiner estimate with one value for signal wires and one for clock wires, and the
global-route stage uses the global routes with one value per layer and one per via. The routed block of commit
``838d0ef`` ended with 117 slew and 84 capacitance violations at the slow corner in sign-off's timing, although the
global-route stage's own report had shown 25 slew violations and none of capacitance. This record compares that
stage's estimate with sign-off's extraction and gives the values that ``flow/scripts/layer_rc.tcl`` holds.

The estimate was made on the global-route database of that run (``5_1_grt.odb``). Sign-off's slow extraction is the
kit's OpenRCX rules on the final database, 20 ohm per via on Via1 to Via4, with every capacitance scaled by 1.12; the
final stage's own extraction takes the same rules, the same via values from the technology LEF and the same factor.
Per-layer lengths as the estimator sees them were read from estimates in which one layer at a time had 1 kohm/um or
1 pF/um and every other a negligible value. The figures come from ``tests/rc_correlation.tcl`` and
``tests/rc_correlation.py``.

Cause
-----

The kit's Metal5 capacitance (0.0857 fF/um) is about half of what the extraction gives for long Metal5 wires
(0.19 fF/um), and the long nets of this block run 40 to 85% of their length on Metal5. Their estimate was therefore
35% below the extraction on average, and the repairs of every stage sized their drivers for that load. The kit's
via resistance (2 ohm) is a tenth of the technology's, and its Metal2 and Metal3 resistance (2.5 and 1.5 ohm/um) is
three to five times the extraction's, which partly cancel on long nets.

.. code-block:: text

   estimate / extraction, mean std min max (capacitance | resistance):
     20 longest (20) before: C 0.656 0.097 0.457 0.826 | R 1.166 0.178 0.808 1.562
     signal nets over 500 um (1889) before: C 0.684 0.200 0.299 1.686 | R 1.032 0.268 0.468 3.041

Fit
---

The sample holds the 20 longest signal nets by routed length and, for each of Metal2 to Metal5, 100 nets of at
least 300 um with the largest share on that layer, spread over their lengths (415 nets). Their routed length lies
8.8% on Metal2, 21.8% on Metal3, 31.6% on Metal4 and 37.8% on Metal5; the global routes put 10.5, 20.4, 31.2 and
37.9% on the same layers and 16% more vias (8,428 against 7,268). Capacitance and resistance were fitted by plain
least squares over the sample, so that each net weighs by its own load and the long nets lead. Metal1 carries no
estimated length and keeps the kit's values.

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance, kit (fF/um)
     - capacitance, fitted (fF/um, slow)
     - resistance, kit (ohm/um)
     - resistance, fitted (ohm/um)
   * - Metal2
     - 0.169
     - 0.158
     - 2.535
     - 0.461
   * - Metal3
     - 0.183
     - 0.187
     - 1.543
     - 0.430
   * - Metal4
     - 0.166
     - 0.179
     - 0.631
     - 0.438
   * - Metal5
     - 0.086
     - 0.192
     - 0.684
     - 0.496
   * - Via1 to Via4 (ohm per via)
     -
     -
     - 2.0
     - 16.5

The fast corner takes 0.88 / 1.12 of each capacitance, because sign-off scales one nominal extraction for both
corners. The global-route estimate gives clock nets the layer values too, so the clock wire value acts only on the
Steiner estimates and on the tree builder. Fitted against the Steiner length of the nets of at least 100 um, it is
0.209 fF/um and 2.22 ohm/um for clock nets (kit 0.145 fF/um and 2.49 ohm/um) and 0.215 fF/um and 1.77 ohm/um for
signal nets (kit 0.173 fF/um and 2.07 ohm/um).

Results
-------

Nets, estimate against extraction (ratio, mean and standard deviation):

.. list-table::
   :header-rows: 1

   * - nets
     - capacitance, kit
     - capacitance, fitted
     - resistance, kit
     - resistance, fitted
   * - 20 longest
     - 0.656, 0.097
     - 0.984, 0.075
     - 1.166, 0.178
     - 0.990, 0.059
   * - 1,889 signal nets over 500 um
     - 0.684, 0.200
     - 0.992, 0.176
     - 1.032, 0.268
     - 1.002, 0.084
   * - 12,774 signal nets over 100 um
     - 0.932, 0.280
     - 1.091, 0.205
     - 0.889, 0.353
     - 1.028, 0.097
   * - 107,071 signal nets
     - 1.871, 1.325
     - 1.819, 1.238
     - 0.752, 0.344
     - 1.250, 0.327
   * - 2,669 clock nets
     - 1.280, 0.337
     - 1.276, 0.292
     - 0.835, 0.254
     - 1.093, 0.126

Capacitance of the 20 longest signal nets (fF, slow):

.. list-table::
   :header-rows: 1

   * - net
     - routed length (um)
     - Metal2/3/4/5 (%)
     - extraction
     - kit
     - fitted
   * - ``net34895``
     - 3,164
     - 5/3/41/51
     - 653.5
     - 397.1
     - 584.0
   * - ``net3847``
     - 2,869
     - 2/8/47/43
     - 522.6
     - 393.8
     - 544.8
   * - ``net3782``
     - 2,790
     - 1/2/42/55
     - 588.7
     - 341.1
     - 520.0
   * - ``net34857``
     - 2,707
     - 17/9/33/41
     - 542.2
     - 375.3
     - 500.3
   * - ``u_pair/u_loader/net39007``
     - 2,687
     - 0/16/47/37
     - 497.1
     - 375.1
     - 495.8
   * - ``net3780``
     - 2,652
     - 2/34/43/22
     - 526.2
     - 410.3
     - 489.1
   * - ``net34803``
     - 2,573
     - 2/1/20/77
     - 462.9
     - 270.2
     - 486.9
   * - ``net3846``
     - 2,563
     - 4/16/37/43
     - 488.9
     - 349.6
     - 479.4
   * - ``u_ped_r0/net34581``
     - 2,518
     - 1/0/41/57
     - 413.2
     - 307.6
     - 474.1
   * - ``net38974``
     - 2,354
     - 1/5/48/46
     - 418.6
     - 310.4
     - 438.5
   * - ``net34778``
     - 2,341
     - 0/1/33/66
     - 416.7
     - 271.4
     - 445.1
   * - ``net3777``
     - 2,315
     - 5/2/36/58
     - 432.6
     - 285.3
     - 436.0
   * - ``u_pair/u_loader/net35046``
     - 2,296
     - 2/3/34/61
     - 422.5
     - 274.7
     - 432.9
   * - ``u_geom/net37974``
     - 2,275
     - 2/2/13/82
     - 513.3
     - 234.7
     - 437.0
   * - ``net38869``
     - 2,206
     - 2/4/44/50
     - 403.6
     - 282.7
     - 412.7
   * - ``net34568``
     - 2,181
     - 1/7/30/61
     - 450.2
     - 264.4
     - 416.1
   * - ``net38923``
     - 2,181
     - 1/2/28/69
     - 404.0
     - 249.1
     - 417.8
   * - ``u_geom/net37943``
     - 2,174
     - 0/1/14/85
     - 462.7
     - 216.2
     - 416.6
   * - ``net3775``
     - 2,155
     - 4/27/39/30
     - 406.8
     - 335.9
     - 418.8
   * - ``geom_rdata[35]``
     - 2,109
     - 1/11/23/65
     - 441.2
     - 248.1
     - 407.4

Setup slack at the slow corner (ns), functional mode at 8.8 ns, propagated clocks, 5% OCV, on the 22 endpoints that
make up the 20 worst of each column. The extraction was read on the global-route database, so that only the
parasitics differ, and on the final database, where it gives sign-off's own worst slack.

.. list-table::
   :header-rows: 1

   * - endpoint
     - estimate, kit
     - estimate, fitted
     - extraction, global-route database
     - extraction, final database
   * - ``u_regs/g_window[1].u_gate/u_cell/GATE``
     - 0.815
     - -1.575
     - -2.006
     - -2.006
   * - ``u_regs/g_sector[1].u_gate/u_cell/GATE``
     - 0.779
     - -1.422
     - -1.951
     - -1.951
   * - ``u_regs/g_window[4].u_gate/u_cell/GATE``
     - 0.773
     - -1.221
     - -1.578
     - -1.578
   * - ``u_regs/g_sector[3].u_gate/u_cell/GATE``
     - 0.970
     - -1.153
     - -1.539
     - -1.539
   * - ``u_regs/g_window[2].u_gate/u_cell/GATE``
     - 1.057
     - -1.107
     - -1.510
     - -1.510
   * - ``u_regs/g_window[6].u_gate/u_cell/GATE``
     - 1.091
     - -1.082
     - -1.462
     - -1.462
   * - ``u_regs/g_window[0].u_gate/u_cell/GATE``
     - 0.775
     - -1.154
     - -1.456
     - -1.456
   * - ``u_regs/g_window[5].u_gate/u_cell/GATE``
     - 0.803
     - -1.123
     - -1.440
     - -1.440
   * - ``u_bridge/h_rdata[3]$_DFFE_PP_/D``
     - 2.078
     - -0.561
     - -1.393
     - -1.393
   * - ``u_regs/g_window[7].u_gate/u_cell/GATE``
     - 1.096
     - -0.915
     - -1.317
     - -1.317
   * - ``u_regs/g_window[3].u_gate/u_cell/GATE``
     - 1.097
     - -0.996
     - -1.226
     - -1.226
   * - ``u_regs/u_r_thr_gate/u_cell/GATE``
     - 1.091
     - -0.820
     - -1.118
     - -1.118
   * - ``u_regs/u_p_thr_gate/u_cell/GATE``
     - 1.274
     - -0.619
     - -0.886
     - -0.886
   * - ``u_regs/framing_r[1]$_DFF_PN0_/D``
     - 0.006
     - -0.829
     - -0.881
     - -0.823
   * - ``u_regs/framing_r[0]$_DFF_PN0_/D``
     - 0.029
     - -0.808
     - -0.879
     - -0.821
   * - ``u_regs/framing_r[3]$_DFF_PN0_/D``
     - 0.027
     - -0.809
     - -0.866
     - -0.808
   * - ``u_regs/framing_r[2]$_DFF_PN0_/D``
     - 0.063
     - -0.773
     - -0.863
     - -0.805
   * - ``u_regs/framing_r[4]$_DFF_PN0_/D``
     - 0.046
     - -0.787
     - -0.862
     - -0.803
   * - ``u_regs/framing_r[5]$_DFF_PN0_/D``
     - 0.041
     - -0.795
     - -0.856
     - -0.798
   * - ``u_regs/framing_r[9]$_DFF_PN0_/D``
     - 0.052
     - -0.772
     - -0.848
     - -0.785
   * - ``u_regs/framing_r[7]$_DFF_PN0_/D``
     - 0.053
     - -0.770
     - -0.842
     - -0.781
   * - ``u_pair/u_rstream/r_buf_men[0]$_DFF_PN0_/D``
     - 1.037
     - -0.647
     - 0.030
     - -0.164

.. code-block:: text

   before: slow setup wns 0.006 ns, tns 0.000 ns
   after: slow setup wns -1.575 ns, tns -46.522 ns
   extracted_grt: slow setup wns -2.006 ns, tns -47.605 ns
   extracted_final: slow setup wns -2.006 ns, tns -41.719 ns

Against the extraction on the same database, the estimate was 1.86 ns optimistic on average over these endpoints
with the kit's values and is 0.23 ns optimistic with the fitted ones. The clock-gate enables are still the worst
endpoints, but 0.43 ns short of the extraction at the worst one. Their paths pass ``tbl_r_rdata[8]`` (2,018 um,
extracted 441.9 fF, kit 238.3 fF, fitted 376.5 fF), whose driver ``u_fe_r/_11589_`` (``sg13g2_a22oi_1``) gives
4.9 ns of slew in the fitted estimate and 5.7 ns in the extraction.

Slew and capacitance limits
---------------------------

.. list-table::
   :header-rows: 1

   * - parasitics
     - pins over the slew limit
     - drivers over the capacitance limit
   * - estimate, kit (global-route database)
     - 25
     - 0
   * - estimate, fitted (global-route database)
     - 68
     - 49
   * - extraction (both databases)
     - 117
     - 84

The hold buffers were inserted by the global-route stage's hold repair after its last ``repair_design``. At the
extraction ten of them drive more than the 300 fF limit, and they set nine of the slew violations:

.. code-block:: text

   u_geom/hold37974/X 517.963 / 300.000 (73% over)
   u_geom/hold37943/X 467.377 / 300.000 (56% over)
   u_geom/hold37910/X 361.435 / 300.000 (20% over)
   hold38352/X 339.740 / 300.000 (13% over)
   u_geom/hold37960/X 337.929 / 300.000 (13% over)
   u_geom/hold37899/X 335.024 / 300.000 (12% over)
   u_geom/hold37799/X 324.517 / 300.000 (8% over)
   u_clu_p0/hold38242/X 315.727 / 300.000 (5% over)
   u_geom/hold37902/X 309.702 / 300.000 (3% over)
   u_ped_r1/hold38557/X 305.996 / 300.000 (2% over)
   slew: u_geom/u_macro/A_DIN[44] 1.020 / 0.595 (71% over, hold37674)
   slew: u_geom/place34059/A 3.368 / 2.507 (34% over, hold37974)
   slew: u_geom/hold37974/X 3.266 / 2.507 (30% over)

With the kit's values the stage itself saw none of these buffers over the capacitance limit and three of them over
the slew limit (``hold37674`` at ``u_geom/u_macro/A_DIN[44]``, 0.479 against 0.380 ns). With the fitted values seven
are over the capacitance limit (``hold37974`` at 441.7 fF) and seven over the slew limit. No cell of the setup repair
(``rebuffer``, ``split``) is among the violators. The rest are driven by synthesized cells (57 over the capacitance
limit, 61 pins over the slew limit), by the placement's repair buffers (17 and 25) and by buffers of the stages'
``repair_design`` (22 slew pins, mostly SRAM inputs with a limit of 0.38 to 0.60 ns).

Fix
---

``flow/scripts/layer_rc.tcl`` holds the fitted values, for both corners, and is meant to be sourced in place of the
platform's ``setRC.tcl`` in every stage. A slew and capacitance repair is still needed after the hold repair at global
route, since hold buffers on long nets were not checked again.

Not checked
-----------

- No stage has been run with the fitted values, so the tree, the repairs and the routed result that they give are not
  known. The clock wire value changes the tree builder's buffering.
- The fit rests on one routed block. It leaves nets shorter than 100 um estimated heavier than the extraction (1.8
  times on average over all signal nets), because the estimator takes each pin to the centre of its routing cell; no
  per-layer value can correct that.
- Only the slow extraction was compared. The fast values follow from sign-off's scaling, not from a fit.
- Read on the global-route database, the extraction of the final database left the antenna diodes and some clock nets
  of the tree unmatched (2,002 warnings, for example ``net clknet_leaf_110_u_cl_p/gclk not found``), so that column
  differs from the final database's by up to 0.19 ns (``r_buf_men[0]``).
- The hold corner and the shift mode were not compared.
