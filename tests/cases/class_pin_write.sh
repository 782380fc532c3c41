#!/bin/sh
# Verilator 5.046 misses a pin write made inside a class method when a gate lies between the pin and an
# event control. The plain build must miss the clear, and the --public-flat-rw build and the bench's own
# workaround (a module process copies the pin) must see it. Exits 1 when the plain build no longer differs.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
source=${1:-$root/tests/cases/class_pin_write.v}
work="$root/build/tests/class_pin_write"
rm -rf "$work"
mkdir -p "$work"

build_and_run() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module class_pin_write \
    --Mdir "$work/$name" -o sim "$@" "$source" > "$work/$name.build.log" 2>&1 \
    || { tail -20 "$work/$name.build.log"; exit 1; }
  "$work/$name/sim" > "$work/$name.log" 2>&1 || true
  result=$(sed -n 's/^sync_reset_n .*: \(cleared\|missed\)$/\1/p' "$work/$name.log")
  echo "$name: ${result:-no result}"
  eval "result_$name=\$result"
}

build_and_run plain
build_and_run public --public-flat-rw
build_and_run pin_copy -DPIN_COPY

if [ "$result_plain" = missed ] && [ "$result_public" = cleared ] && [ "$result_pin_copy" = cleared ]; then
  echo "CLASS PIN WRITE: reproduced, plain build misses the clear"
else
  echo "CLASS PIN WRITE FAIL: the builds do not differ as recorded"
  exit 1
fi
