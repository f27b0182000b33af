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
set spare_sample 20.0
set spare_share 0.01

proc is_spare {inst} {
    string match ${::spare_prefix}* [$inst getName]
}

proc spare_flop {inst} {
    expr {[is_spare $inst] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# places where a standard cell can stand: every row piece at rows about one pitch apart, the
# first and last rows included, each piece from end to end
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
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set pieces [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 2}] $row
    }
    set heights [lsort -integer [dict keys $pieces]]
    set chosen [list [lindex $heights 0]]
    foreach y [lrange $heights 1 end-1] {
        if {$y - [lindex $chosen end] >= $pitch} {
            lappend chosen $y
        }
    }
    if {[lindex $heights end] != [lindex $chosen end]} {
        lappend chosen [lindex $heights end]
    }

    set samples {}
    set line 0
    foreach y $chosen {
        foreach row [dict get $pieces $y] {
            set box [$row getBBox]
            set xs {}
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x $pitch} {
                lappend xs $x
            }
            lappend xs [$box xMax]
            set step 0
            foreach x $xs {
                set free 1
                foreach keepout $keepouts {
                    lassign $keepout x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend samples [list $x $y $row [expr {$line % 2 == 0 && $step % 2 == 0}]]
                }
                incr step
            }
        }
        incr line
    }
    return $samples
}

proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# distance from each sample to its nearest centre
proc spare_nearest {xs ys centres} {
    set nearest {}
    foreach x $xs y $ys {
        set best inf
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend nearest $best
    }
    return $nearest
}

# group centres: one at each unit's registers, then where rows are still out of reach
# The reach is aimed short by one sample pitch, so that points between the samples are in reach too.
proc spare_centres {samples units} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {($::spare_reach - $::spare_sample) * $dbu}]
    set xs [lmap sample $samples { lindex $sample 0 }]
    set ys [lmap sample $samples { lindex $sample 1 }]
    set count [llength $samples]
    set centres {}
    foreach unit $units {
        set sum_x 0.0
        set sum_y 0.0
        set members 0
        foreach inst [$block getInsts] {
            if {![string match $unit [string map {\\ {}} [$inst getName]]] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr members
        }
        if {$members == 0} {
            error "spares: no cell matches $unit"
        }
        set mean_x [expr {$sum_x / $members}]
        set mean_y [expr {$sum_y / $members}]
        set best 0
        set best_distance inf
        for {set index 0} {$index < $count} {incr index} {
            set distance [expr {abs([lindex $xs $index] - $mean_x) + abs([lindex $ys $index] - $mean_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend centres [list {*}[lindex $samples $best] $unit]
    }

    # places that may take a group, on a lattice of twice the sample pitch, with the samples each reaches
    set candidates {}
    for {set index 0} {$index < $count} {incr index} {
        if {![lindex $samples $index 3]} continue
        set x [lindex $xs $index]
        set y [lindex $ys $index]
        set near {}
        set other 0
        foreach ox $xs oy $ys {
            if {abs($ox - $x) + abs($oy - $y) <= $reach} {
                lappend near $other
            }
            incr other
        }
        lappend candidates [list $index $near]
    }

    # Groups are added until every sample is in reach, each at the place that reaches most open
    # samples: once among all places, and once among those that reach the open sample farthest
    # from every group. The way that needs fewer groups is kept.
    set unit_centres $centres
    set ways {}
    foreach way {most farthest} {
        set centres $unit_centres
        while 1 {
            set nearest [spare_nearest $xs $ys $centres]
            set far -1
            set far_distance $reach
            set open [dict create]
            set index 0
            foreach distance $nearest {
                if {$distance > $reach} {
                    dict set open $index 1
                }
                if {$distance > $far_distance} {
                    set far $index
                    set far_distance $distance
                }
                incr index
            }
            if {$far < 0} break
            set best ""
            set best_count 0
            foreach candidate $candidates {
                if {$way eq "farthest" && $far ni [lindex $candidate 1]} continue
                set reached 0
                foreach other [lindex $candidate 1] {
                    if {[dict exists $open $other]} {
                        incr reached
                    }
                }
                if {$reached > $best_count} {
                    set best $candidate
                    set best_count $reached
                }
            }
            if {$best eq ""} {
                error "spares: no place reaches the row sample at [expr {[lindex $xs $far] / $dbu}] [expr {[lindex $ys $far] / $dbu}]"
            }
            lappend centres [list {*}[lindex $samples [lindex $best 0]] reach]
        }
        dict set ways $way $centres
    }
    set centres [dict get $ways most]
    if {[llength [dict get $ways farthest]] < [llength $centres]} {
        set centres [dict get $ways farthest]
    }
    puts "spares: [llength [dict get $ways most]] groups by most samples reached, [llength [dict get $ways farthest]] by the farthest sample first"

    # two groups for reach that one place can stand for, and groups that others make redundant
    set first_free [llength $units]
    set changed 1
    while {$changed} {
        set changed 0
        set covers {}
        foreach x $xs y $ys {
            set cover {}
            set number 0
            foreach centre $centres {
                if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
                    lappend cover $number
                }
                incr number
            }
            lappend covers $cover
        }
        for {set first $first_free} {$first < [llength $centres] && !$changed} {incr first} {
            set needed 0
            foreach cover $covers {
                if {$cover eq [list $first]} {
                    set needed 1
                    break
                }
            }
            if {!$needed} {
                set centres [lreplace $centres $first $first]
                set changed 1
                break
            }
            for {set second [expr {$first + 1}]} {$second < [llength $centres] && !$changed} {incr second} {
                set alone {}
                set index 0
                foreach cover $covers {
                    set left 0
                    foreach number $cover {
                        if {$number != $first && $number != $second} {
                            set left 1
                            break
                        }
                    }
                    if {!$left} {
                        lappend alone $index
                    }
                    incr index
                }
                foreach candidate $candidates {
                    set place [lindex $candidate 0]
                    set x [lindex $xs $place]
                    set y [lindex $ys $place]
                    set all 1
                    foreach index $alone {
                        if {abs([lindex $xs $index] - $x) + abs([lindex $ys $index] - $y) > $reach} {
                            set all 0
                            break
                        }
                    }
                    if {$all} {
                        set rest [lreplace [lreplace $centres $second $second] $first $first]
                        set centres [concat $rest [list [list {*}[lindex $samples $place] reach]]]
                        set changed 1
                        break
                    }
                }
            }
        }
    }

    # at least the minimum share of the logic cells, added where the reach is longest
    set logic 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![is_spare $inst]} {
            incr logic
        }
    }
    set group_size [tcl::mathop::+ {*}[dict values $::spare_group]]
    while {[llength $centres] * $group_size < $::spare_share * $logic} {
        set nearest [spare_nearest $xs $ys $centres]
        set far [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]
        lappend centres [list {*}[lindex $samples $far] share]
    }
    puts [format "spares: %d groups of %d for %d logic cells" [llength $centres] $group_size $logic]

    puts [format "spares: %d groups, every one of %d row samples within %.0f um of a group" \
        [llength $centres] $count [expr {[tcl::mathfunc::max {*}[spare_nearest $xs $ys $centres]] / $dbu}]]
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
            [expr {[lindex $centre 1] / double($dbu)}] [lindex $centre end]]
        incr number
    }
    puts "spares: $number groups, $spares spare cells and $ties tie cells"
}

