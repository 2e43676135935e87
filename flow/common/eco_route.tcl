source $::env(SCRIPTS_DIR)/load.tcl

# DATABASE AND PARASITICS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Each corner reads the routed database's own extraction, as sign-off does.
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 988 "ECO: no extraction at $::env(ECO_SPEF)."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which the SDC measures on
# the loaded parasitics, so it is read after them.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS OF THE NETS THAT THE ECO MAKES OR CHANGES
# The extraction annotates every net as routed. A net that the balance or the
# repair creates or changes gets a placement estimate (its Steiner tree with
# the wire RC of setRC.tcl) beside the extraction of the rest: the repair
# steps estimate each net that they invalidate from the placement source, and
# the script estimates the nets that it changes itself. Without a source the
# repair times such nets with no wire at all (EST-0027).
#
# A driver that the extraction leaves unannotated (dummy clock loads, a port
# held constant) is recorded here, and any other driver without parasitics
# after a step stops the run.
proc unannotated_drivers {} {
  set path $::env(OBJECTS_DIR)/eco_unannotated.txt
  report_parasitic_annotation -report_unannotated > $path
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set drivers {}
  set sections 0
  foreach line $lines {
    if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers $driver
    } elseif {$sections == 2 && [regexp {^  \S+$} $line]} {
      # a load without parasitics, listed under its partially annotated driver
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 966 "ECO: unparsed line in the parasitic annotation report: $line"
    }
  }
  if {$sections != 2} {
    utl::error FLW 967 "ECO: the parasitic annotation report has $sections of its 2 sections."
  }
  return [lsort -unique $drivers]
}

set extraction_unannotated [unannotated_drivers]
utl::info FLW 968 "ECO: [llength $extraction_unannotated] drivers without parasitics in the extraction."

proc check_parasitics {step} {
  if {![est::have_estimated_parasitics]} {
    utl::error FLW 969 "ECO $step: no parasitics source, so new and changed nets are timed without wires (EST-0027)."
  }
  set missing {}
  foreach driver [unannotated_drivers] {
    if {[lsearch -sorted -exact $::extraction_unannotated $driver] < 0} {
      lappend missing $driver
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 970 "ECO $step: [llength $missing] drivers without parasitics, first [lrange $missing 0 4]."
  }
  utl::info FLW 965 "ECO $step: every driver that the extraction annotates has parasitics."
}

proc estimate_nets {nets} {
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 964 "ECO: net $name is not in the timing graph."
    }
    est::estimate_parasitic_net $net
  }
}

# REPORT
set eco_report $::env(REPORTS_DIR)/6_eco.rpt
set report_file [open $eco_report w]
puts $report_file [format "%-8s %-6s %9s %9s %9s %9s %9s" stage corner setup_ps hold_ps hold_ends slew_pins cap_pins]
close $report_file

proc count_violators {corner check} {
  set path $::env(OBJECTS_DIR)/eco_violators.txt
  report_check_types $check -violators -scenes $corner -no_line_splits > $path
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all {\(VIOLATED\)} $text]
}

proc eco_report {stage} {
  set report_file [open $::eco_report a]
  set hold_ends [sta::endpoint_violation_count min]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set slew [count_violators $corner -max_slew]
    set cap [count_violators $corner -max_capacitance]
    puts $report_file [format "%-8s %-6s %9.1f %9.1f %9d %9d %9d" $stage $corner $setup $hold $hold_ends $slew $cap]
  }
  close $report_file
  utl::info FLW 971 "ECO $stage: [exec tail -n [llength $::env(CORNERS)] $::eco_report]"
}

eco_report before

# PLACEMENT SETTINGS
remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Every net and cell as routed, to find later what the repair touched.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [net_pins $net]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# A net counts as touched when its pins changed or one of its cells moved or
# was resized.
proc touched_nets {} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed_cells $name]} {
      lassign [dict get $::routed_cells $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::routed_pins $name] && [dict get $::routed_pins $name] eq [net_pins $net]} continue
    dict set touched $name $net
  }
  return $touched
}

# CLOCK BALANCE ON THE EXTRACTION
# The branches were balanced on the global route, and the extracted route
# moves them again (the eighteenth pass spread from 845 to 909 ps). Where the
# flow names a balance script, it moves pads once more on the routed
# parasitics, and the new pads are legalized with the repair's cells below.
if {[env_var_exists_and_non_empty ECO_CLOCK_BALANCE]} {
  set ::balance_moves 1
  set ::balance_legalize 0
  set ::balance_stem clock_pad_eco
  set ::balance_report 6_eco_branches.rpt
  source $::env(ECO_CLOCK_BALANCE)
}

# REPAIR
# The wires are removed here rather than before the global route below:
# repair_timing takes a routed design's parasitics from its detailed route
# and estimates a changed net from the global route, which this session does
# not hold, so the nets would go without parasitics. Unrouted, the design
# keeps the placement source set here. The guides of the route are kept
# first, for the route below.
set routed_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides] > 0} {
    dict set routed_guides [$net getName] $guides
  }
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    destroy_wire $net
  }
}
# The estimator sets itself up on the block only in estimate_parasitics,
# which with the placement source would replace the extraction of every net.
# Its detailed_routing source sets it up and estimates nothing, and the
# placement source is set after it.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
set balanced [touched_nets]
estimate_nets $balanced
utl::info FLW 963 "ECO: [dict size $balanced] nets changed by the balance estimated."
check_parasitics balance

