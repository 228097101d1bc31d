proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# A trunk net: a clock port's net, or the output of a trunk cell (root, gate row, head,
# repeater, branch end or macro branch), not of a trim stage or a local tree buffer
proc trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match clock_* [$driver getName]] && ![string match *trim_* [$driver getName]]}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Register and macro clock pins below a net, through buffers
proc sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Middle of the late arrivals at a branch's clock pins
proc branch_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
}

# The master that brings a branch nearest the target
proc best_size {inst sizes pins target} {
  set best [list [expr {abs($target - [branch_arrival $pins])}] [$inst getMaster]]
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    $inst swapMaster $master
    set miss [expr {abs($target - [branch_arrival $pins])}]
    if {$miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $inst swapMaster [lindex $best 1]
}

# The buffer that each branch is trimmed at, a register head, the last repeater of a long
# register branch or a macro end buffer, with the clock pins below it, by clock
proc branch_buffers {} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(.*)_(head_[0-9]+|end)$} $name -> branch kind]} continue
    if {[$block findInst ${name}_end] ne "NULL"} continue
    if {$branch eq "scan" || [string match *_macro $branch]} continue
    set clock [expr {[string match fclk* $branch] ? "fclk" : "gclk"}]
    dict set branches $clock $inst [sinks_below [[$inst findITerm Y] getNet]]
  }
  return $branches
}

# Each branch aims at the middle of the latest branch, but no branch's latest pin may pass
# the clock's latest pin, so that a trim costs no insertion delay. The middles are the
# branches' own unless given. Returns the targets, the middle of the latest branch and
# the latest pin.
proc branch_targets {trimmed {middles {}}} {
  set arrivals [expr {[llength $middles] ? $middles : [dict map {inst pins} $trimmed {branch_arrival $pins}]}]
  set half_spreads [dict map {inst pins} $trimmed {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]) / 2}
  }]
  set middle [tcl::mathfunc::max {*}[dict values $arrivals]]
  set latest [tcl::mathfunc::max {*}[dict values [dict map {inst arrival} $arrivals {
    expr {$arrival + [dict get $half_spreads $inst]}}]]]
  set targets [dict map {inst half} $half_spreads {expr {min($middle, $latest - $half)}}]
  return [list $targets $middle $latest]
}

# CLOCK CELLS
# A buffer is put between a net and some of its loads, and its output net takes the
# buffer's name with _out. A net named exactly like an instance loses its parasitics in a
# SPEF reader, which takes the net's NAME:PIN nodes as that instance's pins (STA-1652). Cells stand where they are put until the legaliser has seen them.
proc add_buffer {name master loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[lindex $loads 0] getNet]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [grid_x [expr {round($x)}]] [grid_y [expr {round($y)}]]
  $inst setPlacementStatus PLACED
  return $inst
}

proc center_of {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    set box [$object getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# BRANCH TRIM
# Each branch aims at the middle of the latest branch as built, but no branch's latest pin
# may pass the latest pin of the clock as built, so that the trim costs no insertion
# delay. A stage goes in after the head or macro end where more than half a stage is
# missing, and then the stage next to it and the buffer itself are sized for the best
# match either way. The estimate command gives the parasitics, and stem names the stages.
# Returns the number of stages added.
proc trim_branches {stem estimate} {
  set trim_buffer BUFx2_ASAP7_75t_L
  set trim_sizes {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  # A head or the last repeater of a branch drives up to 100 um of branch wire, so it is no
  # smaller than BUFx6f. In run route-6 the trim sized 34 of 51 gclk heads down to BUFx4 on
  # branches of up to 200 um, and those branches arrived 20 to 54 ps later routed than
  # estimated. Sizes up to BUFx16f only where the trim asks for them keep the gates' loads,
  # and with them the spread of the gate outputs, small.
  set head_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  # A macro end buffer drives a 25 fF clock pin. Its trim stages go ahead of it, since a
  # trim stage between it and the pin left SRAM clock pins at up to 77.8 ps of slew at TT
  # on route-9.
  set macro_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

  set trims 0
  dict for {clock trimmed} [branch_buffers] {
    {*}$estimate
    set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
    lassign [branch_targets $trimmed] targets middle latest
    set step 20.0
    for {set round 0} {$round < 10} {incr round} {
      set added {}
      dict for {inst arrival} $arrivals {
        if {[dict get $targets $inst] - $arrival < $step / 2} continue
        if {[string match *_macro_* [$inst getName]]} {
          set loads [list [$inst findITerm A]]
          lassign [center_of [list $inst]] x y
        } else {
          set loads [loads_of [[$inst findITerm Y] getNet]]
          lassign [center_of $loads] x y
        }
        lappend added [add_buffer [$inst getName]_${stem}_$round $trim_buffer $loads $x $y]
      }
      if {![llength $added]} break
      incr trims [llength $added]
      {*}$estimate
      set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
      set stage [lindex $added 0]
      set step [expr {[get_property [sta::find_pin [$stage getName]/Y] arrival_max_rise] \
        - [get_property [sta::find_pin [$stage getName]/A] arrival_max_rise]}]
    }

    dict for {inst pins} $trimmed {
      set target [dict get $targets $inst]
      if {[string match *_macro_* [$inst getName]]} {
        set trim [driver_of [[$inst findITerm A] getNet]]
      } else {
        set trim [[lindex [loads_of [[$inst findITerm Y] getNet]] 0] getInst]
      }
      if {[string match *trim_* [$trim getName]]} {
        best_size $trim $trim_sizes $pins $target
      }
      best_size $inst [expr {[string match *_head_* [$inst getName]] ? $head_sizes : $macro_sizes}] $pins $target
    }
    {*}$estimate
    set arrivals [dict map {inst pins} $trimmed {branch_arrival $pins}]
    utl::info FLW 925 [format "%s branch middles at %.1f to %.1f ps against %.1f ps at SS, latest pin %.1f ps, trim stage %.1f ps" \
      $clock [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
      $middle $latest $step]
  }
  return $trims
}

# TRUNK HOLD
# The trunk's cells and nets are held against repair and the legaliser. Release returns
# the nets that were held; hold takes them back with every trunk cell's output net and
# gives them the wire rule (NULL for none).
proc release_trunk {} {
  set block [ord::get_db_block]
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
      lappend held_nets $net
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
    }
  }
  return $held_nets
}

proc hold_trunk {held_nets rule} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend held_nets [[$inst findITerm Y] getNet]
  }
  foreach net $held_nets {
    if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
    $net setDoNotTouch 1
  }
}

