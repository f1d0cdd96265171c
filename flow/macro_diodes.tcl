# diodes and tie cells at the SRAM macros, for the global route stage and each ECO round
# The SRAM abstracts carry no antenna values, so neither the router nor check_antennas sees the metal inside a macro:
# the macro's own wire behind an input pin takes up to 41% of the ratio limit, and the driver behind an output pin is
# joined only through the macro's upper metal, so that it does not count for a gate's lower metal. A diode beside each
# macro input and beside each gate that a macro output drives covers both. A tied input is no exception: the tie cell's
# output does not protect the pin (on the layout of 22b5223 the tied input u_clu_p0/u_macro/A_BIST_DIN[5] read 220
# against 200 on Metal3, counted on the GDS with the macro's contents).
# A diode is added only where the net has none within reach of the pin, so that a round that puts a cell in front of
# a macro input, or a buffer on a macro output, gives the new net its diode. The legalizer moves a diode placed on a
# macro pin out of the 20 um halo, beside the pin's tie cell where it has one, up to 109 um from the pin (median 34 um),
# and one placed on a gate up to 36 um from it (measured on the tree stage's database), so an input's reach is 110 um
# and a gate's 40 um.
set macro_input_diode_reach 110.0
set macro_load_diode_reach 40.0

# tie cells beside the SRAM pins that they tie
# The floorplan puts one tie cell beside each tied load, but the placer then moves them as it likes: on the tree
# stage's database of commit 1079200 the 1,751 tie cells of SRAM inputs stood a median 31 um from their pin, a tenth of
# them over 145 um and the farthest 1,226 um, 102 mm of wire in all, and with a diode at the pin a few of these long
# nets went over an SRAM input's slew limit. Each such tie cell is put back on its pin, for the legalizer to place
# beside it with the diode.
proc macro_ties_to_pins {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set box [$load getBBox]
          $inst setLocation [$box xMin] [$box yMin]
          $inst setPlacementStatus PLACED
          incr moved
          break
        }
      }
    }
  }
  puts "tie cells put on their SRAM pins: $moved"
  return $moved
}

# the diodes of a net and their locations
proc net_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      lappend diodes [$inst getLocation]
    }
  }
  return $diodes
}

proc diode_within {diodes x y reach} {
  foreach location $diodes {
    if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# adds the missing diodes, named PREFIX_N, at the pins; the caller legalizes them
proc macro_pin_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} {
    error "no master $::antenna_diode"
  }
  set input_reach [expr {int(round($::macro_input_diode_reach * $dbu))}]
  set load_reach [expr {int(round($::macro_load_diode_reach * $dbu))}]
  set count 0
  set added 0
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        if {![diode_within [net_diodes $net] [$box xMin] [$box yMin] $input_reach]} {
          lappend places [list $net [$box xMin] [$box yMin]]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $::antenna_diode} {
            continue
          }
          lassign [$gate getLocation] x y
          if {![diode_within [net_diodes $net] $x $y $load_reach]} {
            lappend places [list $net $x $y]
          }
        }
      }
    }
  }
  foreach place $places {
    lassign $place net x y
    set name ${prefix}_[incr count]
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_[incr count]
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  puts "macro pin diodes added: $added"
  return $added
}
