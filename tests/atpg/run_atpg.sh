#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "ATPG FAIL: $*"
  exit 1
}

usage="usage: tests/atpg/run_atpg.sh generate | grade | self-check"
[ $# -eq 1 ] || fail "$usage"
mode=$1

build=${ATPG_BUILD:-build/atpg}
threads=${ATPG_THREADS:-8}
memory_limit_kb=${ATPG_MEMORY_KB:-16000000}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
top_netlist=build/crdsa_sic/results/ihp-sg13g2/crdsa_sic/base/6_final.v
partition_netlist=build/sic_carrier/results/ihp-sg13g2/sic_carrier/base/6_final.v
macros=(RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)

for tool in python3 g++ sha1sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$liberty" ] || fail "$liberty not found"

# engine, rebuilt when its sources change
engine() {
  mkdir -p "$build/bin"
  local sources
  sources=$(cat tests/atpg/fsim.cpp tests/atpg/podem.inc | sha1sum | cut -c1-40)
  if [ ! -x "$build/bin/fsim" ] || [ "$(cat "$build/bin/sources.sha1" 2> /dev/null)" != "$sources" ]; then
    g++ -O2 -std=c++17 -pthread -o "$build/bin/fsim" tests/atpg/fsim.cpp || fail "the fault simulator did not build"
    echo "$sources" > "$build/bin/sources.sha1"
  fi
}

# capture view and fault list of a netlist, rebuilt when the netlists or the script change
model() {
  local folder=$1 top=$2
  shift 2
  for file in "$@"; do
    [ -f "$file" ] || fail "$file not found"
  done
  local sources
  sources=$(cat "$@" tests/atpg/model.py tests/scan/scan_chains.py tests/scan/liberty_models.py | sha1sum | cut -c1-40)
  if [ -f "$folder/model.txt" ] && [ "$(cat "$folder/model.sha1" 2> /dev/null)" = "$sources" ]; then
    return
  fi
  mkdir -p "$folder"
  python3 tests/atpg/model.py --top "$top" --liberty "$liberty" --netlist "$@" --blackbox "${macros[@]}" \
    --build "$folder" || fail "no fault model of $*"
  echo "$sources" > "$folder/model.sha1"
}

# generation under a memory limit; each batch of the generator has its own time limit and writes its patterns
generate() {
  local folder=$1 output=$2
  shift 2
  local start
  start=$(date +%s)
  (
    ulimit -v "$memory_limit_kb"
    "$build/bin/fsim" "$folder/model.txt" generate --out "$output" --threads "$threads" "$@"
  ) > "$output.log" 2>&1 || { tail -5 "$output.log"; fail "generation failed (see $output.log)"; }
  cat "$output.log"
  echo "generated in $(($(date +%s) - start)) s at $threads threads"
}

grade() {
  local folder=$1 patterns=$2 grade_folder=$3
  mkdir -p "$grade_folder"
  local start
  start=$(date +%s)
  "$build/bin/fsim" "$folder/model.txt" grade --patterns "$patterns" --out "$grade_folder" --threads "$threads" \
    > "$grade_folder/grade.log" 2>&1 || { tail -5 "$grade_folder/grade.log"; fail "grading failed"; }
  cat "$grade_folder/grade.log"
  echo "graded in $(($(date +%s) - start)) s at $threads threads"
}

case $mode in
  generate)
    engine
    model "$build" crdsa_sic "$top_netlist" "$partition_netlist"
    generate "$build" "$build/stuck_at.pat" --seed 1 --random-blocks 1 --batch 8192 --batch-time 600 --time 3600 \
      --backtracks 256 --secondaries 3000 --secondary-backtracks 16
    ;;

  grade)
    engine
    model "$build" crdsa_sic "$top_netlist" "$partition_netlist"
    [ -f "$build/stuck_at.pat" ] || fail "$build/stuck_at.pat not found: run make atpg-generate first"
    grade "$build" "$build/stuck_at.pat" "$build/grade"
    python3 tests/atpg/coverage.py report --build "$build" --grade "$build/grade" --target 95 ||
      fail "stuck-at test coverage below its target"
    python3 tests/atpg/coverage.py patterns --build "$build" --grade "$build/grade" --output "$build/patterns.txt" ||
      fail "no pattern list"
    python3 tests/atpg/coverage.py sample --build "$build" --grade "$build/grade" --output "$build/sample.txt" \
      --seed 20261223 --count 120 || fail "no grader sample"
    echo "ATPG GRADE PASS"
    ;;

  self-check)
    # a small netlist whose faults are known, then two bad inputs that must be refused
    engine
    folder=build/atpg_self_check
    rm -rf "$folder"
    model "$folder" tiny tests/atpg/cases/tiny.v
    generate "$folder" "$folder/tiny.pat" --seed 1 > /dev/null
    grade "$folder" "$folder/tiny.pat" "$folder/grade" > /dev/null
    python3 tests/atpg/coverage.py report --build "$folder" --grade "$folder/grade" || fail "no report of the small netlist"
    python3 tests/atpg/coverage.py known --build "$folder" --grade "$folder/grade" --known tests/atpg/cases/tiny.known ||
      fail "the small netlist's faults are not classified as known"

    sed 's/detected, capture patterns$/detected, reset pattern/' tests/atpg/cases/tiny.known > "$folder/wrong.known"
    if python3 tests/atpg/coverage.py known --build "$folder" --grade "$folder/grade" --known "$folder/wrong.known" \
      > "$folder/wrong.log" 2>&1; then
      fail "a wrong list of known classes was accepted"
    fi
    echo "a wrong list of known classes is refused: $(tail -1 "$folder/wrong.log")"

    sed 's/^netlists .*/netlists 0000000000000000000000000000000000000000/' "$folder/tiny.pat" > "$folder/other.pat"
    if "$build/bin/fsim" "$folder/model.txt" grade --patterns "$folder/other.pat" --out "$folder/grade" \
      --threads 1 > "$folder/other.log" 2>&1; then
      fail "patterns of other netlists were graded"
    fi
    echo "patterns of other netlists are refused: $(grep -h "FSIM FAIL" "$folder/other.log")"
    echo "ATPG SELF-CHECK PASS"
    ;;

  *) fail "$usage" ;;
esac
