#!/bin/sh
# Key of one ECO round: a checksum of the ECO stage's stamp (its scripts, constraints and
# settings), the round's number and the DEF of the layout that the round starts from. The
# Makefile's ECO stage keeps a round whose round.key equals this, and runs it again otherwise.
# Fails if the stamp or the DEF is missing.
#   eco_round_key.sh STAMP ROUND START_DIR
set -e
[ -f "$1" ] || { echo "eco_round_key: no stamp $1" >&2; exit 1; }
[ -f "$3/6_final.def" ] || { echo "eco_round_key: no $3/6_final.def" >&2; exit 1; }
{ cat "$1"; echo "round $2"; sha256sum < "$3/6_final.def"; } | sha256sum | cut -c1-64
