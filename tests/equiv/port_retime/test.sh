#!/usr/bin/env bash
# usage: test.sh [BUILD_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/equiv/port_retime}
rm -rf "$out"
mkdir -p "$out"
cd "$out" || exit 1
failures=0

problem() {
  echo "ERROR: $*"
  failures=$((failures + 1))
}

for tool in git yosys patch; do
  command -v $tool > /dev/null || { echo "ERROR: $tool not found"; exit 1; }
done

# The transmit and link modules were retimed after this commit without a
# change of state, so every register must stay equal to its counterpart in
# the RTL of this commit, cycle by cycle. A later functional change is applied
# to the earlier version as a patch in this folder (MODULE.patch) before the
# proof, so the proof still covers the retiming alone.
before=3c60dc0f38aecaa5630bd7c82622d3dcb43828dc
here=$root/tests/equiv/port_retime
git -C "$root" cat-file -e "$before^{commit}" 2> /dev/null || { echo "ERROR: commit $before is not in the repository"; exit 1; }

common="$root/rtl/common/concentrator_pkg.sv $root/rtl/common/crc8.sv $root/rtl/common/enc8b10b.sv \
  $root/rtl/common/tx_gearbox.sv $root/rtl/port/port_compensation.sv"

# prove one module against its earlier version; the result is pass or fail
prove() {
  local name=$1 module=$2 source=$3
  git -C "$root" show "$before:rtl/port/$module.sv" | sed "s/^module $module\b/module ${module}_before/" \
    > $name.before.sv || { problem "$name: rtl/port/$module.sv is not in $before"; return 2; }
  grep -q "^module ${module}_before" $name.before.sv || { problem "$name: no module $module in $before"; return 2; }
  if [ -f "$here/$module.patch" ]; then
    patch -s --no-backup-if-mismatch $name.before.sv "$here/$module.patch" > $name.patch.log 2>&1 \
      || { problem "$name: $module.patch does not apply to $before (see $out/$name.patch.log)"; return 2; }
  fi
  yosys -q -l $name.log -p "read_slang $common $name.before.sv $source --top ${module}_before --top $module; \
    setattr -mod -unset top; proc; memory; flatten; opt_clean; \
    equiv_make ${module}_before $module equiv; hierarchy -top equiv; \
    equiv_simple -seq 8; equiv_induct -seq 8; tee -o $name.status equiv_status -assert" > /dev/null 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' $name.status; then
    return 0
  fi
  if [ $status -ne 0 ] && grep -q "unproven .equiv cells in 'equiv_status -assert'" $name.log; then
    return 1
  fi
  problem "$name: yosys stopped without a result (see $out/$name.log)"
  return 2
}

for module in port_tx port_link; do
  prove $module $module "$root/rtl/port/$module.sv"
  case $? in
    0) echo "$module: equivalent to $before" ;;
    1) problem "$module: not proven equal to $before"; grep -m 5 'Unproven' $module.status ;;
  esac
done

# planted faults, each of which must be found
plant() {
  local name=$1 module=$2 edit=$3
  cp "$root/rtl/port/$module.sv" $name.sv
  sed -i "$edit" $name.sv
  cmp -s "$root/rtl/port/$module.sv" $name.sv && { problem "$name: the planted edit did not apply"; return; }
  prove $name $module $name.sv
  case $? in
    0) problem "$name: the planted fault was proven equal" ;;
    1) echo "$name: planted fault rejected" ;;
  esac
}

plant tx_sync_lead port_tx '/assign sync_lead/s/8'"'"'d34/8'"'"'d35/'
plant tx_echo_lead port_tx '/assign echo_lead/s/32 + ECHO_TURN_BITS/33 + ECHO_TURN_BITS/'
plant link_visit_step port_link '/assign visit_tap/s/3'"'"'b100/3'"'"'b011/'
plant link_wrap_carry port_link '/assign wrap_tap/s/{6'"'"'d0, !near_low_end}/{6'"'"'d0, near_low_end}/'
plant link_shift_one port_link '/early_miss\[1\] ||/s/rx_bits\[0\]/rx_bits[1]/'
plant link_shift_two port_link '/early_miss\[2\] *<=/s/history_next\[38:35\]/history_next[37:34]/'
plant link_pace_slot port_link '/return_by_slot ? sync_sent/s/sync_sent/echo_sent/'
plant link_miss_reset port_link '/early_miss\[0\] *<=/s/history_next\[39:36\]/rx_bits/'

if [ $failures -ne 0 ]; then
  echo "FAIL: port-retime: $failures problems"
  exit 1
fi
echo PASS
