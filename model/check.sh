#!/bin/sh
set -u
model=$1
switch=$2
expect=$3
build=$4
threads=$5
limit=$6
deadlock=$7

name=$(basename "$model" .m)
if [ "$switch" != - ]; then
  name=${name}_$(echo "$switch" | tr 'A-Z' 'a-z')
fi
mkdir -p "$build"
source=$build/$name.m

# MODEL VARIANT
if [ "$switch" = - ]; then
  cp "$model" "$source"
else
  sed "s/^\(  $switch : \)1;/\10;/" "$model" > "$source"
  if ! grep -q "^  $switch : 0;" "$source"; then
    echo "$name: FAIL, the model has no switch $switch"
    exit 1
  fi
fi

# GENERATE AND COMPILE
if ! rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
     -o "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
  echo "$name: FAIL, rumur could not generate the verifier (see $build/$name.gen.log)"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile (see $build/$name.cc.log)"
  exit 1
fi

# RUN
start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
rc=$?
end=$(date +%s.%N)
seconds=$(echo "$start $end" | awk '{ printf "%.0f", $2 - $1 }')
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log")
error=$(awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
steps=$(awk '/error trace for the error/ { on = 1 } on && /^Rule/ { n++ } END { print n + 0 }' "$build/$name.log")

if [ $rc -eq 124 ]; then
  result=FAIL
  detail="stopped after $limit s"
elif [ "$expect" = pass ]; then
  if [ $rc -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    result=pass
    detail="no error"
  else
    result=FAIL
    detail="unexpected: ${error:-exit $rc} after $steps steps"
  fi
else
  if [ $rc -eq 1 ] && [ -n "$error" ]; then
    result=fails
    detail="$error, $steps steps"
  else
    result=FAIL
    detail="no counterexample (exit $rc)"
  fi
fi

printf '%-36s %-5s %10s states %5s s  %s\n' "$name" "$result" "${states:-?}" "$seconds" "$detail"
[ "$result" != FAIL ]
