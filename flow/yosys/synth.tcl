# Synthesis of one level with its partitions and memories as black boxes
yosys -import

set top      $::env(TOP)
set build    $::env(BUILD_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set period   $::env(CLOCK_PERIOD)

# Cell views
# LVT is named first and gives the flops, whose clock-to-QN is a quarter shorter than RVT's at SS. Every partition
# port has a register on it, so that delay is spent twice on each boundary path.
set logic_libs {}
foreach vt {L R} {
    set tag [expr {$vt eq "R" ? "RVT" : "LVT"}]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $tag]
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $flop_lib]] {
    read_liberty -lib $lib
}
# The clock gate wrapper instantiates the RVT ICG by name
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty -lib $lib_dir/$macro.lib
}

# RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
foreach file $::env(BLACKBOX_FILES) {
    read_verilog -defer -lib $file
}
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -run begin:fine
opt -full -purge
synth -top $top -run fine:check
opt_clean -purge

# Flops: DFFHQN only, because each has an SDFH twin for the scan swap
dfflegalize -cell {$_DFF_P_} 01
set flop_dont_use {-dont_use DFFHQx4* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt_clean -purge

# Logic on RVT and LVT; SLVT is left to timing repair
set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
set abc_dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use *DFF* -dont_use DHL* -dont_use DLL*}
abc {*}$abc_libs {*}$abc_dont_use -D $period
opt_clean -purge

# Ties and clean netlist
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
check -assert -noinit
tee -o $build/synth_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
