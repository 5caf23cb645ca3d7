# The flat view, every quad copy in place, in the mode and corner of
# CHECK_MODE and CHECK_CORNER
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set ::env(CHECK_LEVEL) flat
source [file join [file dirname [info script]] timing_view.tcl]
