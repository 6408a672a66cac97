# ==============================================================================
# outline.tcl : die and core from synthesized cell and macro area
# ==============================================================================

# initialize_floorplan -utilization sizes the core from the standard cells
# alone, so the macros would be left out of the 52%. The core is derived here
# instead and handed to the stock floorplan step as DIE_AREA and CORE_AREA.

source $::env(PROJECT_DIR)/flow/footprint.tcl
lassign [footprint_area [ord::get_db_block]] cell_area macro_area

# Height in whole rows, width twice the height
set row_height  0.270
set target      [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $target}]
set rows        [expr {round(sqrt($core_area / $::env(OUTLINE_ASPECT)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$::env(OUTLINE_ASPECT) * $core_height}]


# Once the outline is frozen (OUTLINE_FROZEN, width and height in um, from
# the specification), it no longer follows the synthesized area, and the
# start utilization is reported against it.
if {[info exists ::env(OUTLINE_FROZEN)] && [llength $::env(OUTLINE_FROZEN)] == 2} {
    lassign $::env(OUTLINE_FROZEN) core_width core_height
}
set outline [list 0 0 [format %.3f $core_width] [format %.3f $core_height]]
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
