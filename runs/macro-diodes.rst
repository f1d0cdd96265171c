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
