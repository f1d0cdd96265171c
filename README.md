# Vendace-SPB

Vendace-SPB is the r-phi space-point builder of a silicon-strip module's data concentrator, one flat block (`vendace`)
in IHP SG13G2. It takes two 80-bit raw streams of eight 10-bit strip samples a cycle, one from an r sensor and one from
a phi sensor of 2,048 strips each, subtracts pedestals, common mode and crosstalk, finds clusters of up to four strips
with their charge and centroid to 1/8 strip, pairs every r cluster with the phi clusters of its sector in `LANES`
parallel lanes, and sends the accepted pairs as 64-bit space points on a valid/ready output. Tables and configuration
are loaded over a 32-bit AHB-Lite slave on a 50 MHz clock that is asynchronous to the core clock. Nine SRAM macros hold
the pedestal tables, the phi strip geometry and the double-buffered cluster lists.

![routed block](runs/6_final.png)

The picture is revision A's final layout of commit `0d50065`, the last signed-off layout, drawn from its DEF by `flow/util/draw_layout.py` (`make picture`): the
table macros in the west column and the cluster buffers and geometry table in the east column, each named, the
standard cells in green over the signal routing in grey, the monitor keep-out hatched in red in the lower half, and
the TopMetal1 supply straps in blue.

## Status

**The current RTL is that of commit `1233732`, and it is not signed off.** Since release 1.0 two RTL changes repair
six defects of the pairing array and of its `TRUNCATED` count: commit `0d50065` (a walker left in a released event
slot, an event released unissued after a stop, batches that started late, a burst within the stated margin that
stalled issue, and part of the count of a stopped event's unwritten sectors; `runs/rtl-pairing-repairs.rst`) and
commit `1233732` (a batch read begun in the cycle after a dropped read, and the rest of that count, one copy for each
event slot; `runs/rtl-batch-and-stop-repairs.rst`). The testbench has a test for each, and all twelve runs pass on the
current RTL (see Testing).

**An antenna fault at a tied SRAM input is repaired in the flow, and revision A of the current RTL is laid out with
the repair but not signed off.** Counted on the GDS with the metal and gates inside the SRAMs, and with a driver or
diode counted only from the metal that joins it, the three final layouts of the flow at `22b5223` (revision A's
second round, revision B's two rounds) each had `u_clu_p0/u_macro/A_BIST_DIN[5]` at 220 against 200 on Metal3, which
sign-off's antenna check passes. The global route stage had left the tied SRAM inputs without a diode, and the placer
had moved their tie cells up to 1,226 um from their pins. Since commit `583005f` the stage puts those tie cells back
on their pins and a diode beside every SRAM input and every gate that an SRAM output drives, and each ECO round gives
the nets that it makes at SRAM pins their diodes (`runs/macro-diodes.rst`).

The layout of the current RTL with that flow (`runs/macro-diodes.rst`, sections Rebuild to Third round): a rebuild
from synthesis at `583005f` reached the final stage (global route +0.138 ns setup and +0.062 ns hold with no
overflow, detailed route 0 violations, final stage +0.079 ns setup and -0.005 ns hold by sign-off's extraction), and
revision A's rounds then ran on it in the same build folder, whose stamps matched, from clones at `ba72ef4` and
`7122dcd`. Sign-off's extraction of the first round reads +0.275 ns setup and +0.088 ns hold; the `sp_ready` paths
into `u_fmt` that missed before the diodes do not miss. Revision A's sign-off of the second round (`signoff run
signoff/vendace.toml --record` on `build/vendace_eco2`) cannot pass: its slack check (42 items) and LVS passed, and its
electrical check failed on two pins that the round had not edited: `u_geom/u_macro/A_ADDR[4]` at 0.6725 ns slew
against 0.5952 ns, its wire's capacitance doubled by coupling to nets that the round routed beside it, and
`u_cl_p/flag_value[2][3]$_DFF_P_/Q` at 300.2 fF against 300 fF. The stricter antenna count read 0 markers on that
revision's GDS (a probe run outside the project). Commit `7122dcd` adds a third round to revision A, which applies the
second round's rules to sign-off's extraction of the second's result; it buffered those two pins and 7 others, put a
second clock buffer in front of 8 register clock pins, and its own extraction of the result reads +0.225 ns setup, +0.086 ns hold and no slew or capacitance miss.
Sign-off's electrical, slack and clocks checks on it (`signoff run signoff/vendace.toml --only
electrical,slack,clocks`) pass 19 of 19, 42 of 42 (+0.225 ns setup at the slow corner, +0.098 ns hold at the fast
corner) and 16 of 16 items, and sign-off with every check but its DRC and record (`--only`, 18:17 to 18:52) passed
27 checks and failed none. The stricter antenna count read 0 markers on its GDS. The third round's layout, now
revision A's, has not had a full sign-off (its DRC, about two hours, did not run), and revision B and the sign-offs of
`vendace_revb_round-1` and `vendace_revb` have not run on this RTL with the current flow.

The layout measurement failed one target on the second and third rounds: the gate `u_ped_p0/wire40395/A` on an SRAM output has
its nearest diode 42.1 um away, against its 40 um rule. Each round puts another diode on that gate, and the
legalizer, with every unchanged cell locked and the rows beside the gate full, puts it farther away, so the rule
misses there until a round can place a diode among those rows. The tree spread register arrivals by 0.245 ns slow
and 0.126 ns fast on the second round and by 0.339 and 0.162 ns on the third, whose second clock buffer delays 8
registers (the plan's 0.45 and 0.20 ns).

The layout of `1233732` before the diodes, with its sign-off extraction at -0.088 ns on the `sp_ready` paths after
revision A's first round, is recorded in `runs/rtl-batch-and-stop-repairs.rst` (section Layout).

**The last signed-off layout is revision A of commit `0d50065`,** whose RTL lacks the two repairs of `1233732`:
`make route` at `0d50065`, then `make signoff SIGNOFF_FLAGS=--record THREADS=8` at `561a657`, gave SIGNOFF PASS
(`vendace`, 28 checks passed, none failed), setup +0.180 ns at the slow corner, hold +0.067 ns at the fast corner,
DRC 0 violations with the density rules left out, IR drop 0.078% (`runs/rtl-pairing-repairs.rst`, sections Layout
and Sign-off). Its rows of `runs/signoff.csv` are from that run, and the picture above is its final layout. Its
density run failed Metal2 in the 800 um window at (800, 0) um (M2Fil.h, 24.41% against 25%) besides the two listed
density items, and its clock tree spread register arrivals by 0.602 ns slow and 0.412 ns fast, over the plan's 0.45
and 0.20 ns, so the project's layout measurement failed on it. Revision B of `0d50065` was routed and filled (+0.257
ns at 8.5 ns and +0.100 ns fast hold, flow figures) and not signed off; no first round of revision B has been signed
off under `signoff/vendace_revb_round.toml` (`vendace_revb_round-1`) on any RTL.

The figures of the table below and of the release paragraphs are of the RTL of release 1.0 unless a row names another.

Both revisions are built from the committed files by `make eco` and `make revb`. Revision A (8.8 ns) is the routed
block on the designed `core_clk` tree, finished by three scripted ECO rounds (`build/vendace_eco3/final`): the first
trims the tree's delay buffers from the routed block's extraction and repairs it; the second buffers the pins that
the first round's extraction shows over a limit or over nine tenths of its capacitance limit, every SRAM input over
three quarters of its slew limit, and each driver with an edge over 0.8 ns on a path under 0.1 ns of setup slack
(`flow/eco_edits/slow_drivers.tcl`); the third applies the second's rules to sign-off's extraction of the second's
result, since the second's route and antenna passes put new neighbours beside nets that it did not edit. Revision B (8.5 ns) is two ECO rounds on a copy of revision A's final layout with the
clock tree frozen (`build/vendace_revb2/final`): default repairs (setup repair without rebuffering), then a buffer
after each weak driver of a long net on a path that still misses (on the RTL of `0d50065` there was none, and the
round drew only the fill). Ahead of its own edits, revision A's second and third rounds and each round of revision B put a delay cell
in front of every SRAM input whose fast hold rests on the delay of its last stage, which the round's antenna passes
route again (`flow/eco_edits/sram_hold_guard.tcl`). Since the SRAM abstracts carry no antenna figures, the global
route stage puts each SRAM input's tie cell back on its pin and a diode beside every SRAM input, tied ones included,
and beside every gate that an SRAM output drives, and each ECO round gives the nets that it makes at SRAM pins their
diodes (`flow/macro_diodes.tcl`, `runs/macro-diodes.rst`).

**Release 1.0 (tag `release-1.0`, commit `fde19f3`) is the signed-off release.** One `make signoff
SIGNOFF_FLAGS=--release THREADS=8` run, from a clean checkout of commit `fde19f3` with an empty build folder, rebuilt
both revisions from the committed files and gave SIGNOFF PASS for revision A (`vendace`, 8.8 ns, 30 checks passed) and
for revision B (`vendace_revb`, 8.5 ns, 31 checks passed, the frozen check and the 3% goal included); every recorded
figure equalled `runs/signoff.csv`, the locked limits compared, and the project's own checks passed on both revisions
(`runs/release-1.0.rst`, 4 h 47 min). As a release of over 10,000 cells, its DRC ran the kit's main deck (590 rules)
and left out the extra rules; those ran with 0 markers on the same databases in the full sign-offs of
`runs/signoff-designed-tree.rst` (both revisions) and `runs/release-run-1.rst` (revision A). Release 1.0 is below the
kit's minimum densities, which its sign-off configurations leave out.

**Release 1.1, the block filled to the kit's density rules, is open.** Since commit `c003868` the final stage and
every ECO round draw a new metal fill (`flow/metal_fill.tcl`) and every stream adds Activ fill
(`flow/util/fill_front_end.py`), and `make signoff` also runs sign-off's DRC with the density rules on each revision
(`signoff/vendace_density.toml`, `signoff/vendace_revb_density.toml`) and, among the project's own checks, the fill
coupling check (`tests/fill_coupling.tcl`), which fails when a revision's worst setup slack at the slow corner or hold
slack at the fast corner is negative with its fill extracted as grounded metal. The RTL, netlist, placement, tree and
routing are release 1.0's. At the current commit neither revision has been signed off with its fill, and release 1.1
is not made: sign-off passed revision A of an earlier commit, whose fill fails the density estimate and the fill
coupling check (below).

The release run of commit `c3e49cf` (gap within 0.3 ns; `runs/density-fill.rst`) gave SIGNOFF PASS for revision A (30 checks, +0.077 ns) and revision B (31 checks, +0.213 ns, record 21 of 21) with their fill, but release 1.1 was not made: sign-off's density runs failed M2Fil.h on both revisions (Metal2 24.999% in the 800 um window over the keep-out against 25%), and the fill coupling check failed both revisions at the slow corner (grounded fill: A -0.191 ns, B -0.081 ns); hold passed on both.

Commit `9bf5792` changes the flow for these misses, and no release run has used it yet. Revision A's first round now
repairs setup to 0.25 ns, which changes revision A's netlist from release 1.0's. The last round of each revision draws
its fill in passes that time it as grounded metal and give room to the nets of every path under 0.02 ns. The clock
tree's trunk and tap nets get room. Metal2 keeps a narrower gap in the windows over the keep-out. Decaps fill the gaps
west of the keep-out. Trials of that flow on the `c3e49cf` route gave these results on revision A (passB, passC).
The fill coupling check passed at both corners (+0.023 ns setup, +0.085 ns hold). The kit's density deck failed
only TopMetal2 and the Activ window at (800, 0) (21.5%), both listed, and Metal2 read 25.26% in its window. On
revision B of the same trials (passRB) the check passed too (+0.023 ns setup at 8.5 ns, +0.093 ns hold).
Revision A built by that flow (`make eco` at `9bf5792` on the same route) passed the fill coupling check at both
corners, but its release sign-off failed the electrical check: round 2's reroute of an SRAM output's net took
`u_ped_r0/u_macro/A_DOUT[33]` to 67.15 fF against 64 fF. The other 29 checks passed, DRC and LVS with the decaps
among them, setup +0.151 ns and hold +0.071 ns. Round 2 now buffers SRAM outputs near that limit. No sign-off has run
on that change yet (`runs/density-fill.rst`).
The fill's figures and the trials are in `runs/density-fill.rst`.

Every figure below is from the release 1.0 run (`runs/release-1.0.rst`, commit `fde19f3`) unless its row names another; records
`runs/revision-a-designed-tree.rst`, `runs/revb-round-1.rst` and `runs/revb-round-2.rst` give the rounds.

| target (the specification's) | revision A | revision B | run |
| --- | --- | --- | --- |
| core clock period | 8.8 ns: met, +0.077 ns setup slack at the slow corner | 8.5 ns: met, +0.213 ns setup slack at the slow corner | sign-off's slack check |
| hold, every corner and mode | +0.071 ns at the fast corner | +0.100 ns at the fast corner | sign-off's slack check |
| slew, capacitance, fanout; clock-pin slew 150 ps at the typical corner | met (19 of 19 items); clock slew 85.7 ps | met; clock slew 85.7 ps | sign-off's electrical and clocks checks |
| at most 3% of instances touched by revision B's rounds, with function, macros, pins, grid and tree frozen | | 44 cells counted by sign-off as added (15), resized (18) or moved (11): `eco_changed_pct` 0.040% of the 109,241 base (33 distinct instances in the rounds' `6_final_touched.txt`); frozen logic, ports, pins, pin order, outline, tree and TopMetal layers hold (10 of 10 items); Metal1, Metal5 and TopMetal1 supply shapes equal to revision A's | sign-off's frozen check and `eco_changed_pct` goal, `tests/check_supply_shapes.py` |
| each ECO round of revision B signed off again (statement of work, Late change) | | not met: no first round of revision B (`vendace_revb_round-1`) has been signed off on any RTL, and revision B of the current RTL has not been laid out with the current flow | `signoff/pending` |
| DRC, LVS | both pass: the kit's main deck (590 rules), 0 markers; the extra rules, left out by a release at this size, 0 markers in `runs/release-run-1.rst` and `runs/signoff-designed-tree.rst`; density not checked by sign-off, and a probe with the density rules fails the minimum densities (see the open items) | both pass: the main deck, 0 markers; the extra rules 0 markers in `runs/signoff-designed-tree.rst`; density not checked | sign-off |
| IR drop 3% on each rail | 0.07% (0.80 mV) on the worse rail, static at the typical corner | 0.07% (0.83 mV) on the worse rail | sign-off's ir check |
| final netlist against the RTL, equivalence, gate simulation, structure, crossings, antennas, routing | all pass (the RTL comparison with 73 of 40,832 points resting on 20,000 random cycles, not a proof) | all pass (the RTL comparison with 89 of 40,832 points resting on 20,000 random cycles) | sign-off |
| about 31,000 cells | 81,493 logic cells without buffers and ties at 6 lanes (P-1); 109,241 instances with the SRAMs in the final layout, without fill and diodes | | sign-off's figures, `tests/count_instances.tcl` |
| 1.3:1 outline, 52% starting utilization | core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um, 52.1% at the start; fixed at RTL freeze, so the RTL of `0d50065` fills 54.06% of it | the same outline | `tests/measure_layout.tcl`, `tests/check_floorplan.tcl` |
| keep-out of about 6%, lower half, off centre | 335.04 x 831.60 um, 6.00%, centre 125.76 um west of the die's centre line with a 372.16 um corridor to the east column, nothing inside | the same | same |
| global routing without overflow | 0 after the tree and after every repair | | `runs/revision-a-designed-tree.rst` |
| scan chains | 16 chains (15 of 861 to 863 flops on `core_clk`, 92 on `hclk`); shift through every chain and the reset check pass | the same chains; shift and reset checks pass | `tests/scan/check_scan.py`, `tests/xcheck/check_reset.py` |
| clock skew (the plan's 0.45 ns slow, 0.20 ns fast) | 0.358 ns slow, 0.184 ns fast over 12,943 registers: met | the same (revision A's tree, held): met | `tests/measure_layout.tcl` |
| each SRAM clock ahead of its read registers | every one, the least by 0.059 ns (`u_ped_r1`, fast corner) | every one, the least by 0.059 ns | same |
| TopMetal2 spacing (TM2.bR) | the GDS has no TopMetal2 shape | the same | `tests/check_tm2.py` |
| one event every 256 cycles; 1,536 pair tests per event at 6 lanes | 256 cycles; 1,536 | the same RTL | sign-off's bench |
| testbench, coverage, mutants | 16 of 16 items; coverage passes; mutants pass with one survivor (P-12) | the same RTL | sign-off |

The open items, each with its record in `runs/` or its row in `doc/design_review.rst`:

- Release 1.1: the filled revisions are not signed off with the current flow. Revision A of commit `9bf5792`
  failed only sign-off's electrical check, which round 2's new buffers at SRAM outputs address, untried in sign-off. The release run
  can be made in parts, `make route`, `make signoff-a` and `make signoff-b` with the same flags. On the last run the
  route took 3 h 8 min, revision A's layout about 1 h 35 min and each revision's sign-off and density run about 2 h;
  the fill passes add 20 to 40 minutes to each revision's last round.
- Density items that the block cannot meet, listed in `signoff/pending` under the density configurations: TopMetal2,
  which is the chip's (0%), and Activ in the 800 um window at (800, 0) um over the keep-out (21.5% against 25% in the
  trial passC), since the keep-out takes 42% of it and stays empty, Activ fill may not lie over a cell, and with a
  decap in every gap the window reached only 24.4% while its Metal1 fell under 25%.
- Fill and timing: sign-off's extraction skips fill, so the project's fill coupling check times each revision with
  its fill as grounded metal, an upper bound for floating fill. It failed both revisions of `c3e49cf` and passed
  both in the trials of the current flow (revision A +0.023 ns, revision B +0.023 ns at 8.5 ns; `runs/density-fill.rst`).
  No extraction of floating fill has been made.
- The RTL comparison rests 73 (revision A) and 89 (revision B) of 40,832 compare points on 20,000 random cycles in
  release 1.0, and 62 of 43,316 on revision A of `0d50065`, not a proof; equivalence is compared with `scan_en` = 0 only, and scan capture mode is not timed.
- On release 1.0 the fast corner's skew keeps 0.016 ns of its 0.20 ns target, and the clock trim's prediction erred by +0.011 ns
  there on its trial: a rebuild that differs could miss (P-5). The base stages have so far rebuilt byte for byte.
- The current RTL (`1233732`) is laid out to revision A's third round and signed off in neither revision (rows
  `unsigned:` of `signoff/pending`): the third round's sign-off and density run, revision B's rounds, the sign-off of
  its first round under `signoff/vendace_revb_round.toml`, its last round's sign-off and density run have not run on
  it. A release run of the current commit follows those.
- The diode rule of the layout measurement misses at one gate on an SRAM output (`u_ped_p0/wire40395/A`, nearest
  diode 42.1 um against 40 um) on revision A's second round, since the rounds legalize each new diode with the full
  rows around that gate locked.
- Density: revision A of `0d50065` failed Metal2 in the 800 um window at (800, 0) um (M2Fil.h, 24.41% against 25%),
  besides the two listed density items (AFil.g2, TM2.c). A refill without the room that the fill passes give left the
  window's fill unchanged, so the limit is the Metal2 that the dense rows east of the keep-out draw, and a change of
  floorplan or placement there is needed; it is not in `signoff/pending`, so the density run fails on it until then.
  The layout of `1233732` has not had a density run.
- The `core_clk` tree: the plan's targets are 0.45 ns slow and 0.20 ns fast on the finished block. On `0d50065` the
  tree spread 0.602 and 0.412 ns on revision A (`tests/measure_layout.tcl` failed). On `1233732`, with a tap for each
  channel, the layout before the diodes read 0.342 and 0.197 ns before revision A's trim; with the diodes, revision
  A's second round reads 0.245 and 0.126 ns. The third round puts a second clock buffer in front of 8 register clock
  pins, and its spread has not been measured.
- A burst of kept pairs that exceeds its stretch of issue cycles by more than 3 x `LANES` stalls issue until the
  result queue drains (R2-2); no storage for a larger burst is built.
- The sector start and pairing end figures in the interface document's Throughput section are taken from the RTL's
  register paths, except the 10 cycles that a sector held back by the one before can add, which rest on the loader's
  recurrences and a search over about 3.2 million sector patterns, not on a proof (`runs/rtl-batch-and-stop-repairs.rst`).
- The block is 2.6 times the planned cell count (P-1); sign-off's size check passes.
- The starting utilization is 54.38% with the RTL of `1233732`, against the specification's 52%, which the outline met
  at RTL freeze (52.08%). The outline stays fixed, as the specification asks from the freeze on, and the floorplan
  check judges it against the frozen RTL's cell area and reports the current one.
- Two mutants survive on the current RTL: the multi-seed flag of a cluster record and the phi loader's geometry read
  enable left out of the reset, neither of which any port shows (P-12).
- The pairing tally keeps an exit from an event slot that is no longer valid, which the repair made unreachable, since
  an event now ends only once the tally has counted it; coverage lists the branch as missed, and also the phi and r
  front ends' crosstalk saturation arms (`vendace_frontend`, `value > 2047` and `value < -2048`), which no test drives.

## RTL freeze

The RTL is frozen at commit `24455dd`. From there an RTL change needs a reason from a report, a review or a failing
test, and a record in `runs/`. There have been two such changes: the pairing repair of `0d50065`
(`runs/rtl-pairing-repairs.rst`) and the repair of a dropped batch read and of stops in a row of `1233732`
(`runs/rtl-batch-and-stop-repairs.rst`). The outline is fixed with it: core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um
(4.643 mm2), set in `flow/scripts/settings.tcl`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module a file; `vendace_pkg.sv` holds `LANES` |
| `tb/` | the reference model (`vendace_model_pkg.sv`) and the self-checking top-level testbench |
| `flow/` | ORFS synthesis settings (`config.mk`, with `synth_memories.tcl`), constraints by mode (`constraints/`), the physical stages (`cts.tcl` builds the designed `core_clk` tree), the ECO round and the hand-off views (`scripts/`, with the fitted wire RC in `layer_rc.tcl`), revision A's three ECO rounds (`eco_edits/`), `util/clock_trim.py`, which chooses the first round's clock-tree moves, `util/scale_spef.py`, which scales an extraction's capacitance to a corner's max or min RC, and `util/draw_layout.py`, which draws the layout picture; the metal fill of the final stage and the ECO rounds (`metal_fill.tcl`, with its rules from `util/fill_rules.py`) and the Activ fill of every stream (`util/fill_front_end.py`) |
| `eco/` | revision B's ECO rounds, one script each, run in order on a copy of revision A's final layout |
| `signoff/` | the sign-off configurations of revision A (`vendace.toml`) and revision B (`vendace_revb.toml`), the configuration that signs off each earlier round of revision B (`vendace_revb_round.toml`), the configurations that add the kit's density rules to each (`vendace_density.toml`, `vendace_revb_density.toml`), the locked limits and the pending list |
| `doc/` | the interface specification, the design plan, the review table and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/` | the floorplan check that CI runs on the placed database, the scan shift and reset simulations (`scan/`, `xcheck/`), the layout measurements (with `keepout_wires.py`, which reads routed wires in the keep-out), the TopMetal2 check, the supply-shape comparison between two layouts (`check_supply_shapes.py`), the corner check of the hand-off's Liberty views (`check_views.py`), the instance count for revision B's budget, the fill's effect on the worst endpoints with the fill extracted as grounded metal (`fill_coupling.tcl`, whose bad input `cases/fill_coupling_bad.tcl` draws), the wire RC correlation (`rc_correlation.*`), and in `cases/` the generators of the bad inputs they were seen to fail on (`views_mixed.py` for the views) |

## Building

The project needs the machine's tools where they are installed: OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog (the scan and reset simulations), KLayout and a Python with its `klayout` module in `$PYTHON_EXE` (the
TopMetal2 check and the layout picture), `/usr/bin/python3` with NumPy (Debian's `python3-numpy`, for the clock trim), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off. `build/` may be a link to a cache folder; every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/vendace/synth/1_synth.v` |
| `make floorplan`, `make global_place`, `make place`, `make cts`, `make global_route`, `make route`, `make final` | the project's own stages, each writing a database under `build/vendace/` |
| `make gds` | the GDS of the routed block by KLayout, with the Activ fill added by `flow/util/fill_front_end.py` (as in every stream) |
| `make eco` | sign-off's extraction of the routed block and three timing ECO rounds (`flow/scripts/eco.tcl`): the first (`flow/eco_edits/revision_a_round1.tcl`, with `flow/util/clock_trim.py`) trims the clock tree's delay buffers from the extraction and repairs slew, capacitance, setup and hold, in `build/vendace_eco`; the second (`flow/eco_edits/revision_a_round2.tcl`) buffers the pins that the first round's extraction shows over a fanout, slew or capacitance limit, and every SRAM input over three quarters of its slew limit, in `build/vendace_eco2`; the third (`flow/eco_edits/revision_a_round3.tcl`) applies the second's rules to sign-off's extraction of the second's result, in `build/vendace_eco3`, whose `final/` folder (database, netlist, extraction, GDS) is revision A's final layout |
| `make revb` | revision B: the rounds of `eco/` in order at 8.5 ns, each from sign-off's extraction of the one before, the first on revision A's final layout; the last round's folder (`build/vendace_revb2`, two rounds) is revision B's final layout |
| `make handoff` | for both revisions, under `build/handoff/revision_a` and `revision_b`: GDS, netlist, abstract LEF, a Liberty view and SPEF at the slow, typical and fast corners, and the SDC of each mode; then `tests/check_views.py` compares the three Liberty views of each revision (same arcs, every delay slow > typical > fast) |
| `make density` | sign-off's DRC with the kit's density rules (`signoff run --only drc` on the density configurations) on both revisions, one after the other |
| `make picture` | the layout picture `runs/6_final.png` |
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make signoff` | rebuilds both revisions (revision B's rounds and their GDS beside the stream of revision A's GDS, logged in `build/make_revb.log`), runs `signoff run` on `signoff/vendace.toml` as soon as revision A is built, then, once revision A's sign-off and density run have ended, on each round of revision B before the last (`signoff/vendace_revb_round.toml -D round=1`, under the name `vendace_revb_round-1` and its own rows in `runs/signoff.csv`, where any verdict but SIGNOFF PASS fails the target) and on `signoff/vendace_revb.toml`, one sign-off at a time (two side by side run out of memory), the project's own checks on both revisions (scan shift, reset unknowns, layout measurements in both modes, TopMetal2 spacing, fill coupling at the slow and fast corners) and the supply-shape comparison of revision B with revision A; after each revision's sign-off, sign-off's DRC with the density rules on that revision, alone, since two DRC decks side by side run out of memory; any failure fails it. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` is the release run, which compares with it |
| `make signoff-a`, `make signoff-b` | one revision each: its layout, sign-off, own checks and density rules (revision B's with the sign-off of each earlier round ahead of its own, and the supply-shape comparison); together with `make route` they split a release run that does not fit in one sitting |
| `make fill-coupling` | the fill coupling check on the revision that `SIGNED` names (revision A by default) |
| `make ci` | the continuous-integration checks |

Each stage is redone when the content of its inputs changes (a sha256 stamp beside each result), not their dates.
`THREADS` (default 8) pins the thread count, so runs repeat exactly; the figures in this README come from runs at 8 threads unless a record says otherwise.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
`signoff run signoff/vendace.toml --only lock,design,bench,mutants,coverage`, the flow through legal placement,
`signoff run --early` on the placed database, and `tests/check_floorplan.tcl`, and closes with a line
`N passed, M failed`.

The testbench's twelve runs hold a test for each pairing repair of `0d50065`, in the runs `random`, `backpressure`,
`edges`, `bursts` and `stop`, and for each of `1233732`, in `bursts` and `stop`; each fails on the RTL before its
repair (`runs/rtl-pairing-repairs.rst`, `runs/rtl-batch-and-stop-repairs.rst`). On `1233732` the bench passes 16 of
16 items, mutants pass with 28 of 30 caught (two survivors, P-12) and coverage passes.
