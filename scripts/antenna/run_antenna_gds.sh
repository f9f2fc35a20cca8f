#!/usr/bin/env bash
# ============================================================================
# run_antenna_gds.sh  The kit's antenna deck, made strict, on one GDS
# ============================================================================
# run_antenna_gds.sh GDS TOP WORK NAME
#
# Runs antenna_strict.drc, the kit's antenna deck with the changes that it
# makes at run time, and judges its report with check_antenna_gds.py.
# ANTENNA_THREADS (default 4) and ANTENNA_TIMEOUT in seconds (default 7200)
# are read from the environment. A time-out, a crash or a missing report fails.
set -u
if [ $# -ne 4 ]; then echo "usage: run_antenna_gds.sh GDS TOP WORK NAME"; exit 2; fi
gds=$1 top=$2 work=$3 name=$4
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-7200}
here=$(dirname "$0")

test -f "$gds" || { echo "FAIL $name: no layout $gds"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
# KLayout takes paths from its own folder, so they are made absolute.
gds=$(realpath "$gds") work=$(realpath "$work")

start=$(date +%s)
timeout "$limit" klayout -b -r "$here/antenna_strict.drc" -rd input="$gds" -rd top_cell="$top" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" -rd log="$work/deck.log" > "$work/klayout.log" 2>&1
status=$?
echo "$name: deck ran $(( $(date +%s) - start )) s on $gds" | tee "$work/runtime.txt"
if [ $status -eq 124 ]; then echo "FAIL $name: the deck timed out after $limit s"; exit 1; fi
if [ $status -ne 0 ]; then tail -5 "$work/klayout.log"; echo "FAIL $name: klayout exited with $status"; exit 1; fi
# The DEF beside the GDS, when there is one, names the instance of each gate.
def=${gds%.gds}.def
lefs=()
if [ -f "$def" ]; then
    lefs=("$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
    python3 "$here/check_antenna_gds.py" "$work/antenna.lyrdb" "$work/antenna.rpt" "$name" "$def" "${lefs[@]}"
else
    python3 "$here/check_antenna_gds.py" "$work/antenna.lyrdb" "$work/antenna.rpt" "$name"
fi