# ROUTED TRIM
# On a routed and extracted database, each branch's trim chain is made longer or shorter
# at its load end, where the stages stand beside the branch's one load (a local tree's
# root buffer or a macro end buffer), so that the long branch wire keeps its route and its
# extracted parasitics, up to the stage that the long wire drives, which is resized. The new
# stage-to-stage nets are a micron or two long and are timed without parasitics until
# the ECO route gives them wires. Returns the number of stages added and removed.

proc is_trim_of {inst name} {
  set stage [$inst getName]
  return [expr {[string first ${name}_ $stage] == 0 \
    && [regexp {^[a-z]*trim_[0-9]+$} [string range $stage [string length ${name}_] end]]}]
}

# Trim stages of a branch, from the long wire to the load
proc trim_chain {inst} {
  set name [$inst getName]
  set chain {}
  if {[string match *_macro_* $name]} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    while {$driver ne "NULL" && [is_trim_of $driver $name]} {
      set chain [linsert $chain 0 $driver]
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  } else {
    set net [[$inst findITerm Y] getNet]
    while 1 {
      set loads [loads_of $net]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![is_trim_of $next $name]} break
      lappend chain $next
      set net [[$next findITerm Y] getNet]
    }
  }
  return $chain
}

proc stage_delay {inst} {
  return [expr {[get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise] \
    - [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]}]
}

# A stage taken out of a chain is left unconnected and destroyed only after the
# incremental global route: destroyed inside it, the ECO's repair then crashed on creating
# its first net.
proc bypass_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  lappend ::bypassed_stages [$inst getName]
}

