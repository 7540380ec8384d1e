#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "PATTERNS FAIL: $*"
  exit 1
}

usage="usage: tests/patterns/run_patterns.sh [--self-check | --replay TOP_NETLIST PARTITION_NETLIST |
  --model FOLDER TOP_NETLIST PARTITION_NETLIST [PREPARE_OPTION ...]]"
mode=generate
case "${1:-}" in
  "") ;;
  --self-check) mode=self-check ;;
  --replay)
    mode=replay
    [ $# -eq 3 ] || fail "$usage"
    ;;
  --model)
    mode=model
    [ $# -ge 4 ] || fail "$usage"
    ;;
  *) fail "$usage" ;;
esac

build=${PATTERN_BUILD:-build/patterns}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
top_results=build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base
partition_results=build/sic_carrier/results/ihp-sg13g2/sic_carrier/base
order=build/crdsa_sic/reports/ihp-sg13g2/crdsa_sic/base/scan_chains.txt
threads=${PATTERN_THREADS:-3}
golden_seed=${PATTERN_SEED:-11}
replay_seed=${PATTERN_REPLAY_SEED:-13}
cell_models=${PATTERN_CELLS:-delayed}
optimization=${PATTERN_OPT:--O0}
sets=(chain capture mbist)

for tool in python3 verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macros=(RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for file in "$liberty" "${srams[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

# the model of a pair of netlists, with the replay testbench; a model of the same sources is kept
build_model() {
  local folder=$1 top=$2 partition=$3
  shift 3
  for file in "$top" "$partition"; do
    [ -f "$file" ] || fail "$file not found"
  done
  echo "netlists: $top and $partition"
  local kept=
  [ -f "$folder/sources.sha1" ] && kept=$(cat "$folder/sources.sha1")
  rm -rf "$folder/stimulus" "$folder/golden" "$folder/replay" "$folder"/*.pat
  mkdir -p "$folder"
  python3 tests/scan/liberty_models.py "$liberty" --output "$folder/cells.sv" > /dev/null || fail "no cell models"
  case $cell_models in
    delayed) ;;
    zero-delay)
      python3 tests/patterns/patterns.py cells "$folder/cells.sv" --output "$folder/cells.sv" ||
        fail "no cell models without delay"
      ;;
    *) fail "PATTERN_CELLS is delayed or zero-delay, not $cell_models" ;;
  esac
  python3 tests/patterns/patterns.py prepare --liberty "$liberty" --netlist "$top" "$partition" --build "$folder" \
    --blackbox "${macros[@]}" "$@" || fail "the netlists could not be prepared"
  mapfile -t simulated < "$folder/netlists.txt"
  cat "$folder/cells.sv" "${simulated[@]}" "$folder/pattern_replay_tb.sv" | sha1sum > "$folder/sources.sha1"
  if [ -x "$folder/obj/replay" ] && [ "$kept" = "$(cat "$folder/sources.sha1")" ]; then
    echo "the simulation of these sources is built already"
    return
  fi
  rm -rf "$folder/obj"
  echo "building the simulation ($cell_models cell models, $optimization)"
  local start
  start=$(date +%s)
  # compiled without optimization by default, which keeps the build of the whole block with the delayed cell
  # models near ten minutes
  verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=$optimization OPT_SLOW=-O0 OPT_GLOBAL=$optimization" \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module pattern_replay_tb --Mdir "$folder/obj" -o replay \
    "$folder/cells.sv" "${srams[@]}" "${simulated[@]}" "$folder/pattern_replay_tb.sv" > "$folder/build.log" 2>&1 ||
    { grep -E "%Error" "$folder/build.log" | head -20; fail "the simulation did not build (see $folder/build.log)"; }
  echo "built in $(($(date +%s) - start)) s"
}

# one pattern file through the model; prints the testbench's verdict line
simulate() {
  local model=$1 pattern=$2 folder=$3 seed=$4
  local name
  name=$(basename "$pattern" .pat)
  mkdir -p "$folder"
  local options
  options=$(python3 tests/patterns/patterns.py vectors "$pattern" --output "$folder/$name.hex") ||
    fail "no vectors from $pattern"
  # shellcheck disable=SC2086
  "$model/obj/replay" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$folder/$name.hex" \
    +observed="$folder/$name.observed" $options > "$folder/$name.log" 2>&1 ||
    { tail -5 "$folder/$name.log"; fail "the simulation of $pattern stopped (see $folder/$name.log)"; }
  grep -h "^REPLAY" "$folder/$name.log" || fail "no verdict in $folder/$name.log"
}

# replay of pattern files; fails unless every set passes
replay() {
  local model=$1 folder=$2
  shift 2
  local failed=0 pids=() names=()
  for pattern in "$@"; do
    simulate "$model" "$pattern" "$folder" "$replay_seed" > "$folder.$(basename "$pattern" .pat).verdict" 2>&1 &
    pids+=($!)
    names+=("$(basename "$pattern" .pat)")
    if [ ${#pids[@]} -ge "$threads" ]; then
      wait "${pids[0]}" || true
      pids=("${pids[@]:1}")
    fi
  done
  wait || true
  for name in "${names[@]}"; do
    local verdict
    verdict=$(cat "$folder.$name.verdict")
    rm -f "$folder.$name.verdict"
    { grep -h "^MISMATCH" "$folder/$name.log" 2> /dev/null || true; } | head -5 | sed "s/^/  $name: /"
    if [[ "$verdict" =~ mismatches\ 0$ ]]; then
      echo "replay $name: $verdict  PASS"
    else
      echo "replay $name: $verdict  FAIL"
      failed=1
    fi
  done
  return $failed
}

case $mode in
  generate)
    start=$(date +%s)
    build_model "$build/model" "$top_results/6_final.v" "$partition_results/6_final.v" --order "$order"
    python3 tests/patterns/patterns.py write --build "$build/model" --captures "${PATTERN_CAPTURES:-4}" ||
      fail "no stimulus"

    # each set: expected values from one simulation, then the replay of the finished file from another random
    # initial state, which fails on any bit that depends on the unknown state and is not masked
    echo "simulating ${sets[*]} with seed $golden_seed for expected values, replaying with seed $replay_seed"
    for name in "${sets[@]}"; do
      (
        simulate "$build/model" "$build/model/stimulus/$name.pat" "$build/model/golden" "$golden_seed" > /dev/null
        python3 tests/patterns/patterns.py expect --build "$build/model" --runs "$build/model/golden" --sets "$name"
        cp "$build/model/$name.pat" "$build/$name.pat"
        replay "$build/model" "$build/model/replay" "$build/$name.pat"
      ) > "$build/model/$name.summary" 2>&1 &
    done
    status=0
    wait || true
    for name in "${sets[@]}"; do
      cat "$build/model/$name.summary"
      grep -q "^replay $name: .*PASS$" "$build/model/$name.summary" || status=1
    done
    echo "patterns written and replayed in $(($(date +%s) - start)) s"
    [ $status -eq 0 ] || fail "a pattern set was not written or did not replay"
    echo "PATTERNS PASS"
    ;;

  self-check)
    for name in "${sets[@]}"; do
      [ -f "$build/$name.pat" ] || fail "$build/$name.pat not found: run tests/patterns/run_patterns.sh first"
    done
    [ -x "$build/model/obj/replay" ] || fail "no model in $build/model: run tests/patterns/run_patterns.sh first"
    python3 tests/patterns/patterns.py flip "$build/chain.pat" --output "$build/model/flipped.pat" --truncate ||
      fail "no flipped copy"
    verdict=$(replay "$build/model" "$build/model/flipped" "$build/model/flipped.pat" || true)
    echo "$verdict"
    if [[ "$verdict" =~ mismatches\ 1\ \ FAIL ]]; then
      echo "the replay finds the one inverted bit"
      echo "PATTERNS SELF-CHECK PASS"
    else
      fail "the replay does not report exactly the one inverted bit"
    fi
    ;;

  replay)
    for name in "${sets[@]}"; do
      [ -f "$build/$name.pat" ] || fail "$build/$name.pat not found: run tests/patterns/run_patterns.sh first"
    done
    build_model "$build/replay" "$2" "$3" --replay-only
    replay "$build/replay" "$build/replay/run" "$build/chain.pat" "$build/capture.pat" "$build/mbist.pat" ||
      fail "the replay on $2 and $3 failed"
    echo "PATTERNS PASS"
    ;;

  model)
    build_model "$2" "$3" "$4" "${@:5}"
    ;;
esac
