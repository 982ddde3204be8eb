# Port settings of the test netlist

set clock_ports {clk}
set port_rule_exceptions {}
