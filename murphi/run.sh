#!/usr/bin/env bash
# Murphi model checks
#
# Usage: murphi/run.sh [--full]
# --full also checks the flow-table pipeline at the register port's own wait
# limit of 8 slots, with count reads (about seven minutes).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/murphi"
limit=300
threads=4
mkdir -p "$build"

full=0
for argument in "$@"; do
  case "$argument" in
    --full) full=1 ;;
    *) echo "run.sh: unknown option $argument" >&2; exit 2 ;;
  esac
done

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (install the rumur package and a C compiler)" >&2
    exit 1
  fi
done

failed=0

# check_model NAME SOURCE [LIMIT]
check_model() {
  local name=$1
  local source=$2
  local limit=${3:-$limit}
  local log="$build/$name.log"

  echo "== $name: generating the verifier"
  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL: rumur rejected $source"
    cat "$build/$name.rumur.log"
    failed=1
    return
  fi

  echo "== $name: compiling"
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL: compiling $build/$name.c"
    cat "$build/$name.cc.log"
    failed=1
    return
  fi

  echo "== $name: checking (limit ${limit} s)"
  local start=$SECONDS
  timeout "$limit" "$build/$name" 2>&1 | tee "$log" \
    | grep --line-buffered -E '[0-9]000000 states explored|cover|error|Error|failed|Assertion|[0-9]+ states, '
  local status=${PIPESTATUS[0]}
  local elapsed=$((SECONDS - start))

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $name (exit $status), trace in $log"
    failed=1
  else
    echo "PASS: $name in ${elapsed} s"
  fi
}

check_model flow_pipeline "$root/murphi/flow_pipeline.m"

if [ "$full" -eq 1 ]; then
  sed -e 's/^  REGISTER_LIMIT: .*;/  REGISTER_LIMIT: 8;/' \
      -e 's/^  SCRUB_LIMIT: .*;/  SCRUB_LIMIT: 9;/' \
      -e 's/^  SEQ_SIZE: .*;/  SEQ_SIZE: 64;/' \
      -e 's/^  SEQ_HALF: .*;/  SEQ_HALF: 32;/' \
      "$root/murphi/flow_pipeline.m" > "$build/flow_pipeline_full.m"
  check_model flow_pipeline_full "$build/flow_pipeline_full.m" 1200
fi

check_model messages "$root/murphi/messages.m"

if [ "$failed" -ne 0 ]; then
  echo "FAIL: Murphi models"
  exit 1
fi
echo "PASS: Murphi models"
