#!/bin/sh
# Writes the strict copy of the kit's antenna deck (scripts/antenna_strict.py says what it
# changes) to OUT, from the kit's deck in DECK_DIR, with the sed line of sign-off's closing
# notes ('signoff help closing', the ihp-sg13g2 part). Fails if the kit's deck is missing or a
# change finds nothing to change.
#   antenna_strict_deck.sh DECK_DIR OUT
set -e
deck="$1/antenna.drc"
[ -f "$deck" ] || { echo "antenna-strict: no deck at $deck"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$1'|" "$deck" > "$2"
for changed in "put('has_diode', 0)" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area(" "script_dir = '$1'"; do
  grep -qF "$changed" "$2" || { echo "antenna-strict: the deck's text has changed, '$changed' not made"; exit 1; }
done
