#!/bin/sh
# Check the lookup and free-list protocol models: run.sh [build folder]

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/model}
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  apt-get install -y rumur >/dev/null 2>&1 || { apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1; }
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: FAIL (rumur is not installed)"
  exit 1
fi

failed=0
for model in messages pipeline; do
  # The message model runs to the end in stuck mode, where a state with no
  # rule left is a deadlock; the pipeline model ticks forever, so there a
  # state that can only repeat itself is one.
  case $model in
    messages) deadlock=stuck ;;
    pipeline) deadlock=stuttering ;;
  esac

  rumur --threads 4 --deadlock-detection $deadlock --pack-state off --set-capacity 1073741824 \
    --output "$build/$model.c" "$root/model/murphi/$model.m" >"$build/$model.rumur.log" 2>&1 &&
  cc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread >"$build/$model.cc.log" 2>&1 ||
  { echo "$model: FAIL (could not build the checker)"; failed=1; continue; }

  start=$(date +%s)
  "$build/$model" >"$build/$model.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$model.log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$model.log"; then
    echo "$model: pass ($states states, $seconds s)"
  else
    echo "$model: FAIL, see $build/$model.log"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "model: pass"
else
  echo "model: FAIL"
fi
exit $failed
