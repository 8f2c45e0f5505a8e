namespace eval top {}

# QUERIES
proc top::instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc top::is_register {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc top::is_clock_buffer {inst} {
    return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

proc top::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc top::input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

proc top::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc top::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net above a clock buffer: the net that drives its input
proc top::parent_net {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
        return "NULL"
    }
    return [[input_of [$driver getInst]] getNet]
}

# The first net above the clock buffers, where the tree begins: the clock mux's output
proc top::tree_root {net} {
    while {1} {
        set parent [parent_net $net]
        if {$parent eq "NULL"} {
            return $net
        }
        set net $parent
    }
}

# Leaf nets of the tree under root: nets driven by a clock buffer that clock a register
proc top::leaf_nets {root_name} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
            continue
        }
        if {[driver_of $net] eq "NULL" || ![is_clock_buffer [[driver_of $net] getInst]]} {
            continue
        }
        if {[[tree_root $net] getName] eq $root_name} {
            dict set leaves [$net getName] $net
        }
    }
    return [dict values $leaves]
}

# CLOCK ARRIVALS
# Mean late arrival of a list of clock pins, ps, at the slow corner
proc top::mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late]} {
            set sum [expr {$sum + $late}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

proc top::tree_pins {root_name} {
    set pins {}
    foreach net [leaf_nets $root_name] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_register $inst]} {
                # the database's name keeps a bus bit's brackets escaped, as get_pins wants them
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

# TREE EDITS
# A clock buffer centred at (x, y) in dbu, fed from the net feed, driving a net of its own
proc top::clock_buffer {master name feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [input_of $buffer] connect $feed
    [$buffer getFirstOutput] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
