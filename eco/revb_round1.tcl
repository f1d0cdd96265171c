# revision B, round 1: the paths that miss at 8.5 ns
# Slew and capacitance are repaired first, then setup with a margin of 0.15 ns (on the tree builder's revision A, a
# margin of 0.05 ns still left three endpoints of the phi front end 7 ps short once routed), and hold last. A pin
# that the routed extraction then shows over a slew or capacitance limit is the next round's, by the method of
# revision A's second round.
# Setup repair does not rebuffer (-skip_buffering). On this routed block the resizer builds a rebuffered net from the
# incremental global route, and that failed: on the tree builder's revision A it warned 339 times (RSZ-0075) and
# inserted no buffer, and on the designed tree's revision A, after its second round's SRAM buffers, it stopped the
# round (RSZ-0074, a route to one of the two loads of u_fe_p/_06439_). Sizing, pin swaps and cloning stay; the next
# round buffers what they leave.
# SRAM inputs whose hold rests on their last stage get a delay cell first (flow/eco_edits/sram_hold_guard.tcl)
source flow/eco_edits/sram_hold_guard.tcl
sram_hold_insert [sram_hold_find] revb1_hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.15 -allow_setup_violations -skip_buffer_removal
