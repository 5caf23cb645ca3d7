# Grade top floorplan: the 1.0 GHz sizing, then the 1.0 GHz core
source [file join [file dirname [info script]] .. floorplan_top.tcl]

# The core must still hold the quad column and the SRAM columns that the
# sizing asks for.
lassign $::env(G11_CORE_AREA) fixed_width fixed_height
if { $fixed_width < $least - 1e-6 || $fixed_height < $column - 1e-6 } {
  utl::error FLW 912 [format "Grade top: core %.3f x %.3f um is short of %.3f x %.3f um" \
    $fixed_width $fixed_height $least $column]
}

set sized "$core_width x $core_height"
set core_width $fixed_width
set core_height $fixed_height
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] \
  [expr { $margin + $core_height }]]

utl::report [format "Grade top floorplan: core %.3f x %.3f um (sized %s), die %.3f x %.3f um,\
utilization %.1f%% at the allowance" $core_width $core_height $sized $die_width $die_height \
  [expr { 100.0 * $own / ($core_width * $core_height - $quad_area) }]]
