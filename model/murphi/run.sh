#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-1}
limit=${MODEL_SECONDS:-300}
mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null; then
  apt-get update && apt-get install -y rumur || { echo "FAIL rumur is not installed"; exit 1; }
fi

passed=0
failed=0

# build and run one variant of a model
verify() {
  local name=$1 model=$2 fault=$3
  local source=$work/$name.m
  if [ "$fault" = 0 ]; then
    cp "$model" "$source"
  else
    sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model" > "$source"
    grep -q "^  FAULT: $fault;" "$source" || { echo "no FAULT constant in $model"; return 2; }
  fi
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$work/$name.c" "$source" || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
}

check_model() {
  local name=$1
  local start=$SECONDS
  verify "$name" "$here/$name.m" 0
  local status=$?
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" 2>/dev/null | tail -1)
  if [ $status = 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "PASS $name: ${states:-no state count}, $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    [ $status = 124 ] && echo "     $name ran past $limit s"
    echo "FAIL $name (status $status), see $work/$name.log"
    grep -m3 -A2 'error trace for\|violated\|not hit' "$work/$name.log" 2>/dev/null | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# a seeded fault must make the model fail with its own message
check_fault() {
  local name=$1 fault=$2 message=$3
  verify "${name}_fault$fault" "$here/$name.m" "$fault"
  local status=$?
  local log=$work/${name}_fault$fault.log
  if [ $status = 1 ] && grep -qF "$message" "$log"; then
    echo "PASS $name fault $fault caught: $message"
    passed=$((passed + 1))
  else
    echo "FAIL $name fault $fault not caught (status $status), see $log"
    failed=$((failed + 1))
  fi
}

models=${*:-slots arbiter}
for name in $models; do
  case $name in
  slots)
    check_model slots
    check_fault slots 1 'beat tagged with the set of a reopened slot'
    check_fault slots 2 'credit counts add up to the limit'
    check_fault slots 3 'liveness property "every set drains" violated'
    check_fault slots 4 'new record packed behind a flushed one'
    ;;
  arbiter)
    check_model arbiter
    check_fault arbiter 5 'column word granted twice'
    check_fault arbiter 6 'row buffer word overwritten before the row left'
    check_fault arbiter 7 'row words wait no longer than their bound'
    check_fault arbiter 8 'parity hand-off of a lane loaded while full'
    ;;
  *)
    echo "FAIL unknown model $name"
    failed=$((failed + 1))
    ;;
  esac
done

echo "model: $passed passed, $failed failed"
[ $failed = 0 ]
