#!/bin/bash
# Feed the floorplan check four damaged copies of a good placed DEF; each must fail on its own item.
set -uo pipefail
level=$1
def=$2
config=$3
work=$4
mkdir -p "$work"

expect_fail() {
  local name=$1 item=$2 damaged_def=$3 damaged_config=$4
  output=$(python3 checks/floorplan_check.py --level "$level" --def "$damaged_def" --config "$damaged_config")
  if echo "$output" | grep -q "^FAIL  $item"; then
    echo "caught  $name ($item)"
  else
    echo "MISSED  $name ($item)"
    echo "$output" | tail -3
    missed=1
  fi
}

missed=0

# DATA SRAM TURNED
sed -E '0,/g_data\\\[1\\\]\.u_sram\.u_macro (fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//g_data\\[1\\].u_sram.u_macro \1 FS ;/' "$def" > "$work/turned.def"
expect_fail turned_macro "macro u_memories.g_data" "$work/turned.def" "$config"

# SCAN INPUT PIN MOVED TO THE NORTH EDGE
awk '/^    - scan_in\[0\] \+ NET/ {moving = 1} moving && /PLACED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 10000 101000 )"); moving = 0} {print}' "$def" > "$work/moved_pin.def"
expect_fail moved_pin "pin sides" "$work/moved_pin.def" "$config"

# ONE SCAN LINK CUT
awk '!done && / SI \) \+ USE SIGNAL ;$/ && /QN/ {sub(/ \( [^()]+ SI \) \+ USE SIGNAL ;$/, " + USE SIGNAL ;"); done = 1} {print}' "$def" > "$work/cut_chain.def"
expect_fail cut_chain "scan chains traced" "$work/cut_chain.def" "$config"

# ROUTING LAYER RAISED
sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER     = M7/' "$config" > "$work/config.mk"
expect_fail raised_layer "setting MAX_ROUTING_LAYER" "$def" "$work/config.mk"

exit $missed
