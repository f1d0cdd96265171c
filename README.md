# Vendace-SPB

Vendace-SPB is the r-phi space-point builder of a silicon-strip module's data concentrator, one flat block (`vendace`)
in IHP SG13G2. It takes two 80-bit raw streams of eight 10-bit strip samples a cycle, one from an r sensor and one from
a phi sensor of 2,048 strips each, subtracts pedestals, common mode and crosstalk, finds clusters of up to four strips
with their charge and centroid to 1/8 strip, pairs every r cluster with the phi clusters of its sector in `LANES`
parallel lanes, and sends the accepted pairs as 64-bit space points on a valid/ready output. Tables and configuration
are loaded over a 32-bit AHB-Lite slave on a 50 MHz clock that is asynchronous to the core clock. Nine SRAM macros hold
the pedestal tables, the phi strip geometry and the double-buffered cluster lists.

![routed block](runs/6_final.png)

The picture is the routed and filled block, drawn by `flow/scripts/final.tcl` (west column of table macros with the
front ends in their channels, east column of cluster buffers and the geometry table, the monitor keep-out in the lower
half, TopMetal1 supply straps).

## Status

Revision A (8.8 ns) has been taken through the whole flow once: placed, scan-stitched, clock-tree built, globally and
detailly routed with antenna repair, filled, written as a database and a GDS, and judged by a full
`signoff run signoff/vendace.toml --record` in both modes at every corner. It is **not signed off**: the run's verdict
is SIGNOFF FAIL (22 checks pass; routing fails; rtl, antenna, slack, clocks, electrical and goals are open), with the misses below, each listed in `signoff/pending` with its figure; the one miss that the list
did not hold when the run was made, a routing short where fill covered the pin of the unread input `htrans[0]`, is
fixed by commit `7d59c5e`, and sign-off's routing check passes on the final database rebuilt with it. Revision B (8.5 ns, timing ECO rounds on revision A's
routed database) is not started: a timing ECO on the routed block failed when the router read the block back from
the database (877,938 violations), while a pass of the router on the block read from DEF found none, so an ECO round
through DEF is the next step (`runs/route-pass.rst`). The RTL is frozen at commit `24455dd`.

The figures come from the flow of commit `838d0ef`, run at 6 threads from the RTL of `24455dd` (record
`runs/route-pass.rst`, sign-off figures in `runs/signoff.csv`), unless the table says otherwise. Commit `7d59c5e`
then takes fill out beside port pins, for the one routing short that sign-off found; the final database in the build
folder was rebuilt with it, and only sign-off's routing check has been run on that rebuild (see below).

