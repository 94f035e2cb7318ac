#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/formal
limit=930   # seconds for each sby run, above the runs' own 900 s time-out

mode=check
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

name="formal"
[ "$mode" = check ] || name="formal --bad"

die() {
  echo "$name: FAIL, $*"
  exit 1
}

# TOOLS
for tool in sby yosys yosys-abc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done

# SOURCES
sources=(
  rtl/lea_pkg.sv rtl/lea_clk_gate.sv rtl/lea_sram_256x128.sv rtl/lea_sram_256x32.sv
  rtl/elastic_buf.sv rtl/capture.sv
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v
  tests/formal/eb_occupancy.sv tests/formal/eb_occupancy_4.sby tests/formal/eb_occupancy_16.sby
)
for file in "${sources[@]}"; do
  [ -f "$root/$file" ] || die "missing $file"
done
mkdir -p "$build" || die "cannot create ${build#$root/}"

# STEPS
# sby_run JOB FILE TASK runs one task into build/formal/JOB and prints its status.
sby_run() {
  local job=$1 file=$2 task=$3 status
  rm -f "$build/$job/status"
  (cd "$here" && timeout "$limit" sby -f -d "$build/$job" "$file" "$task") > "$build/$job.log" 2>&1
  if [ $? -eq 124 ]; then
    echo "TIMEOUT"
    return
  fi
  status=$(cut -d ' ' -f 1 "$build/$job/status" 2> /dev/null)
  echo "${status:-ERROR}"
}

# failed_properties JOB lists the assertions that a failed run names.
failed_properties() {
  sed -n 's/.*failed assertion eb_occupancy\.\([a-z_]*\) .*/\1/p' "$build/$1.log" | sort -u | paste -sd ' '
}

# PROOFS AND REACH
# Each depth is proved unbounded, and its covers must show that the buffer
# reaches half full and that readout holds the port against a waiting entry,
# so the assumptions leave the arbitration something to do.
check() {
  local failed=0 summary="" depth task status
  for depth in 4 16; do
    for task in proof reach; do
      status=$(sby_run "eb${depth}_$task" "eb_occupancy_$depth.sby" "$task")
      [ "$status" = PASS ] || failed=1
      summary="$summary${summary:+; }EB_ENTRIES $depth $task $status"
    done
  done
  if [ "$failed" -eq 0 ]; then
    echo "$name: PASS ($summary)"
  else
    echo "$name: FAIL ($summary), logs in ${build#$root/}"
  fi
  return "$failed"
}

# BAD INPUTS
# The harness with capture's threshold at all entries full must lose a dword,
# and a copy with one property on the buffer's gated data registers must be
# refused by the cone check before any proof.
bad() {
  local failed=0 status properties copy=$build/bad_cone

  status=$(sby_run eb4_bad eb_occupancy_4.sby bad)
  properties=$(failed_properties eb4_bad)
  local threshold="threshold at 4 of 4 entries $status on ${properties:-nothing}"
  [ "$status" = FAIL ] && [[ " $properties " == *" p_no_overflow "* ]] || failed=1

  mkdir -p "$copy" || die "cannot create ${copy#$root/}"
  sed -e 's/^\( *\)p_pop: assert.*$/&\n\1p_data: assert (eb_time != 20'"'"'d0);/' \
    "$here/eb_occupancy.sv" > "$copy/eb_occupancy.sv" || die "cannot write the bad harness"
  grep -q 'p_data: assert' "$copy/eb_occupancy.sv" || die "the bad harness did not change, the bad input is stale"
  sed -e "s#^eb_occupancy.sv\$#eb_occupancy.sv $copy/eb_occupancy.sv#" \
    "$here/eb_occupancy_4.sby" > "$copy/eb_occupancy_4.sby" || die "cannot write the bad job"
  grep -q "^eb_occupancy.sv $copy" "$copy/eb_occupancy_4.sby" || die "the bad job did not change, the bad input is stale"
  status=$(sby_run bad_cone/run "$copy/eb_occupancy_4.sby" proof)
  local cone="data property $status"
  if [ "$status" = ERROR ] && grep -q 'Assertion failed: selection is not empty' "$copy/run/model/design.log"; then
    cone="$cone on the cone check"
  else
    failed=1
  fi

  if [ "$failed" -eq 0 ]; then
    echo "$name: PASS, both bad inputs refused ($threshold; $cone)"
  else
    echo "$name: FAIL, a bad input was not refused ($threshold; $cone), logs in ${build#$root/}"
  fi
  return "$failed"
}

case $mode in
  check) check ;;
  bad) bad ;;
esac
