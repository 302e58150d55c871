# Trunk layers

# Keep the nets under the trunk rule on the trunk layers
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  }
}
