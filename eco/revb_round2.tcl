# revision B, round 2: slew and capacitance behind the first round's buffers, from that round's extraction
repair_design -slew_margin 10 -cap_margin 10
