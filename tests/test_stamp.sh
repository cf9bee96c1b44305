#!/usr/bin/env bash
# Stage stamp test

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"

passed=0
failed=0
check() {
  if [ "$2" = "$3" ]; then
    echo "ok    $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: expected $3, got $2"
    failed=$((failed + 1))
  fi
}

# Run a stage that counts its runs
stage() {
  python3 "$root/scripts/stamp.py" stage.stamp --inputs input.txt --vars "$1" --outputs output.txt \
    -- 'echo run >> runs.txt && cp input.txt output.txt' > /dev/null
}
runs() {
  wc -l < runs.txt | tr -d ' '
}

echo one > input.txt
stage a
check "first run builds" "$(runs)" 1

stage a
check "unchanged inputs skip the stage" "$(runs)" 1

touch -d '2001-01-01' input.txt
stage a
touch input.txt
stage a
check "new dates alone skip the stage" "$(runs)" 1

echo two > input.txt
stage a
check "new content reruns the stage" "$(runs)" 2

stage b
check "new settings rerun the stage" "$(runs)" 3

rm output.txt
stage b
check "a missing output reruns the stage" "$(runs)" 4

python3 "$root/scripts/stamp.py" stage.stamp --inputs input.txt --vars c --outputs output.txt \
  -- 'false' > /dev/null 2>&1
check "a failed command fails" "$?" 1
check "a failed command leaves no stamp" "$(test -e stage.stamp && echo yes || echo no)" no

python3 "$root/scripts/stamp.py" stage.stamp --inputs missing.txt --outputs output.txt -- 'true' > /dev/null 2>&1
check "a missing input fails" "$?" 1

python3 "$root/scripts/stamp.py" stage.stamp --inputs input.txt --outputs absent.txt -- 'true' > /dev/null 2>&1
check "a command that leaves no output fails" "$?" 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
