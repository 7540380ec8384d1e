#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "ATPG REPLAY FAIL: $*"
  exit 1
}

usage="usage: tests/atpg/replay.sh PATTERN_LIST | --faults SAMPLE PATTERN_LIST | --self-check"
mode=replay
case "${1:-}" in
  --faults)
    mode=faults
    [ $# -eq 3 ] || fail "$usage"
    ;;
  --self-check)
    mode=self-check
    [ $# -eq 1 ] || fail "$usage"
    ;;
  "" | -*) fail "$usage" ;;
  *) [ $# -eq 1 ] || fail "$usage" ;;
esac

build=build/atpg_replay
jobs=${ATPG_JOBS:-6}
seed=${ATPG_SEED:-13}
top=build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/6_final.v
partition=build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/6_final.v
order=build/crdsa_sic/reports/ihp-sg13g2/crdsa_sic/base/scan_chains.txt
liberty=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# the cell models without clock-to-output delay replay the release sets bit for bit, about 200 times faster
export PATTERN_CELLS=${PATTERN_CELLS:-zero-delay}
export PATTERN_OPT=${PATTERN_OPT:--O1}
export PATTERN_THREADS=${PATTERN_THREADS:-$jobs}

for tool in python3 verilator /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$liberty" ] || fail "$liberty not found"

model() {
  bash tests/patterns/run_patterns.sh --model "$build/model" "$top" "$partition" --order "$order" ||
    fail "no replay model of the final netlists"
}

# the whole set, split into files within the replay's vector limit
replay_list() {
  local list=$1 folder=$2
  rm -rf "$folder"
  python3 tests/atpg/write_pat.py "$list" --chains "$build/model/chains.json" --output "$folder/files" ||
    return 1
  python3 tests/atpg/replay.py files --model "$build/model" --patterns "$folder/files" --folder "$folder/run" \
    --jobs "$jobs" --seed "$seed"
}

# each sample fault on the one pattern that it names, in a model with every sample site selectable
check_faults() {
  local sample=$1 list=$2 folder=$3
  shift 3
  rm -rf "$folder/patterns" "$folder/run"
  python3 tests/atpg/inject.py --sample "$sample" --netlist "$top" "$partition" --liberty "$liberty" \
    --output "$folder/netlists" || return 1
  bash tests/patterns/run_patterns.sh --model "$folder/model" "$folder/netlists/crdsa_sic.v" \
    "$folder/netlists/sic_carrier.v" --replay-only || return 1
  mapfile -t indices < <(grep -v '^\s*#' "$sample" | awk 'NF { print $4 }' | sort -un)
  python3 tests/atpg/write_pat.py "$list" --chains "$build/model/chains.json" --output "$folder/patterns" \
    --single "${indices[@]}" || return 1
  python3 tests/atpg/replay.py faults --model "$folder/model" --patterns "$folder/patterns" --folder "$folder/run" \
    --jobs "$jobs" --seed "$seed" --sample "$sample" --sites "$folder/netlists/sites.json" "$@"
}

# a check on a bad input must fail with the given text
expect_failure() {
  local name=$1 text=$2
  shift 2
  local output status=0
  output=$("$@" 2>&1) || status=$?
  { grep -E "FAIL|MISMATCH" <<< "$output" || true; } | tail -6 | sed 's/^/  /'
  if [ $status -ne 0 ] && grep -q -- "$text" <<< "$output"; then
    echo "$name: fails as it must"
  else
    fail "$name: status $status without \"$text\""
  fi
}

case $mode in
  replay)
    [ -f "$1" ] || fail "$1 not found"
    model
    replay_list "$1" "$build/set" || fail "the replay of $1 failed"
    ;;

  faults)
    for file in "$2" "$3"; do
      [ -f "$file" ] || fail "$file not found"
    done
    model
    check_faults "$2" "$3" "$build/faults" || fail "the grader check of $2 failed"
    ;;

  self-check)
    released=build/patterns/capture.pat
    [ -f "$released" ] || fail "$released not found: run make patterns first"
    model
    folder=$build/self_check
    rm -rf "$folder"
    mkdir -p "$folder"
    chains=$build/model/chains.json

    # lists: the release capture set with its expected values, and random loads with a reset pattern
    python3 tests/atpg/make_list.py --chains "$chains" --set "$released" --count 4 --output "$folder/capture.txt" \
      --sample "$folder/sample.txt" --liberty "$liberty" || fail "no list from $released"
    python3 tests/atpg/make_list.py --chains "$chains" --count 3 --reset 1 --output "$folder/random.txt" ||
      fail "no random list"
    python3 tests/atpg/make_list.py --chains "$chains" --set "$released" --count 4 --invert \
      --output "$folder/inverted.txt" || fail "no inverted list"

    echo "converter on bad lists"
    awk '/^load 3 / && !done { $3 = substr($3, 2); done = 1 } { print }' "$folder/capture.txt" > "$folder/short.txt"
    members=$(awk '$1 == "chain" && $2 == 3 { print $3 }' "$folder/capture.txt")
    [ -n "$members" ] || fail "no length of chain 3 in $folder/capture.txt"
    expect_failure "a load line one member short" "values for the $members members of chain 3" \
      python3 tests/atpg/write_pat.py "$folder/short.txt" --chains "$chains" --output "$folder/short"
    sed '$d' "$folder/capture.txt" > "$folder/unended.txt"
    expect_failure "a list without its end line" "no end line" \
      python3 tests/atpg/write_pat.py "$folder/unended.txt" --chains "$chains" --output "$folder/unended"

    echo "replay of good lists"
    replay_list "$folder/capture.txt" "$folder/capture" || fail "the list from $released does not replay"
    replay_list "$folder/random.txt" "$folder/random" || fail "the random list does not replay"
    echo "replay of a list with one unload value inverted"
    expect_failure "one inverted unload value" "bits compared, 1 mismatches" \
      replay_list "$folder/inverted.txt" "$folder/inverted"

    echo "grader check of a sample whose verdicts follow from the captured values"
    check_faults "$folder/sample.txt" "$folder/capture.txt" "$folder/faults" --counts "$folder/sample.counts.json" ||
      fail "the grader check disagrees"

    echo "grader check of a sample that claims two undetectable faults detected"
    awk '$2 == "L_HI" && $3 == 1 && !tie { $5 = "detected"; tie = 1 }
         $2 == "D" && $5 == "undetected" && !stuck { $5 = "detected"; stuck = 1 } { print }' \
      "$folder/sample.txt" > "$folder/wrong.txt"
    diff "$folder/sample.txt" "$folder/wrong.txt" | sed -n 's/^> /  changed: /p' || true
    expect_failure "a tied pin and a wrong stuck value claimed detected" "^ATPG REPLAY FAIL: 2 of .* disagree" \
      check_faults "$folder/wrong.txt" "$folder/capture.txt" "$folder/faults"
    echo "ATPG REPLAY SELF-CHECK PASS"
    ;;
esac
