# Metal-only fix on a released final DEF: pin moves from the fix's file, routed on the lower metal in a
# scratch session where every other net is held as special wiring (signoff help closing, "ECOs").
# The touched nets' new wiring is spliced into the released DEF afterwards by flow/eco_splice.py.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
set_thread_count $thread_count
set start [clock seconds]

set start_def [flow_env FLOW_RELEASED_DEF $flow_root/build/spares/flow/final.def]
set eco_file [flow_env FLOW_ECO_FILE $flow_root/eco/byte-reads.eco]
set net_limit [flow_env FLOW_ECO_NET_LIMIT 0]
set top_layer [flow_env FLOW_ECO_TOP_LAYER met3]
set prefix $results_dir/5_eco

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $start_def
set block [ord::get_db_block]

# Pin moves, and nets that only make room
set moves {}
set reroutes {}
set file [open $eco_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] == 4 && [lindex $line 0] eq "connect"} {
    lappend moves [lrange $line 1 3]
  } elseif {[llength $line] == 2 && [lindex $line 0] eq "reroute"} {
    lappend reroutes [lindex $line 1]
  } else {
    error "$eco_file:$number: neither a pin move nor a net to reroute: $line"
  }
}
close $file

# DEF names keep the bus brackets escaped
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

set touched [dict create]
set cut [dict create]
foreach net_name $reroutes {
  set net [find_net $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "$eco_file: no signal net $net_name to reroute"
  }
  dict set touched [$net getName] 1
  dict set cut [$net getName] 1
}
foreach move $moves {
  lassign $move inst_name pin_name net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "$eco_file: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$eco_file: $inst_name has no pin $pin_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      error "$eco_file: $inst_name/$pin_name is on the special net [$old getName]"
    }
    dict set touched [$old getName] 1
    dict set cut [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "Metal ECO: new net $net_name"
  }
  dict set touched $net_name 1
  $iterm connect $net
}
puts "Metal ECO: [llength $moves] pin moves, [dict size $touched] nets touched"

# Inputs whose net lost its driver go to the tie of the nearest spare island
proc driver_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_tie {inst} {
  lassign [inst_centre $inst] x y
  set best {}
  set best_distance {}
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_i[0-9]+_tie$} [$candidate getName]]} continue
    lassign [inst_centre $candidate] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [[$best findITerm LO] getNet]
}

foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] && [driver_count $net] == 0} {
    foreach iterm $loads {
      set tie [nearest_tie [$iterm getInst]]
      puts "Metal ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its driver, tied to [$tie getName]"
      $iterm disconnect
      $iterm connect $tie
      dict set touched [$tie getName] 1
    }
  }
  if {[driver_count $net] > 1} {
    error "net $net_name has [driver_count $net] drivers after the pin moves"
  }
}
set file [open $results_dir/eco_nets.txt w]
foreach net_name [lsort [dict keys $touched]] {
  puts $file $net_name
}
close $file
if {$net_limit > 0 && [dict size $touched] > $net_limit} {
  error "[dict size $touched] nets touched, more than the plan's $net_limit"
}

# Every other net is held: its wires become special wiring, which the routers leave alone
set held 0
set shapes 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "net [$net getName] has a via that is not in the technology"
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Metal ECO: $held nets held with $shapes shapes, [expr {[clock seconds] - $start}] s"

# A touched net that lost a pin, or is listed to make room, is routed again on the lower metal. One
# that only gains pins keeps its wiring, which the router extends to the new pins.
foreach net_name [dict keys $cut] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $min_signal_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $prefix.drc.rpt -verbose 1
check_antennas -report_file $prefix.antenna.txt

# The held wiring leaves again before the scratch DEF is written, since DEF cannot give some of its
# patches as special paths; only the touched nets' wiring is read from that DEF
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $prefix.scratch.def
puts "Metal ECO: [expr {[clock seconds] - $start}] s"
