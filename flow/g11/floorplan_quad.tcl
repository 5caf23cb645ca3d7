# Grade quad floorplan: the 1.0 GHz sizing, then the core width of the grade
source [file join [file dirname [info script]] .. floorplan_quad.tcl]

# The grade's core width is a setting, and the sizing's own width is only
# reported: the outline grows only where the final layout breaks the
# utilization band.
set sized_width $core_width
set core_width $::env(G11_CORE_WIDTH)
if { $core_width > $::env(G11_CORE_WIDTH_LIMIT) + 1e-6 } {
  utl::error FLW 911 [format "Grade quad: core %.3f um wide, over the %.3f um limit" \
    $core_width $::env(G11_CORE_WIDTH_LIMIT)]
}

set die_width [expr { $core_width + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]

utl::report [format "Grade quad floorplan: core %.3f x %.2f um (sized %.3f), die %.3f x %.2f um\
(%.1f um2), %.1f%% now" $core_width $core_height $sized_width $die_width $die_height \
  [expr { $die_width * $die_height }] [expr { 100.0 * $cell_area / ($core_width * $core_height) }]]
