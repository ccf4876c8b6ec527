#!/bin/bash
# The trial's DEF streamed to GDS with the stock flow's merge script, cells and SRAM merged in
set -euo pipefail
trial=$1
platform=$PLATFORM_DIR
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
work=$trial/gds
mkdir -p $work

# The LEF paths of the layer file count from the DEF's folder.
cp $platform/lef/sg13g2_tech.lef $work/klayout_tech.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt --output $work/klayout.lyt \
  --lef-files $work/klayout_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  --reference-dir $trial \
  --map-files $(ls $platform/*map)

export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name=bch_decoder \
  -rd in_def=$trial/bch_decoder.def \
  -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds" \
  -rd seal_file="" \
  -rd out_file=$trial/bch_decoder.gds \
  -rd tech_file=$work/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py > $work/stream.log 2>&1 || (tail -20 $work/stream.log; false)