# centre of each group's cells as placed
proc spare_landed {} {
    set block [ord::get_db_block]
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![is_spare $inst] || ![regexp "^${::spare_prefix}g(\\d+)_" [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set centres {}
    dict for {group points} $sums {
        set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
        set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
        lappend centres [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}] $group]
    }
    return $centres
}

# Where the rows around a group are full, legalization can push its cells a hundred microns and
# more from the centre it was planned at. The reach is judged again from where the groups landed,
# and a group goes to the farthest sample still out of reach until none is left.
proc settle_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {($::spare_reach - $::spare_sample) * $dbu}]
    set samples [spare_samples]
    set xs [lmap sample $samples { lindex $sample 0 }]
    set ys [lmap sample $samples { lindex $sample 1 }]
    set added 0
    for {set round 0} {$round < 10} {incr round} {
        set centres [spare_landed]
        set nearest [spare_nearest $xs $ys $centres]
        set farthest [tcl::mathfunc::max {*}$nearest]
        set far [lsearch -exact $nearest $farthest]
        puts [format "spares: %d groups as placed, farthest row sample %.0f um from a group at %.1f %.1f" \
            [llength $centres] [expr {$farthest / $dbu}] [expr {[lindex $xs $far] / double($dbu)}] \
            [expr {[lindex $ys $far] / double($dbu)}]]
        if {$farthest <= $reach} {
            return $added
        }
        set number [expr {[tcl::mathfunc::max {*}[lmap centre $centres { scan [lindex $centre 2] %d }]] + 1}]
        add_spare_group $::spare_prefix $number [lindex $samples $far]
        incr added
        detailed_placement
    }
    error "spares: row samples still out of reach after $added added groups"
}
