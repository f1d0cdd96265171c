# revision B, round 1: the paths that miss at 8.5 ns
# Slew and capacitance are repaired first, then setup with a margin of 0.15 ns (on the tree builder's revision A, a
# margin of 0.05 ns still left three endpoints of the phi front end 7 ps short once routed), and hold last. A pin
# that the routed extraction then shows over a slew or capacitance limit is the next round's, by the method of
# revision A's second round.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.15 -allow_setup_violations -skip_buffer_removal
