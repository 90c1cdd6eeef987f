#!/bin/bash
# ============================================================================
# timing_data.sh : netlist and parasitics of one level for timing
# ============================================================================

set -euo pipefail

level=$1
out=$2
def=${3:-}
spef=${4:-}
signoff_dir=${CHECK_SIGNOFF_DIR:-}
[ -n "$signoff_dir" ] && signoff_dir=$signoff_dir/$level

rm -rf "$out"
mkdir -p "$out"

# The sign-off run's final netlist and extracted parasitics are taken when
# they exist and are newer than the given DEF. Otherwise the netlist is
# written from the DEF, with the flow's extraction where one was given that
# is not newer than the DEF, and with wires estimated from the placement
# where none was.
if [ -n "$signoff_dir" ] && [ -s "$signoff_dir/layout/final.v" ] && [ -s "$signoff_dir/parasitics/SS.spef" ] \
   && { [ -z "$def" ] || [ "$signoff_dir/layout/final.v" -nt "$def" ]; }; then
  ln -s "$(realpath "$signoff_dir/layout/final.v")" "$out/netlist.v"
  for corner in slow typ fast; do
    # The sign-off run names its parasitics after the kit's corners
    case $corner in
      slow) file=$signoff_dir/parasitics/SS.spef ;;
      typ)  file=$signoff_dir/parasitics/TT.spef ;;
      fast) file=$signoff_dir/parasitics/FF.spef ;;
    esac
    if [ ! -s "$file" ]; then
      echo "timing data: $file is missing" >&2
      exit 1
    fi
    ln -s "$(realpath "$file")" "$out/$corner.spef"
  done
  echo "the final netlist and parasitics were taken from the sign-off run in $signoff_dir" > "$out/source.txt"
else
  if [ -z "$def" ] || [ ! -s "$def" ]; then
    echo "timing data: no sign-off parasitics of $level and no DEF (${def:-none given})" >&2
    exit 1
  fi
  # The DEF is copied first, because the flow may rewrite it meanwhile.
  cp "$def" "$out/layout.def"
  env CHECK_DEF="$out/layout.def" CHECK_SPEF="$out/estimate.spef" CHECK_VERILOG="$out/netlist.v" \
    $PNR "$CHECK_DIR/estimate_spef.tcl" > "$out/estimate.log" 2>&1 \
    || { tail -20 "$out/estimate.log"; exit 1; }
  if [ -n "$spef" ] && [ -s "$spef" ] && [ ! "$spef" -nt "$def" ]; then
    cp "$spef" "$out/extracted.spef"
    for corner in slow typ fast; do
      ln -s extracted.spef "$out/$corner.spef"
    done
    echo "parasitics were extracted by the flow ($spef, one set for every corner) and the netlist was written from $def" > "$out/source.txt"
  else
    for corner in slow typ fast; do
      ln -s estimate.spef "$out/$corner.spef"
    done
    echo "parasitics were estimated from the placement in $def and the netlist was written from it" > "$out/source.txt"
  fi
fi
echo "timing data of $level: $(cat "$out/source.txt")"
