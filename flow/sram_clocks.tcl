# SRAM clock pins and capture registers

# Follow the read data of an SRAM forward through buffers and inverters to the registers that capture it
proc sram_capture_registers {inst} {
    if {![info exists ::register_names]} {
        set ::register_names [dict create]
        foreach cell [all_registers -cells -edge_triggered] {
            dict set ::register_names [get_full_name $cell] 1
        }
    }
    set registers {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[dict exists $::register_names [string map {\\ {}} [$load getName]]]} {
                    lappend registers $load
                    continue
                }
                set inputs 0
                set outputs {}
                foreach pin [$load getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        incr inputs
                    } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend outputs [$pin getNet]
                    }
                }
                if {$inputs == 1} {
                    lappend next {*}$outputs
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $registers]
}
