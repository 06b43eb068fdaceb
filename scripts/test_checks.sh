#!/usr/bin/env bash
# every flow check must fail on its bad inputs in tests/cases, and the edits
# start from the partition after global placement
set -uo pipefail

good_db=build/track_partition/4_1_gpl.odb
scratch=$(mktemp -d /tmp/test_checks.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect_failure() {
  local name=$1
  shift
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the check passed on a bad input"
    failures=$((failures + 1))
  elif grep -q ': FAIL' "$scratch/$name.log"; then
    echo "ok   $name: $(grep -E '^FAIL' "$scratch/$name.log" | head -1 | cut -c1-100)"
  else
    echo "FAIL $name: the check stopped without a verdict"
    tail -5 "$scratch/$name.log"
    failures=$((failures + 1))
  fi
}

edit_db() {
  local edit=$1 out=$2
  cat > "$scratch/edit.tcl" <<TCL
read_db $good_db
source $edit
write_db $out
TCL
  openroad -exit -no_init "$scratch/edit.tcl" > "$scratch/edit.log" 2>&1
}

# register map of the interface document against the RTL, which needs no database
for case in tests/cases/docs_register_map_*.rst; do
  expect_failure "$(basename "$case" .rst)" python3 scripts/check_register_map.py "$case"
done
if python3 scripts/check_register_map.py doc/interface.rst > "$scratch/register_map.log" 2>&1; then
  echo "ok   register_map: $(tail -1 "$scratch/register_map.log")"
else
  echo "FAIL register_map: $(grep -m 1 '^FAIL' "$scratch/register_map.log" | cut -c1-100)"
  failures=$((failures + 1))
fi

expect_failure power_breakdown_unknown_cell python3 scripts/power_breakdown.py tests/cases/power_breakdown_unknown_cell.tsv /dev/null

if [ ! -f "$good_db" ]; then
  echo "test_checks: FAIL ($good_db is missing)"
  exit 1
fi

# withdrawn SRAM in a netlist and in a database
expect_failure withdrawn_netlist scripts/check_withdrawn.sh tests/cases/flow_withdrawn_netlist
mkdir -p "$scratch/withdrawn_db"
CASE_OUT=$scratch/withdrawn_db/case.odb openroad -exit -no_init tests/cases/flow_withdrawn_db.tcl > "$scratch/withdrawn_db.log" 2>&1
expect_failure withdrawn_db scripts/check_withdrawn.sh "$scratch/withdrawn_db"

# constraints
for sdc in tests/cases/flow_placed_*.sdc; do
  name=$(basename "$sdc" .sdc)
  expect_failure "$name" env LEVEL=track_partition DB=$good_db SDC=$sdc \
    openroad -exit -no_init -threads "$THREADS" scripts/check_placed.tcl
done

# macros and supplies
for edit in tests/cases/flow_placed_*.tcl; do
  name=$(basename "$edit" .tcl)
  edit_db "$edit" "$scratch/$name.odb"
  expect_failure "$name" env LEVEL=track_partition DB=$scratch/$name.odb SDC=constraints/track_partition_func.sdc \
    openroad -exit -no_init -threads "$THREADS" scripts/check_placed.tcl
done

# floorplan and scan targets
for edit in tests/cases/flow_floorplan_*.tcl; do
  name=$(basename "$edit" .tcl)
  edit_db "$edit" "$scratch/$name.odb"
  expect_failure "$name" env LEVEL=track_partition DB=$scratch/$name.odb \
    openroad -exit -no_init scripts/check_floorplan.tcl
done

if [ $failures -ne 0 ]; then
  echo "test_checks: FAIL ($failures)"
  exit 1
fi
echo "test_checks: PASS"
