# PORT TABLE OF A TIMING MODEL
# The model in its wrapper, in the port context that the block is timed in (scripts/port_context.tcl).
# The model carries the block's delays, so no derate is set here.
source [file join [file dirname [info script]] model_wrapper.tcl]
model_wrapper $::env(SNC_CORNER) $::env(SNC_MODEL) [file rootname $::env(SNC_PORTS_OUT)].v
source [file join [file dirname [info script]] port_context.tcl]
puts "port_table: [port_table $::env(SNC_PORTS_OUT)] lines in $::env(SNC_PORTS_OUT)"
