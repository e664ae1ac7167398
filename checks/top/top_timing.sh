#!/bin/bash
set -u

here=$(dirname "$0")
out=${TOP_OUT:-build/top}
netlist=${TOP_NETLIST:-$here/cygnus_top.v}
sdc=${TOP_SDC:-$here/cygnus_top.sdc}
corners=${TOP_CORNERS:-SS FF}

if [ $# -eq 0 ]; then
  echo "usage: $0 VIEW_FOLDER... (such as build/views/cygnus_ser)" >&2
  exit 1
fi
if ! command -v sta > /dev/null; then
  echo "top timing: sta not found" >&2
  exit 1
fi
mkdir -p "$out"

# ONE SESSION PER STEPPING AND CORNER
status=0
summaries=()
for views in "$@"; do
  stepping=$(basename "$views")
  for corner in $corners; do
    log=$out/${stepping}_$corner.log
    TOP_VIEWS=$views TOP_STEPPING=$stepping TOP_CORNER=$corner TOP_OUT=$out TOP_NETLIST=$netlist TOP_SDC=$sdc \
      timeout 600 sta -no_splash -threads 4 -exit "$here/top_timing.tcl" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
      echo "top timing: $stepping $corner failed (exit $code), see $log" >&2
      grep -h "^top timing:\|^Error" "$log" >&2
      status=1
    fi
    # A session that ends without its summary has not timed the ports.
    summary=$out/${stepping}_$corner.txt
    summaries+=("$summary")
    if [ ! -s "$summary" ] || [ "$(grep -c '^\(PASS\|FAIL\) ' "$summary")" -ne 20 ]; then
      echo "top timing: $summary missing or incomplete" >&2
      status=1
    fi
  done
done

# RESULT
printf '%-6s %-15s %-3s %-8s %-4s %-6s %9s  %s\n' result stepping cor interface dir check slack_ps path
cat "${summaries[@]}" 2>/dev/null | grep '^\(PASS\|FAIL\) ' | \
  awk '{printf "%-6s %-15s %-3s %-8s %-4s %-6s %9s  %s -> %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9}'
if [ $status -ne 0 ]; then
  echo "top timing: FAIL"
else
  echo "top timing: PASS, ${#summaries[@]} sessions"
fi
exit $status
