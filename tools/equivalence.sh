#!/usr/bin/env bash
# eqcheck job: a synthesized or placed netlist against the RTL, in its own folder
set -euo pipefail

netlist=$1
# eqcheck refuses paths through links (build/ is one) and inputs in its own
# folder, so the job runs in the real folder with its inputs one level down.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
absolute=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
  absolute+=("'$(realpath "$lib")'")
done
boxes=()
for module in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$module"); done
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do removed+=(--remove-port "$port"); done

# reference, without the scan outputs that only the netlist drives
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQUIV_RTL \
  > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }

# netlist copy, with the same ports made inner wires
python3 - "$netlist" "$work/in/netlist.v" ${EQUIV_REMOVE_PORTS:-} <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    head = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    listed = [p.strip() for p in head.group(1).split(",")]
    if port not in listed:
        sys.exit(f"netlist has no port {port}")
    kept = ", ".join(p for p in listed if p != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + name + r"\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist has no output declaration of {port}")
open(target, "w").write(text)
EOF

cp -r "$EQUIV_STAGES" "$work/in/stages"

# Where the RTL itself leaves values open (x, undriven nets, full_case or
# parallel_case), the reference's x may take any value, as the manual asks.
golden_x=free
open=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true)
if [ -n "$open" ]; then
  golden_x=dont_care
  echo "the RTL leaves values open, so golden_x is dont_care:"
  sed 's/^/  /' <<< "$open"
fi

# job
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(IFS=,; echo "${absolute[*]}" | sed 's/,/, /g')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "hints: ['in/stages']"
  [ -n "${EQUIV_CONSTANTS:-}" ] && echo "constants: {$EQUIV_CONSTANTS}"
  # Several clocks: glitches and crossings are left to the crossings check.
  [ $(wc -w <<< "$EQUIV_CLOCKS") -gt 1 ] && echo "control_rule: off"
  echo "threads: ${EQUIV_THREADS:-1}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
exit $status
