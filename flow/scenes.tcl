# Modes and corners of timing after placement, and the slack table of a stage

# Each mode's constraints go into a mode of their own, timed at the slow and the fast corner
proc read_scenes {} {
  foreach mode $::timing_modes {
    set_mode $mode
    read_mode_sdc $mode
    dict for {corner libs} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  source $::rc_tcl
}

# A mode's SDC, with the warnings of names that match nothing counted for the stage report
proc read_mode_sdc {mode} {
  set capture [file join $::results_dir sdc_[pid]_$mode.txt]
  sta::redirect_file_begin $capture
  set failed [catch {read_sdc $::flow_root/constraints/$mode.sdc} message]
  sta::redirect_file_end
  set file [open $capture]
  set text [read $file]
  close $file
  file delete $capture
  puts -nonewline $text
  if {$failed} {
    error "$mode.sdc: $message"
  }
  set ::unmatched($mode) [regexp -all -line {(not found|matches nothing|does nothing)} $text]
}

# With the trees built the SDCs are read again: the clocks are propagated and the port budgets count
# from the registers' mean arrival.
proc read_scenes_propagated {} {
  set ::clock_tree_built 1
  foreach mode $::timing_modes {
    set_mode $mode
    read_mode_sdc $mode
  }
}

proc clock_names {} {
  return [lmap clock [all_clocks] { get_full_name $clock }]
}

# Worst and total negative slack over the endpoints that a clock captures, and their count
proc clock_slack {clock scenes delay} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -to [get_clocks $clock] \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scenes -to [get_clocks $clock] \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $total $failing]
}

# Setup and hold by mode, clock and corner, to a file and the log
proc write_slack_table {file_name label {corners ""}} {
  set format "%-9s %-9s %-6s %-6s %9s %11s %8s"
  if {$corners eq ""} {
    set corners [dict keys $::corner_libs]
    set file [open $file_name w]
    puts $file [format $format mode clock corner check "WNS (ns)" "TNS (ns)" failing]
  } else {
    set file [open $file_name a]
  }
  foreach mode $::timing_modes {
    set_mode $mode
    foreach clock [clock_names] {
      foreach corner $corners {
        foreach {check delay} {setup max hold min} {
          lassign [clock_slack $clock [get_scenes ${mode}_$corner] $delay] worst total failing
          if {$worst eq ""} {
            set row [format $format $mode $clock $corner $check - - -]
          } else {
            set row [format $format $mode $clock $corner $check [format %.3f $worst] [format %.3f $total] $failing]
          }
          puts $file $row
          puts "$label: $row"
        }
      }
    }
  }
  close $file
}

# Slack on extracted parasitics, one corner at a time with its own rules, as sign-off reads it
proc write_extracted_slack_table {file_name label} {
  set file [open $file_name w]
  puts $file [format "%-9s %-9s %-6s %-6s %9s %11s %8s" mode clock corner check "WNS (ns)" "TNS (ns)" failing]
  close $file
  foreach corner [dict keys $::corner_libs] {
    extract_parasitics -ext_model_file [dict get $::corner_rc_rules $corner] -for_timing
    write_slack_table $file_name $label $corner
    if {$corner eq "slow"} {
      write_macro_read_slack [regsub {_slack\.txt$} $file_name _macro_read.txt] $label
    }
  }
}

