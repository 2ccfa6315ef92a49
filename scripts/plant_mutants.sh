#!/usr/bin/env bash
# Plants each mutation of tests/cases/mutants in a copy of the RTL and runs
# the unit check that must catch it. Passes when every check passes on the
# RTL as it is and fails on every copy.
# Usage: scripts/plant_mutants.sh WORK_DIR THREADS
set -u

work=$1
threads=$2
cases=tests/cases/mutants

# patch, check that must fail on it
plan="
clear_release rate-switch
gate_reopen rate-switch
half_phase rate-switch
ref_phase rate-switch
release_late rate-switch
read_always unit-benches
read_on_write unit-benches
busy_stuck unit-benches
copy_resent unit-benches
copy_unqualified unit-benches
write_unsent unit-benches
busy_short unit-benches
"

rm -rf "$work"
mkdir -p "$work"
failed=0

check() {
  local name=$1
  local target=$2
  local rtl_dir=$3
  make --no-print-directory -s "$target" CHECKS_RTL_DIR="$rtl_dir" CHECKS_WORK="$work/$name" \
    CHECKS_THREADS="$threads" > "$work/$name.log" 2>&1
}

# Unchanged RTL
for target in $(echo "$plan" | awk 'NF {print $2}' | sort -u); do
  if check "rtl_$target" "$target" rtl; then
    echo "rtl: $target passes"
  else
    echo "rtl: $target FAILS on the unchanged RTL, see $work/rtl_$target.log"
    failed=1
  fi
done

# Planted copies
while read -r name target; do
  [ -n "$name" ] || continue
  copy=$work/$name/rtl
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  if ! (cd "$copy" && patch -s -p2 < "$OLDPWD/$cases/$name.patch"); then
    echo "$name: the patch does not apply"
    failed=1
    continue
  fi
  if cmp -s <(cat rtl/*.sv) <(cat "$copy"/*.sv); then
    echo "$name: the patch changed nothing"
    failed=1
    continue
  fi
  if check "$name" "$target" "$copy"; then
    echo "$name: $target passes, so the mutation survives"
    failed=1
  else
    reason=$(grep -m1 -E "FAIL \(|FAIL:|failed \(exit" "$work/$name.log")
    echo "$name: caught by $target: $reason"
  fi
done <<< "$plan"

if [ $failed -ne 0 ]; then
  echo "PLANTED-MUTANTS FAIL"
  exit 1
fi
echo "PLANTED-MUTANTS PASS"
