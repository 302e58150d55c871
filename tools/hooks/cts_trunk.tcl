# Trunk layers

# Keep every trunk net on the trunk layers
foreach net $trunk_nets {
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}
