# Router steps that the layout stages take from the tool layer, since plain OpenROAD commands lack them.

# Holds nets to a range of routing layers in the global and the detailed router; ways into pins may leave it.
proc hold_routing_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}

# Detailed route with the given nets routed first, so that they take the nearest tracks into their pins and give
# way last; the other arguments go to detailed_route as they are.
proc detailed_route_first {nets args} {
  detailed_route -first_nets [lmap net $nets {$net getName}] {*}$args
}

# Repairs setup, hold, slew and capacitance on extracted parasitics; each round is routed and extracted again,
# and a round that makes things worse is taken back.
proc repair_routed_design {extraction_rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin
}

# Has the placement and global-route estimates foretell the extraction of the given rules file, which sign-off
# extracts with, in place of the platform's per-layer values; the platform's later calls keep them.
proc estimate_with_rules {extraction_rules} {
  set_extraction_rules_file -flow $extraction_rules
}

# Evens out the routed clock tree to the given skew, rerouting and extracting with the given rules in each round;
# rounds go by skew alone, and the routed repair afterwards restores the data paths.
proc balance_routed_clock_tree {extraction_rules max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds 3 -extract_args "-ext_model_file $extraction_rules"
}
