#!/usr/bin/env bash
# Strict antenna check: the kit's antenna deck, with a diode counted only from the layer that joins it
#
# usage: antenna_strict.sh LEVEL LAYOUT TOPCELL OUTDIR [DEF] [LANE_DEF]
# Exits 1 on a ratio over what the project allows, 2 when the check can't run.
set -u

level=$1
layout=$(realpath "$2")
topcell=$3
out=$4
def=${5:-}
lane_def=${6:-}
here=$(dirname "$(realpath "$0")")
kit_decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}

mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna_strict.drc" "$out/antenna_strict.lyrdb" "$out/antenna_strict.log"

# Strict deck
# The kit's deck takes a net with any diode as protected on every layer, even where only a higher
# metal joins the diode. This copy counts a layer's area unless the diode is joined by then, and
# drops the diode allowance, so every net is held to the ratio of 200.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$kit_decks'|" \
    "$kit_decks/antenna.drc" > "$out/antenna_strict.drc"

# Each edit must have taken, or the kit's deck has changed under us
changes=$(diff "$kit_decks/antenna.drc" "$out/antenna_strict.drc" | grep -c '^>')
if [ "$changes" -ne 4 ]; then
    echo "antenna strict $level: ERROR, the kit's antenna deck took $changes of the 4 edits"
    exit 2
fi

# Deck run
start=$(date +%s)
klayout -b -r "$out/antenna_strict.drc" -rd input="$layout" -rd topcell="$topcell" \
    -rd report="$out/antenna_strict.lyrdb" -rd threads=1 > "$out/antenna_strict.log" 2>&1
status=$?
echo "antenna strict $level: deck ran in $(( $(date +%s) - start )) s, log in $out/antenna_strict.log"
if [ $status -ne 0 ] || [ ! -s "$out/antenna_strict.lyrdb" ]; then
    tail -5 "$out/antenna_strict.log"
    echo "antenna strict $level: ERROR, the deck stopped (exit $status) or wrote no report"
    exit 2
fi

# Ratios against the limits, with nets from the DEF
"$python" "$here/antenna_strict.py" --level "$level" --report "$out/antenna_strict.lyrdb" \
    --allow "$here/antenna_strict.allow" ${def:+--def "$def"} ${lane_def:+--lane-def "$lane_def"} \
    --summary "$out/antenna_strict.txt"
