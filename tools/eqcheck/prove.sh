#!/usr/bin/env bash
set -euo pipefail

level=$1
file_list=$2
netlist=$3
hints=$4
folder=$5
shift 5
drop_ports=("$@")

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
      --lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
boxes=()
if [ "$level" = shc ]; then
    boxes=(--blackbox shc_lane)
fi
# scan outputs that the layout rewires are taken off both designs
removed=()
for port in "${drop_ports[@]}"; do
    removed+=(--remove-port "$port")
done

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"
real=$(realpath "$folder")

gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" "${removed[@]}" --threads 4 \
    --findings "$real/in/ref.findings" -o "$real/in/ref.v" -f "$file_list"
python3 tools/eqcheck/drop_ports.py "$netlist" "$real/in/net.v" "$level" "${drop_ports[@]}"
cp -r "$hints" "$real/in/stages"
sed "s|@KIT@|$kit|g" "tools/eqcheck/$level.yaml" > "$real/job.yaml"

cd "$real"
eqcheck --config job.yaml
