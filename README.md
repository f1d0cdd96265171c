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

Revision A (8.8 ns) has been rebuilt from synthesis, routed, and finished by one scripted timing ECO round on the
routed block; `build/vendace_eco/final` holds its final database and GDS. It is **not signed off**. The full
`signoff run signoff/vendace.toml --record` on that layout passes every timing check (setup and hold, both modes,
every corner) and the comparison with the RTL; it stays open on electrical limits at a few pins and on clock-pin slew
at eight registers, both listed in `signoff/pending`. The project's own layout measurement fails on `core_clk` skew
and on three SRAM clocks that arrive after their read registers. Revision B (8.5 ns) has its sign-off configuration,
its ECO machinery and its supply-shape comparison, but no round has been run on it.

The figures come from the flow of commit `c75f3e3` (stage scripts unchanged since `3f68446`, run at 8 threads; record
`runs/closure-a.rst`), with sign-off's figures in `runs/signoff.csv`, unless the table says otherwise.

| target (the specification's) | measured | run |
| --- | --- | --- |
| core clock 8.8 ns, slow corner, 5% OCV | setup met at every corner in both modes: WNS +0.283 ns at the slow corner | sign-off, `runs/signoff.csv` |
| hold, every corner and mode | met: +0.092 ns at the fast corner after the ECO round (-0.051 ns, 11 endpoints, before it) | sign-off; `runs/closure-a.rst` |
| core clock 8.5 ns (revision B) | 11 endpoints of the routed block miss, by at most 0.033 ns (TNS -0.208 ns); no ECO round run yet | final stage's preview, `runs/runs.rst` |
| slew, capacitance, fanout | 5 SRAM input pins over the slew limit (worst `u_clu_p0/u_macro/B_MEN`, 1.43 ns against 0.60 ns), driven by the ECO round's delay cells; 8 pins over the capacitance limit (worst 353 fF against 300 fF) | sign-off |
| clock-pin slew 150 ps (typical corner) | 809 ps at 8 read registers of `u_clu_p1`, at the macro's pins, on a leaf net routed from the lane area | sign-off |
| about 31,000 cells | 81,503 without buffers and ties at 6 lanes; 111,960 cells in the final layout besides the macros and fill | `runs/rtl-check.rst`, `tests/measure_layout.tcl` |
| 1.3:1 outline, 52% starting utilization | core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um, 52.1%; 64% final | `tests/measure_layout.tcl` |
| keep-out of about 6%, lower half, off centre | 335.04 x 831.60 um, 6.00%, lower half, centre 125.76 um west of the die's centre line with a 372.16 um corridor to the east column (the plan's rule), no cell, wire, grid or fill inside | same |
| global routing without overflow | 0 after the tree and after every repair | `runs/closure-a.rst` |
| detailed routing, antennas | 0 violations; no antenna net after four rounds at routing and three in the ECO round | sign-off's routing and antenna checks |
| DRC, LVS | see the sign-off record below | sign-off |
| IR drop 3%, power | see the sign-off record below | sign-off |
| final netlist against the RTL | see the sign-off record below (it passed on the routed block before the ECO round) | sign-off's rtl check |
| equivalence, gate simulation, structure, crossings | all pass | sign-off |
| scan chains | 16 chains (15 of 861 to 863 flops on `core_clk`, 92 on `hclk`); shift through every chain and the reset check pass on the final layout | `make scan-check reset-check` |
| clock skew (the project's target 0.30 ns) | 1.237 ns slow, 0.725 ns fast over 12,943 registers (0.768 and 0.339 ns after the tree); `u_geom`'s clock 0.485 ns after its earliest read register at the slow corner, those of `u_clu_p0` and `u_clu_p1` up to 0.086 ns after | `tests/measure_layout.tcl` |
| TopMetal2 spacing (TM2.bR) | the GDS has no TopMetal2 shape | `tests/check_tm2.py` |
| one event every 256 cycles; 1,536 pair tests per event at 6 lanes | `FIGURE event_cycles 256`; 1,536 | sign-off |
| testbench, coverage, mutants | 16 of 16 items; coverage passes; 29 of 30 mutants caught | sign-off |

The open items, each with its record in `runs/` or its row in `doc/design_review.rst`:

- Electrical limits after the ECO round (P-8). The round repairs slew before hold, so its delay cells left five SRAM
  inputs over the slew limit; eight drivers stay over 300 fF. A second round of 13 buffers aimed at exactly these pins
  (`flow/eco_edits/revision_a_round2.tcl`) left no electrical miss, with slack, routing, antenna and equivalence
  passing in sign-off's checks of those groups; its full sign-off is still to be run, so it is not yet part of the
  final layout (`runs/closure-a.rst`).
- Clock structure (P-5, P-10). The `core_clk` tree is the tree builder's, with the SRAM clocks hung on it, the tree
  nets split to the fanout limit and the clock gates moved among their registers. Its skew is 1.237 ns at the slow
  corner, the gated domains being balanced coarsely and the lanes' own trees spreading by about 0.4 ns, three SRAM
  clocks fell behind their read registers after routing, and the read registers in the phi cluster channel hang on a
  long leaf net. A tree planned from the floorplan, with a trunk to each region, is the next step.
- Revision B: no ECO round has been run at 8.5 ns, and the hand-off views of the final layout have not been rebuilt.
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
| `flow/` | ORFS synthesis settings (`config.mk`, with `synth_memories.tcl`), constraints by mode (`constraints/`), the physical stages, the ECO round and the hand-off views (`scripts/`, with the fitted wire RC in `layer_rc.tcl`), revision A's second ECO round (`eco_edits/`), the designed clock-tree stage that has not yet been routed (`trials/cts.tcl`), `util/scale_spef.py`, which scales an extraction's capacitance to a corner's max or min RC, and `util/draw_layout.py`, which draws the layout picture |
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
