#!/usr/bin/env bash
# usage: sim_full.sh [RUN...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL: sim-full: $*"
  exit 1
}

list=${SIM_FULL_LIST:-tests/cases/sim_full.txt}
[ -x tests/tb/run.sh ] || fail "tests/tb/run.sh is missing"
[ -f "$list" ] || fail "$list is missing"
for tool in verilator timeout flock md5sum awk python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
out=${SIM_FULL_OUT:-build/sim_full}
rm -rf $out
mkdir -p $out
start=$(date +%s)

# runs, required checks, planted faults and figures
names=()
declare -A scenario seed eth limit plusargs required planted figures
base=""
while read -r kind first rest; do
  case $kind in
    ''|\#*) continue ;;
    run)
      read -r run_scenario run_seed run_eth run_limit run_plusargs extra <<< "$rest"
      [ -n "$run_plusargs" ] && [ -z "$extra" ] && [[ $run_seed =~ ^[0-9]+$ ]] && [[ $run_limit =~ ^[0-9]+$ ]] \
        || fail "cannot parse run line '$first $rest' in $list"
      names+=("$first")
      scenario[$first]=$run_scenario
      seed[$first]=$run_seed
      eth[$first]=$run_eth
      limit[$first]=${SIM_FULL_LIMIT:-$run_limit}
      plusargs[$first]=$([ "$run_plusargs" = - ] || echo "${run_plusargs//,/ }")
      ;;
    base) base="$first $rest" ;;
    require) required[$first]="$rest" ;;
    fails) planted[$first]="$rest" ;;
    figures) figures[$first]="$rest" ;;
    *) fail "cannot parse line '$kind $first $rest' in $list" ;;
  esac
done < "$list"
[ -n "$base" ] || fail "no base checks in $list"
for name in "${names[@]}"; do
  [ -n "${required[$name]+set}" ] || [ -n "${planted[$name]:-}" ] \
    || fail "no required checks and no planted failure for run $name in $list"
done

