# Supply connection check

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_def $::env(SUPPLY_DEF)
puts "supply: reading $::env(SUPPLY_DEF)"

# Find every supply pin that is not on its supply net
set block [ord::get_db_block]
set failures 0
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr failures
            if {$failures <= 10} {
                puts "supply: FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
puts "supply: $checked supply pins checked, $failures not on their net"

# Check that each supply net's grid reaches every pin
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        incr failures
        puts "supply: FAIL $net grid: $result"
    } elseif {$result == 0} {
        incr failures
        puts "supply: FAIL $net grid is not connected"
    } else {
        puts "supply: $net grid connected"
    }
}

if {$failures} {
    puts "supply: FAIL"
    exit 1
}
puts "supply: pass"
