#!/bin/sh
# ==============================================================================
# cell_models.sh : gate simulation models from the kit's Liberty
# ==============================================================================

# Usage: cell_models.sh OUTPUT_DIR
# Writes OUTPUT_DIR/cells.v (every LVT, RVT and SLVT cell, from its Liberty
# function) and OUTPUT_DIR/fakeram_256x128.v (the kit's SRAM model).
# The clock gate is left out of the Liberty models, since Liberty gives it no
# function, and model/ICGx1_ASAP7_75t_L.v stands in for it.

set -u
out=${1:?usage: cell_models.sh OUTPUT_DIR}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# Liberty copies
for family in AO OA INVBUF SIMPLE; do
    for flavour in LVT RVT SLVT; do
        for file in "$lib_dir"/asap7sc7p5t_${family}_${flavour}_TT_nldm_*.lib.gz; do
            [ -f "$file" ] || { echo "cell_models: no Liberty for $family $flavour"; exit 1; }
            gzip -dc "$file" > "$out/lib/$(basename "$file" .gz)"
        done
    done
done
for flavour in LVT RVT SLVT; do
    file=$lib_dir/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    [ -f "$file" ] || { echo "cell_models: no Liberty $file"; exit 1; }
    cp "$file" "$out/lib/"
done

# Models
script=""
for file in "$out"/lib/*.lib; do
    script="$script read_liberty -ignore_miss_func $file;"
done
yosys -q -p "$script write_verilog -noattr $out/cells.v" > "$out/yosys.log" 2>&1 || {
    echo "cell_models: yosys failed, see $out/yosys.log"
    exit 1
}

# Kit SRAM model, with its ORed write made a plain write as sign-off does.
# Its specify block goes, because Icarus rejects the edge path and the
# simulation has no delays.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= *(\?wd_in)\? *;' "$out/fakeram_256x128.v" || {
    echo "cell_models: the SRAM model's write was not recognized"
    exit 1
}
