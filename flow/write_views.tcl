# Abstract LEF and one corner's timing model of the final layout
# Environment: DEF, LEF_FILES, LIB_FILES, SPEF, SDC, CORNER, VIEW_DIR, VIEW_NAME, WRITE_LEF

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

set view $::env(VIEW_NAME)
set block [[ord::get_db_block] getName]
file mkdir $::env(VIEW_DIR)
if {$::env(WRITE_LEF)} {
  set lef_file $::env(VIEW_DIR)/$view.lef
  write_abstract_lef $lef_file

  # The block cannot be renamed in the database, so a view under another
  # name gets its MACRO, FOREIGN and END lines renamed in the file
  if {$view ne $block} {
    set stream [open $lef_file]
    set lines [split [read -nonewline $stream] "\n"]
    close $stream
    set renamed 0
    set stream [open $lef_file w]
    foreach line $lines {
      incr renamed [regsub "^(\\s*(MACRO|FOREIGN|END)\\s+)${block}(\\s|\$)" $line "\\1$view\\3" line]
      puts $stream $line
    }
    close $stream
    if {$renamed != 3} {
      puts "Error: $renamed MACRO, FOREIGN and END lines of $block in $lef_file, not 3"
      exit 1
    }
  }
}

report_parasitic_annotation
write_timing_model -cell_name $view -library_name ${view}_$::env(CORNER) $::env(VIEW_DIR)/${view}_$::env(CORNER).lib
