#!/usr/bin/env bash
# ===========================================================================
# equiv.sh  eqcheck of a netlist against the RTL
# ===========================================================================
# usage: tools/equiv.sh synth|routed FOLDER ENTRIES NETLIST STAGES SOURCES...
set -euo pipefail

kind=$1
folder=$2
entries=$3
netlist=$4
stages=$5
shift 5
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
sram=build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
case $kind in
    synth)  job=tools/equiv.yaml;        remove=() ;;
    routed) job=tools/equiv_routed.yaml; remove=(--remove-port scan_out) ;;
    *)      echo "equiv.sh: unknown kind $kind" >&2; exit 4 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$kit/sky130_fd_sc_hd__ss_100C_1v60.lib" "$folder/in/cells.lib"
cp "$sram" "$folder/in/sram.lib"
cp -r "$stages" "$folder/in/stages"

# The scan outputs carry the chains once they are stitched, which the RTL
# lacks, so they leave the routed netlist as they leave the reference.
if [ "$kind" = routed ]; then
    python3 - "$netlist" "$folder/in/stromac.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module stromac\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("equiv.sh: no scan_out output declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON
else
    cp "$netlist" "$folder/in/stromac.v"
fi

gatesyn ref --top stromac -G ENTRIES="$entries" \
    --lib "$folder/in/cells.lib" --lib "$folder/in/sram.lib" "${remove[@]}" \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"
cp "$job" "$folder/job.yaml"

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: eqcheck exit $status (0 is a pass)"
exit $status
