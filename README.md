# Vendace-SPB

Vendace-SPB is the r-phi space-point builder of a silicon-strip module's data concentrator, one flat block (`vendace`)
in IHP SG13G2. It takes two 80-bit raw streams of eight 10-bit strip samples a cycle, one from an r sensor and one from
a phi sensor of 2,048 strips each, subtracts pedestals, common mode and crosstalk, finds clusters of up to four strips
with their charge and centroid to 1/8 strip, pairs every r cluster with the phi clusters of its sector in `LANES`
parallel lanes, and sends the accepted pairs as 64-bit space points on a valid/ready output. Tables and configuration
are loaded over a 32-bit AHB-Lite slave on a 50 MHz clock that is asynchronous to the core clock. Nine SRAM macros hold
the pedestal tables, the phi strip geometry and the double-buffered cluster lists.

![placed block](runs/3_place.png)

The picture is the placed block at six lanes, drawn by `flow/scripts/place.tcl` (west column of table macros with the
front ends fenced in their channels, east column of cluster buffers and the geometry table, the monitor keep-out in the
lower half, TopMetal1 supply straps).

## Status

Revision A (8.8 ns) is placed, scan-stitched and clock-tree built, and its global route has been run; the repair at
global route did not finish in this pass. Detailed routing, fill, the GDS and the full sign-off run are open, so nothing
is signed off. Revision B (8.5 ns, timing ECO rounds on revision A's routed
database) is not started. The RTL is frozen at commit `24455dd` (see the plan, Floorplan of the six-lane netlist, and
below). The figures come from the runs recorded in `runs/`, made from the RTL of `24455dd` with the flow of `4a835f4`
(placement, clock tree and global route), unless the table says otherwise.

| target (the specification's) | measured | run and commit |
| --- | --- | --- |
| core clock 8.8 ns, slow corner, 5% OCV | after the tree: setup WNS -1.140 ns inside `u_fe_r` (a string of rebuffer cells, now removed ahead of global-route repair); global-route stage: see `runs/first-full-pass.rst` | `runs/first-full-pass.rst` |
| core clock 8.5 ns (revision B) | not run | |
| hold, fast corner | +0.048 ns after the tree (1,294 hold buffers) | `runs/first-full-pass.rst` |
| about 31,000 cells | 81,782 without buffers and ties at 6 lanes; 108,300 instances after the tree | `runs/synthesis-lanes.rst`, `runs/first-full-pass.rst` |
| 1.3:1 outline, 52% starting utilization | core 2,437.44 x 1,874.88 um, die 2,456.64 x 1,890.00 um, 52.1%; 63% after the tree | `runs/place-fences.rst` |
| keep-out of about 6%, lower half, off centre | 335.04 x 831.60 um, 6.00%, lower half; it crosses the die's vertical centre line by 41.76 um (the project's check fails) | `tests/measure_layout.tcl` on the tree |
| one event every 256 cycles (sustained workload) | `FIGURE event_cycles 256` | `signoff run --only lock,design,bench,mutants,coverage`, `24455dd` |
| 2,048 pair tests per event | `FIGURE pair_tests_per_event 1536` at 6 lanes (256 x 6) | same run |
| testbench, twelve runs | all pass (16 of 16 items) | same run |
| coverage 90% of lines and branches | 99.75% of lines, 99.48% of branches | same run |
| mutants 85% of 30, 70% of 20 in control | 28 of 30 caught, control passed | same run |
| global routing without overflow | 971 after the tree, around `u_geom` and the loader channel | `runs/first-full-pass.rst` |
| scan chains | 16 chains, 15 of 863 or 861 flops on `core_clk`, one of 92 on `hclk`; shift simulation and reset check passed on the tree's database | `runs/first-full-pass.rst` |
| clock skew (the project's target 0.30 ns) | 0.858 ns slow, 0.379 ns fast over 12,943 registers; every macro clock ahead of its output registers | `runs/first-full-pass.rst` |
| detailed routing, DRC, LVS, antennas, IR drop 3%, power, sign-off in both modes | not run | |

The open items and their figures are listed in `signoff/pending`. The sizing rule of the statement of work sets
`LANES` to the value from 6 to 12 that brings the block nearest 31,000 cells, which is 6, so pair tests per event scale
to 1,536 and the locked goal of 2,048 (which assumes 8 lanes) is unmet.

The main open items are these, each with its record in `runs/` or its row in `doc/design_review.rst`:

- Detailed routing and everything after it have not been run. The flow's stages for them exist.
- Global routing still overflows by 971 around the geometry table and the loader channel.
- The `core_clk` tree's arrivals spread by 0.858 ns at the slow corner, and the phi cluster buffers' read clocks
  lead their output registers by only 0.011 ns. Two root buffers of the tree drive 16 loads against the kit's fanout
  limit of 8.
- The keep-out crosses the die's vertical centre line since it was moved 120 um east of the west column.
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
| `flow/` | ORFS synthesis settings (`config.mk`), constraints by mode (`constraints/`) and the physical stages (`scripts/`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the interface specification, the design plan, the review table and the integration notes |
| `runs/` | the runs table, a record of each run that decided something, and the layout picture |
| `tests/` | the floorplan check that CI runs on the placed database, the scan shift and reset simulations (`scan/`, `xcheck/`), the layout measurements, the TopMetal2 check, and in `cases/` the generators of the bad inputs they were seen to fail on |

## Building

The project needs the machine's tools where they are installed: OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog (the scan and reset simulations), KLayout and a Python with its `klayout` module in `$PYTHON_EXE` (the
TopMetal2 check), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off. `build/` may be a link to a cache folder; every result is rebuilt from the committed files.

| command | what it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/vendace/synth/1_synth.v` |
| `make floorplan`, `make global_place`, `make place`, `make cts`, `make global_route`, `make route`, `make final` | the project's own stages, each writing a database under `build/vendace/` |
| `make gds`, `make handoff` | the GDS by KLayout, then the netlist, SPEF, SDC, abstract LEF and a Liberty view for each corner |
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make signoff` | rebuilds to the GDS, then runs `signoff run signoff/vendace.toml` and the project's own checks (scan shift, reset unknowns, layout measurements in both modes, TopMetal2 spacing); any failure fails it |
| `make ci` | the continuous-integration checks |

Each stage is redone when the content of its inputs changes (a sha256 stamp beside each result), not their dates.
`THREADS` (default 8) pins the thread count, so runs repeat exactly.

## Testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It runs
`signoff run signoff/vendace.toml --only lock,design,bench,mutants,coverage`, the flow through legal placement,
`signoff run --early` on the placed database, and `tests/check_floorplan.tcl`, and closes with a line
`N passed, M failed`.
