#!/usr/bin/env bash
# ==============================================================================
# equiv.sh  Equivalence of the last netlist with the RTL
# ==============================================================================
#
# tools/equiv.sh NETLIST FILE_LIST STAGES_DIR KIT_DIR TOP OUTPUT_FOLDER
set -euo pipefail

netlist=$(readlink -f "$1")
file_list=$(readlink -f "$2")
stages=$(readlink -f "$3")
kit_dir=$4
top=$5
out_dir=$6
here=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with copies one folder below.
mkdir -p "$out_dir"
out_dir=$(readlink -f "$out_dir")
rm -rf "$out_dir/in" "$out_dir/report.json" "$out_dir/eqcheck.log"
mkdir -p "$out_dir/in"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

libs=("$(readlink -f "$kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
for memory in $(cat "$kit_dir/memories.txt"); do
  if grep -qw "$memory" "$netlist"; then
    libs+=("$(readlink -f "$kit_dir/lib/${memory}_slow_1p08V_125C.lib")")
  fi
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

# The scan outputs exist only once the chains are stitched, so they leave the
# reference and become plain wires in the netlist copy.
sources=()
while read -r line; do
  [ -n "$line" ] && sources+=("$here/$line")
done < "$file_list"
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  -o "$out_dir/in/ref.v" --findings "$out_dir/findings.txt" "${sources[@]}" > "$out_dir/ref.log" 2>&1 \
  || { tail -20 "$out_dir/ref.log"; exit 1; }

python3 - "$netlist" "$out_dir/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"^(\s*)output\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON

cp -r "$stages" "$out_dir/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" \
    -e "s|@IGNORED@|'sg13g2_antennanp', 'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_fill_4', 'sg13g2_fill_8'|" \
    "$here/tools/equiv.yaml.in" > "$out_dir/job.yaml"

# Only a proof passes: exit 1 is a difference and 2 no answer.
cd "$out_dir"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: no proof (exit $status), see $out_dir/run.log"
  exit 1
fi
echo "equivalence: proved"
