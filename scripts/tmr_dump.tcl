# Writes the box of every cell that belongs to a voted copy, for tmr_spacing.py
set db_file $::env(TMR_DB)
set out_file $::env(TMR_CELLS)

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc copy_of {inst} {
    if {[regexp {(^|[/.])u_(copy|hs)_([abc])[/.]} [$inst getName] -> _ _ copy]} {
        return $copy
    }
    return ""
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} [$master getName]]}]
}

# COPIES REACHED FROM A CELL
# Logic outside the copies is followed forward until it reaches a copy, a register, a macro or a port.
# The scan data pin is left out, because it only matters while shifting.
interp recursionlimit {} 20000
array set reached {}

proc reach {inst} {
    set name [$inst getName]
    if {[info exists ::reached($name)]} {
        return $::reached($name)
    }
    set ::reached($name) {}
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} {
            lappend found shared
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
            set cell [$load getInst]
            set copy [copy_of $cell]
            if {$copy ne ""} {
                lappend found $copy
            } elseif {[sequential $cell]} {
                lappend found shared
            } else {
                lappend found {*}[reach $cell]
            }
        }
    }
    set ::reached($name) [lsort -unique $found]
    return $::reached($name)
}

# CELL TABLE
set out [open $out_file w]
puts $out "name\tmaster\tllx\tlly\turx\tury\tplaced\tcopy\tsource"
set traced {}
foreach inst [$block getInsts] {
    set copy [copy_of $inst]
    set source hierarchy
    if {$copy eq ""} {
        if {[sequential $inst]} continue
        set copies [reach $inst]
        if {[llength $copies] != 1 || $copies eq "shared"} continue
        set copy $copies
        set source fanout
        dict incr traced "$copy [[$inst getMaster] getName]"
    }
    set box [$inst getBBox]
    set placed [expr {[$inst isPlaced] ? 1 : 0}]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $placed $copy $source]
}
close $out

dict for {key count} $traced {
    puts "outside the copies, serving copy $key: $count"
}

# VOTERS
# A voter of a bit is a logic cell of a copy that reads one of the bit's flip-flops, directly or through buffers
# and inverters outside the copies.
if {![info exists ::env(TMR_VOTERS)]} {
    exit
}

proc readers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
        set cell [$load getInst]
        if {[copy_of $cell] ne ""} {
            if {![sequential $cell]} {
                lappend found [$cell getName]
            }
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[readers [$output getNet]]
                }
            }
        }
    }
    return $found
}

set out [open $::env(TMR_VOTERS) w]
puts $out "flop\tvoter"
foreach inst [$block getInsts] {
    if {[copy_of $inst] eq "" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach voter [lsort -unique [readers [$output getNet]]] {
            puts $out "[$inst getName]\t$voter"
        }
    }
}
close $out
