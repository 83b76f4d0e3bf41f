# PORT TABLE OF THE BLOCK
# The routed database at one corner, with the parasitics that its timing model was written from,
# the block's derates taken from its constraints, and the port context that its model is timed in
# (scripts/port_context.tcl).
set corner $::env(SNC_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SNC_MACRO_LIBS) { read_liberty $lib }
read_db $::env(SNC_DB)
read_spef $::env(SNC_SPEF)

# DERATES
# The constraints' derate lines and the cell list that they name, run here as they stand.
set stream [open $::env(SNC_CONSTRAINTS)]
set derates 0
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set\s+sram_cells\s} $line]} { eval $line }
    if {[regexp {^\s*set_timing_derate\s} $line]} { eval $line; incr derates }
}
close $stream
if {$derates < 4} { error "port_timing: $derates derate lines in $::env(SNC_CONSTRAINTS), expected early and late for cells and nets" }

source $::env(SNC_PORT_CONTEXT)
puts "port_table: [port_table $::env(SNC_PORTS_OUT)] lines in $::env(SNC_PORTS_OUT)"
