#!/bin/bash
# stage_time.sh FILE STAGE COMMAND...
file=$1
stage=$2
shift 2
mkdir -p "$(dirname "$file")"
start=$(date +%s)
status=0
"$@" || status=$?
end=$(date +%s)
printf '%-26s %s  %s  %6d s  exit %d\n' "$stage" "$(date -u -d @$start +%FT%TZ)" "$(date -u -d @$end +%FT%TZ)" \
  $((end - start)) $status >> "$file"
exit $status
