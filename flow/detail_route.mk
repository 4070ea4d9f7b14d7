# Detailed routing settings

# Filler cells only, after detailed routing (the flow's fill step). Decaps placed
# after routing can break spacing to the wires around their M1, and placed
# before it they added 7% to the router's memory, which reached 42.7 GB of 47 GB
# in the first pass of run r05. The platform appends decaps of every flavour,
# so the list is an override. Each flavour's rows need
# its own fillers.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