# a subset named on the command line
if [ $# -gt 0 ]; then
  for name in "$@"; do
    [ -n "${scenario[$name]+set}" ] || fail "no run $name in $list"
  done
  names=("$@")
fi
[ ${#names[@]} -gt 0 ] || fail "no runs in $list"

jobs=${SIM_FULL_JOBS:-4}
build_jobs=${TB_BUILD_JOBS:-2}

# The full-length variants that the runs use build side by side before any run starts. A run at the short
# timeslot builds its own variant under the lock of tests/tb/run.sh.
need_link=0
need_eth=0
for name in "${names[@]}"; do
  case ${scenario[$name]} in *_full) [ "${eth[$name]}" = - ] && need_link=1 || need_eth=1 ;; esac
done
if [ $need_link = 1 ]; then
  TB_BUILD_ONLY=1 TB_BUILD_JOBS=$build_jobs timeout 3600 tests/tb/run.sh smoke_full > $out/build-link.out 2>&1 &
  link_build=$!
fi
if [ $need_eth = 1 ]; then
  TB_ETH=1 TB_BUILD_ONLY=1 TB_BUILD_JOBS=$build_jobs timeout 3600 tests/tb/run.sh smoke_full > $out/build-eth.out 2>&1 &
  eth_build=$!
fi
[ $need_link = 0 ] || wait $link_build || { tail -20 $out/build-link.out; fail "build of the link-side variant"; }
[ $need_eth = 0 ] || wait $eth_build || { tail -20 $out/build-eth.out; fail "build of the Ethernet variant"; }
echo "sim-full: builds done in $(($(date +%s) - start)) s"

launch() {
  local name=$1 eth_env=0 eth_plusarg=""
  if [ "${eth[$name]}" != - ]; then
    eth_env=1
    eth_plusarg="+eth_scenario=${eth[$name]}"
  fi
  (
    run_start=$(date +%s)
    TB_ETH=$eth_env TB_RUN_TAG=$name TB_WALL_TIMEOUT=${limit[$name]} TB_BUILD_JOBS=$build_jobs \
      TB_PLUSARGS="$eth_plusarg ${plusargs[$name]} ${SIM_FULL_PLUSARGS:-}" \
      timeout -k 10 $((${limit[$name]} + 300)) tests/tb/run.sh "${scenario[$name]}" "${seed[$name]}" \
      > $out/$name.out 2>&1
    echo "$? $(($(date +%s) - run_start))" > $out/$name.status
  ) &
  pid[$name]=$!
  running+=("$name")
  echo "sim-full: $name started"
}

declare -A pid
running=()
pending=("${names[@]}")
while [ ${#pending[@]} -gt 0 ] || [ ${#running[@]} -gt 0 ]; do
  still=()
  for name in "${running[@]}"; do
    if kill -0 ${pid[$name]} 2> /dev/null; then still+=("$name"); else wait ${pid[$name]}; fi
  done
  running=("${still[@]}")
  while [ ${#pending[@]} -gt 0 ] && [ ${#running[@]} -lt $jobs ]; do
    launch "${pending[0]}"
    pending=("${pending[@]:1}")
  done
  sleep 10
done

# Verdict per run: exit status, log, PASS line, no FAIL line, every required check passed and never failed,
# and every listed figure printed. A run with a planted fault must instead end in a failure of the testbench
# and print a failure of each check that its fails line names.
status=0
: > $out/results.txt
: > $out/figures.txt
for name in "${names[@]}"; do
  problems=()
  read -r code seconds < $out/$name.status 2> /dev/null || { code=missing; seconds=0; }
  log=$(sed -n 's/.*, log \(.*\)$/\1/p' $out/$name.out 2> /dev/null | tail -n 1)
  if [ -n "$log" ] && [ -f "$log" ]; then
    cp "$log" $out/$name.log
  else
    problems+=("no log")
  fi
  { [ "$code" = 124 ] || [ "$code" = 137 ] || grep -q '^FAIL: wall-clock time-out' $out/$name.out 2> /dev/null; } \
    && problems+=("time-out after ${limit[$name]} s")
  simulated="-"
  caught=""
  if [ -n "${planted[$name]:-}" ]; then
    [ "$code" = 0 ] && problems+=("planted fault not caught, exit status 0")
    if [ -f $out/$name.log ]; then
      grep -q '^PASS$' $out/$name.log && problems+=("planted fault not caught, PASS line")
      grep -q '^FAIL: time-out' $out/$name.log && problems+=("$(grep -m 1 '^FAIL: time-out' $out/$name.log)")
      for check in ${planted[$name]}; do
        line=$(grep -m 1 "check $check failed: " $out/$name.log)
        failed=$(awk -v check="$check" '$1 == check && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $3 }' \
                 $out/$name.log | tail -n 1)
        if [ -z "$line" ] || [ -z "$failed" ] || [ "$failed" -eq 0 ]; then
          problems+=("planted fault not caught by $check")
        else
          caught="$caught${line#*] }; "
        fi
      done
    fi
  else
    [ "$code" = 0 ] || problems+=("exit status $code")
  fi
  if [ -f $out/$name.log ] && [ -z "${planted[$name]:-}" ]; then
    grep -q '^PASS$' $out/$name.log || problems+=("no PASS line")
    grep -q '^FAIL' $out/$name.log && problems+=("$(grep -m 1 '^FAIL' $out/$name.log)")
    for check in $base ${required[$name]}; do
      row=$(awk -v check="$check" '$1 == check && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $2, $3 }' $out/$name.log \
            | tail -n 1)
      if [ -z "$row" ]; then
        problems+=("required check $check missing")
      elif [ "${row% *}" -eq 0 ] || [ "${row#* }" -ne 0 ]; then
        problems+=("required check $check passed ${row% *}, failed ${row#* }")
      fi
    done
    for figure in ${figures[$name]:-}; do
      grep -q "^figure $figure " $out/$name.log || problems+=("figure $figure missing")
    done
  fi
  [ -f $out/$name.log ] \
    && simulated=$(sed -n 's/.*\$finish at \([0-9.]*[munp]*s\); walltime [0-9.]* s; speed \([0-9.]* [munp]*s\/s\).*/\1 at \2/p' \
                   $out/$name.log | tail -n 1)
  if [ ${#problems[@]} -eq 0 ] && [ -n "$caught" ]; then
    result="PASS: caught as planted: ${caught%; }"
  elif [ ${#problems[@]} -eq 0 ]; then
    result=PASS
  else
    status=1
    detail=$(printf '%s; ' "${problems[@]}")
    result="FAIL: ${detail%; }"
  fi
  printf '%s\t%s %s\t%s s\tsimulated %s\t%s\n' "$name" "${scenario[$name]}" "${seed[$name]}" "$seconds" \
    "${simulated:--}" "$result" | tee -a $out/results.txt
done

# figures of every log, or a note that its summary could not be read
if ! python3 - $out "${names[@]}" >> $out/figures.txt <<'PYTHON'
import os, re, sys
out, names = sys.argv[1], sys.argv[2:]
bad = 0
for name in names:
    path = os.path.join(out, name + ".log")
    print(f"{name}:")
    if not os.path.exists(path):
        print("  no log")
        bad = 1
        continue
    text = open(path).read()
    if "\ncheck " not in text:
        print("  no summary table in the log")
        bad = 1
    for line in re.findall(r"^figure (.*)$", text, re.M):
        print(f"  {line}")
    rates = [float(m) for m in re.findall(r"^port +\d+ window rate: \d+ payload bytes, ([0-9.]+) Mb/s", text, re.M)]
    if rates:
        print(f"  window payload rate per port {min(rates):.3f} to {max(rates):.3f} Mb/s")
    for m in re.finditer(r"^stream (\d): (\d+) datagrams, (\d+) timeslots checked, (\d+) records present, (\d+) missing, "
                         r"(\d+) loss flags, (\d+) timeslots discarded", text, re.M):
        print(f"  stream {m.group(1)}: {m.group(2)} datagrams, {m.group(3)} timeslots checked, {m.group(4)} records "
              f"present, {m.group(5)} missing, {m.group(6)} loss flags, {m.group(7)} discarded")
    for m in re.finditer(r"^stream (\d) flagged loss: (.*)$", text, re.M):
        print(f"  stream {m.group(1)} flagged loss: {m.group(2)}")
    spans = [float(m) for m in re.findall(r"^holdover span \d+: (-?[0-9.]+) ppm", text, re.M)]
    if spans:
        print(f"  holdover slot period {min(spans):.3f} to {max(spans):.3f} ppm over {len(spans)} spans")
    epochs = {}
    for m in re.finditer(r"^epoch (\d+) port (\d+) link \d+: mean latency (-?[0-9.]+) ps", text, re.M):
        epochs.setdefault(int(m.group(2)), []).append(float(m.group(3)))
    if epochs:
        worst = max(max(v) - min(v) for v in epochs.values())
        count = max(len(v) for v in epochs.values())
        print(f"  mean latency per port repeated within {worst:.1f} ps over up to {count} epochs")
    spread = re.search(r"^spread: (\d+) full timeslots, worst ([0-9.]+) ps", text, re.M)
    if spread:
        print(f"  SYNC spread at most {spread.group(2)} ps over {spread.group(1)} timeslots")
sys.exit(bad)
PYTHON
then
  status=1
  echo "FAIL: sim-full: a summary could not be read" | tee -a $out/results.txt
fi
cat $out/figures.txt
echo "sim-full: $(($(date +%s) - start)) s in all, $jobs jobs"
[ $status -eq 0 ] || fail "a full-length run failed"
echo "PASS: sim-full"
