# revision B, round 1: the paths that miss at 8.5 ns
# Setup is repaired with a margin of 0.15 ns, since the first trial at 0.05 ns still missed by 7 ps at three
# endpoints of the phi front end. Hold is repaired last, and slew and capacitance are left to the next round.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.15 -allow_setup_violations -skip_buffer_removal
