#!/usr/bin/env bash
# Floorplan and scan targets on both placed levels, and once on a bad input that must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
srams="$kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
tile_def=${TILE_PLACED_DEF:-build/tile/8_placed.def}
top_def=${TOP_PLACED_DEF:-build/top/6_placed.def}
tile_lef=${TILE_LEF:-build/tile/views/dentil_tile.lef}
out=${BUILD:-build}/floorplan_check
mkdir -p $out

check() {
    LEVEL=$1 DEF=$2 LEFS=$3 ROUTING_TOP=$4 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# Routing layers in the flow settings
grep -q 'set_routing_layers -signal Metal1-Metal4' flow/tile/*.tcl || { echo "FAIL  tile routing layers not Metal1-Metal4"; exit 1; }
grep -q 'set_routing_layers -signal Metal1-Metal5' flow/top/*.tcl || { echo "FAIL  top routing layers not Metal1-Metal5"; exit 1; }

status=0
check tile "$tile_def" "$cells" Metal4 | tee $out/tile.log || status=1
check top "$top_def" "$cells $srams $tile_lef" Metal5 | tee $out/top.log || status=1

# A link pin moved off its partner's height must be caught
python3 - "$tile_def" $out/bad_tile.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- west_data_in\[0\] [^;]*?(?:PLACED|FIXED) \( )(\d+) (\d+)( \))", re.S)
match = pattern.search(text)
if not match:
    sys.exit("west_data_in[0] not found in the placed DEF")
moved = match.group(1) + match.group(2) + " " + str(int(match.group(3)) + 3780) + match.group(4)
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
PY
if check tile $out/bad_tile.def "$cells" Metal4 > $out/bad_tile.log 2>&1; then
    echo "FAIL  the check passed a tile with a link pin moved one row"
    status=1
else
    grep -q "FAIL  links" $out/bad_tile.log && echo "PASS  a moved link pin is caught" || { echo "FAIL  the bad tile failed for another reason"; status=1; }
fi
exit $status
