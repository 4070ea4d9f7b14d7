# Implementation constraints: functional mode with scan_en free

set scan_enable_free 1
source flow/constraints/func.sdc

# scan_en is left free here only so that shift paths (SI pins) are timed and
# hold-repaired. It changes only during test, where every clock runs at the
# 10 ns shift period, and the functional mode holds it at 0. Its setup paths
# therefore get the shift budget (60% of 10 ns after the 40% port share) in
# place of one core cycle, which a 16,000-load net cannot meet.
set_max_delay 6000 -from [get_ports scan_en]
