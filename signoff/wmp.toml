# ==============================================================================
# wmp.toml  Sign-off configuration of the base revision
# ==============================================================================

include = "signoff/wmp.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
