# Spare mapping

# Map a small patch module onto the spare cells' functions alone
set libraries $::env(SPARE_LIBERTY)
set cells $::env(SPARE_CELLS)
set_thread_count 1
foreach file $libraries {
  read_liberty $file
}
set_dont_use [get_lib_cells *]
unset_dont_use $cells

# Build for area, since the patch has no clock of its own
read_rtl -top $::env(SPARE_TOP) $::env(SPARE_MODULE)
synthesize -effort high -goal area
write_netlist $::env(SPARE_OUT)
report_cell_usage
