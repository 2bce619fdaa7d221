# ==============================================================================
# kit_libs.sh  Slow-corner libraries for an equivalence job
# ==============================================================================
#
# source tools/kit_libs.sh; kit_libs KIT_DIR FILE...
# Sets libs to the standard cells and every memory that FILE... names, and
# lib_args to the same as --lib options.

kit_libs() {
  local kit_dir=$1
  local memory lib
  shift
  libs=("$(readlink -f "$kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib")")
  for memory in $(cat "$kit_dir/memories.txt"); do
    if grep -qw "$memory" "$@"; then
      libs+=("$(readlink -f "$kit_dir/lib/${memory}_slow_1p08V_125C.lib")")
    fi
  done
  lib_args=()
  for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
  done
}
