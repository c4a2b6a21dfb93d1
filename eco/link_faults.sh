#!/usr/bin/env bash
# Motion link faults
set -uo pipefail

usage="usage: link_faults.sh TREE OUT CELLS [FAULT ...]"
tree=${1:?$usage}
out=${2:?$usage}
cells=${3:?$usage}
shift 3
chosen=" $* "

# One fault a line: name, file of the tree, sed expression that plants it
# The reset value of cfg_link is left out, because no output can show it.
# After pix_rst_n history stays off until the next copy, which loads cfg_link,
# and without history both exposures run through the same motion states.
faults=$(cat <<'EOF'
wrong_lane|rtl/motion_loop.v|s#link0 ? link_motion0 : select0#link0 ? link_motion1 : select0#
composed_select|rtl/motion_loop.v|s#table1\[{next0, 2'b00} +: 4\]#table1[{select0, 2'b00} +: 4]#
no_odd_select|rtl/motion_loop.v|s#(table_valid \& link1) ? link_motion1 : held1#held1#
knee_inclusive|rtl/temporal_filter.v|s#assign carry_low\[2\] = sum\[1\] \& carry\[1\];#assign carry_low[2] = (sum[1] \& carry[1]) | ((sum[1] | carry[1]) \& ~(history_tap[0] ^ difference_tap[0] ^ cfg_knee[0]));#
odd_compares_even|rtl/temporal_filter.v|s#history_stages\[144 + 12 \* lane +: 12\]#history_stages[144 +: 12]#; s#difference_stages\[156 + 13 \* lane +: 13\]#difference_stages[156 +: 13]#
early_tap|rtl/temporal_filter.v|s#history_stages\[144 + 12 \* lane +: 12\]#history_stages[120 + 12 * lane +: 12]#; s#difference_stages\[156 + 13 \* lane +: 13\]#difference_stages[130 + 13 * lane +: 13]#
enable_ignored|rtl/temporal_filter.v|s#= cfg_link \& above;#= above;#
copy_dropped|rtl/config_sync.v|s#cfg_link <= control_link;#cfg_link <= 1'b0;#
readback_dropped|rtl/apb_registers.v|s#{30'd0, control_link, control_history}#{31'd0, control_history}#
default_dropped|rtl/apb_registers.v|s#control_link <= load_defaults ? 1'b0 : write_data\[1\];#control_link <= write_data[1];#
EOF
)

# Copy the sources once, so that the tree may change while the faults run
rm -rf "$out/source"
mkdir -p "$out/source"
cp -r "$tree/rtl" "$tree/tb" "$out/source/"

caught=0
missed=0
while IFS='|' read -r name file expression; do
    if [ "$chosen" != "  " ] && [[ "$chosen" != *" $name "* ]]; then
        continue
    fi
    folder=$out/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$out/source/rtl" "$out/source/tb" "$folder/"

    # Plant the fault and make sure that it took
    sed -i -e "$expression" "$folder/$file"
    if cmp -s "$out/source/$file" "$folder/$file"; then
        echo "link-faults: $name: could not be planted in $file"
        missed=$((missed + 1))
        continue
    fi

    echo "link-faults: $name: building"
    sed "s|^|$folder/|" "$folder/rtl/files.f" > "$folder/files.f"
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module kangaroo_tnr_tb -Mdir "$folder/obj" -o bench \
            +define+FUNCTIONAL +define+UNIT_DELAY= \
            "$folder/tb/kangaroo_tnr_tb.sv" -f "$folder/files.f" "$folder/tb/sram_model.v" \
            -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" > "$folder/build.log" 2>&1; then
        echo "link-faults: $name: build failed, see $folder/build.log"
        missed=$((missed + 1))
        continue
    fi

    # Run the link case, which must fail
    "$folder/obj/bench" +cases=tests/eco_cases +test=motion_link +period_ns=13.333 > "$folder/run.log" 2>&1
    verdict=$(grep -m 1 '^BENCH FAIL' "$folder/run.log")
    if [ -n "$verdict" ]; then
        echo "link-faults: $name: caught, $verdict"
        caught=$((caught + 1))
    else
        echo "link-faults: $name: MISSED, the run passes"
        missed=$((missed + 1))
    fi
done <<< "$faults"

echo "link-faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
