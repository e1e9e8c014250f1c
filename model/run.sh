#!/bin/bash
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: run.sh MODEL RUN pass|ERROR_TEXT [CONSTANT=VALUE ...]"
  exit 2
fi

model_file=$1
run_name=$2
expect=$3
shift 3

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
threads=${THREADS:-8}
time_limit=${TIME_LIMIT:-300}
mkdir -p "$out"

fail() {
  echo "MODEL FAIL $run_name: $*"
  exit 1
}

command -v rumur >/dev/null || fail "rumur not found (apt-get install rumur)"
command -v cc >/dev/null || fail "cc not found"

# CONFIGURATION
source_file="$root/model/$model_file"
[ -f "$source_file" ] || fail "no model $source_file"
cp "$source_file" "$out/$run_name.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: [^;]*;" "$out/$run_name.m" || fail "no constant $name in $model_file"
  sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$out/$run_name.m"
  [ "$(grep -c "^  $name: $value;" "$out/$run_name.m")" = 1 ] || fail "constant $name not set to $value"
done

# VERIFIER
rumur --quiet --threads "$threads" --deadlock-detection stuttering --pack-state off \
  --output "$out/$run_name.c" "$out/$run_name.m" || fail "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$out/$run_name" "$out/$run_name.c" -lpthread || fail "verifier does not compile"

start=$(date +%s)
timeout "$time_limit" "$out/$run_name" > "$out/$run_name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "timed out after $time_limit s"

# RESULT
explored=$(grep -o -E '[0-9]+ states, [0-9]+ rules fired' "$out/$run_name.log")
[ -n "$explored" ] || fail "no state count in $out/$run_name.log (exit $status)"
problem=$(grep -A2 -E 'error trace for the error:|liveness property .* violated' "$out/$run_name.log" \
          | grep -v -E 'error trace for the error:|^--$|^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')
grep -E '^(Startstate|Rule) .* fired\.$' "$out/$run_name.log" > "$out/$run_name.trace"

if [ "$expect" = pass ]; then
  grep -q 'No error found.' "$out/$run_name.log" || fail "violation: $problem"
  [ $status -eq 0 ] || fail "verifier exited with $status"
  result="passed"
else
  grep -q 'error(s) found.' "$out/$run_name.log" || fail "expected a violation ($expect), none found"
  case "$problem" in
    *"$expect"*) ;;
    *) fail "expected a violation ($expect), found: $problem" ;;
  esac
  result="found the expected violation: $problem, trace of $(wc -l < "$out/$run_name.trace") steps"
fi

echo "MODEL PASS $run_name: $explored, $seconds s, $result" | tee -a "$out/summary.txt"
