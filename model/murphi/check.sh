#!/bin/sh
# usage: check.sh pass MODEL [CONSTANT VALUE]   the run must find no error
#        check.sh fail MODEL SWITCH TEXT         the run with SWITCH false must fail with an error matching TEXT
set -u

mode=$1
name=$2
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:?MODEL_BUILD not set}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-3}
mkdir -p "$out"

# variant source
case $mode in
  pass)
    if [ $# -ge 4 ]; then
      run=${name}_$3_$4
      sed "s/^  $3: [0-9a-z]*;/  $3: $4;/" "$here/$name.m" > "$out/$run.m"
      changed="  $3: $4;"
    else
      run=$name
      cp "$here/$name.m" "$out/$run.m"
      changed=""
    fi ;;
  fail)
    run=${name}_no_$3
    sed "s/^  $3: true;/  $3: false;/" "$here/$name.m" > "$out/$run.m"
    changed="  $3: false;"
    text=$4 ;;
  *)
    echo "check.sh: unknown mode $mode" >&2; exit 2 ;;
esac
if [ -n "$changed" ] && [ "$(grep -c -x -F "$changed" "$out/$run.m")" -ne 1 ]; then
  echo "FAIL $run: the constant line was not found exactly once" >&2
  exit 1
fi

# generate, compile, run
rumur --quiet --deadlock-detection stuck --threads "$threads" --output "$out/$run.c" "$out/$run.m" || exit 1
cc -std=c11 -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread || exit 1
start=$(date +%s)
timeout "$limit" "$out/$run" --colour off > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$run.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')

if [ $status -eq 124 ]; then
  echo "FAIL $run: no result within $limit s" >&2
  exit 1
fi

case $mode in
  pass)
    if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$run.log"; then
      echo "FAIL $run: exit $status" >&2
      grep -A3 "error trace for the error\|liveness property" "$out/$run.log" | head -8 >&2
      exit 1
    fi
    echo "pass $run: $figures, ${seconds} s wall" ;;
  fail)
    found=$(grep -A2 "error trace for the error" "$out/$run.log" | sed -n 's/^[[:space:]]\{1,\}//p' | head -1)
    if [ $status -eq 0 ] || ! printf '%s\n' "$found" | grep -q -E "$text"; then
      echo "FAIL $run: the fault was not caught (exit $status: ${found:-no error})" >&2
      exit 1
    fi
    echo "caught $run: $found, $figures" ;;
esac
