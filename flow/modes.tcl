# Operation and scan shift in one session, each at both corners
# The first set_mode renames the loaded mode and drops its constraints,
# so both files are read again here.

set ::clock_tree_built 1
set_mode func
read_sdc $::env(REPAIR_FUNC_SDC_FILE)
read_sdc -mode shift $::env(REPAIR_SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
