source flow/lib.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# The input register of s_axis_tlast gets a tie-low on its scan enable, so
# that in shift it loads the stream port instead of its chain neighbour.
set port s_axis_tlast
set victim_name {ingress.input_last_q_reg}
set victim [$block findInst $victim_name]
if {$victim eq "NULL"} {
    error "$victim_name is not in $::env(SCAN_DB)"
}

# PORT TO DATA INPUT
# Walk forward from the port through at most four combinational cells.
set frontier [list [[$block findBTerm $port] getNet]]
set reached 0
for {set level 0} {$level <= 4 && !$reached} {incr level} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {$inst eq $victim && [[$iterm getMTerm] getName] eq "D"} {
                    set reached 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
if {!$reached} {
    error "$port does not reach the D pin of $victim_name"
}

# CHAIN POSITION
set plain [string map [list "\\" ""] $victim_name]
set found {}
set file [open $::env(SCAN_CHAINS)]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] && [string map [list "\\" ""] $name] eq $plain} {
        set found [list $chain $position]
    }
}
close $file
if {$found eq {}} {
    error "$victim_name is not in $::env(SCAN_CHAINS)"
}
lassign $found chain position

# TIE-LOW
# With SCAN_ENABLE_FROM set, the scan enable follows the inverse of that
# input port instead, so that the register shifts only while the port is
# low, and a flush with the functional inputs held at 0 passes it.
set scan_enable [$victim findITerm SCE]
$scan_enable disconnect
if {[info exists ::env(SCAN_ENABLE_FROM)] && $::env(SCAN_ENABLE_FROM) ne ""} {
    set source $::env(SCAN_ENABLE_FROM)
    set source_term [$block findBTerm $source]
    if {$source_term eq "NULL"} {
        error "no port $source"
    }
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] scan_enable_inverter]
    set enable_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm A] connect [$source_term getNet]
    [$inverter findITerm Y] connect $enable_net
    $scan_enable connect $enable_net
    puts "Gated by $source: chain $chain position $position ($plain), the input register of $port"
} else {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_tie]
    set tie_net [odb::dbNet_create $block scan_enable_tie_net]
    [$tie findITerm L_LO] connect $tie_net
    $scan_enable connect $tie_net
    puts "Tied low: chain $chain position $position ($plain), the input register of $port"
}

write_db $::env(BROKEN_DB)
