#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/own/flat}
flow=$root/build/flow
signoff=${FLAT_SIGNOFF_DIR:-$root/build/signoff}
library=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
jobs=${FLAT_JOBS:-3}
views=${FLAT_VIEWS_DIR:-$flow/sge_slice/views}
mkdir -p "$work"
cd "$work" || exit 1
rm -f ./*.log ./*.libs sources.tcl

# SOURCES
# Sign-off's final netlist and parasitics for each corner are used when that
# run is complete and newer than the level's final database. Otherwise the
# flow's own extraction, else a netlist and estimated parasitics from the
# newest database, are read; those make the result provisional.
provisional=0
declare -A netlist spef_slow spef_fast spef_typical

newest() {
  local stage
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$flow/$1/results/asap7/$1/base/$stage.odb" ]; then
      echo "$flow/$1/results/asap7/$1/base/$stage.odb"
      return
    fi
  done
}

for level in sge_slice sge_top; do
  results=$flow/$level/results/asap7/$level/base
  final=$signoff/$level
  if [ -f "$final/report.json" ] && [ -f "$final/layout/final.v" ] \
      && [ -f "$final/parasitics/SS.spef" ] && [ -f "$final/parasitics/FF.spef" ] \
      && [ ! "$results/6_final.odb" -nt "$final/layout/final.v" ]; then
    netlist[$level]=$final/layout/final.v
    spef_slow[$level]=$final/parasitics/SS.spef
    spef_fast[$level]=$final/parasitics/FF.spef
    spef_typical[$level]=$(ls "$final/parasitics/TT.spef" 2> /dev/null)
    echo "$level: sign-off netlist and parasitics from $final"
  elif [ -f "$results/6_final.v" ] && [ -f "$results/6_final.spef" ]; then
    netlist[$level]=$results/6_final.v
    spef_slow[$level]=$results/6_final.spef
    spef_fast[$level]=$results/6_final.spef
    spef_typical[$level]=$results/6_final.spef
    provisional=1
    echo "$level: PROVISIONAL, the flow's final netlist and its one extraction for both corners"
  else
    database=$(newest $level)
    if [ -z "$database" ]; then
      echo "FAIL flat timing: no database for $level"
      exit 1
    fi
    # Placement-based estimate with the platform's wire RC.
    cat > "estimate_$level.tcl" <<EOF
foreach file [glob $library/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] { read_liberty \$file }
read_liberty $library/fakeregfile_128x64.lib
read_liberty $library/fakeram7_64x256.lib
read_db $database
source $FLOW_HOME/platforms/asap7/setRC.tcl
write_verilog -remove_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} \$master]} continue
  set master
}]] $work/${level}_estimate.v
estimate_parasitics -placement -spef_file $work/${level}_estimate.spef
EOF
    if ! openroad -no_splash -no_init -exit "estimate_$level.tcl" > "estimate_$level.log" 2>&1 \
        || [ ! -s "${level}_estimate.spef" ]; then
      tail -n 20 "estimate_$level.log"
      echo "FAIL flat timing: no estimate for $level"
      exit 1
    fi
    netlist[$level]=$work/${level}_estimate.v
    spef_slow[$level]=$work/${level}_estimate.spef
    spef_fast[$level]=$work/${level}_estimate.spef
    spef_typical[$level]=$work/${level}_estimate.spef
    provisional=1
    echo "$level: PROVISIONAL, netlist and placement estimate of parasitics from $database"
  fi
  echo "  netlist ${netlist[$level]}"
  echo "  slow    ${spef_slow[$level]}"
  echo "  fast    ${spef_fast[$level]}"
  echo "  typical ${spef_typical[$level]:-none}"
done

# LIBERTY
# The clock gate's clock arc carries a 'when' on ENA and SE, with which the
# timer passes no rising edge once test_mode is held at 1, so a run-time
# copy of each sequential library drops it, as sign-off does.
mkdir -p liberty
for corner in SS FF TT; do
  : > "$corner.libs"
  for file in "$library"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_*.lib.gz; do
    echo "$file" >> "$corner.libs"
  done
  for file in "$library"/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_*.lib; do
    copy=liberty/$(basename "$file")
    sed 's/^ *when : "(ENA) + (!ENA \* SE)";//' "$file" > "$copy"
    echo "$work/$copy" >> "$corner.libs"
  done
  echo "$library/fakeregfile_128x64.lib" >> "$corner.libs"
  echo "$library/fakeram7_64x256.lib" >> "$corner.libs"
done

# The same sources, for the clock report.
{
  echo "set flat_provisional $provisional"
  for level in sge_slice sge_top; do
    echo "set flat_netlist($level) ${netlist[$level]}"
    echo "set flat_spef($level,SS) ${spef_slow[$level]}"
    echo "set flat_spef($level,FF) ${spef_fast[$level]}"
    echo "set flat_spef($level,TT) {${spef_typical[$level]}}"
  done
  for corner in SS FF TT; do
    echo "set flat_libs($corner) $work/$corner.libs"
  done
} > sources.tcl

# SLICE VIEWS
# The views that the top's sign-off reads, slow at SS and fast at FF.
declare -A view
view[SS]=$views/sge_slice_slow.lib
view[FF]=$views/sge_slice_fast.lib
for corner in SS FF; do
  if [ ! -s "${view[$corner]}" ]; then
    echo "FAIL flat timing: no slice view ${view[$corner]}"
    exit 1
  fi
  echo "sge_slice view at $corner: ${view[$corner]}"
done

# SESSIONS
# Setup at the slow corner and hold at the fast one, for each mode, flat
# and again with the slice views in place of the slice netlist.
session() {
  local mode=$1 corner=$2 side=$3 kind=$4 spef_top spef_slice
  if [ "$corner" = SS ]; then
    spef_top=${spef_slow[sge_top]}
    spef_slice=${spef_slow[sge_slice]}
  else
    spef_top=${spef_fast[sge_top]}
    spef_slice=${spef_fast[sge_slice]}
  fi
  if [ "$kind" = view ]; then
    export FLAT_VIEW=${view[$corner]}
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SIDE=$side FLAT_LIBS=$work/$corner.libs \
    FLAT_SDC=$root/constraints/sge_top/$mode.sdc \
    FLAT_TOP_NETLIST=${netlist[sge_top]} FLAT_SLICE_NETLIST=${netlist[sge_slice]} \
    FLAT_TOP_SPEF=$spef_top FLAT_SLICE_SPEF=$spef_slice \
    timeout 1500 sta -no_splash -exit "$root/tests/flat_timing.tcl" > "${kind}_${mode}_${corner}.log" 2>&1
}

start=$(date +%s)
running=0
for kind in flat view; do
  for mode in func mbist shift; do
    for run in "SS setup" "FF hold"; do
      session "$mode" $run $kind &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait
echo "sessions took $(( $(date +%s) - start )) s"

# RESULTS
failures=0
echo
printf '%-6s %-7s %-6s %12s %9s %12s\n' mode corner check 'worst (ps)' failing unannotated
for mode in func mbist shift; do
  for corner in SS FF; do
    log=flat_${mode}_${corner}.log
    result=$(grep -m1 '^SLACK ' "$log")
    annotation=$(grep -m1 '^ANNOTATION ' "$log" | awk '{print $2}')
    if [ -z "$result" ] || ! grep -q '^DONE ' "$log"; then
      grep -E 'Error|error' "$log" | head -n 10
      echo "FAIL $mode $corner: the session did not finish ($work/$log)"
      failures=$((failures + 1))
      continue
    fi
    read -r _ _ _ side worst failing <<< "$result"
    printf '%-6s %-7s %-6s %12s %9s %12s\n' "$mode" "$corner" "$side" "$worst" "$failing" "$annotation"
    if awk -v slack="$worst" 'BEGIN { exit !(slack < 0) }'; then
      failures=$((failures + 1))
    fi
    if [ "$annotation" != 0 ]; then
      echo "FAIL $mode $corner: $annotation drivers without parasitics"
      failures=$((failures + 1))
    fi
  done
done

for side in setup hold; do
  echo
  echo "Ten worst $side paths across the slice boundary (the mode shown is the worst one):"
  grep -h "^BOUNDARY .* $side -\?[0-9]" ./flat_*.log | sort -g -k5 \
    | awk '!seen[$6 " " $7]++' | head -n 10 \
    | awk '{printf "  %-6s %-3s %9s  %s -> %s\n", $2, $3, $5, $6, $7}'
done

grep -h 'Warning: There .* unclocked\|Warning: There .* unconstrained' ./flat_*.log | sort | uniq -c

# VIEWS AGAINST FLAT
# At every slice pin the views may be pessimistic, never optimistic by more
# than 2 ps: setup and clock-to-output at SS, hold and the early
# clock-to-output at FF.
echo
if ! python3 - "$work" 2.0 <<'EOF'
import re
import sys
from collections import defaultdict

work, margin = sys.argv[1], float(sys.argv[2])
CHECKS = {("SS", "input"): "setup", ("SS", "output"): "clock-to-output",
          ("FF", "input"): "hold", ("FF", "output"): "early clock-to-output"}
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?|none)"
PIN_INPUT = re.compile(rf"PIN (\S+) input (rise|fall) {NUMBER} {NUMBER} ([0-9]+)$")
PIN_OUTPUT = re.compile(rf"PIN (\S+) output (rise|fall) {NUMBER} (\S+)$")
PIN_OTHER = re.compile(r"PIN (\S+) (open|port|slice)$")
CLOCK = re.compile(rf"CLOCK (\S+) {NUMBER} {NUMBER}$")
SLACK = re.compile(r"SLACK (\S+) (\S+) (\S+) (\S+) (\S+)$")
problems = []
top_slacks = []


def value(text):
    return None if text == "none" else float(text)


def read(kind, mode, corner):
    log = f"{work}/{kind}_{mode}_{corner}.log"
    pins, other, clocks, done = {}, defaultdict(set), {}, False
    try:
        lines = open(log).read().splitlines()
    except OSError:
        problems.append(f"{log}: missing")
        return pins, other, clocks
    for line in lines:
        if line.startswith("DONE "):
            done = True
        if kind == "view" and (match := SLACK.match(line)):
            top_slacks.append(match.groups())
        if not line.startswith(("PIN ", "CLOCK ")):
            continue
        if match := PIN_INPUT.match(line):
            name, rf, slack, arrival, _ = match.groups()
            pins[(name, "input", rf, "")] = (value(slack), value(arrival))
        elif match := PIN_OUTPUT.match(line):
            name, rf, arrival, load = match.groups()
            pins[(name, "output", rf, load)] = (None, value(arrival))
        elif match := PIN_OTHER.match(line):
            other[match.group(2)].add(match.group(1))
        elif match := CLOCK.match(line):
            clocks[match.group(1)] = value(match.group(2))
        else:
            problems.append(f"{log}: cannot read '{line}'")
    if not done:
        problems.append(f"{log}: the session did not finish")
    if not pins:
        problems.append(f"{log}: no slice pin")
    return pins, other, clocks


worst = defaultdict(dict)
rows = []
skipped = defaultdict(set)
slews = {}
for mode in ("func", "mbist", "shift"):
    for corner in ("SS", "FF"):
        flat, flat_other, _ = read("flat", mode, corner)
        views, view_other, clocks = read("view", mode, corner)
        for name, slew in clocks.items():
            slews[(corner, name)] = max(slew or 0.0, slews.get((corner, name), 0.0))
        for reason in set(flat_other) | set(view_other):
            if flat_other[reason] != view_other[reason]:
                problems.append(f"{mode} {corner}: pins '{reason}' differ between the sessions")
            skipped[reason] |= flat_other[reason]
        if set(flat) != set(views):
            problems.append(f"{mode} {corner}: {len(set(flat) ^ set(views))} pin entries in only one session")
        optimism = defaultdict(lambda: None)
        untimed = 0
        for key in sorted(set(flat) & set(views)):
            name, direction, rf, load = key
            (flat_slack, flat_arrival), (view_slack, view_arrival) = flat[key], views[key]
            if direction == "input":
                if flat_slack is None:
                    untimed += 1
                    continue
                if view_slack is None:
                    problems.append(f"{mode} {corner}: {name} {rf} is timed flat but has no check in the view")
                    continue
                if flat_arrival is None or view_arrival is None:
                    problems.append(f"{mode} {corner}: {name} {rf} has no arrival at its driver")
                    continue
                if corner == "SS":
                    difference = (view_slack + view_arrival) - (flat_slack + flat_arrival)
                else:
                    difference = (flat_arrival - flat_slack) - (view_arrival - view_slack)
            else:
                if flat_arrival is None:
                    untimed += 1
                    continue
                if view_arrival is None:
                    problems.append(f"{mode} {corner}: {name} {rf} reaches {load} flat but not in the view")
                    continue
                difference = (flat_arrival - view_arrival) if corner == "SS" else (view_arrival - flat_arrival)
            check = CHECKS[(corner, direction)]
            if optimism[(check, name)] is None or difference > optimism[(check, name)]:
                optimism[(check, name)] = difference
        for check in ("setup", "clock-to-output", "hold", "early clock-to-output"):
            found = {name: difference for (kind, name), difference in optimism.items() if kind == check}
            if not found:
                continue
            over = sum(1 for difference in found.values() if difference > margin)
            rows.append((mode, corner, check, len(found), max(found.values()), over))
            for name, difference in found.items():
                if difference > worst[check].get(name, (None, -1e9))[1]:
                    worst[check][name] = (mode, difference)
        if untimed:
            print(f"{mode} {corner}: {untimed} pin transitions without a timed path flat, not compared")

print(f"{'mode':6} {'corner':6} {'check':22} {'pins':>5} {'worst (ps)':>11} {'over':>5}")
for mode, corner, check, count, most, over in rows:
    print(f"{mode:6} {corner:6} {check:22} {count:5d} {most:11.1f} {over:5d}")
for check, found in worst.items():
    print(f"\nTen pins where the view is most optimistic, {check} (positive: the view is optimistic):")
    for name, (mode, difference) in sorted(found.items(), key=lambda item: -item[1][1])[:10]:
        print(f"  {name:28} {mode:6} {difference:8.1f}")
for corner in ("SS", "FF"):
    pins = {name: slew for (where, name), slew in slews.items() if where == corner}
    if pins:
        name = max(pins, key=pins.get)
        print(f"Slowest clock pin at {corner}: {name}, {pins[name]:.1f} ps")
for reason, names in skipped.items():
    print(f"Not compared: {len(names)} slice pins ({reason})")
print("The top with the views (worst slack, ps, and failing endpoints):")
for mode, corner, side, slack, failing in top_slacks:
    print(f"  {mode:6} {corner:3} {side:6} {slack:>8} {failing:>5}")

failed = sum(over for *_, over in rows)
for problem in problems:
    print(f"FAIL views: {problem}")
if failed:
    print(f"FAIL views: {failed} pin checks where a view is optimistic by more than {margin} ps")
if failed or problems:
    sys.exit(1)
print(f"PASS views: no slice pin where a view is optimistic by more than {margin} ps")
EOF
then
  failures=$((failures + 1))
fi

echo
if [ "$failures" -gt 0 ]; then
  echo "FAIL flat timing: $failures failures"
  exit 1
fi
if [ "$provisional" -ne 0 ]; then
  echo "FAIL flat timing: PROVISIONAL inputs, slack met on them but this is no pass"
  exit 1
fi
echo "PASS flat timing"
