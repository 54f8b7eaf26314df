#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-1}
limit=${MODEL_SECONDS:-2400}
mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null; then
  apt-get update && apt-get install -y rumur || { echo "FAIL rumur is not installed"; exit 1; }
fi

passed=0
failed=0

# build and run one variant of a model
verify() {
  local name=$1 model=$2 fault=$3 slots=$4 urgent=$5
  local source=$work/$name.m
  sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e "s/^  SLOTS: 2;/  SLOTS: $slots;/" \
    -e "s/^  URGENT: 0;/  URGENT: $urgent;/" "$model" > "$source"
  grep -q "^  FAULT: $fault;" "$source" || { echo "no FAULT constant in $model"; return 2; }
  grep -q "^  SLOTS: $slots;" "$source" || { echo "no SLOTS constant in $model"; return 2; }
  if [ "$urgent" = 1 ]; then
    grep -q "^  URGENT: 1;" "$source" || { echo "no URGENT constant in $model"; return 2; }
  fi
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$work/$name.c" "$source" || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 2
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
}

# the urgent variant is arbiter.m with URGENT set
source_of() {
  case $1 in urgent) echo arbiter ;; *) echo "$1" ;; esac
}

urgent_of() {
  case $1 in urgent) echo 1 ;; *) echo 0 ;; esac
}

check_model() {
  local name=$1 slots=$2
  local run=${name}_$slots
  local start=$SECONDS
  verify "$run" "$here/$(source_of "$name").m" 0 "$slots" "$(urgent_of "$name")"
  local status=$?
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$run.log" 2>/dev/null | tail -1)
  if [ $status = 0 ] && grep -q 'No error found' "$work/$run.log"; then
    echo "PASS $name at $slots slots: ${states:-no state count}, $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    [ $status = 124 ] && echo "     $name at $slots slots ran past $limit s"
    echo "FAIL $name at $slots slots (status $status), see $work/$run.log"
    grep -m3 -A2 'error trace for\|violated\|not hit' "$work/$run.log" 2>/dev/null | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

# a seeded fault must make the model fail with its own message
check_fault() {
  local name=$1 fault=$2 message=$3 slots=$4
  local run=${name}_${slots}_fault$fault
  verify "$run" "$here/$(source_of "$name").m" "$fault" "$slots" "$(urgent_of "$name")"
  local status=$?
  local log=$work/$run.log
  if [ $status = 1 ] && grep -qF "$message" "$log"; then
    echo "PASS $name at $slots slots, fault $fault caught: $message"
    passed=$((passed + 1))
  else
    echo "FAIL $name at $slots slots, fault $fault not caught (status $status), see $log"
    failed=$((failed + 1))
  fi
}

models=${*:-slots arbiter urgent}
counts=${MODEL_SLOTS:-2 4}
for name in $models; do
  for slots in $counts; do
    case $name in
    slots)
      check_model slots "$slots"
      check_fault slots 1 'beat tagged with the set of a reopened slot' "$slots"
      check_fault slots 2 'credit counts add up to the limit' "$slots"
      check_fault slots 3 'liveness property "every set drains" violated' "$slots"
      check_fault slots 4 'new record packed behind a flushed one' "$slots"
      ;;
    arbiter)
      check_model arbiter "$slots"
      check_fault arbiter 5 'column word granted twice' "$slots"
      check_fault arbiter 6 'row buffer word overwritten before the row left' "$slots"
      check_fault arbiter 7 'row words wait no longer than their bound' "$slots"
      check_fault arbiter 8 'parity hand-off of a lane loaded while full' "$slots"
      ;;
    urgent)
      check_model urgent "$slots"
      check_fault urgent 9 'column lanes wait no longer than their bound' "$slots"
      check_fault urgent 10 'column or parity word granted over an urgent row read' "$slots"
      check_fault urgent 11 '"parity write masked by an urgent row read" not hit' "$slots"
      ;;
    *)
      echo "FAIL unknown model $name"
      failed=$((failed + 1))
      ;;
    esac
  done
done

echo "model: $passed passed, $failed failed"
[ $failed = 0 ]
