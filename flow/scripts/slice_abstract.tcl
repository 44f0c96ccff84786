# Slice abstract: the LEF, or one corner's Liberty view and SPEF

set view $::env(ABSTRACT_VIEW)
set source $::env(ABSTRACT_SOURCE)
set name $::env(DESIGN_NAME)
set out $::env(ABSTRACT_DIR)
set odb $::env(RESULTS_DIR)/$source.odb

if {$view eq "lef"} {
  read_db $odb
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  exit
}

# One corner a session: with both corners loaded, the fast view takes the
# slow clock-to-output.
foreach lib $::env([string toupper $view]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb

# Pessimism removal is off, as in the flow stages: the view's arcs start or
# end at a port, so no path in them has a common clock branch to credit.
set ::sta_crpr_enabled 0

# Once the tree is built, the SDC propagates the clock and counts the port
# budgets from its mean arrival. The view's clock tree arcs then carry the
# slice's own insertion delay, which the top's tree balances against.
if {$source eq "6_final"} {
  define_process_corner -ext_model_index 0 $view
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/${name}_$view.spef
  # extract_parasitics fills the database, not the timer. Without this read
  # the view was timed on pin loads alone, and at FF its clock insertion
  # came out about 60 ps short.
  read_spef $out/${name}_$view.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if {$source ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_SOURCE)
if {$source ne "3_place"} {
  puts [format "Slice view %s: mean core_clk arrival %.1f ps" $view [mean_clock_arrival core_clk]]
}

set lib $out/${name}_$view.lib
write_timing_model -library_name ${name}_$view $lib

# Derated input checks
# write_timing_model times the slice without the SDC's derates, which left
# each input's hold check short by 5% of the insertion and data delay (10 to
# 14 ps at FF). Each setup and hold value is timed again with them and
# replaces the model's. The clock-to-output arcs stay, because the top's own
# cell derates apply to them.
proc derated_check {port edge side} {
  set worst ""
  set ends [find_timing_paths -path_delay $side -${edge}_from [get_ports $port] \
              -group_path_count 1 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_check] || [$end check_role] ni {setup hold}} {
      continue
    }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$side eq "min"} {
      set value [expr {$clock + $margin - $data}]
    } else {
      set value [expr {$data - $clock + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set stream [open $lib]
set lines [split [read $stream] \n]
close $stream
set side ""
set edge ""
set kept 0
set derated 0
set patched {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set side ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set side ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
  } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> found]} {
    set edge $found
  } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]} {
    set value [derated_check $pin $edge $side]
    if {$value eq ""} {
      incr kept
    } else {
      set line [format "%s%.5f%s" $head $value $tail]
      incr derated
    }
    set edge ""
  }
  lappend patched $line
}
if {$derated == 0} {
  error "Slice view $view: no setup or hold value found in $lib to derate"
}
set stream [open $lib w]
puts -nonewline $stream [join $patched \n]
close $stream
puts "Slice view $view: $derated check values derated, $kept left as modelled"
