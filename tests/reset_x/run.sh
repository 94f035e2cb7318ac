#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/resetx
limit=300   # seconds for each compile and each run

mode=check
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  --short) mode=short ;;
  *) echo "usage: $0 [--bad | --short]" >&2; exit 2 ;;
esac

name="reset_x"
[ "$mode" = check ] || name="reset_x $1"

die() {
  echo "$name: FAIL, $*"
  exit 1
}

# TOOLS
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || die "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version == *"version 13."* ]] || die "Icarus Verilog 13 needed, found '$version'"

# SOURCES
rtl=("$root/rtl/lea_pkg.sv" "$root/rtl/rs_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case ${file##*/} in
    lea_pkg.sv | rs_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
rams=("$root/tb/models/fakeram7_256x32.v" "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram_256x128.v")
kit_gate=$root/tb/models/ICGx1_ASAP7_75t_L.v
strict_gate=$here/models/ICGx1_ASAP7_75t_L.v
bench=$here/reset_x_tb.sv
for file in "${rtl[@]}" "${rams[@]}" "$kit_gate" "$strict_gate" "$bench"; do
  [ -f "$file" ] || die "missing $file"
done
mkdir -p "$build" || die "cannot create $build"

# STEPS
# compile DIR GATE FILE... builds DIR/sim.vvp with the given gate model and RTL files.
compile() {
  local dir=$1 gate=$2
  shift 2
  mkdir -p "$dir"
  rm -f "$dir/sim.vvp"
  timeout "$limit" iverilog -g2012 -s reset_x_tb -o "$dir/sim.vvp" "$@" "$gate" "${rams[@]}" "$bench" \
    > "$dir/compile.log" 2>&1
  local status=$?
  [ "$status" -eq 124 ] && die "compile time-out, see ${dir#$root/}/compile.log"
  [ "$status" -eq 0 ] && [ -f "$dir/sim.vvp" ] || die "compile error, see ${dir#$root/}/compile.log"
}

# simulate DIR RUN PLUSARG... leaves DIR/RUN.log and DIR/RUN.status.
simulate() {
  local dir=$1 run=$2
  shift 2
  timeout "$limit" vvp -n "$dir/sim.vvp" "$@" > "$dir/$run.log" 2>&1
  echo $? > "$dir/$run.status"
}

# outcome DIR RUN prints the run's result and fails unless it passed.
outcome() {
  local log=$1/$2.log status line
  status=$(cat "$1/$2.status" 2> /dev/null || echo missing)
  if [ "$status" = 124 ]; then
    echo "time-out after $limit s"
    return 1
  fi
  line=$(grep -m 1 '^RESULT ' "$log")
  if [ -z "$line" ]; then
    echo "no result, vvp exit $status"
    return 1
  fi
  if [[ $line == "RESULT PASS: "* ]]; then
    echo "passed"
  else
    echo "failed on ${line#RESULT FAIL: }"
  fi
  [ "$status" = 0 ] && [[ $line == "RESULT PASS: "* ]]
}

# RUNS AT THE MINIMUM RESET LENGTHS
# Unknown and random inputs, each with the kit's gate model and with the
# strict one, two at a time. The strict gate passes no clock on an unknown
# enable, so a gate that leaves out the reset is seen even where its other
# enable terms are unknown when the reset arrives.
check() {
  local dir=$build/$1
  shift
  compile "$dir/kit" "$kit_gate" "${rtl[@]}"
  compile "$dir/strict" "$strict_gate" "${rtl[@]}"

  local gate
  for gate in kit strict; do
    simulate "$dir/$gate" x +inputs=x +reg_phase=1730 "$@" &
    simulate "$dir/$gate" random +inputs=random +seed=7 +reg_phase=3100 "$@" &
    wait
  done

  local failed=0 summary="" run result
  for gate in kit strict; do
    for run in x random; do
      result=$(outcome "$dir/$gate" "$run") || failed=1
      grep '^FAIL' "$dir/$gate/$run.log" | sed "s/^/$gate gate, $run inputs: /"
      summary="$summary${summary:+; }$gate gate $run inputs $result"
    done
  done
  if [ "$failed" -eq 0 ]; then
    echo "$name: PASS ($summary)"
  else
    echo "$name: FAIL ($summary), logs in ${dir#$root/}"
  fi
  return "$failed"
}

# BAD INPUTS
# mutate DIR FILE SCRIPT LINES writes the changed copy and checks that it changed.
mutate() {
  local dir=$1 file=$2 script=$3 removed=$4 before after
  mkdir -p "$dir"
  sed -e "$script" "$root/rtl/$file" > "$dir/$file" || die "cannot write $dir/$file"
  cmp -s "$root/rtl/$file" "$dir/$file" && die "$file did not change, the bad input is stale"
  before=$(wc -l < "$root/rtl/$file")
  after=$(wc -l < "$dir/$file")
  [ $((before - after)) -eq "$removed" ] || die "$file changed by $((before - after)) lines, not $removed"
}

# bad DIR FILE GATE KIND WHAT runs the copy and wants a failure of the given kind.
bad() {
  local dir=$1 file=$2 gate=$3 expected=$4 what=$5 files=() source result
  for source in "${rtl[@]}"; do
    if [ "${source##*/}" = "$file" ]; then
      files+=("$dir/$file")
    else
      files+=("$source")
    fi
  done
  compile "$dir" "$gate" "${files[@]}"
  simulate "$dir" x +inputs=x +reg_phase=1730
  if result=$(outcome "$dir" x); then
    echo "$what passed"
  elif [[ ", ${result#failed on }, " != *", $expected, "* ]]; then
    echo "$what $result, not on $expected"
  else
    echo "$what refused on $expected"
  fi
}

case $mode in
  check)
    check main
    exit
    ;;
  short)
    check short +shorten=1
    exit
    ;;
  bad)
    queue=$build/bad_queue
    copy=$build/bad_copy_gate
    mutate "$queue" item_queue.sv '/head_valid <= 1.b0;/d' 1
    mutate "$copy" ts_gen.sv 's/(read | ~rst_n)/(read)/' 0
    bad "$queue" item_queue.sv "$kit_gate" err_tvalid "item_queue.sv without the head_valid reset" \
      > "$queue/verdict" &
    bad "$copy" ts_gen.sv "$strict_gate" TS_HIGH "ts_gen.sv with the TS_HIGH copy gate shut in reset" \
      > "$copy/verdict" &
    wait
    failed=0
    for dir in "$queue" "$copy"; do
      grep -q ' refused on ' "$dir/verdict" || failed=1
    done
    summary=$(cat "$queue/verdict" "$copy/verdict" | paste -sd ';' | sed 's/;/; /g')
    if [ "$failed" -eq 0 ]; then
      echo "$name: PASS, both bad inputs refused ($summary)"
    else
      echo "$name: FAIL, a bad input was not refused ($summary)"
    fi
    exit "$failed"
    ;;
esac
