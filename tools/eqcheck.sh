#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

# Take the top, netlist, synthesis stages, RTL list, output folder and kind (plain or scan)
top=$1
netlist=$2
stages=$3
rtl_list=$4
out=$5
kind=$6

# Work in the real folder, with the inputs one folder below it
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL ($kind) in $work"

libs=()
for lib in $LIB_FILES $MACRO_LIBS; do
  libs+=(--lib "$lib")
done

# Write the reference from the RTL
# A netlist with scan chains drives scan_out where the RTL ties it low, so the scan
# outputs come off both designs and scan_en is held at 0.
ref_options=()
if [ "$kind" = scan ]; then
  ref_options+=(--remove-port scan_out)
fi
gatesyn ref --top "$top" "${libs[@]}" "${ref_options[@]}" --threads "$THREADS" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" $(grep -v '^#' "$rtl_list") \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist, without the scan outputs
if [ "$kind" = scan ]; then
  python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [p.strip() for p in head[head.index("(") + 1:head.rindex(")")].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out") + ")"
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Write the job
lib_list=$(printf "'%s', " $LIB_FILES $MACRO_LIBS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  if [ "$kind" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# Prove; only exit 0 passes
cd "$work"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
  tail -3 eqcheck.log
  echo "eqcheck: $netlist equals the RTL"
else
  status=$?
  tail -30 eqcheck.log
  echo "eqcheck: $netlist not proven equal (exit $status)"
  exit 1
fi