source $::env(COMMON_FLOW)/port_nets.tcl
utl::info FLW 989 "ECO: [keep_port_nets 1] port nets kept out of the repair."

# The flow holds test_mode by case analysis, and the repair skips a constant
# net, so the listed ports are released for the slew repair only.
set free_ports {}
if {[env_var_exists_and_non_empty ECO_SLEW_FREE_PORTS]} {
  set free_ports [get_ports $::env(ECO_SLEW_FREE_PORTS)]
  unset_case_analysis $free_ports
}
repair_design_helper
if {[llength $free_ports]} {
  set_case_analysis 0 $free_ports
}
check_parasitics slew

# Setup comes before hold, so that the hold repair keeps what it gained.
repair_timing_helper -setup
check_parasitics setup
eco_report setup
repair_timing_helper -hold
check_parasitics hold

# repair_timing can leave a few hold endpoints behind (RSZ-0064). Each gets
# a delay cell in front of its pin, with names of our own, so that they can
# be found in the netlist.
set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
set added 0
foreach round {1 2 3} {
  set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0 || [llength $ends] > 200} break
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
utl::info FLW 972 "ECO: $added delay cells in front of leftover hold endpoints."
check_parasitics delay

keep_port_nets 0

# PLACEMENT
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} continue
  lassign [dict get $routed_cells $name] master location status
  if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The placement moved new and resized cells, so every net that the ECO
# touched is estimated again where its cells now stand.
estimate_nets [touched_nets]
check_parasitics placement
eco_report repair

if {[env_var_equals ECO_SKIP_ROUTE 1]} {
  utl::info FLW 973 "ECO: routing skipped, nothing written."
  exit
}

# NETS THAT THE REPAIR TOUCHED
set touched [touched_nets]
utl::info FLW 974 "ECO: [dict size $touched] nets touched by the repair."

# GLOBAL ROUTE OF EVERY NET, GUIDES OF THE ROUTE KEPT
# The detailed router takes up every net that has a guide again, while the
# global router routes only the nets without a wire. On the eighteenth pass
# the router's track assignment counted as many wires as on the flow's own
# route, and after an incremental global route of the touched nets alone it
# stalled at 14,747 markers after five iterations, where the flow's own
# route of the same design reached 104. So every signal wire is removed
# (before the repair, above), and the design is routed globally again with
# the flow's settings.
#
# That global route chose the clock distribution's layers anew, and the
# balance made on the extraction above did not hold: on the twenty-sixth
# pass two H-tree segments read 24 and 27 ps slower on one global route of
# the same database than on the one before, and one of them ran 54 um on M2
# in the detailed route. So every net that the repair left untouched gets
# back the guides that the routed database was routed on, and only the
# touched nets keep the new route's guides. The detailed router then lays
# the clock and every untouched net along the same guides as before.
set kept_guides [dict create]
set kept_count 0
dict for {name guides} $routed_guides {
  # A net that the repair removed (a buffer taken out) has no guides to keep.
  if {[dict exists $touched $name] || [$block findNet $name] eq "NULL"} continue
  dict set kept_guides $name $guides
  incr kept_count [llength $guides]
}
unset routed_guides
if {[dict size $kept_guides] == 0} {
  utl::error FLW 977 "ECO: the routed database holds no route guides to keep."
}
utl::info FLW 978 "ECO: [dict size $kept_guides] untouched nets keep their $kept_count route guides."

proc restore_guides {} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name guides} $::kept_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 979 "ECO: net $name lost between the repair and the route."
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
      incr restored
    }
  }
  utl::info FLW 980 "ECO: $restored route guides of untouched nets restored."
}

if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
  source $::env(ECO_ROUTE_LAYERS_TCL)
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
restore_guides

# DETAILED ROUTE
# The router can stop on a pin without access point (DRT-1231). The error
# carries only its number, so the router's messages are kept to find the
# pin. That net's wire is destroyed and the router starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
set route_log $::env(OBJECTS_DIR)/eco_route_messages.log
set_propagated_clock [all_clocks]
foreach attempt {1 2 3 4} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} break
  set file [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$attempt == 4 || $message ne "DRT-1231" || [llength $pins] == 0} {
    error $message
  }
  foreach {line pin_name} $pins {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "$message on $pin_name"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$message on $pin_name"
    }
    utl::warn FLW 975 "ECO: no access point on $pin_name, routing [[$iterm getNet] getName] again."
    destroy_wire [$iterm getNet]
  }
  global_route -start_incremental
  global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
  restore_guides
}
set markers [drt::detailed_route_num_drvs]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report_file [open $eco_report a]
puts $report_file "router markers after the ECO: $markers"
close $report_file
utl::info FLW 976 "ECO: $markers router markers."

write_db $::env(RESULTS_DIR)/6_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco.sdc
