# second round on revision A: the pins that sign-off's electrical check listed after the first round
# A buffer stands in front of each SRAM input that the first round's delay cells left over the slew limit, and one takes
# every load of each driver over the capacitance limit.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set edit_count 0
proc new_buffer {near_x near_y input_net} {
  set block [ord::get_db_block]
  set name eco_buf_[incr ::edit_count]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  $buffer setLocation $near_x $near_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  return $output
}
proc find_iterm {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  return $iterm
}
# SRAM inputs
foreach {inst_name pin_name} {
  u_clu_p0/u_macro B_MEN
  u_ped_p1/u_macro A_DIN[12]
  u_ped_p0/u_macro A_DIN[12]
  u_ped_p1/u_macro A_DIN[20]
  u_ped_p1/u_macro A_DIN[52]
} {
  set iterm [find_iterm $inst_name $pin_name]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [new_buffer [$box xMin] [expr {[$box yMin] - 3000}] $net]
}
# overloaded drivers
foreach {inst_name pin_name} {
  u_pair/u_match/hold40720 X
  u_fe_p/out_value[82]$_SDFF_PN1_ Q
  u_regs/cfg_r_xtalk[2]$_DFF_PN0_ Q
  u_fe_p/out_value[58]$_SDFF_PN1_ Q
  u_pair/g_lane[2].u_lane/place29678 X
  u_fe_p/out_value[57]$_SDFF_PN1_ Q
  u_pair/u_loader/_2803_ X
  u_fe_p/out_value[23]$_SDFF_PN0_ Q
} {
  set driver [find_iterm $inst_name $pin_name]
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x y
  set output [new_buffer $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}
puts "eco edits: $edit_count buffers"
