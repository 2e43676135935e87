source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 950 "Abstract needs exactly one corner, got $corner."
}

read_db $::env(ABSTRACT_ODB)

# A routed block is read as sign-off reads it: parasitics first, then the SDC
# with the tree built, so that port budgets count from the measured arrival.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ABSTRACT_SDC)
} else {
  read_sdc $::env(ABSTRACT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# One corner a session, because with several loaded every view takes the slow
# clock-to-output. The block's SDC leaves the clock port's driving cell out
# for views, since the model would count it into every arc.
set design $::env(DESIGN_NAME)
set model $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# PLACED VIEW INSERTION
# A placed block has no tree, so the model's clock tree path is the delay of
# one unbuffered net (1.6 ns at the slow corner). A top timed with ideal
# clocks takes that path off every output arc, which left the block's outputs
# untimed at the top's placement. The placed view therefore gives no
# insertion, as its arcs have none.
if {![info exists ::env(ABSTRACT_SPEF)]} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  set count [regsub -all $pattern $text {\10.00000\20.00000} text]
  if {$count != 2} {
    utl::error FLW 951 "Expected the min and max clock tree paths in $model, found $count."
  }
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}
if {$::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
