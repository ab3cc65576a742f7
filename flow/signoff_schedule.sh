#!/usr/bin/env bash
# Runs the sign-offs of make signoff one after another, each starting once the
# one before it has ended its layout-versus-schematic check, the last step that
# needs much memory. The sign-off then has only its single-threaded rule deck
# left (about an hour), so two overlap and never more than one is in its heavy
# part: one alone peaked at 24 GB on 14 cores, three side by side took more
# than 48 GB (signoff-5 and signoff-6).
#
#   signoff_schedule.sh DIR NAME TARGET [NAME TARGET ...]
#
# runs "$MAKE TARGET" for each pair with its output in DIR/NAME.log, and exits
# 1 if any of them failed, naming them.
set -u
dir=$1; shift
make_cmd=${MAKE:-make}
[ $(( $# % 2 )) -eq 0 ] && [ $# -gt 0 ] || { echo "signoff_schedule: give NAME TARGET pairs" >&2; exit 2; }
mkdir -p "$dir"
names=()
prev=""
while [ $# -gt 0 ]; do
  name=$1; target=$2; shift 2
  rm -f "$dir/$name.log" "$dir/$name.rc"
  if [ -n "$prev" ]; then
    # the previous sign-off's heavy part has ended, or the whole of it has
    until [ -e "$dir/$prev.rc" ] || grep -qE '^(PASS|FAIL) +lvs ' "$dir/$prev.log" 2>/dev/null; do
      sleep 30
    done
  fi
  echo "signoff_schedule: $(date -u +%H:%M) $name ($make_cmd $target), log in $dir/$name.log"
  ( $make_cmd $target > "$dir/$name.log" 2>&1; echo $? > "$dir/$name.rc" ) &
  names+=("$name")
  prev=$name
done
wait
failed=""
for name in "${names[@]}"; do
  echo "==== $name"
  cat "$dir/$name.log"
  rc=$(cat "$dir/$name.rc" 2>/dev/null || echo none)
  echo "signoff_schedule: $name ended with status $rc"
  [ "$rc" = 0 ] || failed="$failed $name"
done
if [ -n "$failed" ]; then
  echo "signoff_schedule: failed:$failed"
  exit 1
fi
echo "signoff_schedule: all passed"
