# An ECO round's hook with the quadrant-input repeaters: the top's usual additions
# (flow/puv_top/eco_hook.tcl), then repeaters on nets whose slew at a quadrant input pin is over
# 1.0 ns (flow/puv_top/quadrant_inputs.tcl). Tried by hand as one round from eco4 in the seventh
# closure pass (runs/closure.rst); the Makefile's rounds do not use it.
source $::env(PUV_ROOT)/flow/puv_top/eco_hook.tcl
source $::env(PUV_ROOT)/flow/puv_top/quadrant_inputs.tcl
repeat_quadrant_inputs 1.0 500 sg13g2_buf_8
