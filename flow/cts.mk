# Clock tree settings

# The tree is built from BUFx12 only. The SDC is read again once the tree
# exists, so timing repair waits for POST_CTS_TCL.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QRT_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(QRT_FLOW)/cts_repair.tcl
export QRT_SDC = $(QRT_FLOW)/constraints/flow.sdc

# SRAM clock pins are tapped this far (ps) ahead of the mean flop arrival, as
# estimated on the global route. The lead at the fast corner is about half of it,
# and the SRAM inputs need their hold margin there too, so the aim stays at 60.
export SRAM_CLOCK_LEAD = 60

# Flop clock pins over this slew (ps) at SS on the global route get a relay
# buffer. The sign-off allows 60 ps at TT, which is about 64 ps at SS, and the
# extracted wires come out slower than this estimate.
export CTS_CLOCK_PIN_SLEW = 50
# Pins of one leaf share a relay only within this span (um). On r28's
# global-route database one leaf of engine 5 had late pins 150 um apart.
export CLOCK_RELAY_SPAN = 40

# Repair margins (ps). The hold margin covers the 5 ps that B0 adds to the hold
# uncertainty, so B0 touches few endpoints.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Buffers in front of the ungated tree's root. The clock gates are tapped
# around them, and the engine gates need the early end to meet the ungated mean.
export UNGATED_CLOCK_PAD = 3
