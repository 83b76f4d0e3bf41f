# SCAN FLOPS
# Every flop becomes its scan twin of the same drive, with the functional pins kept and the scan
# enable on scan_en. The scan data pins are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} { lappend flops $inst }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [string map {__df __sdf} [[$inst getMaster] getName]]]
    if {$scan_master eq "NULL"} {
        utl::error FLW 2 "no scan twin for $name ([[$inst getMaster] getName])"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}
utl::info FLW 3 "$swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLES
# Gates inferred in synthesis come with their test enable tied low. They get test_mode like the
# instantiated ones, so that scan shift clocks every register.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set opened 0
foreach inst $gates {
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        $pin connect $test_mode
        incr opened
        continue
    }
    set tie {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} continue
    $pin disconnect
    $pin connect $test_mode
    set used 0
    foreach iterm [$tie getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && [llength [$other getITerms]] > 1} { set used 1 }
    }
    if {!$used} {
        foreach iterm [$tie getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} { odb::dbNet_destroy $other }
        }
        odb::dbInst_destroy $tie
    }
    incr opened
}
utl::info FLW 4 "$opened inferred clock gates opened by test_mode"
