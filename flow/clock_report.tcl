# Clock insertion delay and skew at one corner

set corner $::env(CLOCK_REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_MASTER)
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/sram_clocks.tcl
source [file dirname [info script]]/corner_parasitics.tcl

# Read the views of this corner alone, then the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$sram.lef
lassign $corner_libs($corner) cells macro
read_liberty $platform/lib/$cells.lib
read_liberty $::env(SRAM_DIR)/lib/${sram}_$macro.lib
read_def $::env(CLOCK_REPORT_DEF)

# Read the constraints as after the tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl
if {[info exists ::env(CLOCK_REPORT_EXTRACT)] && $::env(CLOCK_REPORT_EXTRACT)} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    read_corner_parasitics [file rootname $::env(CLOCK_REPORT_FILE)]_parasitics $corner
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

# Take a clock pin's latency midway between its early and late arrival
proc latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set late_limit $::env(SRAM_CLOCK_LATE_LIMIT)
set early_limit $::env(SRAM_CLOCK_EARLY_LIMIT)
set failures 0
set report [open $::env(CLOCK_REPORT_FILE) w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}
note "clock report: corner $corner, [file tail $::env(CLOCK_REPORT_DEF)]"

# Measure every clock over its registers and SRAM clock pins
set sink_latency [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $name -edge_triggered -clock_pins]
    set latest 0.0
    set earliest 1e9
    set latest_pin ""
    set earliest_pin ""
    set inserted 0.0
    set register_sum 0.0
    set register_count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set inserted [expr {max($inserted, $late)}]
        set time [latency $pin]
        set full_name [get_full_name $pin]
        dict set sink_latency [string range $full_name 0 [string last / $full_name]-1] $time
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram} {
            set register_sum [expr {$register_sum + $time}]
            incr register_count
        }
        if {$time > $latest} {
            set latest $time
            set latest_pin [get_full_name $pin]
        }
        if {$time < $earliest} {
            set earliest $time
            set earliest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    note [format "%s: %d sinks, insertion delay %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
        $name [llength $pins] $inserted $insertion_limit $skew $skew_limit]
    note "  earliest $earliest_pin at [format %.3f $earliest], latest $latest_pin at [format %.3f $latest]"
    if {$register_count} {
        note [format "  mean latency %.3f ns over %d registers" [expr {$register_sum / $register_count}] $register_count]
    }
    if {$inserted > $insertion_limit} {
        note "FAIL $name insertion delay [format %.3f $inserted] ns over $insertion_limit ns"
        incr failures
    }
    if {$skew > $skew_limit} {
        note "FAIL $name skew [format %.3f $skew] ns over $skew_limit ns"
        incr failures
    }
}

# Compare each SRAM clock with every register that captures its read data
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set captures [sram_capture_registers $inst]
    set times [lmap register $captures { dict get $sink_latency [string map {\\ {}} [$register getName]] }]
    set clock_time [dict get $sink_latency $name]
    set latest [expr {$clock_time - [tcl::mathfunc::min {*}$times]}]
    set earliest [expr {$clock_time - [tcl::mathfunc::max {*}$times]}]
    note [format "%s: clock %.3f ns, %d capture registers from %.3f to %.3f ns, offset %+.3f to %+.3f ns (limits -%.3f, +%.3f)" \
        $name $clock_time [llength $captures] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $earliest $latest $early_limit $late_limit]
    if {$latest > $late_limit || $earliest < -$early_limit} {
        note "FAIL $name clock offset [format %+.3f $earliest] to [format %+.3f $latest] ns from its capture registers"
        incr failures
    }
}

close $report
if {$failures} {
    puts "clock report: $failures failures at the $corner corner"
    exit 1
}
puts "clock report: passed at the $corner corner"
