#!/usr/bin/env bash
# usage: eqcheck.sh WORK_DIR PLACED_ODB LANES RTL_FILES..
set -euo pipefail

work=$(realpath -m "$1")
odb=$(realpath "$2")
lanes=$3
shift 3
root=$(pwd)

rm -rf "$work"
mkdir -p "$work/in"

# the placed netlist, without its scan outputs
LAYOUT_ODB=$odb NETLIST=$work/in/placed.v laypnr -exit -no_splash flow/proof_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -5 "$work/netlist.log"; exit 1; }

# the reference from the RTL, with the scan outputs removed alike
cp "$SYNTH_CELL_LIB" "$work/in/cells.lib"
for lib in $SYNTH_MACRO_LIBS; do
    cp "$lib" "$work/in/$(basename "$lib" _slow.lib).lib"
done
gatesyn ref --top bodensee_acq --lib "$work/in/cells.lib" $(printf -- "--lib %s " "$work"/in/sky130_sram_*.lib) \
    ${lanes:+-G LANES=$lanes} --remove-port scan_out --findings "$work/findings.txt" \
    -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; exit 1; }

# the stages of synthesis as hints
cp -r "$SYNTH_STAGES" "$work/in/stages"

cp "$root/tools/eqcheck.yaml" "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
