#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

netlist=$1
rtl_list=$2
stages=$3
out_dir=$(mkdir -p "$4" && realpath "$4")
threads=${THREADS:-4}
mapfile -t liberty < <(echo 'source flow/settings.tcl; source flow/views.tcl; puts [join [concat $cell_lib $macro_libs] \n]' | tclsh)
for file in "${liberty[@]}"; do
    [ -f "$file" ] || { echo "EQUIVALENCE FAIL: no Liberty file '$file'"; exit 1; }
done
[ "${#liberty[@]}" -eq 3 ] || { echo "EQUIVALENCE FAIL: expected three Liberty files"; exit 1; }

# Start from an empty folder in the real path, since eqcheck refuses links
rm -rf "$out_dir/in" "$out_dir/report.json" "$out_dir/eqcheck.log"
mkdir -p "$out_dir/in"

echo "Writing the reference from the RTL, without scan_out"
lib_args=()
for file in "${liberty[@]}"; do lib_args+=(--lib "$file"); done
mapfile -t sources < "$rtl_list"
gatesyn ref --top vicuna_sma "${lib_args[@]}" --remove-port scan_out \
    --findings "$out_dir/in/findings.txt" -o "$out_dir/in/reference.v" "${sources[@]}"

echo "Copying the netlist without scan_out"
python3 - "$netlist" "$out_dir/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
if "scan_out" not in ports:
    sys.exit("netlist has no port scan_out")
ports.remove("scan_out")
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
rest, count = re.subn(r"\boutput (\[8:0\] )?scan_out;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("netlist declares no output scan_out")
open(sys.argv[2], "w").write(head + ");" + rest)
PYTHON

echo "Copying the synthesis stages as hints"
cp -r "$stages" "$out_dir/in/stages"

echo "Writing the job"
quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" \
    "$(dirname "$0")/equivalence.yaml" > "$out_dir/job.yaml"

echo "Proving $netlist equal to the RTL"
cd "$out_dir"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
    echo "EQUIVALENCE FAIL: eqcheck ended with $status (1 differs, 2 no answer, 3 to 5 refused or could not run); see $out_dir/eqcheck.log"
    exit 1
fi
echo "EQUIVALENCE PASS: $netlist"
