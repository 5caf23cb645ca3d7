# Design rule check of the ECO's routed DEF, every net as a signal net again
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)

drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set stream [open $::env(ECO_DRC_REPORT)]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "design rule violations: $violations"
if { $violations > 0 } {
  error "$violations design rule violations, see $::env(ECO_DRC_REPORT)"
}
