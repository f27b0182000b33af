# Reset lines
# A reset tree that repair built for slew and recovery alone can take a whole period to reach a
# register whose clear ends a path into a register that the reset does not hold. Each line here
# runs from the driver of the tree's root, found by going back through the tree's buffers from the
# first pin, to the centroid of its pins, with a buffer each step um; the last one drives the pins,
# which leave the tree, or leaf buffers where they are more than the fanout limit allows. All pins
# of a line must share the root. Returns a list of line, cells and
# length in um.
proc reset_root_iterm {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "reset line: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $driver
        }
        set iterm [$inst findITerm A]
    }
}

proc line_units {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc line_pin_centre {iterm} {
    set box [$iterm getBBox]
    set units [line_units]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# the inputs below a driver's net, through its buffers, more than a distance in um from the driver
proc far_loads {driver distance} {
    lassign [line_pin_centre $driver] x0 y0
    set loads {}
    set nets [list [$driver getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                continue
            }
            lassign [line_pin_centre $iterm] x y
            if {abs($x - $x0) + abs($y - $y0) > $distance} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc build_reset_lines {lines step master {fanout 8} {from_root 0}} {
    set block [ord::get_db_block]
    set table {}
    foreach {line patterns} $lines {
        set iterms {}
        # far:PIN:UM takes the loads of a register's output more than UM from it
        # a placement that keeps every load near the register needs no line
        if {[regexp {^far:(.+):([0-9.]+)$} $patterns -> driver_pin distance]} {
            lassign [split $driver_pin /] inst_name term_name
            set iterms [far_loads [[$block findInst $inst_name] findITerm $term_name] $distance]
            if {![llength $iterms]} {
                puts "reset line $line: no load of $driver_pin beyond $distance um, none built"
                continue
            }
        } else {
            foreach pin [get_pins $patterns] {
                lassign [split [get_full_name $pin] /] inst_name term_name
                lappend iterms [[$block findInst $inst_name] findITerm $term_name]
            }
        }
        if {![llength $iterms]} {
            error "reset line $line: no pin matches $patterns"
        }
        set root [reset_root_iterm [lindex $iterms 0]]
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            if {[reset_root_iterm $iterm] ne $root} {
                error "reset line $line: [[$iterm getInst] getName] hangs on another root"
            }
            lassign [line_pin_centre $iterm] px py
            set x [expr {$x + $px / [llength $iterms]}]
            set y [expr {$y + $py / [llength $iterms]}]
        }
        lassign [line_pin_centre $root] x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        set count [expr {max(1, int(ceil($length / $step)))}]
        set net [$root getNet]
        set cells {}
        for {set index 1} {$index <= $count} {incr index} {
            # an L: along x first, then along y
            # from_root puts the first cell at the root, so that a held root drives no long wire
            set run [expr {$length * ($index - $from_root) / $count}]
            set dx [expr {abs($x - $x0)}]
            if {$run <= $dx} {
                set px [expr {$x0 + ($x > $x0 ? $run : -$run)}]
                set py $y0
            } else {
                set px $x
                set py [expr {$y0 + ($y > $y0 ? 1 : -1) * ($run - $dx)}]
            }
            set name reset_line_${line}_$index
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation [expr {round($px * [line_units])}] [expr {round($py * [line_units])}]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            set net $output
            lappend cells $name
        }
        # the line's end drives at most fanout pins: more are split among leaf buffers, each at the
        # centroid of its pins, in the order of their x
        if {[llength $iterms] > $fanout} {
            set sorted [lsort -command {apply {{a b} {
                expr {[lindex [line_pin_centre $a] 0] < [lindex [line_pin_centre $b] 0] ? -1 : 1}
            }}} $iterms]
            set groups [expr {int(ceil(double([llength $sorted]) / $fanout))}]
            set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
            for {set group 0} {$group < $groups} {incr group} {
                set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set gx 0.0
                set gy 0.0
                foreach iterm $members {
                    lassign [line_pin_centre $iterm] px py
                    set gx [expr {$gx + $px / [llength $members]}]
                    set gy [expr {$gy + $py / [llength $members]}]
                }
                set name reset_line_${line}_leaf_$group
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                $inst setLocation [expr {round($gx * [line_units])}] [expr {round($gy * [line_units])}]
                $inst setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_net]
                [$inst findITerm A] connect $net
                [$inst findITerm X] connect $output
                lappend cells $name
                foreach iterm $members {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
        } else {
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lappend table $line $cells [format %.0f $length]
        puts [format "reset line %s: %d pins, root %s, %.0f um, %d cells" $line [llength $iterms] \
            [[$root getInst] getName] $length [llength $cells]]
    }
    return $table
}

# Line roots held from repair
# Repair after the tree rebuffers a root's net and can hang a line's first cell at the end of the
# tree's buffers, which puts them back on the path the line was built to skip. A buffer at the root
# takes the tree's loads, and the root net, which then carries only that buffer and the lines, is
# held from repair.
proc hold_line_roots {master} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {![regexp {^reset_line_[a-z_]+_1$} [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {[lsearch -exact $roots $net] < 0} {
            lappend roots $net
        }
    }
    set index 0
    foreach net $roots {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![string match reset_line_* [[$iterm getInst] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set name reset_tree_$index
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation {*}[[$driver getInst] getLocation]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        set_dont_touch [get_nets [$net getName]]
        set_dont_touch [get_cells $name]
        puts [format "reset line root %s: %d tree loads behind %s, net held" [[$driver getInst] getName] [llength $loads] $name]
        incr index
    }
}

# cells moved a share of the way from their centroid toward a target cell, before legalization
proc pull_cells {patterns target share} {
    set block [ord::get_db_block]
    set insts {}
    foreach cell [get_cells $patterns] {
        lappend insts [$block findInst [get_full_name $cell]]
    }
    set target_inst [$block findInst [get_full_name [get_cells $target]]]
    if {![llength $insts] || $target_inst eq "NULL"} {
        error "pull: nothing matches $patterns or $target"
    }
    set cx 0.0
    set cy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set cx [expr {$cx + double($ix) / [llength $insts]}]
        set cy [expr {$cy + double($iy) / [llength $insts]}]
    }
    lassign [$target_inst getLocation] tx ty
    set dx [expr {round(($tx - $cx) * $share)}]
    set dy [expr {round(($ty - $cy) * $share)}]
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
    }
    puts [format "pull: %d cells moved by %.1f, %.1f um toward %s" [llength $insts] [expr {$dx / double([line_units])}] \
        [expr {$dy / double([line_units])}] \
        [$target_inst getName]]
    return $insts
}

# Clock delay at a group of clock pins
# A chain of count cells of master between the pins' leaf net and the pins, which leave the leaf.
# Used where registers of one clock feed a register of a later clock, so that hold is met by the
# launch's own clock and not by delay cells on the data path.
proc delay_clock_pins {patterns master count prefix} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [get_pins $patterns] {
        lassign [split [get_full_name $pin] /] inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    if {![dict size $leaves]} {
        error "clock delay $prefix: no pin matches $patterns"
    }
    set cells {}
    set leaf_index 0
    dict for {leaf iterms} $leaves {
        set net [$block findNet $leaf]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] ix iy
            set x [expr {$x + $ix / [llength $iterms]}]
            set y [expr {$y + $iy / [llength $iterms]}]
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${leaf_index}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${prefix}_${leaf_index}_${index}_net]
            $output setSigType CLOCK
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            set net $output
            lappend cells $inst
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        puts "clock delay $prefix: [llength $iterms] pins of leaf $leaf behind $count cells of $master"
        incr leaf_index
    }
    return $cells
}
