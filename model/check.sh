#!/bin/sh
# check.sh configuration mutant build_dir limit_seconds "rumur command" "cc command"
# Mutant 0 must finish with no error. Any other mutant must end in the error
# that mutants.txt lists for it.
set -u
config=$1
mutant=$2
build=$3
limit=$4
rumur=$5
cc=$6

here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
name=${config}_m${mutant}
copy="$build/$name.m"
log="$build/$name.log"

line=$(awk -v c="$config" '$1 == c' "$here/configs.txt")
if [ -z "$line" ]; then
  echo "FAIL $name: no configuration $config in configs.txt"
  exit 1
fi
model=$(echo "$line" | awk '{ print $2 }')
source_model="$here/$model.m"
if [ ! -f "$source_model" ]; then
  echo "FAIL $name: $source_model missing"
  exit 1
fi

# constants of the configuration, then the mutant
cp "$source_model" "$copy"
for setting in $(echo "$line" | cut -d' ' -f3- | tr -s ' ' '\n' | grep =) MUTANT=$mutant; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: [0-9-]*;" "$copy"; then
    echo "FAIL $name: no constant $constant in $model.m"
    exit 1
  fi
  sed -i "s/^  $constant: [0-9-]*;/  $constant: $value;/" "$copy"
done

expected=""
if [ "$mutant" != 0 ]; then
  expected=$(awk -F'|' -v c="$config" -v n="$mutant" '{ split($1, f, " ") } f[1] == c && f[2] == n { gsub(/^ +| +$/, "", $2); print $2; exit }' "$here/mutants.txt")
  if [ -z "$expected" ]; then
    echo "FAIL $name: no expected error in mutants.txt"
    exit 1
  fi
fi

if ! $rumur "$copy" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur could not translate the model"
  cat "$build/$name.rumur.log"
  exit 1
fi
if ! $cc -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "FAIL $name: the generated checker did not compile"
  cat "$build/$name.cc.log"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired in .*/\1/p' "$log" | tail -1)

if [ "$status" = 124 ]; then
  echo "FAIL $name: did not finish within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $log (exit $status)"
  tail -20 "$log"
  exit 1
fi

if [ "$mutant" = 0 ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states states, $seconds s, no error"
    exit 0
  fi
  echo "FAIL $name: $states states, $seconds s, exit $status"
  grep -A2 "error trace for the error\|violated" "$log" | head -10
  exit 1
fi

# Two threads may reach different errors first, so mutants.txt may list several, separated by ';'.
if [ "$status" != 0 ] && grep -q "error(s) found" "$log"; then
  found=$(echo "$expected" | tr ';' '\n' | while read -r text; do
    if grep -qF "$text" "$log"; then echo "$text"; break; fi
  done)
  if [ -n "$found" ]; then
    echo "PASS $name: planted bug found ($found) after $states states, $seconds s"
    exit 0
  fi
fi
echo "FAIL $name: planted bug not found as \"$expected\" (exit $status, $states states, $seconds s)"
grep -A2 "error trace for the error\|violated" "$log" | head -10
exit 1
