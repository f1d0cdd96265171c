set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)

read_db $database

# physical cells have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*fill*} [$master getName]] || [string match {*decap*} [$master getName]]
        || [string match {*antenna*} [$master getName]] || [string match {*tap*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $database"
