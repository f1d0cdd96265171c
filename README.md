# Vendace-SPB

Vendace-SPB is the r-phi space-point builder of a silicon-strip module's data concentrator, one flat block (`vendace`)
in IHP SG13G2. It takes two 80-bit raw streams of eight 10-bit strip samples a cycle, one from an r sensor and one from
a phi sensor of 2,048 strips each, subtracts pedestals, common mode and crosstalk, finds clusters of up to four strips
with their charge and centroid to 1/8 strip, pairs every r cluster with the phi clusters of its sector in `LANES`
parallel lanes, and sends the accepted pairs as 64-bit space points on a valid/ready output. Tables and configuration
are loaded over a 32-bit AHB-Lite slave on a 50 MHz clock that is asynchronous to the core clock. Nine SRAM macros hold
the pedestal tables, the phi strip geometry and the double-buffered cluster lists.

![routed block](runs/6_final.png)

The picture is revision A's final layout, drawn from its DEF by `flow/util/draw_layout.py` (`make picture`): the
table macros in the west column and the cluster buffers and geometry table in the east column, each named, the
standard cells in green over the signal routing in grey, the monitor keep-out hatched in red in the lower half, and
the TopMetal1 supply straps in blue.

## Status

Both revisions are built from the committed files by `make eco` and `make revb`. Revision A (8.8 ns) is the routed
block finished by two scripted ECO rounds (`build/vendace_eco2/final`). Revision B (8.5 ns) is one ECO round on a
copy of revision A's final layout with the clock tree frozen (`build/vendace_revb1/final`), touching 16 instances
against the 3% budget of 3,311. Neither is signed off yet. Revision A's full sign-off passed every check that had finished when this README was written (all but DRC, goals, record, levels and faults). Revision B's full sign-off was killed by the machine's memory limit after its first 24 checks, all of which passed, so its DRC, LVS, IR drop, RTL comparison and goals are still to be run.

Both revisions miss two of the project's own targets, listed in `signoff/pending`: the `core_clk` skew (1.014 ns at
the slow corner and 0.558 ns at the fast corner, against the plan's 0.45 and 0.20 ns) and the lead of three SRAM
clocks over their read registers. Both belong to the tree builder's tree. A tree designed from the floorplan reached
0.350 and 0.248 ns with every SRAM clock ahead at global route (`runs/cts-designed.rst`), but it has not been routed,
so it is not yet the flow's tree. The one `make signoff` run from a clean checkout that release 1.0 needs has not
been made: the figures below come from this build folder's runs of `make eco`, `make revb`, the two sign-off runs and
the project's checks, made one after another on the committed files of commit `805ff70` (record `runs/signoff-revisions.rst`).

