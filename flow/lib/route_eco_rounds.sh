#!/bin/bash
# Usage: flow/lib/route_eco_rounds.sh INPUT_DB OUTPUT_DB ROUNDS
set -euo pipefail

input=$1
output=$2
rounds=$3
dir=${OUT_DIR:-build/$DESIGN}
export MODE=func

session() {
    openroad -no_init -no_splash -threads "$THREADS" -exit -log "$1" flow/lib/route_eco.tcl > /dev/null
}

# ROUNDS
# Each round extracts the database that the round before wrote and repairs
# what misses on those parasitics. A round that finds nothing to mend ends
# the stage with its database. The last round only checks, and fails on
# any miss.
rm -f "$dir"/eco_func_round* "$dir/eco_func.odb"
database=$input
for ((round = 1; round <= rounds; round++)); do
    tag=eco_func
    ((round > 1)) && tag=eco_func_round$round
    next=$dir/$tag.odb
    rm -f "$dir/${tag}_again.log" "$next"
    export ROUND=$round
    CHECK_ONLY=$((round == rounds)) INPUT_DB=$database EXTRACT=1 session "$dir/${tag}_extract.log"
    log=$dir/$tag.log
    if ! CHECK_ONLY=$((round == rounds)) INPUT_DB=$database OUTPUT_DB=$next session "$log"; then
        grep -h '^FLOW-FAIL' "$log" || true
        [[ -s $dir/eco_func_avoid.txt ]] || exit 1
        log=$dir/${tag}_again.log
        CHECK_ONLY=$((round == rounds)) INPUT_DB=$database OUTPUT_DB=$next session "$log" || { grep -h '^FLOW-FAIL' "$log"; exit 1; }
    fi
    grep -hE '^eco func' "$log"
    if grep -q '^eco func: nothing to mend' "$log"; then
        mv "$next" "$output"
        echo "eco func rounds: $round, the last with nothing to mend"
        exit 0
    fi
    database=$next
done
echo "FLOW-FAIL eco func: misses left after $rounds rounds"
exit 1
