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

# List the runs, one name and its plusargs a line. A set given as parts
# is split over the jobs; each part gets the part number or a seed.
runs=$dir/runs.txt
: > "$runs"
parts() {
  part=0
  while [ $part -lt "$jobs" ]; do
    echo "$1.$part $2 $(echo "$3" | sed -e "s/PART/$part/" -e "s/SEED/$(( $4 * (part + 1) ))/")" >> "$runs"
    part=$((part + 1))
  done
}
for set in "$@"; do
  case $set in
    rate|burst|paused|overlong) echo "$set +mode=$set" >> "$runs" ;;
    shapes) parts shapes "+mode=exhaustive +alphabet=shapes +depth=5" "+part=PART +parts=$jobs" 1 ;;
    errors) parts errors "+mode=exhaustive +alphabet=errors +depth=4" "+part=PART +parts=$jobs" 1 ;;
    gaps) parts gaps "+mode=exhaustive +alphabet=gaps +depth=5" "+part=PART +parts=$jobs" 1 ;;
    pauses) parts pauses "+mode=exhaustive +alphabet=pauses +depth=4" "+part=PART +parts=$jobs" 1 ;;
    random) parts random "+mode=random +count=$lists" "+seed=SEED" 7919 ;;
    random-pauses) parts random-pauses "+mode=random +count=$((lists / 10)) +pauses" "+seed=SEED" 6007 ;;
    backlog) parts backlog "+mode=random +count=$((lists / 10)) +pauses +backlogs" "+seed=SEED" 5003 ;;
    stream) parts stream "+mode=random +count=10 +segments=2000" "+seed=SEED" 104729 ;;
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
  summary=$(grep -E '^(rate|exhaustive|random|burst|paused|overlong):|^rate ' "$log" | tr '\n' ' ')
  if grep -qx 'ADMISSION PASS' "$log" && ! grep -q 'ADMISSION FAIL' "$log"; then
    echo "PASS  $name  $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $summary"
    grep -E 'failed|latency|overrun|progress|wr_valid|below|unknown|Error' "$log" | grep -v 'residual' | head -8
  fi
done < "$runs"

# Total the residual misses over the runs
while read -r name args; do
  grep -E '^(exhaustive|random|burst|paused|overlong|rate):' "$dir/$name.log"
done < "$runs" \
  | sed -n -e 's/.* \([0-9]*\) residual misses, worst residual \([0-9]*\) cycles.*/\1 \2/p' \
  | awk '{ count += $1; if ($2 > worst) worst = $2 } END { printf "%d residual misses in all runs, worst %d cycles\n", count, worst }'
if [ $failed -ne 0 ]; then
  echo "ADMISSION FAIL: $failed runs failed"
  exit 1
fi
echo "ADMISSION PASS"
