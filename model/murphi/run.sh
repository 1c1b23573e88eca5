#!/bin/sh
set -eu

model=$1
fault=$2
build=$3
expected=${4:-}
here=$(dirname "$0")
name=$model
if [ "$fault" != 0 ]; then
  name=${model}_fault$fault
fi
if [ $# -gt 4 ]; then
  name=$5
  shift 5
else
  shift $#
fi
threads=${MURPHI_THREADS:-2}
if [ "$fault" != 0 ]; then
  # one thread keeps the search order, and so the first error found, repeatable
  threads=1
fi
limit=${MURPHI_TIMEOUT:-300}

mkdir -p "$build"

# SEED THE FAULT AND SET THE SIZES
sed "s/^  FAULT: 0; /  FAULT: $fault; /" "$here/$model.m" > "$build/$name.m"
grep -q "^  FAULT: $fault; " "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$build/$name.m"
  grep -q "^  $constant: $value;" "$build/$name.m"
done

# GENERATE, COMPILE, RUN
rumur --threads "$threads" --deadlock-detection off --pack-state off \
  --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

# JUDGE
if [ "$status" = 124 ]; then
  echo "$name: FAIL, no answer within $limit s"
  exit 1
fi
if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL (exit $status), see $build/$name.log"
  grep -A2 "error trace for" "$build/$name.log" || true
  exit 1
fi
found=$(awk '/error trace for the error/ { getline; getline; print; exit }
             /liveness property .* violated/ { print; exit }' "$build/$name.log" | sed 's/^[[:space:]]*//')
if [ "$status" != 0 ] && [ -n "$found" ] && echo "$found" | grep -qF "$expected"; then
  echo "$name: seeded fault caught ($found), $states states in $seconds s"
  exit 0
fi
echo "$name: FAIL, seeded fault not caught as expected (exit $status, found '$found', expected '$expected')"
exit 1
