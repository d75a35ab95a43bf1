# Synthesis of one block at the slow corner
yosys -import
source flow/common/kit.tcl
source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
set libs [kit_libs SS LVT]
set hard_block_libs [lmap block $hard_blocks {file join $hard_block_synth_dir ${block}_slow.lib}]

# Read
foreach lib [concat $libs [list $sram_lib] $hard_block_libs] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Generic synthesis
# ABC runs once, after flop mapping, so that it maps the whole design for delay.
synth -top $design -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Clock gates
# The test enable is tied low here and moved onto scan_en with the scan flops.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops
yosys rename -wire
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $min_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args

# Clean up
setundef -zero
splitnets
opt_clean -purge
# One tie cell for each constant bit, so that placement puts it by its load. A
# single tie cell drove 289 SRAM write pins across the lane.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Write
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib {*}[concat {*}[lmap lib $hard_block_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
