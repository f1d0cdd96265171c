include = "signoff/vendace.limits.toml"
design = "design.json"
# the block is large (110,000 instances, 4.6 mm2), so every tool gets four times its usual time-out
patience = 4

# revision B: timing ECO rounds on revision A's routed database, the last of them revision B's layout
[vars]
round = "2"
build = "build/vendace_revb$round"
start = "build/vendace_eco3/final/6_final.odb"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/vendace_func.sdc"]
vars = { CORE_PERIOD = "8.5" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vendace_shift.sdc"]

# scan chains are stitched in the layout on ports that the RTL declares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, on ports that the RTL declares with scan_out tied low"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge/bus_req", "u_bridge/core_ack"]
reason = "four-phase request and acknowledge, each through a two-stage vendace_sync in the receiving domain"

# core reset state seen by the bus side
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst/held"]
reason = "the synchronized core reset, through a two-stage vendace_sync on hclk, so that the slave refuses transfers while the core is in reset"

# command held across the crossing
[[crossing]]
scheme = "qualified"
from = ["u_ahb/h_write", "u_ahb/h_addr", "u_ahb/h_wdata"]
reason = "held by the AHB slave while the request is up, and taken by the core on the synchronized request"

# response held across the crossing
[[crossing]]
scheme = "qualified"
from = ["u_bridge/core_error", "u_bridge/h_rdata"]
reason = "held by the bridge while the acknowledge is up, and taken by the slave on the synchronized acknowledge"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through vendace_reset_sync on core_clk"

# AHB transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ differ from IDLE and BUSY in htrans[1] alone, so the slave never reads htrans[0]"

# The bench runs core_clk at design.json's 8.8 ns unless told otherwise, so the workload for power runs at 8.5 ns.
[power]
workload = "test=workload +period_ns=8.5"

# frozen since revision A
# Function, macros, pins, power grid and clock tree stay as revision A left them. TopMetal1 and its vias hold only the
# supply straps and their fill, and TopMetal2 belongs to the chip. The Metal1 rails and Metal5 straps share their layers
# with signal wires, so the project's supply-shape comparison covers them.
[frozen]
start = "$start"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B may only resize, buffer and move cells of revision A, and reroute their signal nets"

# revision B's period
[[goal]]
figure = "period_core_clk_ns"
max = 8.5

# The rounds together may resize, buffer or move at most 3% of instances. The base is revision A's final netlist with its
# nine SRAMs and without fill and antenna diodes (109,241 instances in the layout of its second ECO round on the
# designed clock tree, tests/count_instances.tcl), so 3,277 at most.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / 109241"
max = 3.0
