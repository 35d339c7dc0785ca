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

# generic synthesis, the steps of synth with -keepdc on each pass that merges flops or ties them off.
# without it equal registers (cfg_awready and cfg_wready) share one flop and constant ones become ties,
# which holds only from equal start states, and the rtl check of sign-off starts both designs at random
yosys proc
yosys check
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys check

# resets and enables go into each flop before opt_merge shares their input muxes, which would leave the
# kept copies with plain muxes. fsm extraction then finds no state register, so the encodings stay the RTL's
yosys opt_dff -keepdc
yosys opt -nodffe -nosdff -keepdc
yosys opt -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt -keepdc

# read registers stay flops of their own, and register arrays keep the RTL's word numbering
yosys memory -nomap -nordff -nowiden
yosys opt_clean

# parallel-prefix adders, since the default ripple carry misses the period by 12 ns in the fft
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast -full -keepdc
yosys memory_map
yosys opt -full -keepdc
yosys techmap
yosys opt -fast -keepdc
yosys check
yosys opt_clean -purge

# clock gates for enabled register groups; the test enable is tied off here and joined to scan_en with the chains
yosys clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
yosys opt_clean

# registers keep the names of the signals they drive, which equivalence and the constraints rely on
yosys rename -wire -suffix _reg t:\$_*DFF*

# a register whose next state reads its own output keeps its synchronous reset as a gate of its own at
# the d pin. abc would otherwise fold the reset into terms such as nor2(q, a21oi(.., q)), which are 0 in
# silicon but hold x through reset in a four-state simulation of the netlist
yosys write_json $out/feedback.json
exec python3 flow/feedback_flops.py $out/feedback.json > $out/feedback_flops.txt
file delete $out/feedback.json
yosys select -read $out/feedback_flops.txt
yosys dfflegalize -cell \$_DFF_P_ 01 -cell \$_SDFF_PN0_ 01 -cell \$_SDFF_PN1_ 01 -cell \$_SDFF_PP0_ 01 -cell \$_SDFF_PP1_ 01
yosys select -read $out/feedback_flops.txt
yosys techmap -map flow/sync_reset_map.v
yosys select -clear
yosys opt_clean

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
