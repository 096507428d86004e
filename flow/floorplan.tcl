# Floorplan

source flow/load.tcl

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells in %.1f um2, macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core at the target utilization and outline
# The height is rounded to whole rows and the width to whole sites, so the ratio moves by under a site.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_aspect * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: core %.3f x %.3f um, %d rows, utilization %.1f%%" \
    $core_width $core_height $rows [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Read the die limit from the locked limits: the maximum of the goal on die_area_um2
# A file without that goal stops the stage, so that no configuration is laid out without its limit.
proc read_die_limit {path} {
    set text [open $path]
    set goal ""
    set limit ""
    while {[gets $text line] >= 0} {
        if {[regexp {^\s*\[\[} $line]} {
            set goal ""
        } elseif {[regexp {^\s*figure\s*=\s*"([^"]*)"} $line -> figure]} {
            set goal $figure
        } elseif {$goal eq "die_area_um2" && [regexp {^\s*max\s*=\s*([0-9.]+)\s*$} $line -> value]} {
            set limit $value
        }
    }
    close $text
    if {$limit eq ""} {
        error "floorplan: $path has no maximum for die_area_um2"
    }
    return $limit
}
set die_area_limit [read_die_limit $::env(DIE_LIMITS)]

# Stop on a die over the limit rather than shrink it silently
set die_area [expr {$die_width * $die_height}]
if {$die_area > $die_area_limit} {
    error [format "floorplan: die %.3f x %.3f um is %.1f um2, over the limit of %.1f um2 in %s" \
        $die_width $die_height $die_area $die_area_limit $::env(DIE_LIMITS)]
}
puts [format "floorplan: die %.3f x %.3f um, %.1f um2 of at most %.1f um2" $die_width $die_height $die_area $die_area_limit]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
    make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl
source flow/taps.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
