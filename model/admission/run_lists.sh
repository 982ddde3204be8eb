#!/bin/sh
# Run the front-end bench over its sets of segment lists, side by side, and
# judge every log. Usage: run_lists.sh DIR JOBS LISTS SET...
set -u
dir=$1
jobs=$2
lists=$3
shift 3
bench=$dir/obj/bench
if [ ! -x "$bench" ]; then
  echo "ADMISSION FAIL: $bench is missing"
  exit 1
fi

# List the runs, one name and its plusargs a line
runs=$dir/runs.txt
: > "$runs"
for set in "$@"; do
  case $set in
    rate|burst)
      echo "$set +mode=$set" >> "$runs" ;;
    shapes|errors|gaps)
      case $set in shapes) depth=5 ;; errors) depth=4 ;; gaps) depth=5 ;; esac
      part=0
      while [ $part -lt "$jobs" ]; do
        echo "$set.$part +mode=exhaustive +alphabet=$set +depth=$depth +part=$part +parts=$jobs" >> "$runs"
        part=$((part + 1))
      done ;;
    random)
      part=0
      while [ $part -lt "$jobs" ]; do
        echo "random.$part +mode=random +count=$lists +seed=$((7919 * (part + 1)))" >> "$runs"
        part=$((part + 1))
      done ;;
    stream)
      part=0
      while [ $part -lt "$jobs" ]; do
        echo "stream.$part +mode=random +count=10 +segments=2000 +seed=$((104729 * (part + 1)))" >> "$runs"
        part=$((part + 1))
      done ;;
    pressure)
      for level in 30 70 95; do
        echo "pressure.$level +mode=random +count=5000 +seed=$level +pressure=$level" >> "$runs"
      done ;;
    *)
      echo "ADMISSION FAIL: unknown set $set"
      exit 1 ;;
  esac
done

# Run them, at most JOBS at once
echo "Running $(wc -l < "$runs") runs of the front-end bench, $jobs at a time"
while read -r name args; do
  echo "$bench $args > $dir/$name.log 2>&1"
done < "$runs" | xargs -P "$jobs" -I {} sh -c {}

# Judge each log by its own verdict line
failed=0
while read -r name args; do
  log=$dir/$name.log
  summary=$(grep -E '^(rate|exhaustive|random|burst|rate):|^rate ' "$log" | tr '\n' ' ')
  if grep -qx 'ADMISSION PASS' "$log" && ! grep -q 'ADMISSION FAIL' "$log"; then
    echo "PASS  $name  $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $summary"
    grep -E 'failed|latency|overrun|progress|wr_valid|below|unknown|Error' "$log" | head -8
  fi
done < "$runs"
if [ $failed -ne 0 ]; then
  echo "ADMISSION FAIL: $failed runs failed"
  exit 1
fi
echo "ADMISSION PASS"
