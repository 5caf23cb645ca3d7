#!/bin/sh
# Proofs of the 1.1 GHz grade's read port change against release 1.3:
# tools/g11_prove.sh slice|slice-bad|unit BASE GRADE OUT
# BASE and GRADE hold rtl/ of release 1.3 and of the grade. Exit 0 when the
# case ends as it must (slice: equal, slice-bad: a difference at raddr),
# else 1.
set -u
case_name=$1
base=$(realpath "$2")
grade=$(realpath "$3")
out=$4
lib_dir=${ASAP7_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${G11_PROVE_THREADS:-2}

rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")
cd "$out" || exit 1

# libraries, as for the project's synthesis
libs=""
lib_list=""
for vt in RVT LVT SLVT; do
  for lib in $(ls "$lib_dir"/asap7sc7p5t_*_"$vt"_SS_nldm_2*.lib* | sort); do
    libs="$libs --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
  done
done
test -n "$libs" || { echo "g11-prove: no libraries in $lib_dir"; exit 1; }

# The grade's slice drives ren and raddr one cycle ahead of release 1.3's, so
# the candidate puts one register behind them before the comparison.
cat > ahead.sv <<'EOF'
module g11_slice_ahead (
  input  logic        cclk,
  input  logic        rst_n,
  input  logic [6:0]  wr_gray,
  input  logic        lane_down,
  input  logic        mode_align,
  input  logic        mode_up,
  input  logic        group_read,
  output logic        ren,
  output logic [5:0]  raddr,
  input  logic [63:0] rdata,
  output logic [41:0] word,
  output logic        loaded,
  output logic        holding,
  output logic        head_valid,
  output logic        too_deep,
  output logic        overflow
);

  logic       ren_next;
  logic [5:0] raddr_next;

  vborx_read_slice u_slice (
    .cclk       (cclk),
    .rst_n      (rst_n),
    .wr_gray    (wr_gray),
    .lane_down  (lane_down),
    .mode_align (mode_align),
    .mode_up    (mode_up),
    .group_read (group_read),
    .ren        (ren_next),
    .raddr      (raddr_next),
    .rdata      (rdata),
    .word       (word),
    .loaded     (loaded),
    .holding    (holding),
    .head_valid (head_valid),
    .too_deep   (too_deep),
    .overflow   (overflow)
  );

  always_ff @(posedge cclk) begin
    ren   <= ren_next;
    raddr <= raddr_next;
  end

endmodule
EOF

# one read slice and its lane buffer, the SRAM's model read as logic, and
# the write port on the falling edge of the same clock
cat > unit.sv <<'EOF'
module g11_read_unit (
  input  logic        cclk,
  input  logic        rst_n,
  input  logic [6:0]  wr_gray,
  input  logic        lane_down,
  input  logic        mode_align,
  input  logic        mode_up,
  input  logic        group_read,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [50:0] wdata,
  output logic [41:0] word,
  output logic        loaded,
  output logic        holding,
  output logic        head_valid,
  output logic        too_deep,
  output logic        overflow
);

  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata;

  vborx_read_slice u_slice (
    .cclk       (cclk),
    .rst_n      (rst_n),
    .wr_gray    (wr_gray),
    .lane_down  (lane_down),
    .mode_align (mode_align),
    .mode_up    (mode_up),
    .group_read (group_read),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (rdata),
    .word       (word),
    .loaded     (loaded),
    .holding    (holding),
    .head_valid (head_valid),
    .too_deep   (too_deep),
    .overflow   (overflow)
  );

  vborx_lane_ram u_ram (
    .wclk  (cclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .rclk  (cclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata)
  );

endmodule
EOF

# the case's golden, candidate and top modules
slice_files="rtl/vborx_read_slice.sv rtl/vborx_sync.sv"
case $case_name in
  slice)
    golden_top=vborx_read_slice
    golden_files=$slice_files
    candidate_top=g11_slice_ahead
    candidate_rtl=$grade
    candidate_files="$slice_files"
    candidate_extra=ahead.sv
    ;;
  slice-bad)
    # The grade's slice with the SRAM fed from the registers' outputs, as a
    # plain rising-edge read would be, which reads one cycle late.
    golden_top=vborx_read_slice
    golden_files=$slice_files
    candidate_top=g11_slice_ahead
    mkdir -p bad/rtl
    cp "$grade/rtl/vborx_sync.sv" bad/rtl/
    sed -e 's/^\(  assign ren  *= \)read_enable_next;$/\1read_enable;/' \
        -e 's/^\(  assign raddr  *= \)read_pointer_next\[5:0\];$/\1read_pointer[5:0];/' \
        "$grade/rtl/vborx_read_slice.sv" > bad/rtl/vborx_read_slice.sv
    test "$(diff "$grade/rtl/vborx_read_slice.sv" bad/rtl/vborx_read_slice.sv | grep -c '^>')" -eq 2 \
      || { echo "g11-prove: the bad slice was not made (2 lines to change)"; exit 1; }
    candidate_rtl=$out/bad
    candidate_files="$slice_files"
    candidate_extra=ahead.sv
    ;;
  unit)
    golden_top=g11_read_unit
    golden_files="$slice_files rtl/vborx_lane_ram.sv rtl/fakeregfile_64x64.sv"
    candidate_top=g11_read_unit
    candidate_rtl=$grade
    candidate_files=$golden_files
    candidate_extra=unit.sv
    ;;
  *)
    echo "g11-prove: unknown case $case_name"
    exit 1
    ;;
esac
if [ "$case_name" = unit ]; then golden_extra=unit.sv; else golden_extra=; fi

# golden: release 1.3's RTL as a reference
gatesyn ref --top $golden_top -o in/golden.v --findings golden.findings \
  $golden_extra $(for file in $golden_files; do echo "$base/$file"; done) > golden.log 2>&1 \
  || { tail -20 golden.log; exit 1; }
golden_x=free
grep -qs '^x ' golden.findings && golden_x=dont_care

# candidate: the grade synthesized, the SRAM's model as logic where it is read
gatesyn --top $candidate_top $libs --threads "$threads" --same-polarity \
  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --stages in/stages -o in/candidate.v \
  $candidate_extra $(for file in $candidate_files; do echo "$candidate_rtl/$file"; done) > candidate.log 2>&1 \
  || { tail -20 candidate.log; exit 1; }
grep -h 'FLOW-040' candidate.log

# The slice's reset is synchronous, so three ticks with rst_n low clear
# every register that has one.
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [cclk]
reset: {rst_n: 0}
reset_cycles: 3
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h 'Verdict\|Found difference for PO' eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'

case $case_name in
  slice-bad)
    if [ $status -eq 1 ] && grep -q 'Found difference for PO: raddr' eqcheck.out; then
      echo "g11-prove slice-bad: the late read address was found"
      exit 0
    fi
    echo "g11-prove slice-bad: FAIL (exit $status, a difference at raddr was expected)"
    exit 1
    ;;
  *)
    if [ $status -eq 0 ]; then
      echo "g11-prove $case_name: equivalent"
      exit 0
    fi
    echo "g11-prove $case_name: FAIL (exit $status)"
    exit 1
    ;;
esac
