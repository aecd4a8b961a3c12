#!/bin/bash
# usage: equiv.sh TOP NETLIST STAGES SOURCES OUT
# Proves NETLIST equal to the RTL in SOURCES with eqcheck, in function: the
# scan enable is held low and the scan outputs, which the RTL ties low, are
# left out of both sides.
set -euo pipefail
top=$1
netlist=$2
stages=$3
sources=$4
out=$(realpath -m "$5")
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$out"
mkdir -p "$out/in"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" "$nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=($(sed -n 's/^RELEASE_LIBS := //p' build/release/macros.mk))

gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out --threads "$threads" \
    -o "$out/in/ref.v" --findings "$out/in/ref.found" $(cat "$sources")
sed -e 's/\bscan_out\b/scan_out_dropped/g' \
    -e '/^ *output \[3:0\] scan_out_dropped;/s/output/wire/' \
    -e 's/^\(module [^(]*(.*\), *scan_out_dropped\(.*\)$/\1\2/' \
    -e 's/^ *scan_out_dropped, *$//' -e 's/, *scan_out_dropped *)/)/' "$netlist" > "$out/in/net.v"
cp -r "$(realpath "$stages")" "$out/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml
