# ASAP7 views and cell choices, shared by Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Vt flavours: the netlist is built in the first, and timing repair swaps
# critical cells into the others
set vt_flavours {LVT SLVT}

# Liberty by corner
proc kit_libs {corner vt} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The SRAM has a typical view only, which serves every corner.
set sram_master fakeram_256x128
set sram_lib $lib_dir/$sram_master.lib
set sram_lef $platform_dir/lef/$sram_master.lef

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
set cell_lefs [lmap vt $vt_flavours {
  string map [list _L_ _[string map {VT {}} $vt]_] $cell_lef
}]

# Cells
set site asap7sc7p5t
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_L

# Plain flops map to DFFHQN, whose scan twin is SDFH of the same drive.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Fractional drives crowd the pins, and flops without a scan twin would stay out of the chains.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Registers and clock cells stay in the first Vt, where the clock tree is
# built and balanced. Buffers of every Vt stay usable: timing repair takes
# its Vt classes from the buffers alone, and with one class it swaps no Vt.
# It still inserts buffers, hold buffers among them, of the least leaky Vt.
lappend dont_use {*}[lmap vt [lrange $vt_flavours 1 end] {
  set suffix _ASAP7_75t_[string map {VT {}} $vt]
  list DFF*$suffix CKINV*$suffix TIE*$suffix TAPCELL*$suffix FILLER*$suffix DECAP*$suffix
}]
set dont_use [concat {*}$dont_use]
