#!/usr/bin/env bash
# usage: sim_short.sh [SEED]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL: sim-short: $*"
  exit 1
}

list=${SIM_SHORT_LIST:-tests/cases/sim_short.txt}
[ -x tests/tb/run.sh ] || fail "tests/tb/run.sh is missing"
[ -f "$list" ] || fail "$list is missing"
for tool in verilator timeout flock md5sum awk nproc; do
  command -v $tool > /dev/null || fail "$tool not found"
done
out=${SIM_SHORT_OUT:-build/sim_short}
rm -rf $out
mkdir -p $out
start=$(date +%s)

# runs and required checks
names=()
declare -A scenario seed eth limit plusargs required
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
      seed[$first]=${1:-$run_seed}
      eth[$first]=$run_eth
      limit[$first]=${SIM_SHORT_LIMIT:-$run_limit}
      plusargs[$first]=$([ "$run_plusargs" = - ] || echo "${run_plusargs//,/ }")
      ;;
    base) base="$first $rest" ;;
    require) required[$first]="$rest" ;;
    *) fail "cannot parse line '$kind $first $rest' in $list" ;;
  esac
done < "$list"
[ ${#names[@]} -gt 0 ] || fail "no runs in $list"
[ -n "$base" ] || fail "no base checks in $list"
# a require line names a run or a scenario, and the run's own line wins
declare -A checks
for name in "${names[@]}"; do
  if [ -n "${required[$name]+set}" ]; then checks[$name]=${required[$name]}
  elif [ -n "${required[${scenario[$name]}]+set}" ]; then checks[$name]=${required[${scenario[$name]}]}
  else fail "no required checks for run $name or scenario ${scenario[$name]} in $list"; fi
done

jobs=$(nproc)
[ "$jobs" -le 6 ] || jobs=6
jobs=${SIM_SHORT_JOBS:-$jobs}

# Both variants build at once with half the cores each. Link-side runs start as soon as their build is done
# and use the cores that the Ethernet build leaves free.
build_jobs=$(( jobs / 2 > 0 ? jobs / 2 : 1 ))
TB_BUILD_ONLY=1 TB_BUILD_JOBS=$build_jobs timeout 1800 tests/tb/run.sh smoke > $out/build-link.out 2>&1 &
link_build=$!
eth_status=0
eth_build=""
if printf '%s\n' "${eth[@]}" | grep -qv '^-$'; then
  TB_ETH=1 TB_BUILD_ONLY=1 TB_BUILD_JOBS=$build_jobs timeout 1800 tests/tb/run.sh smoke > $out/build-eth.out 2>&1 &
  eth_build=$!
  eth_status=running
fi
wait $link_build
link_status=$?
echo "sim-short: link-side build in $(($(date +%s) - start)) s, status $link_status"
if [ $link_status -ne 0 ]; then
  tail -20 $out/build-link.out
  [ -n "$eth_build" ] && kill $eth_build 2> /dev/null
  fail "build of the link-side variant"
fi

# Every run gets its own limit on top of the testbench's, so a hung run is stopped even if the binary
# ignores the first signal.
launch() {
  local name=$1 eth_env=0 eth_plusarg=""
  if [ "${eth[$name]}" != - ]; then
    eth_env=1
    eth_plusarg="+eth_scenario=${eth[$name]}"
  fi
  (
    run_start=$(date +%s)
    TB_ETH=$eth_env TB_RUN_TAG=$name TB_WALL_TIMEOUT=${limit[$name]} \
      TB_PLUSARGS="$eth_plusarg ${plusargs[$name]} ${SIM_SHORT_PLUSARGS:-}" \
      timeout -k 10 $((${limit[$name]} + 120)) tests/tb/run.sh "${scenario[$name]}" "${seed[$name]}" \
      > $out/$name.out 2>&1
    echo "$? $(($(date +%s) - run_start))" > $out/$name.status
  ) &
  pid[$name]=$!
  running+=("$name")
}

declare -A pid
running=()
pending=("${names[@]}")
while [ ${#pending[@]} -gt 0 ] || [ ${#running[@]} -gt 0 ]; do
  if [ "$eth_status" = running ] && ! kill -0 $eth_build 2> /dev/null; then
    wait $eth_build
    eth_status=$?
    echo "sim-short: Ethernet build in $(($(date +%s) - start)) s, status $eth_status"
    [ $eth_status -eq 0 ] || tail -20 $out/build-eth.out
  fi
  still=()
  for name in "${running[@]}"; do
    if kill -0 ${pid[$name]} 2> /dev/null; then still+=("$name"); else wait ${pid[$name]}; fi
  done
  running=("${still[@]}")
  free=$jobs
  [ "$eth_status" = running ] && free=$((jobs - build_jobs))
  free=$((free - ${#running[@]}))
  waiting=()
  for name in "${pending[@]}"; do
    if [ "${eth[$name]}" != - ] && [ "$eth_status" != 0 ]; then
      if [ "$eth_status" = running ]; then
        waiting+=("$name")
      else
        echo "1 0" > $out/$name.status
        echo "FAIL: build of the Ethernet variant" > $out/$name.out
      fi
    elif [ $free -gt 0 ]; then
      launch "$name"
      free=$((free - 1))
    else
      waiting+=("$name")
    fi
  done
  pending=("${waiting[@]}")
  sleep 2
done

# Verdict per run: exit status, log, PASS line, no FAIL line, and every required check passed at least once
# without a failure in the summary table.
status=0
for name in "${names[@]}"; do
  problems=()
  read -r code seconds < $out/$name.status 2> /dev/null || { code=missing; seconds=0; }
  log=$(sed -n 's/.*, log \(.*\)$/\1/p' $out/$name.out 2> /dev/null | tail -n 1)
  if [ -n "$log" ] && [ -f "$log" ]; then
    cp "$log" $out/$name.log
  else
    problems+=("no log")
  fi
  [ "$code" = 124 ] || [ "$code" = 137 ] && problems+=("time-out after ${limit[$name]} s")
  grep -q '^FAIL: wall-clock time-out' $out/$name.out 2> /dev/null && problems+=("time-out after ${limit[$name]} s")
  [ "$code" = 0 ] || problems+=("exit status $code")
  if [ -f $out/$name.log ]; then
    grep -q '^PASS$' $out/$name.log || problems+=("no PASS line")
    grep -q '^FAIL' $out/$name.log && problems+=("$(grep -m 1 '^FAIL' $out/$name.log)")
    for check in $base ${checks[$name]}; do
      row=$(awk -v check="$check" '$1 == check && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $2, $3 }' $out/$name.log \
            | tail -n 1)
      if [ -z "$row" ]; then
        problems+=("required check $check missing")
      elif [ "${row% *}" -eq 0 ] || [ "${row#* }" -ne 0 ]; then
        problems+=("required check $check passed ${row% *}, failed ${row#* }")
      fi
    done
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    echo "sim-short: $name (${scenario[$name]} ${seed[$name]}${plusargs[$name]:+, ${plusargs[$name]}}) PASS in $seconds s"
  else
    status=1
    detail=$(printf '%s; ' "${problems[@]}")
    echo "sim-short: $name (${scenario[$name]} ${seed[$name]}${plusargs[$name]:+, ${plusargs[$name]}}) FAIL in $seconds s: ${detail%; }"
  fi
done

# Runs of one scenario and seed repeat parts of one longer run with the same cables and master, so the mean
# latency of every port and the phase of char_clk_out must agree across all their epochs as well.
groups=$(for name in "${names[@]}"; do echo "${scenario[$name]}-${seed[$name]}"; done | sort | uniq -d)
for group in $groups; do
  logs=()
  for name in "${names[@]}"; do
    [ "${scenario[$name]}-${seed[$name]}" = "$group" ] && logs+=("$out/$name.log")
  done
  if ! result=$(awk '
    FNR == 1 { run++ }
    /^repeat tolerance / { latency_tol = $3; phase_tol = $8 }
    /^epoch [0-9]+ port [0-9]+ link [0-9]+: mean latency / {
      port = $4; value = $9
      if (!(port in low) || value < low[port]) low[port] = value
      if (!(port in high) || value > high[port]) high[port] = value
      epochs[port]++
    }
    /^epoch [0-9]+ clock: phase / && $NF == "edges" && $(NF - 1) >= 100 {
      phase = $5; period = $8
      if (phases == 0) reference = phase
      offset = phase - reference
      offset -= period * int((offset + 1.5 * period) / period) - period
      if (phases == 0 || offset < phase_low) phase_low = offset
      if (phases == 0 || offset > phase_high) phase_high = offset
      phases++
    }
    END {
      if (run != expected) { print "only " run " of " expected " logs"; exit 1 }
      if (latency_tol == "" || phase_tol == "") { print "no tolerance line"; exit 1 }
      worst = -1
      for (port = 0; port < 16; port++) {
        if (!(port in low)) { print "no epoch latency for port " port; exit 1 }
        if (high[port] - low[port] > worst) { worst = high[port] - low[port]; worst_port = port }
      }
      if (phases < 2) { print "fewer than two clock phase epochs"; exit 1 }
      printf "mean latency of %d epochs per port within %.1f ps (port %d), char_clk_out phase of %d epochs within %.1f ps\n", \
        epochs[0], worst, worst_port, phases, phase_high - phase_low
      exit (worst > latency_tol || phase_high - phase_low > phase_tol) ? 2 : 0
    }' expected=${#logs[@]} "${logs[@]}" 2>&1); then
    status=1
    echo "sim-short: ${group%-*} across ${#logs[@]} runs FAIL: $result"
  else
    echo "sim-short: ${group%-*} across ${#logs[@]} runs PASS: $result"
  fi
done

echo "sim-short: $((($(date +%s) - start))) s in all, $jobs jobs"
[ $status -eq 0 ] || fail "a run failed"
echo "PASS: sim-short"
