#!/usr/bin/env bash
set -u -o pipefail
export PYTHONDONTWRITEBYTECODE=1

usage="usage: tests/scan/run.sh [--bad | --cut] [--final [--revision B]] lea_lane|lea_top"
fault=""
stage=placed
revision=A
while [ $# -gt 1 ]; do
  case "$1" in
    --bad) fault=swap; shift ;;
    --cut) fault=cut; shift ;;
    --final) stage=final; shift ;;
    --revision) revision="${2:-}"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
level="${1:-}"
case "$level" in
  lea_lane | lea_top) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
case "$stage/$revision" in
  placed/A) suffix="" ;;
  final/A) suffix="" ;;
  final/B) suffix="_b" ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
scripts="$root/tests/scan"
liberty_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
threads=2
step_limit="${SCAN_STEP_LIMIT:-600}"
name="$level$suffix"
[ "$stage" = final ] && name+=" final netlist"
[ -n "$fault" ] && name+=", bad copy with a $fault"
work="$root/build/scanshift/$stage/${fault:+$fault/}$level$suffix"
started=$(date +%s)
failures=()

verdict() {
  echo "Scan shift $name: $1, $(( $(date +%s) - started )) s"
  exit "$2"
}

fail() {
  echo "Error: $1"
  verdict "FAIL, $1" 1
}

# A step that does not finish in time fails the run.
step() {
  local label="$1"
  shift
  timeout "$step_limit" "$@" > "$work/logs/$label.log" 2>&1
  local status=$?
  [ $status -ne 124 ] || fail "$label took over $step_limit s"
  return $status
}

first_error() {
  grep -m 1 '^Error: ' "$1" | sed 's/^Error: //' | grep . || echo "see $1"
}

# TOOLS AND INPUTS
for tool in python3 yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for model in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  [ -f "$root/tb/models/$model.v" ] || fail "tb/models/$model.v is missing"
done

parts="$level"
[ "$level" = lea_top ] && parts="lea_lane lea_top"
rm -rf "$work"
mkdir -p "$work/logs" "$work/inputs" "$work/models"

# The flow may rewrite its results during a run, so they are copied first.
# The top's chains are put in the order of its clock tree's leaves when the
# tree is built, so its netlist of record comes from that stage. The final
# netlists are the handed-off ones, with every buffer of the later stages,
# and keep the chains of revision A's netlists of record.
for part in $parts; do
  netlist="build/$part/results/3_scan.v"
  chains="build/$part/reports/scan_chains.txt"
  if [ "$part" = lea_top ]; then
    netlist="build/$part/results/5_scan.v"
    chains="build/$part/reports/scan_chains_clock.txt"
  fi
  [ "$stage" = final ] && netlist="build/$part$suffix/final.v"
  for file in "$netlist" "$chains"; do
    [ -s "$root/$file" ] || fail "$file is missing"
  done
  cp "$root/$netlist" "$work/inputs/$part.v"
  cp "$root/$chains" "$work/inputs/${part}_scan_chains.txt"
  echo "Netlist $part: $netlist"
done

# CELL MODELS
# Functions are the same at every corner, so the TT views serve.
liberty=()
for vt in LVT RVT SLVT; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
              SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$liberty_dir/asap7sc7p5t_$file" ] || fail "$liberty_dir/asap7sc7p5t_$file is missing"
    liberty+=("$liberty_dir/asap7sc7p5t_$file")
  done
done
script=""
for file in "${liberty[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
step cells yosys -q -p "${script}write_verilog -noattr $work/models/cells.v" \
  || fail "yosys could not model the cells, see $work/logs/cells.log"
