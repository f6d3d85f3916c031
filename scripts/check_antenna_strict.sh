#!/bin/bash
# The kit's antenna deck, made stricter at run time, on a level's GDS. The kit's deck, which
# signoff runs, takes any diffusion on a net as its protection diode, and so counts a driver that
# only a higher metal joins. This copy credits only a diode of more than 0.16 um2 (an antenna
# cell), so a net reads as unprotected until one joins it. It judges the kit's limits unchanged.
# Usage: check_antenna_strict.sh GDS TOPCELL OUTDIR
set -uo pipefail
gds=$1 top=$2 out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
for file in "$gds" "$deck_dir/antenna.drc"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    echo "check_antenna_strict $top: 1 failed"
    exit 1
  fi
done

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/antenna_strict.drc"
# each edit must have taken, or the copy is the kit's own deck
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
    echo "FAIL the deck's text changed: '$pattern' not made"
    echo "check_antenna_strict $top: 1 failed"
    exit 1
  fi
done

rm -f "$out/antenna_strict.lyrdb"
klayout -b -r "$out/antenna_strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$(realpath "$out")/antenna_strict.lyrdb" > "$out/antenna_strict.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/antenna_strict.lyrdb" ]; then
  tail -5 "$out/antenna_strict.log"
  echo "FAIL klayout ended with status $status and report $( [ -f "$out/antenna_strict.lyrdb" ] && echo present || echo missing)"
  echo "check_antenna_strict $top: 1 failed"
  exit 1
fi
exec python3 "$(dirname "$0")/antenna_report.py" "$out/antenna_strict.lyrdb" "$top"
