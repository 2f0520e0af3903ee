# the kit's Liberty puts timing groups on output pins, which says nothing about the design
suppress_message STA 1212

# all three corners, each with the one extracted SPEF
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  set libs [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS)]
  if {[info exists ::env(BLOCK_LIBS_$upper)]} {
    lappend libs {*}$::env(BLOCK_LIBS_$upper)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(FINAL_DIR)/$::env(DESIGN).spef
}

# constraints of the mode
# The parasitics are read first, so that every port budget counts from the register nearest the mean
# clock arrival of the extracted tree at all three corners.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
