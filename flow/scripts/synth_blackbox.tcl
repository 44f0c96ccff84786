# Hardened blocks as plain instances

# The front end copies a black box's parameters, localparams and genvars
# onto every instance of it, and the netlist readers of the later stages
# refuse them. The block is built with its defaults, so they are dropped.
foreach block $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$block]
  set names [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {set name}]]
  foreach name $names {
    setparam -unset $name t:$block
  }
  puts "Black box $block: parameters [join $names {, }] dropped"
}
