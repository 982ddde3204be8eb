include = ["signoff/shinyanga_ddp.limits.toml", "signoff/shinyanga_ddp_common.toml"]
design = "designs/shinyanga_ddp_eco1.json"
patience = 3

[vars]
testbench = "build/eco1/src/tb"
flow = "build/flow/shinyanga_ddp_eco1"

[files]
synth = "build/eco1/synth/synth.v"
def = "$flow/final/shinyanga_ddp.def"
gds = "$flow/final/shinyanga_ddp.gds"

# Release 1.2 is a change on the routed layout of release 1.1. The start is its final
# DEF, because the sign-off command reads no database of the layout tool.
[frozen]
start = "build/flow/shinyanga_ddp/final/shinyanga_ddp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb.threshold[0]$_DFF_P_", "u_ahb.threshold[1]$_DFF_P_", "u_ahb.threshold[2]$_DFF_P_", "u_ahb.threshold[3]$_DFF_P_", "u_ahb.threshold[4]$_DFF_P_", "u_ahb.threshold[5]$_DFF_P_", "u_ahb.threshold[6]$_DFF_P_", "u_ahb.threshold[7]$_DFF_P_", "u_ahb.threshold[8]$_DFF_P_", "u_ahb.threshold[9]$_DFF_P_", "u_ahb.threshold[10]$_DFF_P_", "u_ahb.threshold[11]$_DFF_P_"]
reason = "the twelve flops of the temperature threshold are new sinks of the hclk tree; no other cell of the tree may change"

# Bounds of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 300
