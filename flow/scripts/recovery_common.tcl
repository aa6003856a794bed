# Recovery settings

source flow/scripts/settings.tcl
set recovery_dir $::env(RECOVERY_BUILD)
set recovery_start_db $::env(RECOVERY_START_DB)
set recovery_start_spef $::env(RECOVERY_START_SPEF)
set recovery_start_chains $::env(RECOVERY_START_CHAINS)
if {[info exists ::env(RECOVERY_THREADS)]} {
    set thread_count $::env(RECOVERY_THREADS)
}

# Liberty releases of the kit's cell groups
set recovery_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# Read one corner's Liberty, every threshold flavour, and the bank's view
proc recovery_load_corner {tag} {
    global platform_dir bank_lib recovery_releases thread_count
    set_thread_count $thread_count
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    foreach vt {LVT RVT SLVT} {
        dict for {group release} $recovery_releases {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    read_liberty $bank_lib
}

# Read a routed database with its parasitics under one mode's constraints, as
# sign-off times it: the tree built, and scan_en held in the functional mode
proc recovery_load_timing {database spef mode} {
    read_db $database
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/trb_$mode.sdc
    unset ::env(SIGNOFF_MODE)
}

# Strip the escapes that the database keeps in front of brackets
proc recovery_plain {name} {
    return [string map {\\ {}} $name]
}

proc recovery_escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Read a file of one record a line, skipping the header
proc recovery_read_table {path} {
    set channel [open $path]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

# Read the chain file as a list of records {chain clock names}
proc recovery_read_chains {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set chains {}
    foreach line [split $text "\n"] {
        if {![regexp {"chain": (\d+), "clock": "(\w+)".*"cells": \[(.*)\]\}} $line -> chain clock cells]} continue
        set names [regexp -all -inline {"[^"]*"} $cells]
        lappend chains [list $chain $clock [lmap name $names {string range $name 1 end-1}]]
    }
    if {[llength $chains] != 16} {
        error "recovery: $path holds [llength $chains] chains, not 16"
    }
    return $chains
}

# Write the chain file in the flow's form; each flop inverts once
proc recovery_write_chains {chains path} {
    set lines {}
    foreach record $chains {
        lassign $record chain clock names
        set quoted [lmap name $names {format "\"%s\"" $name}]
        lappend lines [format "  {\"chain\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"inversions\": %d, \"cells\": \[%s\]}" \
            $chain $clock $chain $chain [llength $names] [llength $names] [join $quoted ", "]]
    }
    set channel [open $path w]
    puts $channel "\[\n[join $lines ",\n"]\n\]"
    close $channel
}

# Write one name a line, and read such a file
proc recovery_write_list {path names} {
    set channel [open $path w]
    foreach name $names {
        puts $channel [recovery_plain $name]
    }
    close $channel
}

proc recovery_read_list {path} {
    set channel [open $path]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return [lsearch -all -inline -not -exact $names ""]
}

# Hold buffers are the flow's and the recovery's own
proc recovery_is_hold {inst} {
    return [regexp {^(hold|recovery_hold)} [$inst getName]]
}

proc recovery_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc recovery_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A net's pins as a sorted list of names, for telling changed nets
proc recovery_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Trace the clock network from the clock ports through buffers, inverters and
# clock gates, and return its cells' names as a dict
proc recovery_clock_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach port {core_clk fabric_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)x} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] 1
                lappend queue [recovery_output_net $inst]
            }
        }
    }
    if {[dict size $cells] < 1000} {
        error "recovery: only [dict size $cells] clock network cells found"
    }
    return $cells
}
