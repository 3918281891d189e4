# Scan chain stitching

source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Follow a clock net back through buffers and clock gates to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set source [$input getNet]
                        break
                    }
                }
            }
        }
        if {$source eq ""} {
            return ""
        }
        set net $source
    }
    return ""
}

# Sort the scan flops by clock domain
set scan_masters [lmap pair $::env(SCAN_FLOP_MAP) { lindex [split $pair :] 1 }]
array set domain_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "stitch: no clock port behind [$inst getName]"
    }
    lappend domain_flops($root) $inst
}
set total 0
foreach root [array names domain_flops] {
    incr total [llength $domain_flops($root)]
}

# Share the chains between domains by their flop counts, one at least, in the order of the settings
set domains $::env(SCAN_DOMAINS)
foreach root [array names domain_flops] {
    if {$root ni $domains} {
        error "stitch: flops on $root, which is not a scan domain"
    }
}
set domains [lmap root $domains { expr {[info exists domain_flops($root)] ? $root : [continue]} }]
set left $chain_count
foreach root $domains {
    set share [expr {max(1, round(double($chain_count) * [llength $domain_flops($root)] / $total))}]
    set chains($root) $share
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[lmap root $domains { set chains($root) }]]}]
set largest [lindex [lsort -command {apply {{a b} { expr {[llength $::domain_flops($b)] - [llength $::domain_flops($a)]} }}} $domains] 0]
incr chains($largest) $spare
foreach root $domains {
    puts "stitch: $root has [llength $domain_flops($root)] flops in $chains($root) chains"
}

# Order each domain's flops in bands from south to north, alternating east and west
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
set band_height $::env(SCAN_BAND_HEIGHT)
set index 0
foreach root $domains {
    set placed [lmap inst $domain_flops($root) {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]
    set placed [lsort -integer -index 2 $placed]
    set size [expr {int(ceil(double([llength $placed]) / $chains($root)))}]
    for {set chain 0} {$chain < $chains($root)} {incr chain} {
        set members [lrange $placed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set ordered {}
        foreach member $members {
            lassign $member inst x y
            set band [expr {int($y / ($band_height * 1000))}]
            lappend ordered [list $inst [expr {$band % 2 ? -$x : $x}] $band]
        }
        set ordered [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] { lindex $entry 0 }]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $ordered] - 1}]
        while {$last > 0 && [string match $sync_pattern [[lindex $ordered $last] getName]]} {
            incr last -1
        }
        set ordered [concat [lrange $ordered 0 $last-1] [lrange $ordered $last+1 end] [list [lindex $ordered $last]]]

        # Join scan_in, the flops and scan_out
        set scan_in [$block findNet "scan_in\[$index\]"]
        set previous $scan_in
        foreach inst $ordered {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie_net [$port getNet]
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        $port disconnect
        odb::dbNet_destroy $tie_net
        $port connect $previous
        puts "stitch: chain $index on $root, [llength $ordered] flops"
        incr index
    }
}

# Save the stage
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts "stitch: done"
