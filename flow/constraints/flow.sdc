# Implementation constraints: functional mode with scan_en free

set scan_enable_free 1
source flow/constraints/func.sdc
