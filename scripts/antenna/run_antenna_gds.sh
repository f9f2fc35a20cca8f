#!/usr/bin/env bash
# ============================================================================
# run_antenna_gds.sh  The kit's antenna deck, made strict, on one GDS
# ============================================================================
# run_antenna_gds.sh GDS TOP WORK NAME
#
# The kit's antenna.drc takes a net as protected when a diode or driver is
# joined at any metal. The copy made here counts a layer's metal only where no
# diode is joined at that layer, so a driver that only a higher metal reaches
# protects nothing below it, and it reads the metal and gates inside the
# SRAMs, which check_antennas does not see. The copy is written into WORK at
# run time; nothing of the kit is kept in the repository.
# ANTENNA_THREADS (default 4) and ANTENNA_TIMEOUT in seconds (default 7200)
# are read from the environment. A time-out, a crash or a missing report fails.
set -u
if [ $# -ne 4 ]; then echo "usage: run_antenna_gds.sh GDS TOP WORK NAME"; exit 2; fi
gds=$1 top=$2 work=$3 name=$4
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_TIMEOUT:-7200}
here=$(dirname "$0")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -f "$gds" || { echo "FAIL $name: no layout $gds"; exit 1; }
test -f "$decks/antenna.drc" || { echo "FAIL $name: no deck $decks/antenna.drc"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
# KLayout takes paths from its own folder, so they are made absolute.
gds=$(realpath "$gds") work=$(realpath "$work")

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
# Each of the four edits must have taken, or the kit's deck has changed.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$edit" "$work/strict.drc" || { echo "FAIL $name: the strict copy lacks: $edit"; exit 1; }
done

start=$(date +%s)
timeout "$limit" klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" -rd log="$work/deck.log" > "$work/klayout.log" 2>&1
status=$?
echo "$name: deck ran $(( $(date +%s) - start )) s on $gds" | tee "$work/runtime.txt"
if [ $status -eq 124 ]; then echo "FAIL $name: the deck timed out after $limit s"; exit 1; fi
if [ $status -ne 0 ]; then tail -5 "$work/klayout.log"; echo "FAIL $name: klayout exited with $status"; exit 1; fi
python3 "$here/check_antenna_gds.py" "$work/antenna.lyrdb" "$work/antenna.rpt" "$name"
