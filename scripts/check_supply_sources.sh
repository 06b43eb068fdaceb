#!/bin/bash
# check_supply_sources.sh TOP_ODB PARTITION_TOML TOP_TOML OUT_FOLDER
# the committed feed points against those of the routed top
top_db=$1
partition_toml=$2
top_toml=$3
out=$4
mkdir -p $out
if ! DB=$top_db VDD_INSTANCE=u_part0 VSS_INSTANCE=u_part2 PARTITION_OUT=$out/track_partition.sources.toml \
  TOP_OUT=$out/moonsnail_trg.sources.toml openroad -exit -no_init scripts/supply_sources.tcl > $out/supply_sources.log 2>&1 \
  || ! grep -q "moonsnail_trg VSS at" $out/supply_sources.log; then
  tail -3 $out/supply_sources.log
  echo "check_supply_sources: FAIL (could not run)"
  exit 1
fi

failed=0
for pair in "$partition_toml:$out/track_partition.sources.toml" "$top_toml:$out/moonsnail_trg.sources.toml"; do
  committed=${pair%%:*}
  built=${pair#*:}
  if cmp -s $committed $built; then
    echo "ok   $committed as generated from $top_db"
  else
    echo "FAIL $committed differs from the points of $top_db: $(diff $committed $built | grep -c '^[<>]') lines"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "check_supply_sources: FAIL ($failed)"
  exit 1
fi
echo "check_supply_sources: PASS"
