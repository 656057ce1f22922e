#!/usr/bin/env bash
set -u

# the rule leaves the patched sources' file list in $out/files.f
out=$1
eco_src=$2
periods=$3
jobs=$4
shift 4
start=$(date +%s)

# one simulator run: its folder, core period in ns and plusargs, tab-separated
run_one() {
  local dir period args
  IFS=$'\t' read -r dir period args <<< "$1"
  mkdir -p "$dir/$period"
  poppy sim -f "$dir/files.f" --top book_tb --seed 1 $args +period_ns="$period" > "$dir/$period/run.log" 2>&1
  echo $? > "$dir/$period/status"
}
export -f run_one

# prints nothing if the run in folder $1 had the core period $2, and otherwise what went wrong
clock_fault() {
  local picoseconds measured
  picoseconds=$(awk -v p="$2" 'BEGIN { printf "%d", p * 1000 + 0.5 }')
  if [ ! -f "$1/$2/status" ]; then
    echo "no run"
    return
  fi
  measured=$(sed -n 's/^core_clk period \([0-9]*\) ps$/\1/p' "$1/$2/run.log" | head -n 1)
  if [ -z "$measured" ]; then
    echo "no core clock seen, exit $(cat "$1/$2/status")"
  elif [ "$measured" != "$picoseconds" ]; then
    echo "core clock at $measured ps, not $picoseconds ps"
  fi
}

first_error() {
  grep -m 1 '^ERROR' "$1" || tail -n 1 "$1"
}

: > "$out/jobs.txt"
: > "$out/pairs.txt"
failed=0

# each case's header and its edited copy
for case in "$@"; do
  name=$(basename "$case" .sv.sed)
  expect=$(sed -n 's/^# expect: //p' "$case")
  args=$(sed -n 's/^# run: //p' "$case")
  file=$(sed -n 's/^# file: //p' "$case")
  reason=$(sed -n 's/^# reason: //p' "$case")
  case_periods=$periods
  if grep -q '^# periods:' "$case"; then
    case_periods=$(sed -n 's/^# periods: *//p' "$case")
  fi
  source=$eco_src/$file
  work=$out/$name
  mkdir -p "$work"

  problem=""
  if [ -z "$expect" ] || [ -z "$args" ] || [ -z "$file" ]; then
    problem="no '# expect:', '# run:' or '# file:' line"
  elif [ ! -f "$source" ]; then
    problem="no patched file $file"
  elif [ -z "$case_periods" ]; then
    problem="its '# periods:' line names no period"
  fi
  for period in $case_periods; do
    if [ -z "$problem" ] && ! [[ " $periods " == *" $period "* ]]; then
      problem="period $period ns is not one of $periods"
    fi
  done
  for period in $periods; do
    if [ -z "$problem" ] && ! [[ " $case_periods " == *" $period "* ]] && [ -z "$reason" ]; then
      problem="leaves out $period ns with no '# reason:' line"
    fi
  done
  if [ -z "$problem" ]; then
    sed -f "$case" "$source" > "$work/$(basename "$source")"
    sed "s|^$source\$|$work/$(basename "$source")|" "$out/files.f" > "$work/files.f"
    if ! grep -qxF "$work/$(basename "$source")" "$work/files.f"; then
      problem="$file is not among the simulated files"
    elif cmp -s "$source" "$work/$(basename "$source")"; then
      problem="the case changed nothing"
    fi
  fi
  if [ -n "$problem" ]; then
    echo "$name: $problem"
    failed=$((failed + 1))
    continue
  fi

  for period in $periods; do
    if [[ " $case_periods " == *" $period "* ]]; then
      printf '%s\t%s\t%s\n' "$work" "$period" "$args" >> "$out/jobs.txt"
      printf '%s\t%s\t%s\t%s\n' "$name" "$period" "$args" "$expect" >> "$out/pairs.txt"
    else
      echo "$name: not run at $period ns ($reason)"
    fi
  done
done

# the unedited sources once for each run and period that a case uses
for period in $periods; do
  awk -F '\t' -v p="$period" '$2 == p { print $3 }' "$out/pairs.txt" | sort -u | while read -r args; do
    base=$out/unedited/$(echo "$args" | tr -d '+' | tr ' ' ',')
    mkdir -p "$base"
    cp "$out/files.f" "$base/files.f"
    printf '%s\t%s\t%s\n' "$base" "$period" "$args"
  done
done > "$out/unedited.txt"

cat "$out/unedited.txt" "$out/jobs.txt" | xargs -r -d '\n' -n 1 -P "$jobs" bash -c 'run_one "$1"' _

# the unedited sources must pass
declare -A unedited_fails
passed=0
while IFS=$'\t' read -r base period args; do
  log=$base/$period/run.log
  fault=$(clock_fault "$base" "$period")
  if [ -z "$fault" ] && [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    fault="$(tail -n 1 "$log"), $(first_error "$log")"
  fi
  if [ -n "$fault" ]; then
    echo "unedited sources, $args at $period ns: $fault (see $log)"
    unedited_fails["$args $period"]=1
    failed=$((failed + 1))
  else
    echo "unedited sources, $args at $period ns: pass"
  fi
done < "$out/unedited.txt"

# each case at each of its periods must be refused with its message
while IFS=$'\t' read -r name period args expect; do
  log=$out/$name/$period/run.log
  fault=$(clock_fault "$out/$name" "$period")
  refused=0
  if [ -n "$fault" ]; then
    verdict="$fault (see $log)"
  elif [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    verdict="accepted, should fail"
  elif grep -qF "$expect" "$log"; then
    verdict="refused ($expect; $(tail -n 1 "$log"))"
    refused=1
  else
    verdict="refused, but not for '$expect' ($(first_error "$log"), see $log)"
  fi
  if [ -n "${unedited_fails["$args $period"]:-}" ]; then
    echo "$name at $period ns: $verdict, not counted since the unedited sources fail"
    failed=$((failed + 1))
  elif [ $refused = 1 ]; then
    echo "$name at $period ns: $verdict"
    passed=$((passed + 1))
  else
    echo "$name at $period ns: $verdict"
    failed=$((failed + 1))
  fi
done < "$out/pairs.txt"

echo "halt window cases: $passed passed, $failed failed, at $periods ns, $(( $(date +%s) - start )) s"
test "$failed" -eq 0 -a "$passed" -gt 0
