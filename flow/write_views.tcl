# Abstract LEF and one corner's timing model of the final layout
# Environment: DEF, LEF_FILES, LIB_FILES, SPEF, SDC, CORNER, VIEW_DIR, WRITE_LEF

# One corner a session. With several corners loaded, the fast model takes
# the slow corner's clock-to-output and would hide hold misses at the top.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

file mkdir $::env(VIEW_DIR)
if {$::env(WRITE_LEF)} {
  write_abstract_lef $::env(VIEW_DIR)/aucuba_chip.lef
}

report_parasitic_annotation
write_timing_model -library_name aucuba_chip_$::env(CORNER) $::env(VIEW_DIR)/aucuba_chip_$::env(CORNER).lib
