source [file dirname [info script]]/../../flow/scripts/settings.tcl
source [file dirname [info script]]/../../flow/scripts/macros.tcl

set base_db [setting BASE_DB $place_db]
set cases_dir [setting CASES_DIR build/measure/cases]
set case [setting CASE keepout_cell]
file mkdir $cases_dir

proc keepout_box {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
      return [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no keep-out in the base database"
}

if {$case eq "one_corner_spef"} {
  set channel [open $cases_dir/one_corner_slow.spef w]
  puts $channel "*SPEF \"IEEE 1481-1998\""
  close $channel
  exit 0
}

read_db $base_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [keepout_box] blockage kx1 ky1 kx2 ky2

switch $case {
  keepout_cell {
    # a standard cell in the middle of the keep-out
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {($kx1 + $kx2) / 2}] [expr {($ky1 + $ky2) / 2}]
        puts "moved [$inst getName] into the keep-out"
        break
      }
    }
  }
  keepout_wires {
    # a signal wire on Metal3 and a supply strap on TopMetal2 across the keep-out
    set net [odb::dbNet_create $block keepout_probe]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint [expr {$kx1 + 10000}] [expr {($ky1 + $ky2) / 2}]
    $encoder addPoint [expr {$kx2 - 10000}] [expr {($ky1 + $ky2) / 2}]
    $encoder end
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$kx1 + 20000}] [expr {$ky1 + 20000}] \
      [expr {$kx1 + 30000}] [expr {$ky2 - 20000}] STRIPE
  }
  keepout_moved {
    # the keep-out moved across the centre line into the upper half and enlarged to 8%
    set die [$block getDieArea]
    odb::dbBlockage_destroy $blockage
    set width [expr {int(0.08 * [$die dx] * [$die dy] / ($ky2 - $ky1))}]
    set x1 [expr {([$die xMin] + [$die xMax]) / 2 - $width / 2}]
    set y1 [expr {[$die yMax] - ($ky2 - $ky1)}]
    odb::dbBlockage_create $block $x1 $y1 [expr {$x1 + $width}] [$die yMax]
  }
  keepout_east {
    # the keep-out mirrored about the die's vertical centre line, onto the east side
    set die [$block getDieArea]
    odb::dbBlockage_destroy $blockage
    set x1 [expr {[$die xMin] + [$die xMax] - $kx2}]
    odb::dbBlockage_create $block $x1 $ky1 [expr {$x1 + $kx2 - $kx1}] $ky2
  }
  no_rows {
    # no rows
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
  }
  macro_clock_late {
    # three delay cells ahead of one cluster buffer's read clock
    set macro [find_macro u_clu_p0/u_macro]
    set clock_pin [$macro findITerm B_CLK]
    set source_net [$clock_pin getNet]
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    lassign [$macro getLocation] mx my
    $clock_pin disconnect
    set previous $source_net
    for {set stage 0} {$stage < 3} {incr stage} {
      set delay [odb::dbInst_create $block $master late_clock_$stage]
      $delay setLocation [expr {$mx - 30000 - $stage * 5000}] [expr {$my - 40000}]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block late_clock_net_$stage]
      [$delay findITerm X] connect $previous
      [$delay findITerm VDD] connect [$block findNet VDD]
      [$delay findITerm VSS] connect [$block findNet VSS]
    }
    $clock_pin connect $previous
  }
  macro_diodes {
    # the diode of one tied input of u_clu_p0/u_macro and the diodes beside one gate on its outputs taken off
    set macro [find_macro u_clu_p0/u_macro]
    set taken {}
    foreach direction {input output} {
      foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm is[string totitle $direction]Signal]} {
          continue
        }
        set diodes [lmap other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
          $other getInst
        }]
        if {[llength $diodes] == 0} {
          continue
        }
        if {$direction eq "input"} {
          set tied 0
          foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
              set tied 1
            }
          }
          if {!$tied} {
            continue
          }
        }
        foreach diode $diodes {
          lappend taken [$diode getName]
          odb::dbInst_destroy $diode
        }
        puts "diodes taken off net [$net getName] at [[$iterm getMTerm] getName]: [llength $diodes]"
        break
      }
    }
    if {[llength $taken] == 0} {
      error "no diode at u_clu_p0/u_macro to take off"
    }
  }
  default {
    error "unknown case $case"
  }
}
write_db $cases_dir/$case.odb