| target (the specification's) | measured | run |
| --- | --- | --- |
| core clock 8.8 ns, slow corner, 5% OCV | setup WNS -2.006 ns, 100 of 27,006 endpoints miss (enable paths of the configuration clock gates in `u_regs`) | sign-off, `runs/signoff.csv` |
| hold, every corner and mode | func: -0.097 ns at the fast corner (16 endpoints), -0.094 ns at the slow corner (1); shift: -1.271 ns at the slow corner on crossings from `hclk` (50 endpoints), removal -0.268 ns at the core reset synchronizer | sign-off |
| core clock 8.5 ns (revision B) | not run | |
| slew, capacitance, fanout | 117 pins over the slew limit and 84 over the capacitance limit at the slow corner | sign-off |
| clock-pin slew 150 ps (typical corner) | 567 ps at 6 lane registers hung on a tree net that crosses `u_geom` | sign-off |
| about 31,000 cells | 81,782 without buffers and ties at 6 lanes; 110,688 instances in the final database | `runs/synthesis-lanes.rst`, `tests/measure_layout.tcl` |
| 1.3:1 outline, 52% starting utilization | core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um, 52.1%; 63.4% final | `tests/measure_layout.tcl` on the final database |
| keep-out of about 6%, lower half, off centre | 335.04 x 831.60 um, 6.00%, lower half, no cell, wire, grid or fill inside; it crosses the die's vertical centre line by 41.76 um | same |
| global routing without overflow | 0 after the tree and after every repair | `runs/route-pass.rst` |
| detailed routing | 0 violations after the router's passes; 1 short at sign-off (fill over the unread input `htrans[0]`), none after `7d59c5e` | `5_route.log`, sign-off, `signoff run --only routing` on the rebuilt final database |
| antennas | 1 net over the ratio (229.9 against 200) after five rounds of repair | sign-off |
| DRC, LVS | DRC passes (the kit's deck, SRAMs as black boxes; sign-off notes that density was not checked); LVS passes | sign-off |
| IR drop 3%, power | both pass (static drop within the limit; power of the final netlist on the workload) | sign-off |
| equivalence, gate simulation, structure, crossings | all pass | sign-off |
| final netlist against the RTL | open: 1,352 of 12,532 registers' next states and 6 SRAM address inputs differ, 258 RTL registers without a partner; `design.json` calls `hresetn` synchronous | sign-off |
| scan chains | 16 chains (15 of 861 to 863 flops on `core_clk`, 92 on `hclk`); shift simulation through every chain and the reset check pass on the final database | `make scan-check reset-check` |
| clock skew (the project's target 0.30 ns) | 1.118 ns slow, 0.703 ns fast over 12,943 registers on the final database (0.670 and 0.295 ns after the tree); every SRAM clock ahead of its read registers (by 0.032 ns or more) | `tests/measure_layout.tcl` |
| TopMetal2 spacing (TM2.bR) | the GDS has no TopMetal2 shape | `tests/check_tm2.py` |
| one event every 256 cycles; 2,048 pair tests per event | `FIGURE event_cycles 256`; 1,536 at 6 lanes (256 x 6) | sign-off |
| testbench, coverage, mutants | 16 of 16 items; 99.75% of lines, 99.48% of branches; 28 of 30 mutants caught, control passed | sign-off |

The sizing rule of the statement of work sets `LANES` to the value from 6 to 12 that brings the block nearest 31,000
cells, which is 6, so pair tests per event scale to 1,536 and the locked goal of 2,048 (which assumes 8 lanes) is unmet.
The SDC sets no slew limit on clock paths, so the project's own clock-pin slew measurement does not apply; sign-off's
clock check reads clock-pin slew at the typical corner.

The main open items, each with its record in `runs/` or its row in `doc/design_review.rst`:

- Timing after routing. No repair runs after detailed routing, and the global-route estimate read the long nets
  lighter than the extraction does: setup misses by 2.006 ns on the enables of the configuration clock gates, whose
  clock comes about 1.1 ns before the launching registers', behind undersized gates with 1.5 to 2.2 ns of slew; hold
  buffers inserted at global route were not followed by a slew and capacitance repair (`u_geom/hold37974` drives
  518 fF). A timing ECO on the routed block was tried and stopped, since the router read its own routed wires back from
  the database with 877,938 violations; read from DEF, the routed block gave none (P-8).
- Shift mode: hold misses on the crossings from `hclk` into `core_clk`, whose tree arrives about 1.2 ns later, and a
  removal miss at the core reset synchronizer.
- `core_clk` skew (1.118 ns slow on the final database), and six lane registers hung directly on a tree net whose buffer
  the tree builder left in the loader channel, 550 um away across `u_geom`.
- The final netlist against the RTL: `design.json` states `hresetn` as synchronous while the RTL asserts it
  asynchronously (its correction changes an input of synthesis's content stamp, so it waits for the next rebuild),
  and 1,352 registers' next states differ with 258 RTL registers unpartnered; not yet diagnosed. Equivalence with the
  synthesized netlist and the gate-level bench pass (P-11).
- One antenna net at `u_ped_p1`.
- The keep-out crosses the die's vertical centre line; a 60 um gap that clears it overflowed the channel beside
  `u_ped_p0` (P-7).
- A burst of kept pairs stalls issue until the lanes' queues drain (R2-2); no storage for such a burst is built.
- The block is 2.6 times the planned cell count (P-1); sign-off's size check passes at 88,189 synthesized cells.
- Two mutants survive: a cluster-record flag that no port or register shows, and `scan_mode` on a cluster buffer's
  read enable, whose effect the specification leaves undefined.

## RTL freeze

The RTL is frozen at commit `24455dd`. From there an RTL change needs a reason from a report, a review or a failing
test, and a record in `runs/`. The outline is fixed with it: core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um
(4.643 mm2), set in `flow/scripts/settings.tcl`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the SystemVerilog RTL, one module a file; `vendace_pkg.sv` holds `LANES` |
| `tb/` | the reference model (`vendace_model_pkg.sv`) and the self-checking top-level testbench |
| `flow/` | ORFS synthesis settings (`config.mk`, with `synth_memories.tcl`), constraints by mode (`constraints/`), the physical stages and the ECO round (`scripts/`, with the fitted wire RC in `layer_rc.tcl`), `util/scale_spef.py`, which scales an extraction's capacitance to a corner's max or min RC, and `util/draw_layout.py`, which draws the layout picture |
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
| `make eco` | sign-off's extraction of the routed block, then the timing ECO round on it (`flow/scripts/eco.tcl`), whose final database, netlist, extraction and GDS in `build/vendace_eco/final` are revision A's final layout |
| `make handoff`, `make picture` | the netlist, SPEF, SDC, abstract LEF and a Liberty view for each corner of revision A's final layout; the layout picture `runs/6_final.png` |
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make signoff` | rebuilds through the ECO round, then runs `signoff run signoff/vendace.toml` on `build/vendace_eco` and the project's own checks (scan shift, reset unknowns, layout measurements in both modes, TopMetal2 spacing); any failure fails it |
| `make ci` | the continuous-integration checks |

Each stage is redone when the content of its inputs changes (a sha256 stamp beside each result), not their dates.
`THREADS` (default 8) pins the thread count, so runs repeat exactly; the figures in this README come from runs at 8 threads unless a record says otherwise.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
`signoff run signoff/vendace.toml --only lock,design,bench,mutants,coverage`, the flow through legal placement,
`signoff run --early` on the placed database, and `tests/check_floorplan.tcl`, and closes with a line
`N passed, M failed`.
