# Second session of the post-route ECO: the nets that flow/eco.tcl changed are routed
# among the kept wires of the others, and the fill goes back in, for the eco variant's
# final report and GDS. With ECO_ROUTE_ALL=1 every signal net but the trunk's is routed
# again from its global route instead; make falls back to that when this session fails.
# The repair rounds after the first route give their own database in ECO_ROUTE_ODB.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_branches.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
set repaired [expr {[info exists ::env(ECO_ROUTE_ODB)] ? $::env(ECO_ROUTE_ODB) : "7_1_eco_repair.odb"}]
load_design $repaired ../base/6_final.sdc
set block [ord::get_db_block]

set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set nets {}
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend nets $net
  if {[$net getWire] eq "NULL"} { incr open }
}
if {$open == 0} {
  utl::info FLW 953 "ECO route: every net kept its wires, nothing to route"
} else {
  # GUIDES
  # Track assignment lays out every net that has guides, also over the wires that a kept
  # net already has, so in the incremental route only the changed nets keep theirs. The
  # router then takes the kept wires as they are in its first three passes.
  # Routing every net again keeps the trunk's wires, which the routed trim balanced.
  set unguided {}
  set kept_trunk 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      if {$route_all && ![trunk_net $net]} {
        odb::dbWire_destroy [$net getWire]
      } else {
        if {$route_all} { incr kept_trunk }
        $net clearGuides
        continue
      }
    }
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
  if {$route_all} {
    utl::info FLW 950 "ECO route: $open nets changed, every signal net routed again but $kept_trunk trunk nets"
  } else {
    utl::info FLW 954 "ECO route: $open changed nets routed, [expr {[llength $nets] - $open}] nets keep their wires"
  }
  if {[llength $unguided]} {
    utl::error FLW 951 "[llength $unguided] nets without a global route: [lrange $unguided 0 9]"
  }

  # DETAILED ROUTE
  # The flow's own arguments (scripts/detail_route.tcl of the flow)
  # The router can stop at once with DRT-1231 on a pin that the ECO did not touch, where
  # the kept wires leave it no access point (lines-3: the SE pin of a seal queue register,
  # with no cell within 2 um moved or changed). The net of each such pin then loses its
  # wires, takes back its global route, and the route starts again, three times at most.
  # On lines-3's repaired database one net was released and the route ended clean in
  # 34 minutes, where make's fallback, which routes every signal net again, took 50.
  set start [clock seconds]
  set route_log $::env(RESULTS_DIR)/7_eco_route_messages.log
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/7_eco_maze.log -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1]
  for {set try 1} {1} {incr try} {
    if {![catch { tee -file $route_log $route } message]} break
    set channel [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$try > 3 || ![llength $pins]} {
      utl::error FLW 955 "the ECO's detailed route stopped: $message"
    }
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(RESULTS_DIR)/$repaired
    set routed_block [[$routed_db getChip] getBlock]
    set released {}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 978 "ECO route: no instance for the pin $pin of DRT-1231"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getName] in $released} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[copy_guides $net [$routed_block findNet [$net getName]]] == 0} {
        utl::error FLW 979 "ECO route: net [$net getName] has no global route to route it again"
      }
      lappend released [$net getName]
    }
    odb::dbDatabase_destroy $routed_db
    utl::warn FLW 976 "ECO route: DRT-1231 on [expr {[llength $pins] / 2}] pins, their nets routed again: $released"
  }
  if {![design_is_routed]} {
    utl::error FLW 952 "the ECO's detailed route left nets unrouted"
  }
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 956 "ECO route: $violations violations after [expr {([clock seconds] - $start) / 60.0}] min"

  # SECOND PASS
  # Where the router cannot mend a violation between a changed net and the kept wires
  # around it (eco-5 on route-10: a new wire beside tail bank 0's SRAM shorted a kept
  # net, and stayed so through 60 more iterations), both nets named in each violation
  # lose their wires, take back the global route that this session started from, and
  # are routed again among the rest.
  if {!$route_all && $violations > 0} {
    set report $::env(REPORTS_DIR)/7_eco_drc.rpt
    set stuck {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {![string match "*srcs:*" $line]} continue
      foreach word [split [string trim $line]] {
        if {[string match net:* $word]} {
          set name [string map {\\ {}} [string range $word 4 end]]
          if {$name ni $stuck} { lappend stuck $name }
        }
      }
    }
    close $channel
    file copy -force $report $::env(REPORTS_DIR)/7_eco_drc_first.rpt
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $::env(RESULTS_DIR)/$repaired
    set routed_block [[$routed_db getChip] getBlock]
    set again {}
    foreach name $stuck {
      set net [$block findNet $name]
      set source [$routed_block findNet $name]
      if {$net eq "NULL" || $source eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[copy_guides $net $source] == 0} {
        utl::error FLW 958 "ECO route: net $name has no global route to route it again"
      }
      lappend again $name
    }
    odb::dbDatabase_destroy $routed_db
    # The nets that the first pass routed keep their wires as the kept nets do.
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { $net clearGuides }
    }
    if {[llength $again] == 0} {
      utl::error FLW 959 "ECO route: no signal net found in the $violations violations of $report"
    }
    utl::info FLW 960 "ECO route: [llength $again] nets of the $violations violations routed again: $again"
    set start [clock seconds]
    if {[catch {
      detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/7_eco_maze.log \
        -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    } message]} {
      utl::error FLW 955 "the ECO's detailed route stopped: $message"
    }
    if {![design_is_routed]} {
      utl::error FLW 952 "the ECO's detailed route left nets unrouted"
    }
    set violations [drt::detailed_route_num_drvs]
    utl::info FLW 956 "ECO route, second pass: $violations violations after [expr {([clock seconds] - $start) / 60.0}] min"
  }
  if {!$route_all && $violations > 0} {
    utl::error FLW 957 "the incremental route left $violations violations"
  }

  # KEPT GUIDES
  # The kept nets get back the global routes that were cleared above. A repair round's
  # incremental global route starts from the guides in the database, and a net without
  # them is not routed again when a repair moves one of its cells: the first round on
  # route-11's database left 48 such nets without a global route.
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $::env(RESULTS_DIR)/$repaired
  set source_block [[$source_db getChip] getBlock]
  set restored 0
  foreach net $nets {
    if {[llength [$net getGuides]]} continue
    set source [$source_block findNet [$net getName]]
    if {$source ne "NULL" && [copy_guides $net $source]} { incr restored }
  }
  odb::dbDatabase_destroy $source_db
  utl::info FLW 977 "ECO route: global routes given back to $restored kept nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