proc destroy_bypassed {} {
  set block [ord::get_db_block]
  foreach name $::bypassed_stages {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { $output setDoNotTouch 0 }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  set count [llength $::bypassed_stages]
  set ::bypassed_stages {}
  return $count
}
set ::bypassed_stages {}

# A stage at the load end of the chain, beside the load
proc add_load_stage {inst name master} {
  set chain [trim_chain $inst]
  if {[string match *_macro_* [$inst getName]]} {
    set loads [list [$inst findITerm A]]
    lassign [center_of [list $inst]] x y
  } else {
    set last [expr {[llength $chain] ? [lindex $chain end] : $inst}]
    set loads [loads_of [[$last findITerm Y] getNet]]
    lassign [center_of [lmap iterm $loads {$iterm getInst}]] x y
  }
  return [add_buffer $name $master $loads $x $y]
}

# The slew that a pin would see behind a routed wire, for the slow scene, where the trim
# reads its arrivals
proc assign_edge {edge pins} {
  if {[sta::multi_scene]} {
    set_assigned_transition -scene [lindex $::env(CORNERS) 0] $edge $pins
  } else {
    set_assigned_transition $edge $pins
  }
}

proc routed_trim {stem} {
  set trim_buffer BUFx2_ASAP7_75t_L
  set load_sizes {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  set first_sizes [concat $load_sizes {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
  set added 0
  set removed 0
  # The first stage of each chain keeps its cell unless ECO_TRIM_FIRST_STAGES is 1. A swap,
  # even one undone at once, makes the incremental global route drop the wires of the
  # cell's nets, so the ECO then routes the long branch wire into it again, away from the
  # parasitics that the trim read: on route-11 that sent 64 branch wires back to the
  # router, one branch landed 25 ps early (eco-9), and the repair round that followed put
  # 100 hold buffers beside tail bank 3's SRAM, whose route did not converge (eco-11).
  # Kept untouched, the target is 15.8 ps later (366.8 ps against 351.0 ps, eco-8).
  set size_first [expr {[info exists ::env(ECO_TRIM_FIRST_STAGES)] && $::env(ECO_TRIM_FIRST_STAGES)}]
  dict for {clock trimmed} [branch_buffers] {
    # The floor of each branch is its middle with every stage but the first taken out, and
    # with ECO_TRIM_FIRST_STAGES the first at its fastest size.
    set floors [dict create]
    set steps {}
    dict for {inst pins} $trimmed {
      set chain [trim_chain $inst]
      set middle [branch_arrival $pins]
      set floor $middle
      if {[llength $chain]} {
        set first [lindex $chain 0]
        foreach stage [lrange $chain 1 end] {
          set delay [stage_delay $stage]
          set floor [expr {$floor - $delay}]
          lappend steps $delay
        }
        if {$size_first} {
          set before [$first getMaster]
          set best $middle
          foreach size $first_sizes {
            $first swapMaster [[ord::get_db] findMaster $size]
            set best [expr {min($best, [branch_arrival $pins])}]
          }
          $first swapMaster $before
          set floor [expr {$floor - ($middle - $best)}]
        }
      }
      dict set floors $inst $floor
    }
    set step [expr {[llength $steps] ? [tcl::mathop::+ {*}$steps] / [llength $steps] : 21.0}]

    lassign [branch_targets $trimmed $floors] aims target latest
    set before_middles [dict values [dict map {inst pins} $trimmed {branch_arrival $pins}]]

    dict for {inst pins} $trimmed {
      set aim [dict get $aims $inst]
      set chain [trim_chain $inst]
      # whole stages at the load end
      set lost 0.0
      set miss [expr {$aim - [branch_arrival $pins]}]
      while {$miss < -$step / 2 && [llength $chain] > 1} {
        bypass_stage [lindex $chain end]
        incr removed
        set chain [lrange $chain 0 end-1]
        set miss [expr {$aim - [branch_arrival $pins] - $lost}]
      }
      # A first stage on a branch without one takes the long wire's load pin, and the
      # wire's parasitics with it, so the wire delay that the timer loses is added back.
      set round 0
      while {$miss > $step / 2 && $round < 12} {
        set empty [expr {[llength $chain] == 0}]
        if {$empty} {
          set load [expr {[string match *_macro_* [$inst getName]] ? [$inst findITerm A] \
            : [lindex [loads_of [[$inst findITerm Y] getNet]] 0]}]
          set load_pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          set before [get_property $load_pin arrival_max_rise]
          set edge [get_property $load_pin slew_max]
        }
        set stage [add_load_stage $inst [$inst getName]_${stem}_$round $trim_buffer]
        if {$empty} {
          # and the stage is timed with the wire's slew at its input
          assign_edge $edge [sta::find_pin [$stage getName]/A]
          set lost [expr {$lost + max(0.0, $before - [get_property [sta::find_pin [$stage getName]/A] arrival_max_rise])}]
        }
        set chain [trim_chain $inst]
        incr added
        incr round
        set miss [expr {$aim - [branch_arrival $pins] - $lost}]
      }
      # sizes: the load-end stage, then the first stage
      if {[llength $chain] > 1} {
        best_size [lindex $chain end] $load_sizes $pins [expr {$aim - $lost}]
      }
      if {$size_first && [llength $chain]} {
        best_size [lindex $chain 0] $first_sizes $pins [expr {$aim - $lost}]
      }
      puts [format "routed trim %-36s floor %6.1f aim %6.1f middle %6.1f stages %d wire %4.1f" \
        [regsub {^clock_} [$inst getName] ""] [dict get $floors $inst] $aim [expr {[branch_arrival $pins] + $lost}] \
        [llength $chain] $lost]
    }
    set middles [dict values [dict map {inst pins} $trimmed {branch_arrival $pins}]]
    utl::info FLW 961 [format "%s routed trim: branch middles %.1f to %.1f ps before, %.1f to %.1f ps after, target %.1f ps, latest pin %.1f ps, stage %.1f ps" \
      $clock [tcl::mathfunc::min {*}$before_middles] [tcl::mathfunc::max {*}$before_middles] \
      [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $target $latest $step]
  }
  return [list $added $removed]
}
