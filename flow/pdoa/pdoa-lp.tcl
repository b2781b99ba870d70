# pdoa-lp settings: release 1.0's settings, with a clock gate at each macro

source flow/pdoa/setup.tcl

# Macro clock gates
# Each bank's macro is clocked through a gate of its own, which the clock
# tree step hangs on the tree beside the macro's pin, where release 1.0
# put the macro's buffer.
set macro_gate_master ICGx8DC_ASAP7_75t_SL

# Floors of the leakage recovery at the macros
# Release 1.0's margins after its recovery: +22.6 ps of setup on the read
# half of the read-modify-write loop at SS, +15.0 ps of hold at the
# macros' write data at FF
set macro_setup_floor 22.6
set macro_hold_floor 15.0

# Hold repair into the macros at global route
# The functional constraints' 8 ps of hold uncertainty and 5 ps more at
# the macros' clock pins, so that the write data keeps release 1.0's
# margin at FF through detailed routing: with the constraints' own, the
# routed layout had +13.1 ps there.
set macro_hold_uncertainty 13.0
