# spare cell groups
set spare_group {
    sg13g2_sdfrbpq_1 2
    sg13g2_inv_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_nor3_1 2
    sg13g2_a21o_1 1
    sg13g2_o21ai_1 1
    sg13g2_or2_1 1
    sg13g2_and2_1 1
    sg13g2_mux2_1 2
    sg13g2_buf_2 1
    sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_reach 440.0
set spare_sample 40.0
set spare_share 0.01

proc is_spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

proc spare_flop {inst} {
    expr {[is_spare $inst] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# places where a standard cell can stand, on a lattice of the sample pitch
proc spare_samples {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($::spare_sample * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [list 0 0 0 0]
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lappend keepouts [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set samples {}
    set last_y -inf
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y - $last_y < $pitch} continue
        set last_y $y
        for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
            set free 1
            foreach keepout $keepouts {
                lassign $keepout x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend samples [list $x $y $row]
            }
        }
    }
    return $samples
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# group centres: one at each unit's cells, then where most row area is still out of reach
proc spare_centres {samples units} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::spare_reach * $dbu}]
    set centres {}
    foreach unit $units {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach inst [$block getInsts] {
            if {![string match $unit [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        if {$count == 0} {
            error "spares: no cell matches $unit"
        }
        set mean [list [expr {$xs / $count}] [expr {$ys / $count}]]
        set best ""
        set best_distance inf
        foreach sample $samples {
            set distance [spare_distance $sample $mean]
            if {$distance < $best_distance} {
                set best $sample
                set best_distance $distance
            }
        }
        lappend centres [list {*}$best $unit]
    }

    set open {}
    for {set index 0} {$index < [llength $samples]} {incr index} {
        set sample [lindex $samples $index]
        set covered 0
        foreach centre $centres {
            if {[spare_distance $sample $centre] <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            dict set open $index 1
        }
    }
    set candidates {}
    for {set index 0} {$index < [llength $samples]} {incr index} {
        set sample [lindex $samples $index]
        set near {}
        for {set other 0} {$other < [llength $samples]} {incr other} {
            if {[spare_distance $sample [lindex $samples $other]] <= $reach} {
                lappend near $other
            }
        }
        lappend candidates [list $index $near]
    }
    # Each new group covers the open sample farthest from every group, and of the places that do,
    # the one that covers most open samples.
    while {[dict size $open]} {
        set far ""
        set far_distance -1
        foreach index [dict keys $open] {
            set nearest inf
            foreach centre $centres {
                set nearest [expr {min($nearest, [spare_distance [lindex $samples $index] $centre])}]
            }
            if {$nearest > $far_distance} {
                set far $index
                set far_distance $nearest
            }
        }
        set best ""
        set best_count 0
        foreach candidate $candidates {
            if {$far ni [lindex $candidate 1]} continue
            set count 0
            foreach other [lindex $candidate 1] {
                if {[dict exists $open $other]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lappend centres [list {*}[lindex $samples [lindex $best 0]] reach]
        foreach other [lindex $best 1] {
            dict unset open $other
        }
    }

    # two groups for reach that one place can stand for
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $centres]
        for {set first [llength $units]} {$first < $count && !$merged} {incr first} {
            for {set second [expr {$first + 1}]} {$second < $count && !$merged} {incr second} {
                set others [lreplace [lreplace $centres $second $second] $first $first]
                set alone {}
                foreach sample $samples {
                    set covered 0
                    foreach centre $others {
                        if {[spare_distance $sample $centre] <= $reach} {
                            set covered 1
                            break
                        }
                    }
                    if {!$covered} {
                        lappend alone $sample
                    }
                }
                foreach candidate $candidates {
                    set place [lindex $samples [lindex $candidate 0]]
                    set all 1
                    foreach sample $alone {
                        if {[spare_distance $sample $place] > $reach} {
                            set all 0
                            break
                        }
                    }
                    if {$all} {
                        set centres [concat $others [list [list {*}$place reach]]]
                        set merged 1
                        break
                    }
                }
            }
        }
    }

    # groups placed for reach that others make redundant, latest first
    for {set index [expr {[llength $centres] - 1}]} {$index >= [llength $units]} {incr index -1} {
        set others [lreplace $centres $index $index]
        set needed 0
        foreach sample $samples {
            set covered 0
            foreach centre $others {
                if {[spare_distance $sample $centre] <= $reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            set centres $others
        }
    }

    # At least the minimum share of the logic cells, added where the reach is longest
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![is_spare $inst]} {
            incr logic
        }
    }
    set group_size [tcl::mathop::+ {*}[dict values $::spare_group]]
    while {[llength $centres] * $group_size < $::spare_share * $logic} {
        set far ""
        set far_distance -1
        foreach sample $samples {
            set nearest inf
            foreach centre $centres {
                set nearest [expr {min($nearest, [spare_distance $sample $centre])}]
            }
            if {$nearest > $far_distance} {
                set far $sample
                set far_distance $nearest
            }
        }
        lappend centres [list {*}$far share]
    }
    puts [format "spares: %d groups of %d for %d logic cells" [llength $centres] $group_size $logic]

    set farthest 0
    foreach sample $samples {
        set nearest inf
        foreach centre $centres {
            set nearest [expr {min($nearest, [spare_distance $sample $centre])}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "spares: %d groups, every one of %d row samples within %.0f um of a group" \
        [llength $centres] [llength $samples] [expr {$farthest / $dbu}]]
    return $centres
}

# The cells of a group start side by side in the rows at its centre, and the next legalization
# puts them on free sites nearby. Every input goes to a tie-low cell of the group, eight to a tie
# cell, and outputs stay open.
proc add_spare_group {prefix number centre} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $centre x y row
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set group [format "%sg%02d" $prefix $number]
    set cells {}
    dict for {master count} $::spare_group {
        set type [string map {sg13g2_ ""} $master]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block [$db findMaster $master] ${group}_${type}_$index]
        }
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
        set number [llength $ties]
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${group}_tie_$number]
        set net [odb::dbNet_create $block ${group}_low_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    lappend ties [odb::dbInst_create $block [$db findMaster $::spare_high] ${group}_high_0]

    set width 0
    foreach inst [concat $cells $ties] {
        incr width [[$inst getMaster] getWidth]
    }
    set lines 3
    set span [expr {$width / $lines + [[[lindex $cells 0] getMaster] getWidth]}]
    set left [expr {$x - $span / 2}]
    set left [expr {$left - $left % $site}]
    set line 0
    set cursor $left
    foreach inst [concat $cells $ties] {
        if {$cursor - $left > $span} {
            incr line
            set cursor $left
        }
        $inst setLocation $cursor [expr {[[$row getBBox] yMin] + ($line - 1) * $height}]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        $inst setDoNotTouch 1
    }
    list [llength $cells] [llength $ties]
}

proc place_spares {units} {
    set samples [spare_samples]
    if {![llength $samples]} {
        error "spares: no row sample outside the macros and blockages"
    }
    set number 0
    set spares 0
    set ties 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach centre [spare_centres $samples $units] {
        lassign [add_spare_group $::spare_prefix $number $centre] cells tie_cells
        incr spares $cells
        incr ties $tie_cells
        puts [format "spares: group %02d at %.1f %.1f (%s)" $number [expr {[lindex $centre 0] / double($dbu)}] \
            [expr {[lindex $centre 1] / double($dbu)}] [lindex $centre 3]]
        incr number
    }
    puts "spares: $number groups, $spares spare cells and $ties tie cells"
}
