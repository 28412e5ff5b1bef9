# A sign-off run's layout and parasitics (RUN, SPEF) with the libraries LIBS
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(RUN)/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
