Diodes at every SRAM input
==========================

Counted on the GDS with the metal and gates inside the SRAM macros, and with a driver or diode counted only from the
metal that joins it, the final layouts of commit ``22b5223`` (revision A's second round, revision B's first and
second rounds) each had one net over the technology's antenna ratio: ``u_clu_p0/u_macro/A_BIST_DIN[5]`` (net
``net89``), 220 on Metal3 against 200. Sign-off's antenna check passes them, since it counts a driver that only a
higher metal joins. The route stage's ``check_antennas`` cannot see the fault either: the SRAM abstracts carry no
antenna figures, so neither the macro's own wire behind a pin nor its gate area is known to it.

The global route stage put a diode beside each SRAM input and beside each gate that an SRAM output drives, but left
out every input whose net has a tie cell, on the ground that the tie cell's output protects it. ``A_BIST_DIN[5]`` is
such an input: the BIST inputs are tied off, each by a tie cell of its own. The tie cell's output does not count as a
diode there, so the SRAM's own Metal3 behind the pin and the route's short wire to the tie cell put the net over the
limit.

The change
----------

``flow/macro_diodes.tcl`` holds the rule for every stage that calls it: a diode beside every SRAM input, tied inputs
included, and beside every gate that an SRAM output drives, wherever the net has no diode within reach of the pin.
The global route stage calls it before its legalization, as before, and each ECO round calls it after its edits and
repairs, so that a delay cell put in front of an SRAM input, or a buffer put on an SRAM output, gives the new net its
diode.

In the netlist of the placement stage, the SRAMs have 2,634 signal inputs without their clocks, 1,751 of them tied,
and their outputs drive 448 gates, so the stage now places 3,082 diodes where it placed 1,331.

