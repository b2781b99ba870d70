#!/bin/sh
# Faulty copies of the metal-only change

THREADS=${THREADS:-4}
METAL=build/pdoa/metal
RUN="+test=clipped_since +period_ns=1"
if [ $# -eq 0 ]; then
  set -- eco/faults/*.patch
fi

# Build the bench of one set of sources with the simulator of tools/sim.mk
bench_build() {
  make --no-print-directory -f tools/sim.mk -f - THREADS="$THREADS" FILES="$1" DIR="$2" fault-bench <<'EOF'
.PHONY: fault-bench
fault-bench:
	@$(call SIM_BENCH_BUILD,pdoa_tb,$(FILES),$(DIR))
EOF
}

# Run clipped_since in one bench folder; prints PASS, FAIL or NONE
bench_run() {
  timeout 120 "$1/pdoa_tb" $RUN > "$1/clipped_since.log" 2>&1
  last=$(grep -v '^- ' "$1/clipped_since.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1/clipped_since.log"; then
    echo PASS
  elif grep -q "BENCH FAIL" "$1/clipped_since.log"; then
    echo FAIL
  else
    echo NONE
  fi
}

# Build the unchanged bench, which also writes its file list
echo "fault_copies: building the bench of $METAL"
make --no-print-directory "$METAL/bench/pdoa_tb" THREADS="$THREADS" || {
  echo "fault_copies: FAIL, the bench of the patched RTL does not build"
  exit 1
}

# Require the run to pass on the patched RTL itself
verdict=$(bench_run "$METAL/bench")
if [ "$verdict" != PASS ]; then
  echo "fault_copies: FAIL, clipped_since does not pass on the patched RTL ($METAL/bench/clipped_since.log)"
  exit 1
fi
echo "fault_copies: clipped_since passes on the patched RTL"

failed=0
passed=0
broken=0
for fault_patch in "$@"; do
  name=$(basename "$fault_patch" .patch)
  folder=$METAL/faults/$name

  # Copy the RTL and apply the fault
  rm -rf "$folder"
  mkdir -p "$folder/bench"
  cp -r "$METAL/rtl" "$folder/rtl"
  if ! patch -s -p1 -d "$folder" --no-backup-if-mismatch < "$fault_patch" > "$folder/patch.log" 2>&1; then
    echo "fault_copies: $name: ERROR, the patch does not apply ($folder/patch.log)"
    broken=$((broken + 1))
    continue
  fi

  # Build the bench on the faulty copy
  sed "s|^$METAL/rtl/|$folder/rtl/|" "$METAL/bench/files.f" > "$folder/bench/files.f"
  if ! bench_build "$folder/bench/files.f" "$folder/bench" > "$folder/bench/build.log" 2>&1 ||
     [ ! -x "$folder/bench/pdoa_tb" ]; then
    echo "fault_copies: $name: ERROR, the bench does not build ($folder/bench/build.log)"
    broken=$((broken + 1))
    continue
  fi

  # Run clipped_since and judge it
  verdict=$(bench_run "$folder/bench")
  case $verdict in
    FAIL)
      failed=$((failed + 1))
      echo "fault_copies: $name: FAILED as expected"
      grep -m 1 "BENCH FAIL" "$folder/bench/clipped_since.log" | sed 's/^/    /'
      ;;
    PASS)
      passed=$((passed + 1))
      echo "fault_copies: $name: PASSED, the run misses this fault"
      ;;
    *)
      broken=$((broken + 1))
      echo "fault_copies: $name: ERROR, the run ended without a verdict ($folder/bench/clipped_since.log)"
      ;;
  esac
done

total=$#
echo "fault_copies: $total faults, $failed failed the run, $passed passed it, $broken could not be judged"
if [ $passed -ne 0 ] || [ $broken -ne 0 ] || [ $failed -ne $total ]; then
  echo "fault_copies: FAIL"
  exit 1
fi
echo "fault_copies: PASS"
