# After detailed routing. The jumper mark was set only for the router's guide cost.
foreach net $::trunk_jumper_nets {
  $net setJumpers 0
}
puts "trunk guides: jumper mark taken off [llength $::trunk_jumper_nets] clock trunk nets"
