# The CS# clear delay is the function of its cells, so no repair or buffer removal may touch them.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_host.u_cs_delay.*" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 4} {
    error "pre_floorplan: found $kept cells of the CS# clear delay, expected 4"
}
puts "pre_floorplan: $kept cells of the CS# clear delay kept as they are"
