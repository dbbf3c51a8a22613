# ----------------------------------------------------------------------------
# riverton_d2d.toml    Sign-off configuration of the riverton_d2d block
# ----------------------------------------------------------------------------

include = "signoff/riverton_d2d.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/riverton_d2d/synth.v"
odb   = "build/riverton_d2d/final.odb"
gds   = "build/riverton_d2d/final.gds"
