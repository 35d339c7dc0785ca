include = "signoff/jaipur_rx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jaipur_rx/synth.v"
odb = "build/jaipur_rx/final.odb"
gds = "build/jaipur_rx/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
