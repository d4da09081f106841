#!/bin/bash
set -euo pipefail
netlist=$1
stages=$2
work=$(realpath -m "$3")

# The checker refuses inputs in its working folder and paths through links
rm -rf "$work"
mkdir -p "$work/in"
libs=""
for lib in $SLOW_LIB $MACRO_LIBS; do
  cp "$(realpath "$lib")" "$work/in/"
  libs="$libs${libs:+, }'in/$(basename "$lib")'"
done
cp -r "$(realpath "$stages")" "$work/in/stages"

# REFERENCE
# Scan outputs come off both sides and scan_en is held low, so the proof is of functional mode
lib_flags=""
for lib in $SLOW_LIB $MACRO_LIBS; do
  lib_flags="$lib_flags --lib $lib"
done
$SYNTH ref --top "$TOP" $lib_flags --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES

# NETLIST
python3 tools/drop_ports.py scan_out < "$netlist" > "$work/in/net.v"

# JOB
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|${THREADS:-8}|" tools/equiv_job.yaml > "$work/job.yaml"
cd "$work"
$EQUIV --config job.yaml
