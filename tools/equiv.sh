#!/usr/bin/env bash
# ==============================================================================
# equiv.sh  Equivalence of a netlist with the RTL or synthesis
# ==============================================================================
#
# tools/equiv.sh --rtl FILE_LIST KIT_DIR TOP NETLIST OUTPUT_FOLDER
# tools/equiv.sh --release FILE_LIST KIT_DIR TOP NETLIST OUTPUT_FOLDER
# tools/equiv.sh --synth SYNTH_NETLIST KIT_DIR TOP NETLIST OUTPUT_FOLDER
set -euo pipefail

reference=
case ${1:-} in
  --rtl)
    reference=rtl
    template_name=equiv.yaml.in
    file_list=$(readlink -f "$2")
    shift 2
    ;;
  --release)
    reference=rtl
    template_name=equiv_release.yaml.in
    file_list=$(readlink -f "$2")
    shift 2
    ;;
  --synth)
    reference=synth
    synth_netlist=$(readlink -f "$2")
    shift 2
    ;;
  *)
    echo "equiv.sh: give --rtl FILE_LIST, --release FILE_LIST or --synth SYNTH_NETLIST"
    exit 2
    ;;
esac
kit_dir=$1
top=$2
netlist=$(readlink -f "$3")
out_dir=$4
here=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with copies one folder below.
mkdir -p "$out_dir"
out_dir=$(readlink -f "$out_dir")
rm -rf "$out_dir/in" "$out_dir/job.yaml" "$out_dir/report.json" "$out_dir/eqcheck.log" "$out_dir/run.log"
mkdir -p "$out_dir/in"

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

source "$here/tools/kit_libs.sh"
kit_libs "$kit_dir" "$netlist"

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

# The scan outputs exist only once the chains are stitched, so they leave the
# reference and become plain wires in the netlist copy.
if [ $reference = rtl ]; then
  sources=()
  while read -r line; do
    case $line in
      '') ;;
      /*) sources+=("$line") ;;
      *) sources+=("$here/$line") ;;
    esac
  done < "$file_list"
  gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    -o "$out_dir/in/ref.v" --findings "$out_dir/findings.txt" "${sources[@]}" > "$out_dir/ref.log" 2>&1 \
    || { tail -20 "$out_dir/ref.log"; exit 2; }
  template=$here/tools/$template_name
else
  python3 "$here/scripts/wire_output.py" --port scan_out "$synth_netlist" "$out_dir/in/synth.v" || exit 2
  template=$here/tools/equiv_synth.yaml.in
fi

python3 "$here/scripts/wire_output.py" --port scan_out "$netlist" "$out_dir/in/netlist.v" || exit 2

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" \
    -e "s|@IGNORED@|'sg13g2_antennanp', 'sg13g2_fill_1', 'sg13g2_fill_2', 'sg13g2_fill_4', 'sg13g2_fill_8'|" \
    "$template" > "$out_dir/job.yaml"

# Only a proof passes. A difference (exit 1 of eqcheck) is kept apart from
# no answer, a refused job or a crash, which all become exit 2.
cd "$out_dir"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log | cut -c1-400
case $status in
  0)
    echo "equivalence: proved"
    ;;
  1)
    echo "equivalence: netlists differ, see $out_dir/run.log"
    exit 1
    ;;
  *)
    echo "equivalence: no proof (exit $status), see $out_dir/run.log"
    exit 2
    ;;
esac
