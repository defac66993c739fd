#!/usr/bin/env bash
# Steps of `make signoff` (flow/signoff.mk), from the project's root.
# Every step runs as `make STEP`, logged to $SIGNOFF_ALL_DIR/STEP.log, and adds
# "PASS|FAIL STEP SECONDS" to summary.txt. A failed step does not stop the
# others. The builds and the own checks run one at a time; signoff-link starts
# in the background once the partition is built, and signoff-top once the top
# is built and signoff-link has ended.
set -u
: "${SIGNOFF_ALL_DIR:?}" "${SIGNOFF_LINK_STEPS:?}" "${SIGNOFF_TOP_STEPS:?}" "${SIGNOFF_OWN_STEPS:?}"
MAKE_ARGS=${MAKE_ARGS:-}
MAKE=${MAKE:-make}

rm -rf "$SIGNOFF_ALL_DIR"
mkdir -p "$SIGNOFF_ALL_DIR"
summary=$SIGNOFF_ALL_DIR/summary.txt

step() {
  local name=$1 start verdict
  start=$(date +%s)
  # shellcheck disable=SC2086
  if $MAKE --no-print-directory "$name" $MAKE_ARGS > "$SIGNOFF_ALL_DIR/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict $name $(( $(date +%s) - start )) s" | tee -a "$summary"
}

for name in $SIGNOFF_LINK_STEPS; do
  step "$name"
done
step signoff-link &
link_signoff=$!

for name in $SIGNOFF_TOP_STEPS; do
  step "$name"
done
( wait_for() { while kill -0 "$1" 2> /dev/null; do sleep 10; done; }
  wait_for "$link_signoff"
  step signoff-top ) &
top_signoff=$!

for name in $SIGNOFF_OWN_STEPS; do
  step "$name"
done
wait "$link_signoff" "$top_signoff"

grep -h "^SIGNOFF" "$SIGNOFF_ALL_DIR/signoff-link.log" "$SIGNOFF_ALL_DIR/signoff-top.log" || true
passed=$(grep -c "^PASS" "$summary")
failed=$(grep -c "^FAIL" "$summary")
echo "$passed passed, $failed failed"
test "$failed" -eq 0
