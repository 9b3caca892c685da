#!/usr/bin/env bash
# ==============================================================================
# bench_fault.sh  Runs the wmp testbench on copies of the RTL with one fault each
# ==============================================================================
#
# tb/bench_fault.sh [FAULT ...]
#
# A fault is NAME@@FILE@@OLD@@NEW@@PLUSARGS: in a copy of rtl/, the one place
# where FILE holds the text OLD is replaced by NEW, and the testbench runs the
# plusargs on that copy. Each fault must end in BENCH FAIL. With no argument,
# the faults listed below run. The script ends with BENCH FAULTS CAUGHT, or
# with BENCH FAULTS MISSED when a fault can no longer be made, its copy does
# not build, or its run passes.

set -u
cd "$(dirname "$0")/.."

work=${WMP_BENCH_FAULT_BUILD:-build/bench_fault}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# cancel_table: the ring node keeps the transfer register's table when it sees
# LOADED fall, so the reload after a core reset carries a swap that the core
# never took.
faults=(
  "cancel_table@@rtl/wmp_ring_node.sv@@xfer_table <= confirmed_table_q;@@;@@+test=core_reset +seed=10"
)
if [ $# -gt 0 ]; then
  faults=("$@")
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

missed=0
for fault in "${faults[@]}"; do
  name=${fault%%@@*}
  plusargs=${fault##*@@}
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if ! python3 - "$copy" "$fault" <<'EOF'
import sys
copy, fault = sys.argv[1], sys.argv[2]
parts = fault.split('@@')
if len(parts) != 5:
    sys.exit('a fault needs five fields, NAME@@FILE@@OLD@@NEW@@PLUSARGS')
name, path, old, new, plusargs = parts
if not path.startswith('rtl/'):
    sys.exit(path + ': a fault changes a file in rtl/')
target = copy + '/' + path
text = open(target).read()
if text.count(old) != 1:
    sys.exit('%s: the text of fault %s occurs %d times, not once' % (path, name, text.count(old)))
open(target, 'w').write(text.replace(old, new))
EOF
  then
    echo "BENCH FAULT $name: could not be made"
    missed=$((missed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  WMP_BENCH_RTL="$copy/rtl" WMP_BENCH_BUILD="$copy/tb" tb/run_bench.sh "$plusargs" > "$copy/run.log" 2>&1
  status=$?
  log="$copy/tb/logs/$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g').log"
  if [ ! -f "$log" ]; then
    echo "BENCH FAULT $name: no run log, see $copy/run.log"
    missed=$((missed + 1))
  elif [ $status -eq 0 ] || ! grep -q '^BENCH FAIL' "$log"; then
    echo "BENCH FAULT $name: $plusargs passed, so the bench cannot see this fault"
    missed=$((missed + 1))
  else
    echo "BENCH FAULT $name: caught by $plusargs ($(grep -m1 '^BENCH FAIL' "$log"))"
  fi
done

if [ $missed -eq 0 ]; then
  echo "BENCH FAULTS CAUGHT"
else
  echo "BENCH FAULTS MISSED: $missed of ${#faults[@]}"
  exit 1
fi
