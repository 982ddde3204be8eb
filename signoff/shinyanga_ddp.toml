include = ["signoff/shinyanga_ddp.limits.toml", "signoff/shinyanga_ddp_common.toml"]
design = "designs/shinyanga_ddp.json"
patience = 3

[vars]
testbench = "tb"
flow = "build/flow/shinyanga_ddp"

[files]
synth = "$flow/synth/synth.v"
def = "$flow/final/shinyanga_ddp.def"
gds = "$flow/final/shinyanga_ddp.gds"
