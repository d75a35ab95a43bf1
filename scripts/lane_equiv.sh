#!/usr/bin/env bash
# Sequential equivalence of the lane's RTL against the RTL of an earlier commit,
# for changes that must keep every cycle (the SRAMs and clock gates are black boxes).
# Usage: scripts/lane_equiv.sh REF OUT [spoil]; spoil gives the twiddle pick a wrong position.
set -euo pipefail
ref=$1
out=$2
spoil=${3:-}
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

# Both versions under their own module names; the packages are shared
modules="enc_lane enc_lane_crossbar enc_lane_control enc_lane_butterfly enc_lane_multiplier enc_lane_intake enc_lane_staging_port enc_lane_table_port"
rename() {
  local side=$1 file=$2 name
  for name in $modules; do
    sed -i "s/\b$name\b/${name}_$side/g" "$file"
  done
}
for module in $modules; do
  git show "$ref:rtl/lane/$module.sv" > "$out/gold/$module.sv"
  cp "rtl/lane/$module.sv" "$out/gate/$module.sv"
  rename gold "$out/gold/$module.sv"
  rename gate "$out/gate/$module.sv"
done
if [ "$spoil" = spoil ]; then
  sed -i "s/twiddle_copy <= next_index\[3:0\];/twiddle_copy <= next_index[3:0] ^ 4'd1;/" "$out/gate/enc_lane_control.sv"
  grep -q "next_index\[3:0\] ^ 4'd1" "$out/gate/enc_lane_control.sv" || { echo "lane_equiv: spoil not applied"; exit 2; }
fi

cat > "$out/blackboxes.sv" <<'SV'
(* blackbox *)
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
SV

cat > "$out/equiv.ys" <<YS
read_slang -D SYNTHESIS --ignore-assertions rtl/lane/enc_lane_pkg.sv rtl/lane/enc_lane_schedule_pkg.sv \
  $(ls "$out"/gold/*.sv "$out"/gate/*.sv | tr '\n' ' ') rtl/common/reset_sync.sv rtl/common/sync_2ff.sv \
  rtl/common/sram_256x128.sv rtl/common/clock_gate.sv $out/blackboxes.sv --empty-blackboxes
proc
opt_clean
flatten enc_lane_gold enc_lane_gate
async2sync
equiv_make enc_lane_gold enc_lane_gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
YS
yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1 || true
if grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  echo "lane_equiv: $(grep -o '[0-9]* are proven' "$out/equiv.log"), equal to $ref"
else
  echo "lane_equiv: not proven equal to $ref: $(grep -o 'Found [0-9]* unproven.*\|ERROR.*' "$out/equiv.log" | tail -1 || echo 'no verdict in the log')"
  exit 1
fi
