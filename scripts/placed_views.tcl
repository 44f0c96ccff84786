# Netlist and estimated parasitics from a placed database, for development runs

foreach name {VIEW_DB VIEW_DIR VIEW_LIBS} {
  if {![info exists ::env($name)]} {
    puts "placed_views: $name is not set"
    exit 1
  }
}
if {![file readable $::env(VIEW_DB)]} {
  puts "placed_views: cannot read $::env(VIEW_DB)"
  exit 1
}

read_db $::env(VIEW_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Placement estimates use the platform's layer RC with clock wires on M5, as
# the flow does. Without routing there is no extraction, so the SPEF holds
# Steiner-tree estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set name [[ord::get_db_block] getName]
estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/$name.spef

# Physical-only cells have no Liberty and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
          || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_DIR)/$name.v
puts "placed_views: wrote $name.v and $name.spef"