# Half-cycle reads: the worst setup slack from the bank macros' clock pins in each mode at the slow
# corner, the read delay at the specification's budget of 1.8 times the view's
proc write_macro_read_slack {file_name label} {
  set file [open $file_name w]
  set pins [get_pins -hierarchical {*/clk0 */clk1}]
  foreach mode $::timing_modes {
    set_mode $mode
    set paths [find_timing_paths -path_delay max -scenes [get_scenes ${mode}_slow] -from $pins \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      set row "$mode slow - no path from the macros"
    } else {
      set path [lindex $paths 0]
      set row [format "%s slow %.3f %s" $mode [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    puts $file $row
    puts "$label: half-cycle read $row"
  }
  close $file
}

# Standard cells other than taps, fill and decap
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
    incr count
  }
  return $count
}

# Stage report for CI, one figure a line: endpoints without a constraint and names that match nothing
# by mode, macros off their legal places, cells with a supply pin on no net, signal nets without a
# wire, and the router's violations.
proc write_stage_report {file_name {drc_report ""}} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  foreach mode $::timing_modes {
    set_mode $mode
    set capture [file join $::results_dir check_setup_[pid]_$mode.txt]
    sta::redirect_file_begin $capture
    check_setup -verbose -unconstrained_endpoints
    sta::redirect_file_end
    set text [read_text $capture]
    file delete $capture
    puts -nonewline $text
    set count 0
    regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count
    # check_setup lists every data pin that only an asynchronous input reaches, since no clock times
    # it early. Those that the input's set_max_delay times late are constrained, and are taken off.
    set bounded [bounded_endpoints]
    foreach line [split $text \n] {
      if {[regexp {^\s+(\S+)$} $line -> pin] && [dict exists $bounded $pin]} {
        incr count -1
      }
    }
    puts $file "unconstrained_endpoints $mode $count"
    puts $file "unmatched_constraints $mode $::unmatched($mode)"
  }
  set_mode [lindex $::timing_modes 0]

  puts $file "illegal_macros [llength [illegal_macros]]"
  foreach text [illegal_macros] {
    puts "Stage report: $text"
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "Stage report: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
  puts $file "unconnected_supply_pins $unconnected"

  if {$drc_report ne ""} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
          puts "Stage report: net [$net getName] has no wire"
        }
      }
    }
    puts $file "unrouted_nets $unrouted"
    if {![file exists $drc_report]} {
      error "no router report $drc_report"
    }
    puts $file "drc_violations [regexp -all -line {^\s*violation type:} [read_text $drc_report]]"
    puts $file "antenna_violations [check_antennas]"
  }
  close $file
}

# Endpoints of the late paths from the asynchronous inputs in the current mode
proc bounded_endpoints {} {
  set found {}
  foreach port $::bounded_ports {
    foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      dict set found [get_full_name [get_property $path endpoint]] 1
    }
  }
  return $found
}

proc read_text {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  return $text
}

# Bank macros that are not fixed, lie outside the core, overlap, stand off the rows' site grid, or face
# the wrong way for their row (N in the north row, FS in the south)
proc illegal_macros {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  set middle [expr {($core_ly + $core_uy) / 2.0}]
  set faults {}
  set boxes {}
  foreach entry [sram_instances] {
    set inst [lindex $entry 0]
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] lx ly ux uy
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
      lappend faults "$name lies outside the core"
    }
    set wanted [expr {($ly + $uy) / 2.0 > $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "$name faces [$inst getOrient], not $wanted"
    }
    set offset [expr {($lx - $core_lx) / $::site_width}]
    if {abs($offset - round($offset)) > 1e-3} {
      lappend faults "$name stands off the site grid"
    }
    foreach other $boxes {
      lassign $other other_name other_lx other_ly other_ux other_uy
      if {$lx < $other_ux && $other_lx < $ux && $ly < $other_uy && $other_ly < $uy} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  return $faults
}

# The timing modes keep the scan_en tree as built, and all but test_pins hold scan_en by case
# analysis. A mode of its own, with the port's driver and the slew limit and nothing held, times and
# repairs it at the slow corner.
proc define_scan_enable_mode {{slew_limit ""}} {
  set_mode scan_enable
  set_driving_cell -lib_cell $::scan_buffer_master -pin X [get_ports scan_en]
  set_max_transition [expr {$slew_limit eq "" ? $::scan_enable_slew_limit : $slew_limit}] [current_design]
  define_scene scan_enable_slow -mode scan_enable -liberty [dict get $::corner_libs slow]
}

# Nets and buffers from the scan_en port down to the pins that are not buffers
proc scan_enable_network {} {
  set block [ord::get_db_block]
  set nets {}
  set buffers {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      lappend buffers [$inst getName]
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  return [list $nets $buffers]
}

# Scan enables that the network above leaves out, apart from the spares, whose enables are tied low
proc scan_enables_missed {} {
  set block [ord::get_db_block]
  set reached {}
  foreach name [lindex [scan_enable_network] 0] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set reached [[$iterm getInst] getName] 1
      }
    }
  }
  set missed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm SCE] eq "NULL" || [scan_excluded $name] || [string match "${::spare_prefix}*" $name]} continue
    if {![dict exists $reached $name]} {
      lappend missed $name
    }
  }
  return $missed
}
