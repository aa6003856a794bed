# Hold buffer chains and the paths they delay

source flow/scripts/recovery_common.tcl
set database $::env(RECOVERY_DB)
set table $::env(RECOVERY_TABLE)

# Read the layout
read_db $database
set block [ord::get_db_block]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_net_of {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [recovery_plain [[$iterm getNet] getName]]
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[recovery_plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Find the endpoints that a net reaches through buffers and inverters, as
# {pin master clock_net}, and scan_out or other ports as {port PORT ""}
proc endpoints {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            lappend found [list [$bterm getName] PORT ""]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master]} {
                lappend queue [output_net $inst]
            } else {
                lappend found [list [pin_name $iterm] $master [clock_net_of $inst]]
            }
        }
    }
    return $found
}

# Walk back from a net through buffers and inverters to its source
proc source_of {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] PORT ""]
        }
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return [list "" NONE ""]
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master] && ![string match scan_in* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list [pin_name $iterm] $master [clock_net_of $inst]]
    }
}

# Classify a chain by its endpoints and source
proc chain_class {source ends} {
    lassign $source source_pin source_master source_clock
    set kinds {}
    foreach end $ends {
        lassign $end pin master clock
        if {$master eq "PORT"} {
            lappend kinds port
        } elseif {[string match fake* $master]} {
            if {[regexp {/(wdata_in|waddr_in|wen_in)} $pin]} {
                lappend kinds bank_write
            } else {
                lappend kinds bank_read
            }
        } elseif {[string match */SI $pin]} {
            lappend kinds [expr {$clock eq $source_clock ? "shift_same_branch" : "shift_across_branches"}]
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            lappend kinds register
        } else {
            lappend kinds other
        }
    }
    set kinds [lsort -unique $kinds]
    if {$source_master eq "PORT" || "port" in $kinds} {
        return ports
    }
    foreach kind {bank_write bank_read register shift_across_branches shift_same_branch} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return other
}

# Write one row for each chain of hold buffers, from its head
set channel [open $table.tmp w]
puts $channel "head\tbuffers\tclass\tsource\tsource_clock\tendpoints"
set chains 0
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input [[$inst findITerm A] getNet]
    set input_driver [driver $input]
    if {$input_driver ne "NULL" && [is_hold [$input_driver getInst]]} continue
    set members {}
    set frontier [list $inst]
    while {[llength $frontier] > 0} {
        set next {}
        foreach member $frontier {
            lappend members [recovery_plain [$member getName]]
            foreach iterm [[output_net $member] getITerms] {
                if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set frontier $next
    }
    set source [source_of $input]
    set ends {}
    foreach member $members {
        foreach end [endpoints [output_net [$block findInst [recovery_escaped $member]]]] {
            if {[lindex $end 1] ne "" && ![string match hold* [lindex $end 0]]} {
                lappend ends $end
            }
        }
    }
    set ends [lsort -unique $ends]
    puts $channel [join [list [lindex $members 0] [join $members ,] [chain_class $source $ends] [lindex $source 0] [lindex $source 2] [join [lmap end $ends {lindex $end 0}] ,]] \t]
    incr chains
    incr buffers [llength $members]
}
close $channel
file rename -force $table.tmp $table
puts "recovery holds: $buffers hold buffers in $chains chains written to $table"
