#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_LIMIT:-300}

# TOOLS
for tool in rumur cc timeout sed grep; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "murphi: $tool is not installed (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

passed=0
failed=0
printf '%-32s %-48s %12s %8s  %s\n' run expected states seconds verdict

# ONE RUN
# run NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text that the counterexample must show.
run() {
  local name=$1 model=$2 deadlock=$3 expect=$4
  shift 4
  local source="$build/$name.m" log="$build/$name.log" verdict states seconds status

  cp "$here/$model.m" "$source" || return 1
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -Eq "^  $constant: [^;]+;" "$source"; then
      echo "murphi: $model has no constant $constant" >&2
      failed=$((failed + 1))
      return
    fi
    sed -E -i "s/^(  $constant: )[^;]+;/\1$value;/" "$source"
  done

  # generate and compile
  # A counterexample run uses one thread, so that it finds the same shortest trace every time.
  local count=$threads
  [ "$expect" = pass ] || count=1
  if ! rumur --quiet --threads "$count" --deadlock-detection "$deadlock" \
      --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
    verdict="FAIL (rumur: $(head -1 "$build/$name.rumur.log"))"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
      >"$build/$name.cc.log" 2>&1; then
    verdict="FAIL (cc: $(head -1 "$build/$name.cc.log"))"
  fi

  # check
  states=-
  seconds=-
  if [ -z "${verdict:-}" ]; then
    local start end
    start=$(date +%s.%N)
    timeout "$limit" "$build/$name" >"$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
    states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$log" | tail -1)
    states=${states:--}

    # The verifier exits 0 on an unreached cover, so its summary decides.
    if [ "$status" -eq 124 ]; then
      verdict="FAIL (time-out after ${limit} s)"
    elif [ "$expect" = pass ]; then
      if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && ! grep -q 'not hit' "$log"; then
        verdict=pass
      else
        verdict="FAIL ($(grep -m1 -A2 'error trace for\|not hit\|error(s) found' "$log" | sed -n '/./p' | tail -1 | sed 's/^\s*//'))"
      fi
    else
      if grep -q 'error(s) found' "$log" && grep -A2 'error trace for' "$log" | grep -qF "$expect"; then
        verdict="pass (counterexample found)"
      else
        verdict="FAIL (no counterexample showing: $expect)"
      fi
    fi
  fi

  case $verdict in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-32s %-48s %12s %8s  %s\n' "$name" "${expect:0:48}" "$states" "$seconds" "$verdict"
}

# MERGE NODE
run merge_node merge_node stuck pass
run merge_node_broken1 merge_node stuck "out of time and lane order" BROKEN_RULE=1
run merge_node_broken2 merge_node stuck "heads belong to the node's interval" BROKEN_RULE=2
run merge_node_broken3 merge_node stuck "node watermark below every record" BROKEN_RULE=3
run merge_node_broken4 merge_node stuck "node watermark below every record" BROKEN_RULE=4
run merge_node_broken5 merge_node stuck "node watermark below every record" BROKEN_RULE=5

# Two-bit sequence numbers: half the wire's range between the heads
wrap="SEQ_MODULUS=4 BOUNDARIES=3 QUEUE_PLACES=1 TIME_LAST=1"
run merge_node_seq_wrap merge_node stuck deadlock $wrap
run merge_node_seq_limit merge_node stuck pass $wrap BOUNDARY_LIMIT=2

# STRIPPER
run strip strip off pass
run strip_broken1 strip off "kept stream differs from the rules" BROKEN_RULE=1
run strip_broken2 strip off "hold count fits three bits" BROKEN_RULE=2
run strip_broken3 strip off "kept stream differs from the rules" BROKEN_RULE=3
run strip_broken4 strip off "kept stream differs from the rules" BROKEN_RULE=4

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
