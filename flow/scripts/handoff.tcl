source [file dirname [info script]]/settings.tcl

# one corner a session, so that each view holds only its own corner's delays
set corner [setting VIEW_CORNER slow]
set view_dir [setting VIEW_DIR [file dirname $final_db]/views]
file mkdir $view_dir

read_db $final_db
read_liberty $cell_libs($corner)
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_lib_suffix($corner).lib
}

# The views keep the SDC's buf_4 drivers at the inputs, so their input arcs include that cell's delay.
set ::clock_tree_built 1
read_sdc [file rootname $final_db].sdc
# the corner's extraction: the nominal one with its capacitance scaled to maximum or minimum RC
read_spef [file rootname $final_db]_$corner.spef
write_timing_model -library_name vendace_$corner -cell_name vendace $view_dir/vendace_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/vendace.lef
  write_verilog [file rootname $final_db].v
  file copy -force [file rootname $final_db].spef $view_dir/vendace.spef
  file copy -force $sdc_file $view_dir/vendace_func.sdc
}
