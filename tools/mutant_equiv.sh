#!/usr/bin/env bash
# ==============================================================================
# mutant_equiv.sh  Mutated RTL unit against the original, from reset
# ==============================================================================
#
# tools/mutant_equiv.sh [--budget SECONDS] KIT_DIR TOP PATCH OUTPUT_FOLDER FILE...
# FILE... are the unit's sources, as paths from the project root, and PATCH
# changes some of them (patch -p1 from that root). The budget is 600 s
# unless given.
set -euo pipefail

budget=600
if [ "${1:-}" = "--budget" ]; then
  budget=$2
  shift 2
fi

kit_dir=$1
top=$2
patch_file=$(readlink -f "$3")
out_dir=$4
shift 4
sources=("$@")
here=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "$out_dir"
out_dir=$(readlink -f "$out_dir")
rm -rf "$out_dir/in" "$out_dir/mutated" "$out_dir/job.yaml" "$out_dir/report.json" "$out_dir/eqcheck.log" \
       "$out_dir/run.log"
mkdir -p "$out_dir/in" "$out_dir/mutated"

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------

golden=()
mutated=()
for file in "${sources[@]}"; do
  mkdir -p "$out_dir/mutated/$(dirname "$file")"
  cp "$here/$file" "$out_dir/mutated/$file"
  golden+=("$here/$file")
  mutated+=("$out_dir/mutated/$file")
done

# A patch that no longer applies, or changes none of the sources, is no answer.
(cd "$out_dir/mutated" && patch -p1 --batch --forward --no-backup-if-mismatch < "$patch_file") > "$out_dir/patch.log" 2>&1 \
  || { cat "$out_dir/patch.log"; echo "equivalence: the patch does not apply"; exit 2; }
changed=0
for index in "${!sources[@]}"; do
  cmp -s "${golden[$index]}" "${mutated[$index]}" || changed=1
done
[ $changed -eq 1 ] || { echo "equivalence: the patch changes none of the sources"; exit 2; }

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

source "$here/tools/kit_libs.sh"
kit_libs "$kit_dir" "${golden[@]}"

# ------------------------------------------------------------------------------
# Reference of the original and netlist of the mutant
# ------------------------------------------------------------------------------

gatesyn ref --top "$top" "${lib_args[@]}" -o "$out_dir/in/golden.v" --findings "$out_dir/findings.txt" \
  "${golden[@]}" > "$out_dir/ref.log" 2>&1 || { tail -20 "$out_dir/ref.log"; exit 2; }
gatesyn --top "$top" "${lib_args[@]}" --lef "$kit_dir/lef/sg13g2_tech.lef" --same-polarity --threads 3 \
  -o "$out_dir/in/candidate.v" "${mutated[@]}" > "$out_dir/synth.log" 2>&1 || { tail -20 "$out_dir/synth.log"; exit 2; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted=$(printf "'%s', " "${libs[@]}")
sed -e '/^#/d' -e "s|@TOP@|$top|g" -e "s|@LIBS@|${quoted%, }|" -e "s|@BUDGET@|$budget|" \
  "$here/tools/mutant_equiv.yaml.in" > "$out_dir/job.yaml"

# Only a proof passes. A difference (exit 1 of eqcheck) is kept apart from
# no answer, a refused job or a crash, which all become exit 2.
cd "$out_dir"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -o 'Verdict: .*' run.log | cut -c1-400 || true
case $status in
  0)
    echo "equivalence: proved"
    ;;
  1)
    grep -o 'Found difference for PO: .*' run.log | head -1 || true
    echo "equivalence: designs differ, see $out_dir/run.log"
    exit 1
    ;;
  *)
    echo "equivalence: no proof (exit $status), see $out_dir/run.log"
    exit 2
    ;;
esac
