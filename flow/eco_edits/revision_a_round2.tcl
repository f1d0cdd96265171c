# second round on revision A: slew and capacitance behind the first round's hold buffers
# The first round's delay cells drive long nets to SRAM inputs and other far loads, which have parasitics only once
# that round is routed and extracted, so this round repairs them from its extraction. Setup and hold are left alone.
repair_design -slew_margin 10 -cap_margin 10
