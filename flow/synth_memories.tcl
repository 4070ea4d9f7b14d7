# Own-table mirrors to flops before synthesis
# Left to the stock memory passes, the 64-entry mirrors are read at every
# address at once, so their read ports are merged into wide words and each
# flop takes the name of another entry. The sign-off comparison with the RTL
# pairs registers by name, so the mirrors are mapped here, port by port.
yosys proc
yosys memory_map m:mirror_*
