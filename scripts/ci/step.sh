#!/bin/bash
# one CI step: step.sh DIR NAME "NEEDED STEPS" COMMAND...
# Steps run side by side, so each writes its output to DIR/NAME.log and prints it under a lock
# when it ends, whole if it failed and else its tail. DIR/NAME.verdict holds the verdict, the
# seconds taken and the start after the run's. A step whose needed steps did not all pass is not
# run, and counts as failed.
set -u
dir=$1 name=$2 needs=$3
shift 3
log=$dir/$name.log
run_start=$(cat "$dir/start")
tail_lines=150

for needed in $needs; do
  verdict=missing
  [ -f "$dir/$needed.verdict" ] && read -r verdict _ < "$dir/$needed.verdict"
  if [ "$verdict" != passed ]; then
    echo "not-run 0 $(($(date +%s) - run_start))" > "$dir/$name.verdict"
    flock "$dir/print.lock" echo "ci: $name not run, because $needed did not pass"
    exit 0
  fi
done

start=$(date +%s)
flock "$dir/print.lock" echo "ci: $name started $((start - run_start)) s into the run"
"$@" > "$log" 2>&1 < /dev/null
status=$?
end=$(date +%s)
if [ $status -eq 0 ]; then verdict=passed; else verdict=failed; fi
echo "$verdict $((end - start)) $((start - run_start))" > "$dir/$name.verdict"

{
  flock 9
  lines=$(wc -l < "$log")
  echo "ci: $name: $*"
  if [ $status -ne 0 ] || [ "$lines" -le $tail_lines ]; then
    cat "$log"
  else
    echo "ci: the last $tail_lines of $lines lines; the whole log is $log"
    tail -n $tail_lines "$log"
  fi
  echo "ci: $name $verdict in $((end - start)) s (exit $status)"
} 9> "$dir/print.lock"
