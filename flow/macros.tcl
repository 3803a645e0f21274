source flow/settings.tcl
source flow/libraries.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

proc macros_of {pattern cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# one column from the south, entries {name orientation align gap}; places snap up to the rows,
# so a channel or gap is never narrower than asked; returns the back-edge gaps
proc stack_column {column_left bottom entries} {
    global column_width row_height site_width core_bottom back_gap
    set y $bottom
    set previous_top {}
    set previous_back 0
    set keepouts {}
    foreach entry $entries {
        lassign $entry name orientation align gap
        lassign [macro_size $name] width height
        set y [expr {$core_bottom + ceil(($y + $gap - $core_bottom) / $row_height - 1e-6) * $row_height}]
        switch $align {
            west { set x $column_left }
            middle { set x [expr {$column_left + ($column_width - $width) / 2}] }
            east { set x [expr {$column_left + $column_width - $width}] }
        }
        set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM

        # pins are on the bottom edge at R0 and on the top edge at MX
        if {$orientation eq "MX" && $previous_back} {
            lappend keepouts [list $column_left $previous_top [expr {$column_left + $column_width}] $y]
        }
        set previous_top [expr {$y + $height}]
        set previous_back [expr {$orientation eq "R0"}]
        set y $previous_top
    }
    return $keepouts
}

# column positions
lassign $band_shares west_share resampler_share butterfly_share
set band_width [expr {$core_right - $core_left - 3 * $column_width}]
set share_sum [expr {$west_share + $resampler_share + $butterfly_share}]
set snapshot_left [expr {$core_left + $band_width * $west_share / $share_sum}]
set fft_left [expr {$snapshot_left + $column_width + $band_width * $resampler_share / $share_sum}]
set east_left [expr {$fft_left + $column_width + $band_width * $butterfly_share / $share_sum}]
puts [format "columns: snapshot %.1f, fft %.1f, east %.1f um; band width %.1f um" \
    $snapshot_left $fft_left $east_left $band_width]

# snapshot column: banks b and b+4 face one pin channel
set banks [macros_of $snapshot_pattern RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $banks] != 8} { error "expected 8 snapshot banks, found [llength $banks]" }
# names sort pair by pair, bank b ahead of bank b+4
set entries {}
for {set pair 0} {$pair < 4} {incr pair} {
    set gap [expr {$pair == 0 ? 0 : $back_gap}]
    lappend entries [list [lindex $banks [expr {2 * $pair}]] MX west $gap]
    lappend entries [list [lindex $banks [expr {2 * $pair + 1}]] R0 west $pin_channel]
}
lassign [macro_size [lindex $banks 0]] width height
set column_height [expr {8 * $height + 4 * $pin_channel + 3 * $back_gap}]
set bottom [expr {$core_bottom + max($column_end, ($core_top - $core_bottom - $column_height) / 2)}]
set keepouts [stack_column $snapshot_left $bottom $entries]
set snapshot_top [expr {$bottom + $column_height}]

# fft column: two pairs of data banks, then twiddles facing the code spectrum
set fft_banks [macros_of $fft_pattern RM_IHPSG13_2P_512x32_c2_bm_bist]
set twiddle [macros_of $twiddle_pattern RM_IHPSG13_1P_512x32_c2_bm_bist]
set code [macros_of $code_pattern RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $fft_banks] != 4 || [llength $twiddle] != 1 || [llength $code] != 1} {
    error "fft column: found [llength $fft_banks] data banks, [llength $twiddle] twiddle and [llength $code] code memories"
}
set entries [list \
    [list [lindex $fft_banks 0] MX middle 0] \
    [list [lindex $fft_banks 1] R0 middle $pin_channel] \
    [list [lindex $fft_banks 2] MX middle $back_gap] \
    [list [lindex $fft_banks 3] R0 middle $pin_channel] \
    [list $twiddle MX east $back_gap] \
    [list $code R0 west $pin_channel]]
set column_height [expr {4 * [lindex [macro_size [lindex $fft_banks 0]] 1] + 2 * $height + 3 * $pin_channel + 2 * $back_gap}]
set bottom [expr {$core_bottom + max($column_end, ($core_top - $core_bottom - $column_height) / 2)}]
lappend keepouts {*}[stack_column $fft_left $bottom $entries]

# east column: accumulator pair at the south end
set accumulators [macros_of $accumulator_pattern RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $accumulators] != 2} { error "expected 2 accumulator banks, found [llength $accumulators]" }
set entries [list [list [lindex $accumulators 0] MX west 0] [list [lindex $accumulators 1] R0 west $pin_channel]]
lappend keepouts {*}[stack_column $east_left [expr {$core_bottom + $column_end}] $entries]

# a column that outgrows the core means too few cells for the outline
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
        error "[$inst getName] ends outside the core; the columns need a taller or wider outline"
    }
}

# back edges that face the core edge across a narrow strip
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MX" && $low - $core_bottom < 2 * $column_end} {
        lappend keepouts [list $left $core_bottom $right $low]
    }
    if {[$inst getOrient] eq "R0" && $core_top - $high < 2 * $column_end} {
        lappend keepouts [list $left $high $right $core_top]
    }
}

# keep-outs over the back-edge gaps
foreach box $keepouts {
    lassign $box left low right high
    if {$high - $low > 0} {
        create_blockage -region [list $left $low $right $high]
    }
}
puts "keep-outs: [llength $keepouts]"

# rows stop 4 um short of every memory, because the kit's well rules (NW.b1, NBL.c, NBL.d) need
# up to 3.2 um of p-well between a cell's n-well and the memories' own wells
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
write_db $build_dir/macros.odb
