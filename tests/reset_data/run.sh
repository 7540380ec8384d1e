#!/usr/bin/env bash
# an optional folder replaces the RTL files of the same name, for a trial on a changed copy
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/reset_data
replace=${1:-}
allowed=${2:-tests/reset_data/allowed.txt}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

fail() {
  echo "RESET_DATA FAIL: $*"
  exit 1
}

for tool in yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
for file in "${srams[@]}" "$allowed"; do
  [ -f "$file" ] || fail "$file not found"
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for i in "${!rtl[@]}"; do
  if [ -n "$replace" ] && [ -f "$replace/$(basename "${rtl[$i]}")" ]; then
    rtl[$i]="$replace/$(basename "${rtl[$i]}")"
    echo "using ${rtl[$i]}"
  fi
  [ -f "${rtl[$i]}" ] || fail "${rtl[$i]} not found"
done

# functional mode: the reset synchronizers' test bypass is cut off
mkdir -p "$build"
yosys -q -l "$build/yosys.log" -p "read_verilog -sv -lib tests/models/kit_cells.sv; \
  read_verilog -lib -DFUNCTIONAL ${srams[*]}; \
  read_slang ${rtl[*]} --top crdsa_sic; \
  proc; flatten; opt_clean; connect -set test_mode 1'b0; opt_expr; opt_clean; \
  write_json $build/crdsa_sic.json" > /dev/null 2>&1 || fail "Yosys could not elaborate the RTL (see $build/yosys.log)"

python3 tests/reset_data/check.py "$build/crdsa_sic.json" "$allowed"
