#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root/model/murphi
out=$root/build/model
mkdir -p "$out"

passed=0
failed=0

# build and run one model, expecting either "pass" or the text of the error it must report
check() {
  name=$1
  source=$2
  expect=$3

  if ! rumur --threads 2 --deadlock-detection stuck --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 ||
     ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.rumur.log and $out/$name.gcc.log"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
    echo "PASS $name: fails as it must ($expect) after $states in $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

check reorder_messages "$sources/reorder_messages.m" pass
check reorder_pipeline "$sources/reorder_pipeline.m" pass

# each rule that the models needed is removed once, and the model must then fail
sed 's/^  SKIP_TO_WAITING_WORD: true;/  SKIP_TO_WAITING_WORD: false;/' "$sources/reorder_messages.m" > "$out/messages_skip_past_word.m"
check messages_skip_past_word "$out/messages_skip_past_word.m" 'sent byte skipped'

sed 's/^  SKIP_ON_EMPTY_TABLE: true;/  SKIP_ON_EMPTY_TABLE: false;/' "$sources/reorder_messages.m" > "$out/messages_no_empty_table_skip.m"
check messages_no_empty_table_skip "$out/messages_no_empty_table_skip.m" 'deadlock'

sed 's/^  STAGE2_FORWARDING: true;/  STAGE2_FORWARDING: false;/' "$sources/reorder_pipeline.m" > "$out/pipeline_no_forwarding.m"
check pipeline_no_forwarding "$out/pipeline_no_forwarding.m" 'transfer waits for a reason that has gone'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