| target (the specification's) | revision A | revision B | run |
| --- | --- | --- | --- |
| core clock period | 8.8 ns: setup met at every corner in both modes, WNS +0.280 ns at the slow corner | 8.5 ns: met, WNS +0.032 ns at the slow corner | sign-off's timing reports (`runs/signoff-revisions.rst`); `runs/signoff.csv` is from the earlier layout of `c75f3e3` |
| hold, every corner and mode | met, +0.042 ns at the fast corner | met, +0.100 ns at the fast corner | sign-off |
| slew, capacitance, fanout; clock-pin slew 150 ps at the typical corner | met | met | sign-off's electrical and clocks checks |
| at most 3% of instances touched by revision B's rounds, with function, macros, pins, grid and tree frozen | | 16 instances (sign-off counts 19 changes, 0.017%) of 110,383; frozen logic, ports, pins, pin order, outline, tree and TopMetal layers hold; Metal1 and Metal5 supply shapes unchanged | sign-off's frozen check and `eco_changed_pct` goal (a partial run), `make supply-check` |
| DRC, LVS | LVS passes; the kit's DRC deck had not finished when this README was written | not run: revision B's full sign-off was killed by the machine's memory limit before these checks | sign-off |
| IR drop 3% on each rail, power | 0.09% on each rail (VDD 1.13 mV, VSS 1.09 mV), static at the typical corner; power passes its check | not run (as above); power at 8.5 ns passed its check | sign-off |
| final netlist against the RTL | pass (74 of 40,832 points rest on 20,000 random cycles, not a proof) | not run (as above); its netlist is proved equal to revision A's synthesized netlist by the equiv check | sign-off's rtl check |
| equivalence, gate simulation, structure, crossings, antennas, routing | pass | pass | sign-off |
| about 31,000 cells | 81,503 without buffers and ties at 6 lanes (P-1); 111,975 cells in the final layout besides the macros and fill | 111,986 | `runs/rtl-check.rst`, `tests/measure_layout.tcl` |
| 1.3:1 outline, 52% starting utilization | core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um, 52.1% at the start, 64.0% final | the same outline, 64.0% | `tests/measure_layout.tcl` |
| keep-out of about 6%, lower half, off centre | 335.04 x 831.60 um, 6.00%, centre 125.76 um west of the die's centre line with a 372.16 um corridor to the east column, nothing inside | the same | same |
| global routing without overflow | 0 after the tree and after every repair | | `runs/closure-a.rst` |
| scan chains | 16 chains (15 of 861 to 863 flops on `core_clk`, 92 on `hclk`); shift through every chain and the reset check pass | the same | `make scan-check reset-check` |
| clock skew (the plan's 0.45 ns slow, 0.20 ns fast) | 1.014 ns slow, 0.558 ns fast over 12,943 registers: missed | the same: missed | `tests/measure_layout.tcl` |
| each SRAM clock ahead of its read registers | `u_geom` 0.483 ns behind at the slow corner, `u_clu_p0` and `u_clu_p1` up to 0.190 ns behind at the fast corner: missed | the same: missed | same |
| TopMetal2 spacing (TM2.bR) | the GDS has no TopMetal2 shape | the same | `tests/check_tm2.py` |
| one event every 256 cycles; 1,536 pair tests per event at 6 lanes | 256 cycles; 1,536 | the same RTL | sign-off's bench |
| testbench, coverage, mutants | 16 of 16 items; coverage passes; mutants pass with one survivor (P-12) | the same | sign-off |

The open items, each with its record in `runs/` or its row in `doc/design_review.rst`:

- Clock structure (P-5, P-10). The `core_clk` tree is the tree builder's, with the SRAM clocks hung on it, the tree
  nets split to the fanout limit, the clock gates moved among their registers and, after routing, seven buffers
  among registers whose clock edge was slow. Its skew and three SRAM clocks miss the plan's targets. The designed
  tree in `flow/trials/cts.tcl` is the next step: it is to be routed, signed off as a new revision A, and revision B
  rebuilt on it.
- The one `make signoff` run from a clean checkout, whose figures the release README must carry.
- A burst of kept pairs stalls issue until the lanes' queues drain (R2-2); no storage for such a burst is built.
- The block is 2.6 times the planned cell count (P-1); sign-off's size check passes.
- One mutant survives: the multi-seed flag of a cluster record, which no port shows (P-12).

## RTL freeze

The RTL is frozen at commit `24455dd`. From there an RTL change needs a reason from a report, a review or a failing
test, and a record in `runs/`. The outline is fixed with it: core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um
(4.643 mm2), set in `flow/scripts/settings.tcl`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module a file; `vendace_pkg.sv` holds `LANES` |
| `tb/` | the reference model (`vendace_model_pkg.sv`) and the self-checking top-level testbench |
| `flow/` | ORFS synthesis settings (`config.mk`, with `synth_memories.tcl`), constraints by mode (`constraints/`), the physical stages (`cts.tcl` builds the designed `core_clk` tree), the ECO round and the hand-off views (`scripts/`, with the fitted wire RC in `layer_rc.tcl`), revision A's second ECO round (`eco_edits/`), `util/scale_spef.py`, which scales an extraction's capacitance to a corner's max or min RC, and `util/draw_layout.py`, which draws the layout picture |
| `eco/` | revision B's ECO rounds, one script each, run in order on a copy of revision A's final layout |
| `signoff/` | the sign-off configurations of revision A (`vendace.toml`) and revision B (`vendace_revb.toml`), the locked limits and the pending list |
| `doc/` | the interface specification, the design plan, the review table and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/` | the floorplan check that CI runs on the placed database, the scan shift and reset simulations (`scan/`, `xcheck/`), the layout measurements (with `keepout_wires.py`, which reads routed wires in the keep-out), the TopMetal2 check, the supply-shape comparison between two layouts (`check_supply_shapes.py`), the instance count for revision B's budget, the wire RC correlation (`rc_correlation.*`), and in `cases/` the generators of the bad inputs they were seen to fail on |

## Building

The project needs the machine's tools where they are installed: OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog (the scan and reset simulations), KLayout and a Python with its `klayout` module in `$PYTHON_EXE` (the
TopMetal2 check and the layout picture), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off. `build/` may be a link to a cache folder; every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/vendace/synth/1_synth.v` |
| `make floorplan`, `make global_place`, `make place`, `make cts`, `make global_route`, `make route`, `make final` | the project's own stages, each writing a database under `build/vendace/` |
| `make gds` | the GDS of the routed block by KLayout |
| `make eco` | sign-off's extraction of the routed block and two timing ECO rounds (`flow/scripts/eco.tcl`): the first in `build/vendace_eco`, the second (`flow/eco_edits/revision_a_round2.tcl`) in `build/vendace_eco2`, whose `final/` folder (database, netlist, extraction, GDS) is revision A's final layout |
| `make revb` | revision B: the rounds of `eco/` in order at 8.5 ns, each from sign-off's extraction of the one before, the first on revision A's final layout; the last round's folder (`build/vendace_revb1`, one round so far) is revision B's final layout |
| `make handoff` | for both revisions, under `build/handoff/revision_a` and `revision_b`: GDS, netlist, abstract LEF, a Liberty view and SPEF at the slow, typical and fast corners, and the SDC of each mode |
| `make picture` | the layout picture `runs/6_final.png` |
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make signoff` | rebuilds both revisions, runs `signoff run` on `signoff/vendace.toml` and `signoff/vendace_revb.toml` side by side, the project's own checks on both (scan shift, reset unknowns, layout measurements in both modes, TopMetal2 spacing) and the supply-shape comparison of revision B with revision A; any failure fails it. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ci` | the continuous-integration checks |

Each stage is redone when the content of its inputs changes (a sha256 stamp beside each result), not their dates.
`THREADS` (default 8) pins the thread count, so runs repeat exactly; the figures in this README come from runs at 8 threads unless a record says otherwise.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
`signoff run signoff/vendace.toml --only lock,design,bench,mutants,coverage`, the flow through legal placement,
`signoff run --early` on the placed database, and `tests/check_floorplan.tcl`, and closes with a line
`N passed, M failed`.
