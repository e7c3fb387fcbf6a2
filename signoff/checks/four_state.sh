#!/usr/bin/env bash
set -uo pipefail

work=${CHECK_WORK:-build/checks}/four_state
mkdir -p "$work"

fail() {
  echo "FAIL four_state: $1"
  exit 1
}

# SOURCES

# The design's own file list, with plain models of the memories and the clock gate.
design=${CHECK_DESIGN:-design.json}
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design cannot be read"
[ ${#sources[@]} -gt 0 ] || fail "$design lists no files"
sources+=(rtl/models/fakeregfile_64x64.v signoff/checks/fakeram7_256x256.v signoff/checks/icg_cell.v
  signoff/checks/four_state_tb.v)

# BUILD AND RUN

iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "iverilog could not build the design, see $work/build.log"
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1 \
  || fail "the simulation stopped, see $work/simulation.log"

grep -E '^(PASS|FAIL|NOTE) ' "$work/simulation.log"
grep -q '^FOUR STATE DONE$' "$work/simulation.log" || fail "the simulation did not finish, see $work/simulation.log"
grep -q '^PASS ' "$work/simulation.log" || fail "no output was checked"
! grep -q '^FAIL ' "$work/simulation.log"
