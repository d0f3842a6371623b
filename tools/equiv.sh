#!/usr/bin/env bash
# ===========================================================================
# equiv.sh  eqcheck of the synthesized netlist against the RTL
# ===========================================================================
# usage: tools/equiv.sh FOLDER ENTRIES NETLIST STAGES SOURCES...
set -euo pipefail

folder=$1
entries=$2
netlist=$3
stages=$4
shift 4
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram=build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$kit/sky130_fd_sc_hd__ss_100C_1v60.lib" "$folder/in/cells.lib"
cp "$sram" "$folder/in/sram.lib"
cp "$netlist" "$folder/in/stromac.v"
cp -r "$stages" "$folder/in/stages"

gatesyn ref --top stromac -G ENTRIES="$entries" \
    --lib "$folder/in/cells.lib" --lib "$folder/in/sram.lib" \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
cp tools/equiv.yaml "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: eqcheck exit $status (0 is a pass)"
exit $status
