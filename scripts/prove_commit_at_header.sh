#!/usr/bin/env bash
# Proof that the commit pulse planted at a good header (tests/cases/mutants/
# commit_at_header.patch) changes nothing that leaves ingest and the buffer
# sets. The first proof holds the ingest unit, as planted, to the original
# with its commit ORed with its take. The second holds the sets fed that OR
# to the sets fed the original commit, with ingest on its gated clock. Each
# proof also runs once on a bad variant, which must fail.
# Usage: scripts/prove_commit_at_header.sh WORK_DIR
set -u

work=$(realpath -m "$1")
here=tests/formal/ingest_commit
rm -rf "$work"
mkdir -p "$work/planted"
failed=0

cp rtl/ifp_ingest.sv "$work/planted/"
if ! (cd "$work/planted" && patch -s -p2 < "$OLDPWD/tests/cases/mutants/commit_at_header.patch"); then
  echo "PROOF FAIL: the patch does not apply"
  exit 1
fi

# Planted ingest, with its commit register renamed so that it is not paired
# with the original one
equiv_run() {
  local name=$1
  local defines=$2
  local dir=$work/$name
  mkdir -p "$dir"
  cp "$here/ingest_wrappers.sv" "$here/blacklist.txt" rtl/ifp_ingest.sv "$dir/"
  sed -e 's/^module ifp_ingest (/module ifp_ingest_mutated (/' -e 's/\bcommit_pulse\b/commit_or_take_pulse/g' \
    "$work/planted/ifp_ingest.sv" > "$dir/ifp_ingest_mutated.sv"
  sed "s/^read_slang /read_slang $defines /" "$here/equiv.ys" > "$dir/equiv.ys"
  (cd "$dir" && timeout 300 yosys -q -l equiv.log equiv.ys > /dev/null 2>&1)
}

if equiv_run ingest ""; then
  echo "ingest: $(grep -m1 'Of those cells' "$work/ingest/equiv.log" | sed 's/^ *//')"
else
  echo "ingest: not proved, see $work/ingest/equiv.log"
  failed=1
fi
if equiv_run ingest_plain "-D PLAIN_REFERENCE"; then
  echo "ingest, plain reference: proved, but it must fail"
  failed=1
else
  echo "ingest, plain reference: fails as it must ($(grep -m1 'Of those cells' "$work/ingest_plain/equiv.log" | sed 's/^ *//'))"
fi

# Buffer sets fed the OR
for task in prove cover bad; do
  (cd "$here" && timeout 900 sby -f -d "$work/sets_$task" sets_miter.sby "$task" > "$work/sets_$task.log" 2>&1)
  status=$?
  verdict=$(grep -m1 -o "DONE ([A-Z]*, rc=[0-9]*)" "$work/sets_$task.log")
  if [ "$task" = bad ]; then
    if [ $status -eq 2 ]; then
      echo "sets, bad commit: fails as it must ($verdict)"
    else
      echo "sets, bad commit: $verdict, but it must fail"
      failed=1
    fi
  elif [ $status -eq 0 ]; then
    echo "sets, $task: $verdict$(grep -m1 -o 'successful proof by k-induction' "$work/sets_$task.log" | sed 's/^/, /')"
  else
    echo "sets, $task: $verdict"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "PROOF FAIL"
  exit 1
fi
echo "PROOF PASS: commit_at_header changes no output of ingest or the buffer sets"
