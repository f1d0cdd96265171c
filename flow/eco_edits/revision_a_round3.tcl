# third round on revision A: the second round's rules (flow/eco_edits/revision_a_round2.tcl), judged again on
# sign-off's extraction of the second round's result
# The second round routes its new nets, and its antenna passes route every net that ends on an SRAM pin again, so nets
# that it did not edit get new neighbours. A wire's coupling to them can take a pin that began the round well under
# its limit over it at the end, where only sign-off's extraction of the result sees it. The same rules, read from that
# extraction, buffer such pins; a round with few edits and no antenna violation after its route leaves the other
# SRAM nets as they are.
# The second round's script names its clock buffers clkbuf_eco_N from 1 without looking for names already taken, and
# its own buffers hold those names, so this round runs that script with its clock buffers named clkbuf_eco3_N.
set channel [open [file dirname [info script]]/revision_a_round2.tcl]
set round2_script [read $channel]
close $channel
if {[string first {set name clkbuf_eco_[incr clock_buffers]} $round2_script] < 0} {
  error "the second round's script no longer names its clock buffers clkbuf_eco_N"
}
eval [string map {clkbuf_eco_ clkbuf_eco3_} $round2_script]
