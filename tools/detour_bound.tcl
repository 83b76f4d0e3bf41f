# LENGTH BOUND FOR REROUTED DETOURS
# The router's own net setting: a net with a greatest length is routed first and gives way last.
proc snc_bound_length {net_name length_um} {
    set nets [get_nets -quiet $net_name]
    if {[llength $nets] != 1} {
        puts "detour_bound: no single net named $net_name, routed again without a bound"
        return
    }
    set_net_routing -max_length $length_um $nets
}
