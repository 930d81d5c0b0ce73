#!/usr/bin/env bash
# Full sign-off on the built design: the signoff command and the project's own checks, each run even when another fails
#
#   scripts/signoff_all.sh [--record]   (from make signoff, after the back end has built build/backend)
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    printf '%-22s PASS\n' "$name" | tee -a "$summary"
  else
    printf '%-22s FAIL  (see %s)\n' "$name" "$out/$name.log" | tee -a "$summary"
    status=1
  fi
}

# Own checks on the final layout, and each on its bad case
check scan_shift make --no-print-directory scan_shift
check clock_skew make --no-print-directory clock_skew
check backend_cases make --no-print-directory backend_cases
check four_state scripts/four_state.sh
check vt_share_final tclsh scripts/vt_share.tcl build/backend/final.v
check synchronizer_cells tclsh scripts/synchronizer_cells.tcl build/backend/final.v
check scan_enable_tree make --no-print-directory scan_enable_tree
grep '^scan_enable_tree:' "$out/scan_enable_tree.log" | tee -a "$summary"
# The utilization target holds for the netlist as placed; the final layout is
# held to the other floorplan targets and its utilization is printed.
check floorplan_placed env FLOOR_DB=build/flow/place.odb FLOOR_SETTINGS=flow/settings.tcl \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check floorplan_final env FLOOR_DB=build/backend/final.odb FLOOR_SETTINGS=flow/settings.tcl FLOOR_UTILIZATION=report \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check floorplan_cases make --no-print-directory check-floorplan-cases

# The project's sign-off, every group
check signoff signoff run signoff/macoma_rast.toml --out build/signoff -j 8 "$@"
tail -n 1 "$out/signoff.log" | tee -a "$summary"

# The flow's last timing against sign-off's, for the run record; on the ECO
# stage's log, which has no eco_vt line, it must fail.
check timing_offset python3 scripts/timing_offset.py build/backend/eco_vt.log build/signoff/report.json
grep '^timing_offset:' "$out/timing_offset.log" | tee -a "$summary"
check timing_offset_case bash -c '! python3 scripts/timing_offset.py build/backend/eco.log build/signoff/report.json'

# The hand-off views read back, with port slacks against the signoff run's
check check_views make --no-print-directory check-views
check check_views_cases make --no-print-directory check-views-cases

exit $status