The first run of the change (commit ``1079200``, global route stage at ``b282f5b``) showed a second cause. The floorplan
puts one tie cell beside each tied load, but the placer moves them as it likes: on the tree stage's database the 1,751
tie cells of SRAM inputs stood a median 31 um from their pin, a tenth of them over 145 um and the farthest 1,226 um,
102 mm of wire in all. With a diode at each pin that stage read slews of up to 0.61 ns against the SRAM's 0.38 ns at
tied BIST inputs of ``u_geom/u_macro`` whose tie cells stood up to 525 um away, and its setup slack fell to -0.569 ns
(``u_fe_p/_11388_``, an ``a22oi_1``, left with 0.307 pF and a 3.93 ns edge after the stage's last route). That run was
stopped in its detailed routing. Since commit ``583005f`` the stage first puts each tie cell of an SRAM input back on
its pin, and the legalizer places it beside the pin with the diode. On the tree stage's database that takes the tie
nets to a median of 28 um and at most 50 um (50 mm in all).

The reach comes from scratch runs of the two calls and ``detailed_placement`` on the tree stage's database: with the
tie cells on their pins, the diodes stood up to 109.1 um from their SRAM input (median 34.0 um, since the macro halo is
20 um) and up to 35.6 um from their gate (median 6.7 um). With reaches of 110 and 40 um a second call after
legalization added no diode; with the first reaches of ``1079200``, 35 and 10 um, it would have added 657 on the
placement stage's database.

The layout measurement (``tests/measure_layout.tcl``) judges the same rule on each final database with its own
code: every SRAM input with a diode on its net within 110 um, every gate on an SRAM output with one within 40 um. Its
bad input is the case ``macro_diodes`` of ``tests/cases/measure_layout_bad.tcl``, which takes off the diode of one tied
input of ``u_clu_p0/u_macro`` and those beside one gate on its outputs.

Rebuild
-------

A clone at ``583005f`` rebuilt the block from synthesis (``make build/vendace_eco/final/6_final.odb THREADS=8``, with
``build/`` empty). Placement (+0.104 ns setup) and the tree stage (+0.276 ns setup, +0.095 ns hold) gave the
figures of the earlier runs of the RTL of ``1233732``, whose scripts they share; its global route stage is the current
one. Figures from the stage logs, setup at the slow corner and hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - stage
     - this run
     - the same stage before the change (``runs/rtl-batch-and-stop-repairs.rst``)
   * - global route (08:33 to 09:32)
     - +0.138 ns setup, +0.062 ns hold, no overflow; 1,751 tie cells put on their pins, 3,082 diodes at the SRAM
       pins, 241 more by the stage's antenna repair
     - +0.245 ns, +0.066 ns, no overflow
   * - detailed route (to 11:30)
     - 0 violations; antenna rounds of 23, 3 and 0 nets, 43 diodes
     - 0 violations, 0 antenna nets after three antenna rounds
   * - final stage (to 11:38), its own extraction and sign-off's (read at the start of revision A's first round)
     - +0.079 ns setup, -0.005 ns hold (one endpoint), both extractions; 10 endpoints under 8.5 ns, the worst
       -0.221 ns; 8 slew and 13 capacitance misses
     - -0.150 ns (sign-off's extraction), -0.014 ns

The layout measurement on the final stage's database (``tests/measure_layout.tcl``) failed 2 of its 31 targets, both
the new ones: ``u_ped_p0/u_macro/A_BM[31]`` and ``u_ped_r0/u_macro/A_BM[31]`` sit behind buffers that the global
route stage's last ``repair_design`` put in after the diodes, and the wire buffers ``u_ped_p0/wire40395`` and
``u_ped_p0/wire40391`` on SRAM outputs have their diodes 42 um away after the stage's later legalizations. The same
four showed on the global route database. Every ECO round calls ``macro_pin_diodes`` after its own edits, for every
SRAM pin of the block, so revision A's first round gives these four their diodes. The
other 29 targets passed, among them the tree's spread over 14,013 registers, 0.269 ns slow and 0.155 ns fast against
0.45 and 0.20 ns.

The bad input of the rule was made from the global route database of this run (case ``macro_diodes``: the diode of
the tied ``u_clu_p0/u_macro/A_BIST_DIN[16]`` and the one beside ``u_clu_p0/b_rdata[16]``'s register taken off); the
measurement then named both besides the four above.

The final stage's GDS (``make build/vendace/final/6_final.gds``) was counted by a copy of the kit's antenna deck
changed, as in the report of the fault, to count a driver or diode only from the metal that joins it (``klayout -b``,
6 threads, 11:41 to 12:31, written outside the project from the kit's deck at run time): 0 markers. This probe is not
a project check and was not run on a bad input here. The ECO rounds, revision B and the sign-offs did not run, so the
three finished layouts have not been counted.

``runs/583005f_final.png`` is the final stage of this run, drawn from its DEF by ``flow/util/draw_layout.py``.

Revision A's rounds
-------------------

A clone at ``ba72ef4``, whose stages up to the final one are those of ``583005f``, ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in the build folder of the rebuild above; the stamps of every stage up to the final
one matched, so the make began with sign-off's extraction of the final stage and revision A's first round. Figures
from the round logs (the round's own extraction of its result) and from sign-off's extraction of each result, which
the next round reads at its start; setup at the slow corner, hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - start of the first round (sign-off's extraction of the final stage)
     - +0.079 ns setup, -0.005 ns hold; 8 slew and 13 capacitance misses
   * - first round (``build/vendace_eco``, 13:11 to 14:14)
     - tree trim: pad buffers ``clkbuf_pad_169`` and ``clkbuf_pad_174`` removed, one gate buffer added; 6 diodes
       at SRAM pins (the four nets of the global route stage's last repair among them); 71 instances added, 4 resized,
       4 moved, 2 removed; antenna rounds of 3 and 0 nets; +0.275 ns setup, +0.099 ns hold, 7 slew and 13 capacitance
       misses (the second round's)
   * - sign-off's extraction of the first round
     - +0.275 ns setup, +0.088 ns hold; 7 slew and 13 capacitance misses. The ``sp_ready`` paths into ``u_fmt`` that
       missed by 0.088 ns in the layout before the diodes do not miss here.
   * - second round (``build/vendace_eco2``, 14:23 to 16:14 with its fill passes)
     - 7 SRAM inputs over the slew limit and 22 over three quarters of it buffered, 27 SRAM inputs given a hold
       delay cell, 26 SRAM outputs and 28 other drivers near or over their capacitance limit buffered, one clock
       buffer for 8 register clock pins, no weak driver on a path under 0.1 ns; 83 diodes at SRAM pins; 236 instances
       added in all; antenna rounds of 9, 3 and 0 nets; +0.182 ns setup, +0.086 ns hold, 1 slew miss
       (``u_geom/u_macro/A_ADDR[4]``, 0.67 ns). Fill passes: the first read -0.126 ns with the fill and gave room at
       17 nets and widened 3; the second read +0.035 ns.
   * - sign-off's extraction of the second round
     - setup and hold met (sign-off's slack check, 42 of 42 items); 2 pins over a limit (below)

Sign-off's reading of the second round
--------------------------------------

Revision A's sign-off (``signoff run signoff/vendace.toml --record`` on ``build/vendace_eco2``, from 16:16) failed its
electrical check on two pins at the slow corner, each in both modes:

- ``u_geom/u_macro/A_ADDR[4]``: 0.6725 ns slew against the SRAMs' 0.5952 ns. Its driver is ``u_geom/hold43053``, a
  ``dlygate4sd3_1`` of the hold repair, 220 um from the pin. The net's route is as long after the round as before it
  (281 and 283 um in the DEFs), but sign-off's extraction puts 64.5 fF on it against 29.2 fF in its extraction of the
  first round, 48 fF of it coupling to nets that the round routed beside it: ``u_geom/net39058`` (the net of
  ``A_ADDR[5]``'s old driver, which now feeds the round's buffer at that pin), ``u_geom/net40187`` and
  ``eco_buf_57_net``. The round judged ``A_ADDR[4]`` at its start, under three quarters of the limit, and left it.
- ``u_cl_p/flag_value[2][3]$_DFF_P_/Q``: 300.2 fF against 300 fF (215.98 fF in the extraction of the first round,
  263.25 fF of wire in this one).

Its slack check passed (42 of 42 items) and so did LVS (12 of 12 items); its other results are below.

The project's own checks beside it on ``build/vendace_eco2``: the scan shift (16 chains) and the reset check
passed, the fill coupling check passed (+0.035 ns setup and +0.083 ns hold with the fill), the TopMetal2 check
passed, and the layout measurement failed one of its 31 targets (and the same one of the shift mode's 11): the gate
``u_ped_p0/wire40395/A``, a wire buffer on ``u_ped_p0/u_macro/A_DOUT[32]``, has its nearest diode 42.1 um away,
against the rule's 40 um. The global route stage's diode ``antenna_1715`` and the two that the rounds added for it
(``eco_antenna_2`` and ``eco_antenna_43``, each put on the gate) were legalized to 42.1, 45.5 and 50.3 um from it,
since the rows beside the gate are full and the rounds legalize with every unchanged cell locked. Every round
therefore adds one more diode there and misses again. The tree spread register arrivals by 0.245 ns slow and
0.126 ns fast over 14,013 registers (the plan's 0.45 and 0.20 ns).

The stricter antenna count of the fault's report (the kit's deck changed to count a driver or diode only from the
metal that joins it, run outside the project as before, 4 threads, 16:16 to 17:02) read 0 markers on this
revision's GDS, ``u_ped_p0/u_macro/A_DOUT[32]`` and ``u_clu_p0/u_macro/A_BIST_DIN[5]`` among its nets.

Third round
-----------

Commits ``793dc35`` and ``7122dcd`` add a third round to revision A (``flow/eco_edits/revision_a_round3.tcl``), which
runs the second round's script on sign-off's extraction of the second round's result; revision A's final layout
becomes ``build/vendace_eco3`` and revision B starts from it. Its first run stopped in the clock-pin section, since
the second round's script names its clock buffers from ``clkbuf_eco_1`` without looking for a name already taken;
the third round now maps those names to ``clkbuf_eco3_N``. Revision B's rounds, which had begun on the second round's
result, were stopped.

The round ran in the same build folder (clone at ``7122dcd``, ``make build/vendace_eco3/final/6_final.odb
THREADS=8``, 16:54 to 18:02 with its fill passes; every earlier stamp matched). At its start it read 1 slew miss (``A_ADDR[4]``) and buffered
it, 4 SRAM inputs over three quarters of the slew limit, 2 SRAM outputs and the 2 drivers over nine tenths of their
capacitance limit (``flag_value[2][3]`` among them), and put a second clock buffer (``clkbuf_eco3_1``) behind
``clkbuf_eco_1`` for the same 8 register clock pins, which still read over 0.15 ns at the slow corner; 8 diodes at
SRAM pins; 19 instances added in all. Antenna rounds of 1 and 0 nets. Its own extraction of the result: +0.225 ns
setup, +0.086 ns hold, no slew or capacitance miss.
Fill passes: the first read -0.126 ns with the fill and gave room at 17 nets and widened 3; the second read +0.062 ns.

Sign-off's timing checks on the result (``signoff run signoff/vendace.toml --only electrical,slack,clocks --out
build/signoff/a3_quick``, with ``build/vendace_eco3``, 18:03 to 18:14): electrical 19 of 19 items, slack 42 of 42
(setup +0.22463 ns at the slow corner, hold +0.097808 ns at the fast corner), clocks 16 of 16. The other checks of
the sign-off did not run on it.

The layout measurement (``make measure SIGNED=build/vendace_eco3 THREADS=4``) failed the same one of its 31 targets,
``u_ped_p0/wire40395/A``: the third round's diode for that gate (``eco_antenna_91``) was legalized 52.5 um from it,
so its net now holds four diodes, none within 40 um of the gate. The
tree spread register arrivals by 0.339 ns slow and 0.162 ns fast over 14,013 registers, against 0.245 and 0.126 ns
on the second round: the 8 registers behind ``clkbuf_eco3_1`` arrive later.

``runs/7122dcd_revision_a.png`` is this round's layout, drawn from its DEF by ``flow/util/draw_layout.py``.

Sign-off of the third round without its DRC deck (``signoff run signoff/vendace.toml --only`` every check but
``drc`` and ``record``, ``--out build/signoff/a3_nodrc``, 18:17 to 18:52): 27 checks passed and none failed (LVS 12
of 12, IR 2 of 2, routing 6 of 6, equivalence 6 of 6 with 66 of 43,856 compare points on random cycles, bench 16 of
16 with 256 cycles and 1,536 pair tests an event); lock, frozen, rebuilt, levels and faults not applicable. The DRC
deck and the record did not run, so the layout is not signed off.

The stricter antenna count on this round's GDS (6 threads, 18:03 to 18:51): 0 markers.

Revision A's sign-off of the second round was still in its DRC deck when these figures were recorded; its verdict
cannot be a pass, since its electrical check failed.
