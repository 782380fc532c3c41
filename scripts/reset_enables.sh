#!/bin/bash
# Usage: scripts/reset_enables.sh [-r rtl_folder] [-o work_folder]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_folder=$root/rtl
work=$root/build/reset_enables
while getopts "r:o:" option; do
  case $option in
    r) rtl_folder=$(cd "$OPTARG" && pwd) || exit 1 ;;
    o) work=$OPTARG ;;
    *) echo "usage: $0 [-r rtl_folder] [-o work_folder]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset enables: FAIL, $*"
  exit 1
}

# TOOLS AND FILES
yosys=${YOSYS:-yosys}
for tool in "$yosys" python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

kit_library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
sram_models=$(ls "$root"/tb/models/*.v) || fail "no SRAM models in tb/models"

rtl_files=$(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(os.path.join(sys.argv[2], os.path.basename(name)))
' "$root/design.json" "$rtl_folder") || fail "cannot read the file list of design.json"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json") \
  || fail "cannot read the top of design.json"

for file in $rtl_files $sram_models "$kit_library"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/npml.json"

# NETLIST
# The SRAM models and the kit's sequential cells are read as blackboxes, so their pins stay on the flattened netlist.
# Only proc and opt_clean run on the RTL, so every cell on a path keeps its own source line.
start=$(date +%s%N)
timeout 300 "$yosys" -q -l "$work/yosys.log" -p "
  read_liberty -lib $kit_library
  read_verilog -lib $(echo $sram_models)
  read_slang $(echo $rtl_files) --top $top
  hierarchy -check -top $top
  proc
  flatten
  opt_clean
  write_json $work/npml.json
" > /dev/null 2>&1
code=$?
[ $code -eq 124 ] && fail "Yosys timed out"
[ $code -eq 0 ] || { grep -m 5 -i error "$work/yosys.log"; fail "Yosys exit code $code"; }
[ -s "$work/npml.json" ] || fail "Yosys wrote no netlist"

# PATHS
timeout 120 python3 "$root/scripts/reset_enables.py" "$work/npml.json" --design "$root/design.json" --memories 14
code=$?
echo "reset enables: $((($(date +%s%N) - start) / 1000000)) ms"
[ $code -eq 124 ] && fail "path search timed out"
exit $code
