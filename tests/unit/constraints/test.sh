#!/usr/bin/env bash
# usage: test.sh [BUILD_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/constraints}
rm -rf "$out"
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# run the checker on a copy of the tables and LPF, after an edit
check_case() {
  local name=$1 expect=$2 edit=$3
  local dir=$out/$name
  mkdir -p "$dir"
  cp "$root"/constraints/*.csv "$root"/constraints/concentrator.lpf "$dir"/
  (cd "$dir" && eval "$edit") || { fail "$name: edit did not apply"; return; }
  python3 "$root/scripts/check_constraints.py" --tables "$dir" --lpf "$dir/concentrator.lpf" \
    > "$dir/check.log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && grep -q '^PASS$' "$dir/check.log" || fail "$name: checker rejected good constraints"
  else
    if [ $status -eq 0 ]; then
      fail "$name: checker passed a bad LPF"
    elif ! grep -q -- "$expect" "$dir/check.log"; then
      fail "$name: checker failed without reporting '$expect'"
    else
      echo "rejected $name: $(grep -m1 -- "$expect" "$dir/check.log" | sed "s/^FAIL: //")"
    fi
  fi
}

# edits must change the file, or the case proves nothing
edit() {
  local file=$1 pattern=$2
  cp "$file" "$file.orig"
  sed -i -e "$pattern" "$file"
  ! cmp -s "$file" "$file.orig"
}

python3 "$root/scripts/gen_constraints.py" --lpf "$out/concentrator.lpf" --preplace "$out/preplace.py" \
  || fail "generator failed"
cmp -s "$out/concentrator.lpf" "$root/constraints/concentrator.lpf" || fail "committed LPF is stale"
cmp -s "$out/preplace.py" "$root/constraints/preplace.py" || fail "committed preplace.py is stale"

check_case good pass true

# LPF faults
check_case lane_frequency 'FREQUENCY NET clk_lane 50 MHz' \
  'edit concentrator.lpf "s/\"clk_lane\" [0-9.]* MHz/\"clk_lane\" 50 MHz/"'
check_case moved_locate 'port_tx\[3\] LOCATE R4' \
  'edit concentrator.lpf "s/COMP \"port_tx\[3\]\" SITE \"[A-Z0-9]*\"/COMP \"port_tx[3]\" SITE \"R4\"/"'
check_case io_type 'IOBUF IO_TYPE=LVCMOS25' \
  'edit concentrator.lpf "s/PORT \"master_tx\" IO_TYPE=LVDS/PORT \"master_tx\" IO_TYPE=LVCMOS25/"'
check_case missing_iobuf 'led\[2\] has 0 IOBUF' \
  'edit concentrator.lpf "/IOBUF PORT \"led\[2\]\"/d"'
check_case double_locate 'eth1_rxc has 2 LOCATE' \
  'edit concentrator.lpf "/LOCATE COMP \"eth1_rxc\"/p"'
check_case unparsed_line 'unparsed: BLOCK RESETPATHS;' \
  'edit concentrator.lpf "1a BLOCK RESETPATHS;"'
check_case extra_clock 'FREQUENCY on clk_spare' \
  'edit concentrator.lpf "\$a FREQUENCY NET \"clk_spare\" 10 MHz;"'
check_case spi_port 'MASTER_SPI_PORT=ENABLE' \
  'edit concentrator.lpf "s/MASTER_SPI_PORT=DISABLE/MASTER_SPI_PORT=ENABLE/"'

# table faults
check_case table_lane_frequency 'clk_lane at 100 MHz' \
  'edit clocks.csv "s/^clk_lane,net,[0-9.]*,/clk_lane,net,100,/"'
check_case output_on_c_pin 'outputs need an A pin' \
  'edit pins.csv "s/^port_tx\[9\],ports_right,out,B32,C31,2,X126\/Y17\/PIOA,A\/B/port_tx[9],ports_right,out,D30,D31,2,X126\/Y17\/PIOC,C\/D/"'
check_case management_bank 'eth0_mdc in bank 4' \
  'edit pins.csv "s/^eth0_mdc,eth0,out,C14,,0,X47\/Y0\/PIOB/eth0_mdc,eth0,out,AL30,,4,X103\/Y95\/PIOB/"'
check_case special_pin 'takes special pin' \
  'edit pins.csv "s/^led\[3\],board,out,AJ32,,4,X101\/Y95\/PIOB/led[3],board,out,B17,,0,X63\/Y0\/PIOB/"'
check_case region_overlap 'overlaps' \
  'edit regions.csv "s/^port1,34,2,47,32,/port1,34,2,49,32,/"'
# the central and SYNC generator regions of f87ee90: the central region's strip below
# the SYNC generator put the generator's rectangle inside the region's bounding box
check_case region_window 'central leaves .* more than 1 tile from a logic site' \
  'edit regions.csv "/^central,/d" && sed -i -e "\$a central,58,2,85,70,10000,40,0,g_stream[0].u_builder,65,12" \
     -e "\$a central,46,33,57,70,,,,,," -e "\$a central,78,71,85,93,,,,,," -e "\$a central,69,82,75,82,,,,,," \
     -e "\$a sync,48,2,57,32,1500,2,0,u_sync_gen,," regions.csv'
check_case region_empty_rectangle 'control rectangle (76, 82, 77, 82) holds no logic, EBR or multiplier site' \
  'edit regions.csv "\$a control,76,82,77,82,,,,,,"'

# the fit test must reject an LVDS output without a true driver
# synthesized region fill: a netlist with every region at a given fraction of its LUT4 capacity,
# and region port3 set apart
fill_case() {
  local name=$1 expect=$2 fraction=$3 port3=$4
  local dir=$out/fill_$name
  mkdir -p "$dir"
  python3 - "$root" "$dir/netlist.json" "$fraction" "$port3" <<'PY' || { fail "fill_$name: netlist not written"; return; }
import csv, json, sys
sys.path.insert(0, sys.argv[1] + "/scripts")
from check_constraints import region_capacity
regions = list(csv.DictReader(open(sys.argv[1] + "/constraints/regions.csv")))
capacity = region_capacity(regions)
heads = {}
for row in regions:
    heads.setdefault(row["region"], []).extend(row["cells"].split())
modules = {"concentrator_top": {"ports": {}, "cells": {}}}
for region, names in heads.items():
    share = float(sys.argv[4]) if region == "port3" else float(sys.argv[3])
    luts = int(share * capacity[region]["luts"])
    kind = "unit_" + region
    modules[kind] = {"cells": {f"lut{i}": {"type": "LUT4"} for i in range(luts)}}
    modules["concentrator_top"]["cells"][names[0]] = {"type": kind}
json.dump({"modules": modules}, open(sys.argv[2], "w"))
PY
  python3 "$root/scripts/check_constraints.py" --region-fill "$dir/netlist.json" > "$dir/check.log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "fill_$name: checker rejected a netlist within the limits: $(grep -m1 FAIL "$dir/check.log")"
  elif [ $status -eq 0 ]; then
    fail "fill_$name: checker passed an oversize region"
  elif ! grep -q -- "$expect" "$dir/check.log"; then
    fail "fill_$name: checker failed without reporting '$expect'"
  else
    echo "rejected fill_$name: $(grep -m1 -- "$expect" "$dir/check.log" | sed "s/^FAIL: //")"
  fi
}

fill_case good pass 0.5 0.75
fill_case oversize 'region port3 holds .* above 75%' 0.5 0.76
fill_case oversize_grown 'region port3 would hold .* above 82.5%' 0.5 0.76

# logic cells against the static placer's spacer target, from a pack log line
placer_case() {
  local name=$1 expect=$2 line=$3
  printf '%s\n' "$line" > "$out/placer_$name.log"
  if python3 "$root/scripts/placer_fill.py" "$out/placer_$name.log" > "$out/placer_$name.out" 2>&1; then
    [ "$expect" = pass ] || fail "placer_$name: fill check passed a design at the spacer target"
  elif [ "$expect" = pass ]; then
    fail "placer_$name: fill check rejected a design below the spacer target"
  else
    echo "rejected placer_$name: $(grep -m1 FAIL "$out/placer_$name.out" | sed 's/^FAIL: //')"
  fi
}

placer_case good pass 'Info:         TRELLIS_COMB:   58000/  83640    69%'
placer_case full fail 'Info:         TRELLIS_COMB:   58548/  83640    70%'
placer_case no_line fail 'Info:           TRELLIS_FF:   42355/  83640    50%'

if [ "${SKIP_FIT:-0}" != 1 ]; then
  "$root/tests/unit/constraints/pin_fit.sh" "$root/constraints/concentrator.lpf" "$out/fit_good" \
    > "$out/fit_good.log" 2>&1 && grep -q '^PASS$' "$out/fit_good.log" \
    || fail "fit test failed on the committed LPF"
  grep 'Promoted' "$out/fit_good.log"

  mkdir -p "$out/fit_bad"
  sed 's/LOCATE COMP "port_tx\[0\]" SITE "[A-Z0-9]*"/LOCATE COMP "port_tx[0]" SITE "T4"/' \
    "$root/constraints/concentrator.lpf" > "$out/fit_bad/concentrator.lpf"
  if "$root/tests/unit/constraints/pin_fit.sh" "$out/fit_bad/concentrator.lpf" "$out/fit_bad" \
    > "$out/fit_bad.log" 2>&1; then
    fail "fit test passed an LVDS output on a C pin"
  else
    echo "rejected fit_bad: $(grep -m1 'cannot set' "$out/fit_bad.log")"
  fi
fi

if [ $failures -ne 0 ]; then
  echo "FAIL: $failures constraint cases"
  exit 1
fi
echo PASS
