# Synthesis settings

# LVT is the base flavour and gives the flops and clock buffers. The stock
# adder map (FAx1, HAxp5) and the generic ABC pass before mapping both cost
# the SRAM loop and the west input far more than their area saving.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Yosys's FSM pass recodes state registers (the engine state to one-hot, the
# ID map's bank selects). With it, the sign-off's comparison with the RTL left
# 3,520 registers unproved in run r06; -nofsm keeps the RTL's encoding and
# costs 0.2% of area.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# The own table's mirrors are mapped to flops at canonicalization, before the
# memory passes widen them.
export SYNTH_CANONICALIZE_TCL = $(QRT_FLOW)/synth_memories.tcl
