# a bad input for the fill coupling check (tests/fill_coupling.tcl): a final database whose metal fill is drawn again
# at the kit's minimum spacing everywhere, with no wider gap at any net, as the fill of release 1.1's first trials was
# env: BASE_DB, a final database with its SDC beside it; CASES_DIR, the folder for the case's database and SDC
source [file dirname [info script]]/../../flow/scripts/settings.tcl
set base_db [setting BASE_DB $final_db]
set cases_dir [setting CASES_DIR build/fill_coupling/cases]
file mkdir $cases_dir

read_db $base_db
set block [ord::get_db_block]
set removed 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr removed
}
if {$removed == 0} {
  error "$base_db holds no fill"
}
source [file dirname [info script]]/../../flow/metal_fill.tcl
exec python3 $fill_folder/util/fill_rules.py $platform_dir/fill.json $cases_dir/fill.json \
  --space-to-wires $fill_space_to_wires --space-to-fill {*}$fill_space_to_fill
fill_metal $cases_dir/fill.json [dict create]
write_db $cases_dir/6_final.odb
file copy -force [file rootname $base_db].sdc $cases_dir/6_final.sdc
puts "fill_coupling_bad: $removed fill shapes replaced by [llength [$block getFills]] with no wider gap"
