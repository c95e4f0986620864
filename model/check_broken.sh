#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}/broken
threads=1
status=0

expect() {
  case $1 in
    messages_dr3_no_retry_in_flight) echo "one MPDU offered twice at once" ;;
    messages_dr5_in_flight_ignored) echo "handle released while an offer of it is outstanding" ;;
    messages_dr7_flush_before_credits) echo "handle released while an offer of it is outstanding" ;;
    messages_dr7_setup_during_flush) echo "set-up over held MPDUs" ;;
    messages_dr8_offer_during_grants) echo "credits are conserved" ;;
    messages_late_release_not_in_flight) echo "reclaim pointer passed a late release" ;;
    messages_retry_of_checked_slot) echo "handle released while an offer of it is outstanding" ;;
    messages_reclaim_at_check_end) echo "reclaim pointer passed" ;;
    window_dr1_no_write_register) echo "macro read and write on one edge" ;;
    window_dr1_no_w2_bypass) echo "failure charge lost" ;;
    window_dr4_charge_retry_pending) echo "failure charged twice for one transmission" ;;
    window_dr6_lifetime_without_bitmaps) echo "release of an MPDU that is not held" ;;
    window_dr16_no_serialization) echo "failure charge lost|failure charged twice for one transmission" ;;
    window_ack_in_flight_completed) echo "late release outside the sent range|held MPDUs lie between the reclaim pointer" ;;
    window_flag_on_leaving_entry) echo "failure charged to an acknowledged MPDU" ;;
    window_retry_during_walk) echo "failure charge lost|rule 3 charges an MPDU not on the air" ;;
    window_retry_offer_during_update) echo "offer of an acknowledged MPDU" ;;
    window_retry_taken_after_block_ack) echo "failure charge lost|rule 3 charges an MPDU not on the air" ;;
    messages_dr20_no_age_hold) echo "age wrapped round to young" ;;
    messages_dr21_no_air_limit) echo "failure charged twice for one transmission" ;;
    messages_dr22_taken_charged) echo "failure charged twice for one transmission" ;;
    window_dr21_highest_acknowledged) echo "failure charge lost" ;;
    window_dr21_no_air_limit) echo "failure charged twice for one transmission|failure charged outside rule 3" ;;
    window_dr21_report_overwritten) echo "taken retries and their count agree|highest SN on the air agrees|failure charge lost|left uncharged" ;;
    window_dr21_report_granted_twice) echo "sent report refused|more retries than|left uncharged" ;;
    window_dr22_taken_charged) echo "failure charged twice for one transmission|failure charged outside rule 3" ;;
    window_dr22_taken_kept) echo "taken retries and their count agree|failure charge lost" ;;
    window_block_ack_before_report) echo "left uncharged" ;;
    window_report_before_retry_taken) echo "sent report refused|more retries than were taken" ;;
    # findings against the specification, kept so that the counterexample can be replayed
    messages_open_report_across_setup) echo "failure charged twice for one transmission" ;;
    window_open_count_at_pick) echo "failure charged outside rule 3" ;;
    *) echo "" ;;
  esac
}

# Without the serialization stall a double release is found before any charge error, so that run
# goes on past its first errors, without traces, and must show a charge error among them.
search() {
  case $1 in
    window_dr16_no_serialization) echo "--max-errors 100000 --counterexample-trace off" ;;
    *) echo "" ;;
  esac
}

for patch in "$root"/tests/cases/model/*.patch; do
  name=$(basename "$patch" .patch)
  model=${name%%_*}
  [ "$model" = window ] && model=window_pipeline
  wanted=$(expect "$name")
  rm -rf "$work/$name"
  mkdir -p "$work/$name/model"
  cp "$root/model/$model.m" "$work/$name/model/"
  if ! (cd "$work/$name" && patch -s -p1 < "$patch"); then
    echo "FAIL $name: patch does not apply"
    status=1
    continue
  fi
  cd "$work/$name"
  rumur --threads $threads --deadlock-detection stuck $(search "$name") --output $model.c model/$model.m > rumur.log 2>&1 &&
    cc -std=gnu11 -O2 -mcx16 -o $model $model.c -lpthread > cc.log 2>&1
  if [ ! -x $model ]; then
    echo "FAIL $name: does not build"
    status=1
    continue
  fi
  timeout 600 ./$model > check.log 2>&1
  result=$?
  if [ $result -ne 0 ] && [ -n "$wanted" ] && grep -q -E "$wanted" check.log; then
    echo "PASS $name: $(grep -m1 -E "$wanted" check.log | sed 's/^[[:space:]]*//')"
  else
    echo "FAIL $name: expected \"$wanted\", exit $result"
    grep -m1 -E 'Assertion failed|invariant|failed|error' check.log
    status=1
  fi
  cd "$root"
done
exit $status
