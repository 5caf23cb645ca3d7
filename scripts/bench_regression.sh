#!/bin/bash
# Seed regression of the testbench on one or more builds
#
#   bench_regression.sh OUT KNOWN TABLE JOBS SEEDS NAME=BINARY=DESIGN_JSON[=PERIOD_NS] ...
#
# PERIOD_NS is the bench's +period_ns (cclk, and with it the lane-rate
# ceiling), 1.0 if left out. The table keeps each run's STIMULUS line, so
# that runs of two benches or two periods can be compared by what they drew.
#
# REGRESSION_PLUSARGS is added to every run (the damaged case uses +break=1),
# and REGRESSION_RUNS, if set, keeps only the runs that it names.
set -u

# one run: writes its row to the file given last
if [ "${1:-}" = "--one" ]; then
  name=$2 binary=$3 run=$4 seed=$5 period=$6 limit=$7 log=$8 row=$9
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout -k 5 "$limit" "$binary" +test="$run" +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+1 \
    +seed="$seed" ${REGRESSION_PLUSARGS:-} > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%.1f", end - start }')
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  first=$(grep -m 1 'ERROR' "$log")
  result=FAIL
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    check="time-out: still running after $limit s"
  elif [ $status -gt 128 ]; then
    check="crashed with signal $((status - 128))${first:+, $first}"
  elif [ -z "$last" ]; then
    check="no BENCH line (exit status $status)${first:+, $first}"
  elif [ $status -ne 0 ]; then
    check="exit status $status${first:+, $first}"
  elif [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
    check=${first:-BENCH FAIL without an ERROR line}
  elif awk -v seconds="$seconds" -v limit="$limit" 'BEGIN { exit !(seconds > limit) }'; then
    check="$seconds s of wall time, over the $limit s limit"
  else
    result=PASS
    check=
  fi
  stimulus=$(grep -m 1 '^STIMULUS ' "$log" | sed 's/^STIMULUS //')
  printf '%s,%s,%s,%s,%s,%s,"%s","%s"\n' "$name" "$run" "$seed" "$period" "$result" "$seconds" \
    "${stimulus//\"/\"\"}" "${check//\"/\"\"}" > "$row"
  exit 0
fi

out=$1 known=$2 table=$3 jobs=$4 seeds=$5
shift 5
mkdir -p "$out/logs" "$out/rows"
rm -f "$out"/rows/*.csv "$out"/logs/*.log

# jobs in table order: build, then run as design.json lists them, then seed
: > "$out/jobs.txt"
names=
for bench in "$@"; do
  IFS='=' read -r name binary design period <<< "$bench"
  period=${period:-1.0}
  names="$names $name"
  test -x "$binary" || { echo "FAIL $name: no bench at $binary"; exit 1; }
  limit=$(jq -r '.bench.seconds' "$design")
  for run in $(jq -r '.bench.plusargs[] | sub("\\+test=";"")' "$design"); do
    if [ -n "${REGRESSION_RUNS:-}" ] && ! [[ " $REGRESSION_RUNS " == *" $run "* ]]; then
      continue
    fi
    for seed in $seeds; do
      tag="${name//[^A-Za-z0-9]/_}.$run.$seed"
      echo "$name $binary $run $seed $period $limit $out/logs/$tag.log $out/rows/$tag.csv" >> "$out/jobs.txt"
    done
  done
done
total=$(wc -l < "$out/jobs.txt")
echo "regression: $total runs, $jobs at a time, logs in $out/logs"

xargs -P "$jobs" -L 1 "$0" --one < "$out/jobs.txt"

# the table, rows in job order
echo "rtl,run,seed,period_ns,result,seconds,stimulus,first failing check,known miss" > "$table.new"
status=0
while read -r name binary run seed period limit log row; do
  if [ ! -s "$row" ]; then
    echo "FAIL $name $run seed $seed left no result"
    printf '%s,%s,%s,%s,FAIL,,"","no result",""\n' "$name" "$run" "$seed" "$period" >> "$table.new"
    status=1
    continue
  fi
  cause=
  if [ -f "$known" ]; then
    cause=$(awk -v name="$name" -v run="$run" -v seed="$seed" \
      '!/^#/ && NF >= 4 && $1 == name && $2 == run && $3 == seed { $1 = $2 = $3 = ""; sub(/^ +/, ""); print; exit }' "$known")
  fi
  printf '%s,"%s"\n' "$(cat "$row")" "${cause//\"/\"\"}" >> "$table.new"
done < "$out/jobs.txt"
mv "$table.new" "$table"

# Every failure must be a listed miss, every listed miss must have a cause
# and name a run of this regression, and it must still fail.
awk -v names="$names" -v seeds="$seeds" -v table="$table" '
  BEGIN {
    split(names, list, " "); for (i in list) name_ok[list[i]] = 1
    split(seeds, list, " "); for (i in list) seed_ok[list[i]] = 1
    FS = ","
    while ((getline line < table) > 0) {
      split(line, field, ",")
      key = field[1] " " field[2] " " field[3]
      result[key] = field[5]
      check[key] = line
    }
    FS = " "
  }
  /^#/ || NF == 0 { next }
  NF < 4 { print "FAIL known-miss list, line " FNR ": no cause given (" $0 ")"; bad = 1; next }
  !($1 in name_ok) || !($3 in seed_ok) || !(($1 " " $2 " " $3) in result) {
    print "FAIL known-miss list, line " FNR ": names no run of this regression (" $1 " " $2 " " $3 ")"; bad = 1; next
  }
  result[$1 " " $2 " " $3] == "PASS" {
    print "FAIL known-miss list, line " FNR ": " $1 " " $2 " seed " $3 " passes, so it is no longer a miss"; bad = 1; next
  }
  { listed[$1 " " $2 " " $3] = 1 }
  END {
    for (key in result) {
      if (result[key] == "FAIL" && !(key in listed)) {
        print "FAIL " check[key]
        bad = 1
      }
    }
    exit bad
  }' "${known:-/dev/null}" || status=1

passed=$(awk -F, 'NR > 1 && $5 == "PASS"' "$table" | wc -l)
failed=$(awk -F, 'NR > 1 && $5 != "PASS"' "$table" | wc -l)
listed=$(awk -F, 'NR > 1 && $5 != "PASS" && $NF != "\"\""' "$table" | wc -l)
echo "regression: $passed passed, $failed failed ($listed of them known misses), table $table"
exit $status
