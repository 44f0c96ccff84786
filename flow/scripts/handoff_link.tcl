# Flat hand-off netlist: smilax_shp must link with every slice as a netlist

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design smilax_shp]} {
  puts "HANDOFF ERROR: smilax_shp does not link"
  exit 1
}

set slices [get_cells -filter "ref_name == shaper_slice" *]
if {[llength $slices] != 4} {
  puts "HANDOFF ERROR: [llength $slices] shaper_slice instances, expected 4"
  exit 1
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    puts "HANDOFF ERROR: [get_full_name $slice] is a black box"
    exit 1
  }
}

# A leaf without a Liberty cell is a module that the file lacks.
set leaves 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend missing "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $missing]} {
  puts "HANDOFF ERROR: [llength $missing] black boxes, first [lrange $missing 0 4]"
  exit 1
}
puts "HANDOFF LINK PASS: smilax_shp links with 4 slice netlists and $leaves leaf cells"
