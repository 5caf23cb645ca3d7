#!/bin/sh
# Proof of two small combinational modules for the ECO's patch derivation,
# run in the folder above the modules:
# tools/eco_prove.sh GOLDEN.v CANDIDATE.v TOP WAVES.vcd
# Exit 0: equal; 1: different, with a difference in WAVES; else no answer.
# The modules hold no clock, so the rule against pulses is left off.
cat > job.yaml <<JOB
input_paths: ['$1', '$2']
verilog_design1_top: '$3'
verilog_design2_top: '$3'
control_rule: off
trace_vcd: '$4'
threads: 1
budget_wall_s: 600
report_json: 'report.json'
JOB
exec eqcheck --config job.yaml
