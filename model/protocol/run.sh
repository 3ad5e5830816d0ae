#!/bin/bash
# Model checks of the link protocol and the replay pipeline

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-8}
limit=300

mkdir -p "$build"
passed=0
failed=0

# check NAME MODEL EXPECTED CONSTANT=VALUE...
# EXPECTED is "pass" or a message that the verifier must report
check() {
  local name=$1 model=$2 expected=$3
  shift 3
  local source="$build/$name.m"
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: " "$source"; then
      echo "FAIL $name: no constant $constant in $model"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
  done

  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck --value-type int16_t \
      --output "$build/$name.c" "$source" ||
     ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: build"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states' "$build/$name.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "pass $name: $states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for\|violated' "$build/$name.log" | tr -s '\t\n' '  ')"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
      echo "pass $name: fails as it must ($expected), $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected \"$expected\", see $build/$name.log"
      failed=$((failed + 1))
    fi
  fi
}

response="RECEIVE_SIDE=true SOURCES=2 PACKETS=2"
long="WINDOW=3 SEQ_SPACE=6 MAX_LENGTH=3 PACKETS=2 LAST_SOURCE_PACKETS=2"

# Request stream: we send, the fabric acknowledges every flit
check request link.m pass
check request-patient link.m pass PATIENT_TIMERS=true FAULTS=3 REPLAY_LIMIT=3
check request-long link.m pass $long FAULTS=2

# Response streams: two sources, our receiver commits whole packets
check response link.m pass $response LAST_SOURCE_PACKETS=1 FAULTS=1 RESETS=0
check response-patient link.m pass $response LAST_SOURCE_PACKETS=2 FAULTS=2 PATIENT_TIMERS=true REPLAY_LIMIT=2
check response-reset link.m pass $response LAST_SOURCE_PACKETS=1 FAULTS=0

# Replay pipeline, cycle by cycle
check pipeline replay_pipeline.m pass

# Seeded faults: one rule broken, and the check must fail with this message
check seeded-no-ack-on-marker link.m "liveness property" MARKER_ACK=false
check seeded-no-marker-only-replay link.m "liveness property" MARKER_ONLY_REPLAY=false
check seeded-replay-skips-acked link.m "count-off out of step" SKIP_ACKED=true
check seeded-window-too-large link.m "ACK aliased" WINDOW=4
check seeded-nack-every-error link.m "replays without progress" PATIENT_TIMERS=true FAULTS=1 REPLAY_LIMIT=1 NACK_EVERY_ERROR=true
check seeded-silent-loss link.m "count-off out of step" $long FAULTS=1 RESETS=0 LOSSES=1
check seeded-init-without-epoch link.m "from another link init" $response LAST_SOURCE_PACKETS=1 FAULTS=0 INIT_EPOCH=false LIVES=3
check seeded-late-hold replay_pipeline.m "two flits for the output register" HOLD_FROM_DECODE=false
check seeded-reads-survive-restart replay_pipeline.m "two flits for the output register" KILL_ON_RESTART=false
check seeded-window-over-buffer replay_pipeline.m "overwritten before it was acknowledged" WINDOW=7
check seeded-loop-limit-5 replay_pipeline.m "first replayed flit too late" LOOP_LIMIT=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