sed -i "1i // Written by yosys read_liberty from the kit's Liberty, for tests/scan/run.sh" "$work/models/cells.v"
sequential=("$liberty_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib)
step clock_gates python3 "$scripts/liberty.py" --clock-gates "$work/models/clock_gates.v" "${sequential[@]}" \
  || fail "no clock gate models, see $work/logs/clock_gates.log"
models=("$work/models/cells.v" "$work/models/clock_gates.v" "$root"/tb/models/fakeram*.v)

# TRACE
trace() {
  local part="$1" label="$2"
  shift 2
  rm -f "$work/$part/chains.json"
  step "$label" python3 "$scripts/trace.py" --netlist "$work/inputs/$part.v" --top "$part" \
    --report "$work/inputs/${part}_scan_chains.txt" --models "${models[@]}" --liberty "${sequential[@]}" \
    --out "$work/$part" "$@"
  local status=$?
  [ -s "$work/$part/chains.json" ] || fail "the trace of $part stopped, see $work/logs/$label.log"
  return $status
}

blocks=()
for part in $parts; do
  if trace "$part" "trace_$part" "${blocks[@]}"; then
    cat "$work/logs/trace_$part.log"
  elif [ "$part" = "$level" ] && [ -n "$fault" ]; then
    fail "the netlist to be broken does not trace: $(first_error "$work/logs/trace_$part.log")"
  else
    cat "$work/logs/trace_$part.log"
    failures+=("$(first_error "$work/logs/trace_$part.log")")
  fi
  blocks=(--block "$part=$work/$part/chains.json")
done

# The top flushes each partition as one shift register a chain, so a
# partition that does not trace leaves nothing to flush it with.
if [ "$level" = lea_top ] && [ ${#failures[@]} -gt 0 ]; then
  fail "lea_lane: ${failures[0]}"
fi

# BAD COPY
if [ -n "$fault" ]; then
  step break python3 "$scripts/break_chain.py" --netlist "$work/inputs/$level.v" \
    --chains "$work/$level/chains.json" --fault "$fault" --out "$work/inputs/${level}_bad.v" \
    || fail "no bad copy, see $work/logs/break.log"
  cat "$work/logs/break.log"
  mv "$work/inputs/${level}_bad.v" "$work/inputs/$level.v"
  blocks=()
  [ "$level" = lea_top ] && blocks=(--block "lea_lane=$work/lea_lane/chains.json")
  if trace "$level" "trace_bad" "${blocks[@]}"; then
    cat "$work/logs/trace_bad.log"
  else
    cat "$work/logs/trace_bad.log"
    failures+=("$(first_error "$work/logs/trace_bad.log")")
  fi
fi

# SIMULATION
sim="$work/$level"
read -r width cycles chains flops < <(python3 -c "import json, sys; s = json.load(open(sys.argv[1])); \
print(s['width'], s['cycles'], len(s['expected']), s['flops'])" "$sim/chains.json") \
  || fail "$sim/chains.json is unreadable"
netlists=("$work/inputs/$level.v")
[ "$level" = lea_top ] && netlists+=("$work/lea_top/blocks.v")
step verilate verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-UNOPTFLAT \
  -GWIDTH="$width" -GCYCLES="$cycles" --top-module shift_tb -I"$sim" --Mdir "$sim/obj" -o shift \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "$scripts/shift_tb.sv" "${models[@]}" "${netlists[@]}" \
  || fail "verilator failed, see $work/logs/verilate.log"
step simulate "$sim/obj/shift" "+stimulus=$sim/stimulus.mem" "+response=$sim/response.txt" \
  || fail "the simulation failed, see $work/logs/simulate.log"
rm -rf "$sim/obj"

# CHECK
step compare python3 "$scripts/compare.py" --chains "$sim/chains.json" --response "$sim/response.txt" \
  --table "$work/chains.txt"
status=$?
cat "$work/logs/compare.log"
[ $status -eq 0 ] || failures+=("$(first_error "$work/logs/compare.log")")

if [ ${#failures[@]} -gt 0 ]; then
  summary="${failures[0]}"
  [ ${#failures[@]} -gt 1 ] && summary+="; ${failures[1]}"
  verdict "FAIL, $summary" 1
fi
verdict "PASS, $chains chains, $flops scan flops at this level, $cycles shift cycles" 0
