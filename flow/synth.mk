# Synthesis settings

# LVT is the base flavour and gives the flops and clock buffers. The stock
# adder map (FAx1, HAxp5) and the generic ABC pass before mapping both cost
# the SRAM loop and the west input far more than their area saving.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
