#!/bin/bash
set -u

here=$(dirname "$0")
out=${TOP_OUT:-build/top}
netlist=${TOP_NETLIST:-$here/cygnus_top.v}
sdc=${TOP_SDC:-$here/cygnus_top.sdc}
corrections=${TOP_CORRECTIONS:-$here/view_corrections.tcl}
corners=${TOP_CORNERS:-SS FF}

if [ $# -eq 0 ]; then
  echo "usage: $0 VIEW_FOLDER... (such as build/views/cygnus_ser)" >&2
  exit 1
fi
for tool in sta openroad; do
  if ! command -v $tool > /dev/null; then
    echo "top timing: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

# TWO SESSIONS PER STEPPING AND CORNER
# The routed block first, flat, then the top on the views.
status=0
summaries=()
for views in "$@"; do
  stepping=$(basename "$views")
  for corner in $corners; do
    block_log=$out/${stepping}_${corner}_block.log
    log=$out/${stepping}_$corner.log
    summary=$out/${stepping}_$corner.txt
    summaries+=("$summary")
    rm -f "$summary"
    TOP_VIEWS=$views TOP_STEPPING=$stepping TOP_CORNER=$corner TOP_OUT=$out \
      timeout 1200 openroad -exit -no_splash -threads 4 "$here/block_timing.tcl" > "$block_log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
      echo "top timing: routed block of $stepping at $corner failed (exit $code), see $block_log" >&2
      grep -h "^block timing:\|^Error" "$block_log" >&2
      status=1
      continue
    fi
    TOP_VIEWS=$views TOP_STEPPING=$stepping TOP_CORNER=$corner TOP_OUT=$out TOP_NETLIST=$netlist TOP_SDC=$sdc \
      TOP_CORRECTIONS=$corrections timeout 600 sta -no_splash -threads 4 -exit "$here/top_timing.tcl" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ]; then
      echo "top timing: $stepping $corner failed (exit $code), see $log" >&2
      grep -h "^top timing:\|^Error" "$log" >&2
      status=1
    fi
    # A session that ends without its summary has not timed the ports.
    if [ ! -s "$summary" ] || [ "$(grep -c '^\(PASS\|FAIL\) ' "$summary")" -ne 20 ]; then
      echo "top timing: $summary missing or incomplete" >&2
      status=1
    fi
  done
done

# RESULT
printf '%-6s %-15s %-3s %-8s %-4s %-6s %9s %9s  %s\n' result stepping cor interface dir check top_ps block_ps path
cat "${summaries[@]}" 2>/dev/null | grep '^\(PASS\|FAIL\) ' | \
  awk '{printf "%-6s %-15s %-3s %-8s %-4s %-6s %9s %9s  %s -> %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9, $10}'
if [ $status -ne 0 ]; then
  echo "top timing: FAIL"
else
  echo "top timing: PASS, ${#summaries[@]} sessions"
fi
exit $status
