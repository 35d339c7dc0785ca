set out $::env(BUILD)
set libs $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# kit cells and macros as black boxes
yosys read_liberty -lib $cell_lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    yosys read_liberty -lib $libs/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# elaborate
yosys read_slang --top jaipur_rx -G LANES=$::env(LANES) {*}$::env(RTL)
yosys hierarchy -check -top jaipur_rx

# generic synthesis, with parallel-prefix adders since the default ripple carry misses the period by 12 ns in the fft
yosys synth -top jaipur_rx -flatten -run :fine
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top jaipur_rx -run fine: -noabc
yosys opt_clean -purge

# clock gates for enabled register groups; the test enable is tied off here and joined to scan_en with the chains
yosys clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
yosys opt_clean

# registers keep the names of the signals they drive, which equivalence and the constraints rely on
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops with a scan twin only: a negative-edge flop without reset becomes dfrtn with its reset tied off
yosys dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFF_NN0_ 01
yosys dfflibmap -liberty $cell_lib
yosys opt_clean

# logic at the slow corner
set dont_use {*probe* *lpflow* *clkdly* *dlygate* *dlymetal* sky130_fd_sc_hd__*_0 *sdf* *edf* *dl?tp* *dl?tn* *dlclkp*}
set abc_dont_use {}
foreach pattern $dont_use { lappend abc_dont_use -dont_use $pattern }
set abc_script {+strash;&get,-n;&st;&dch;&nf,{D};&put;buffer,-p;upsize,{D};dnsize,{D}}
yosys abc -D [expr {int($::env(CORE_PERIOD) * 1000)}] -liberty $cell_lib {*}$abc_dont_use -script $abc_script
yosys opt_clean -purge

# ties and buffers on feedthroughs
yosys splitnets
yosys setundef -zero
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys opt_clean -purge
yosys check
yosys tee -o $out/reports/synth_area.rpt stat -liberty $cell_lib
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
