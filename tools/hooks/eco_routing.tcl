# Routing layers of the metal-only change

# keep the touched nets, and every net the router may move, on the lower
# layers; pin access may leave them
foreach name $::eco_lower_nets {
  set_net_routing -layers $::eco_layers $name
}
puts "eco routing: [llength $::eco_lower_nets] nets on $::eco_layers"
