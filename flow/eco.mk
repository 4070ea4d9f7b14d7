# Timing ECO settings, after detailed routing

# Margins (ps) over sign-off's own extraction, which the ECO reads. The hold
# margin leaves room for B0's 5 ps more hold uncertainty, and the slew margin
# aims at B0's 140 ps on data nets. Changed nets are timed with the placement
# estimate until they are routed, and on run r17 that estimate was 23% light
# on their capacitance and cost the worst setup path 31 ps once routed, so
# setup is repaired to 30 ps.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 15
export ECO_SLEW_MARGIN = 30

# The changed nets are timed from placement until they are routed, and on run
# r25 the first round's +29.1 ps of setup came out at -4.9 ps once routed (the
# dispatch walk decision, behind a fanout tree that the repair had buffered
# again). A second round repairs such misses on
# the first round's extracted wires and runs only when there is one. Its few
# changed nets need little margin.
export ECO_ROUND = 1
ECO2_SETUP_MARGIN ?= 10
ECO2_HOLD_MARGIN ?= 10
ECO2_SLEW_MARGIN ?= 10

# A third round repairs on the second round's route where that still misses.
# From this round on, an SRAM whose inputs miss setup by more than
# ECO_LATE_CAPTURE_MISS may get a later clock, as long as its lead over the
# mean flop arrival at SS stays at least ECO_SRAM_LEAD_MIN ps (the
# Specification holds it to 30 ps). On r30 the second round's route left the
# level table's address inputs at -39.8 ps, behind 943 ps of arbitration and
# address logic from the engines' level requests.
ECO3_SETUP_MARGIN ?= 10
ECO3_HOLD_MARGIN ?= 10
ECO3_SLEW_MARGIN ?= 10
export ECO_SRAM_CLOCK_ROUND = 3
export ECO_SRAM_LEAD_MIN = 35

# A fourth round repairs on the third round's route where that still misses.
# From this round on, a flop that launches a miss may take its clock one level
# up its own tree, and a flop that misses by more than ECO4_LATE_CAPTURE_MISS
# may get a later clock. On r31 the third round's route left 9 misses, down
# to -11.6 ps, all launched by engine 4's level-request flop and engine 5's
# state, both behind gated trees 50 to 60 ps later than the mean flop.
ECO4_SETUP_MARGIN ?= 10
ECO4_HOLD_MARGIN ?= 10
ECO4_SLEW_MARGIN ?= 10
ECO4_LATE_CAPTURE_MISS ?= 5
export ECO_LAUNCH_ROUND = 4

# A clock gate whose flops arrive on average this much (ps) before the
# ungated flops gets a delay buffer at its clock pin.
export GATE_EARLY_LIMIT = 20

# A flop that misses setup by more than this (ps) on the extracted wires gets
# a later clock where its outputs and its hold allow.
export ECO_LATE_CAPTURE_MISS = 20

# Flop clock pins over this slew (ps) at SS get a buffer of the tree's type.
# The sign-off holds them to 60 ps at TT, which these leaves reach at about
# 64 ps at SS.
export ECO_CLOCK_PIN_SLEW = 60

# An output port that misses setup on the extracted wires, with its last
# logic gate further than this (um) from the port, gets a copy of the gate
# beside the port. r29's feed_ready gate sat 217 um from its port.
export ECO_PORT_GATE_DISTANCE = 100
# Inputs of such a copy get a repeater every so many um: on r29's route a
# BUFx12f drove 83 um of wire to a 48 ps slew and 133 um to 106 ps.
export ECO_PORT_REPEATER_SPACING = 70
