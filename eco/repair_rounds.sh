#!/usr/bin/env bash
# usage: repair_rounds.sh FOLDER ROUNDS "LAYOUT COMMAND"
set -uo pipefail
folder=$1
rounds=$2
pnr=$3

margin=$(printf 'source flow/settings.tcl\nsource eco/settings.tcl\nputs $eco_setup_margin\n' | tclsh)
rm -f "$folder"/round*
from=routed
for round in $(seq 1 "$rounds"); do
  to=round$round
  NTRX_OUT=$folder NTRX_ECO_FROM=$from NTRX_ECO_TO=$to $pnr eco/repair.tcl > "$folder/$to.log" 2>&1 || {
    tail -20 "$folder/$to.log"; echo "repair: round $round failed, see $folder/$to.log"; exit 1; }
  line=$(grep "^$to: setup WNS" "$folder/$to.log" | tail -1)
  if [ -z "$line" ]; then
    echo "repair: round $round left no timing line in $folder/$to.log"; exit 1
  fi
  echo "$line"
  setup=$(echo "$line" | sed -E 's/.*setup WNS (-?[0-9.]+) ps.*/\1/')
  from=$to
  if awk -v setup="$setup" -v margin="$margin" 'BEGIN { exit !(setup >= margin - 1) }'; then
    break
  fi
done
for suffix in odb def spef; do
  cp "$folder/$from.$suffix" "$folder/eco.$suffix"
done
if ! awk -v setup="$setup" 'BEGIN { exit !(setup >= 0) }'; then
  echo "repair: setup WNS $setup ps after $round rounds"; exit 1
fi
echo "repair: $round rounds, setup WNS $setup ps (margin $margin ps)"
