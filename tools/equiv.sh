#!/usr/bin/env bash
# equivalence of a netlist of the flow against the RTL, or register by register against an earlier netlist
# usage: tools/equiv.sh NETLIST STAGES_DIR WORK_DIR
#        tools/equiv.sh --against GOLDEN_NETLIST NETLIST WORK_DIR
set -euo pipefail

golden=
if [[ $1 == --against ]]; then
  golden=$2
  netlist=$3
  work=$4
else
  netlist=$1
  stages=$2
  work=$3
fi
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
threads=${THREADS:-8}

# the checker refuses links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
done
for macro in ${MACROS:-fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}; do
  libs+=("$lib_dir/$macro.lib")
done

# plain copies of the libraries, since the checker reads no compressed file
mkdir -p "$work/in/lib"
liberty=()
for lib in "${libs[@]}"; do
  name=$(basename "${lib%.gz}")
  if [[ $lib == *.gz ]]; then
    zcat "$lib" > "$work/in/lib/$name"
  else
    cp "$lib" "$work/in/lib/$name"
  fi
  liberty+=("in/lib/$name")
done
libs_yaml=$(printf "'%s', " "${liberty[@]}")

# a copy without the scan outputs, which the RTL ties low
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
top = re.search(r'module\s+mxu\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in top.group(1).split(',')]
ports = [p for p in ports if not re.fullmatch(r'(output\s+(wire\s+)?(\[[^\]]*\]\s*)?)?\\?scan_out(\[\d+\])?\s*', p)]
text = text[:top.start(1)] + ', '.join(ports) + text[top.end(1):]
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY
}
without_scan_out "$netlist" "$work/in/net.v"

# against an earlier netlist, whose register names the flow keeps
if [[ -n $golden ]]; then
  without_scan_out "$golden" "$work/in/golden.v"
  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: 'mxu'
verilog_design2_top: 'mxu'
liberty_files: [${libs_yaml%, }]
registers: paired
clock: [clk, hclk, tck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-2400}
report_json: report.json
log_file: equiv.log
EOF
  cd "$work"
  exec eqcheck --config job.yaml
fi

# against the RTL, with the synthesis stages as hints
lib_args=()
for lib in "${liberty[@]}"; do
  lib_args+=(--lib "$work/$lib")
done
gatesyn ref --top mxu "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/findings.txt" ${RTL_FILES} > "$work/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mxu'
verilog_design2_top: 'mxu'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, hclk, tck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, hresetn: 0, trst_n: 0}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-2400}
report_json: report.json
log_file: equiv.log
EOF

cd "$work"
eqcheck --config job.yaml
