# revision B, round 2: weak drivers of long nets on the paths that still miss 8.5 ns
# The first round's setup repair left the phi front end's worst paths 0.22 ns short. Each runs through a gate of the
# smallest drive (u_fe_p/_14915_, an o21ai_1, which has no larger size in the kit) that drives a long net with a 2.0 ns
# edge at the slow corner, 1.6 ns of the path. The repair could not buffer it, since a net that it creates has no
# parasitics in a round that reads an extraction. Here every driver on a path that misses, whose output edge is over
# 0.8 ns at the slow corner, gets a buf_8 beside it that takes all of its loads, so the gate drives only a short net.
# SRAM inputs whose hold rests on their last stage get a delay cell first (flow/eco_edits/sram_hold_guard.tcl)
source flow/eco_edits/sram_hold_guard.tcl
sram_hold_insert [sram_hold_find] revb2_hold
# The drivers and their buffers: flow/eco_edits/slow_drivers.tcl.
source flow/eco_edits/slow_drivers.tcl
slow_drivers_insert [slow_drivers_find 0 0.8] revb2_buf
