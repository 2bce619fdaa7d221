#!/usr/bin/env bash
# ==============================================================================
# fifo_reset_proof.sh  Model check of the receive FIFO reset rule
# ==============================================================================
#
# scripts/fifo_reset_proof.sh TASK OUTPUT_FOLDER
# TASK is a task of tests/cases/mutants/rx_fifo_reset.sby. Exit 0 when the
# properties hold (prove) or every cover is reached (reach), 1 on a
# counterexample or an unreached cover, 2 on anything else.
set -euo pipefail

task=$1
out_dir=$2
cases=tests/cases/mutants

rm -rf "$out_dir"
mkdir -p "$out_dir"

# ------------------------------------------------------------------------------
# Sources, with the mutant FIFO under a name of its own
# ------------------------------------------------------------------------------

cp rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/async_fifo.sv rtl/rx_ingress.sv "$out_dir/"
cp $cases/mux_cell.sv $cases/gate_cell.sv $cases/reset_wrappers.sv $cases/rx_fifo_reset.sv $cases/rx_fifo_reset.sby "$out_dir/"
mkdir -p "$out_dir/mutated/rtl"
cp rtl/async_fifo.sv "$out_dir/mutated/rtl/"
(cd "$out_dir/mutated" && patch -p1 --batch --forward --no-backup-if-mismatch < "$OLDPWD/$cases/rd_side_up.patch") \
  > "$out_dir/patch.log" 2>&1 || { cat "$out_dir/patch.log"; echo "fifo reset: the patch does not apply"; exit 2; }
sed -e 's/^module async_fifo #(/module async_fifo_mutant #(/' "$out_dir/mutated/rtl/async_fifo.sv" \
  > "$out_dir/async_fifo_mutant.sv"
grep -q '^module async_fifo_mutant' "$out_dir/async_fifo_mutant.sv" \
  || { echo "fifo reset: no mutant module"; exit 2; }

# ------------------------------------------------------------------------------
# Model check
# ------------------------------------------------------------------------------

cd "$out_dir"
set +e
timeout 600 sby -f rx_fifo_reset.sby "$task" > sby.log 2>&1
set -e
grep -E 'failed assertion|reached cover|unreached cover' sby.log | sed 's/^SBY [0-9:]* //' || true
status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby.log | tail -1)
case $status in
  PASS)
    echo "fifo reset: $task holds"
    ;;
  FAIL)
    echo "fifo reset: $task fails, see $out_dir/sby.log"
    exit 1
    ;;
  *)
    echo "fifo reset: $task gave no answer (${status:-none}), see $out_dir/sby.log"
    exit 2
    ;;
esac
