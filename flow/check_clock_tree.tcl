# Clock tree check: insertion delay and skew per mode, clock, corner and domain, macro clock pins
# included, and the scan_en tree's slew at the scan enables. Exits 1 on a miss or on anything that it
# cannot measure.

source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/settings_route.tcl
source $flow_root/flow/procs.tcl
source $flow_root/flow/scenes.tcl
source $flow_root/flow/spare_plan.tcl
set_thread_count $thread_count

set database [flow_env FLOW_CHECK_CLOCK_DB $results_dir/3_cts.odb]
set report_file [flow_env FLOW_CHECK_CLOCK_REPORT $results_dir/3_cts_clock_tree.txt]
set parasitics [flow_env FLOW_CHECK_CLOCK_PARASITICS placement]
set spef_file [flow_env FLOW_CHECK_CLOCK_SPEF ""]
set corners [flow_env FLOW_CHECK_CLOCK_CORNERS [dict keys $corner_libs]]
set insertion_limit [flow_env FLOW_INSERTION_LIMIT $insertion_limit]
set skew_limit [flow_env FLOW_SKEW_LIMIT $skew_limit]

# Corners of this session
# A SPEF holds one corner's parasitics, so a session on a SPEF times that corner alone and reads only
# its libraries: with both corners loaded a clock's latency can mix them.
foreach corner $corners {
  if {![dict exists $corner_libs $corner]} {
    error "unknown corner $corner"
  }
}
if {$parasitics eq "spef" && [llength $corners] != 1} {
  error "a SPEF serves one corner, not '$corners'"
}
set corner_libs [dict filter $corner_libs script {corner libs} { expr {$corner in $corners} }]
set libraries {}
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {$lib ni $libraries} {
      lappend libraries $lib
      read_liberty $lib
    }
  }
}
read_db $database
read_scenes
read_scenes_propagated

set block [ord::get_db_block]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "Clock tree check: MISS $text"
}

# Insertion and skew are the tree's own: the SDCs' derates are timing margins and stay in the slack
# tables, so they are taken off here.
foreach mode $timing_modes {
  set_mode $mode
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# The scan_en mode comes ahead of the parasitics, so that its scene gets them too
set parasitic_modes $timing_modes
if {[dict exists $corner_libs slow]} {
  define_scan_enable_mode
  lappend parasitic_modes scan_enable
}

# The timer leaves a net that the SPEF lacks without parasitics and only counts it later, so every
# driver left without them must be on a net of that pin alone
proc check_annotation {modes} {
  set block [ord::get_db_block]
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
      miss "$mode: parasitic annotation report not understood"
      continue
    }
    if {$partial} {
      miss "$mode: $partial drivers with parasitics in part only"
    }
    set loaded {}
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL"} {
        lappend loaded $name
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      miss "$mode: [llength $loaded] driven nets without parasitics, the first: [join [lrange $loaded 0 4] {, }]"
    }
    puts "Clock tree check: $mode, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
  }
}

switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction { extract_parasitics -ext_model_file $rcx_rules -for_timing }
  spef {
    if {$spef_file eq "" || ![file readable $spef_file]} {
      error "no SPEF '$spef_file' to read"
    }
    # A SPEF that disagrees with the database is only warned of
    set capture [file join $results_dir spef_[pid].txt]
    sta::redirect_file_begin $capture
    set failed [catch {read_spef $spef_file} message]
    sta::redirect_file_end
    set text [read_text $capture]
    file delete $capture
    puts -nonewline $text
    if {$failed} {
      error "read_spef: $message"
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
    if {$warnings} {
      miss "[file tail $spef_file]: $warnings warnings on reading it"
    }
    check_annotation $parasitic_modes
  }
  default { error "unknown parasitics $parasitics" }
}

# Misses of the scan_en tree are counted, and the first few named
set tree_misses {}
proc tree_miss {text} {
  lappend ::tree_misses $text
}

# Domain of a clock pin: the mux whose tree reaches it, or the controllers for the registers that the
# clock ports reach ahead of the gates
proc pin_domain {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    return {}
  }
  set domain [net_clock_domain [$iterm getNet] 0]
  return [expr {$domain eq "" ? "controllers" : $domain}]
}

# Rising-edge arrival of a clock at a pin in a scene, early and late, from the timer's own report
proc pin_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

set sram_pins {}
foreach entry [sram_instances] {
  lappend sram_pins [get_pins "[[lindex $entry 0] getName]/clk0"]
}
if {![llength $sram_pins]} {
  miss "no bank macro clock pins found"
}

set format "%-9s %-9s %-12s %-6s %6s %9s %9s %9s %9s"
set report [open $report_file w]
set parasitics_source [expr {$parasitics eq "spef" ? [file tail $spef_file] : $parasitics}]
puts $report "Clock tree of [file tail $database], parasitics from $parasitics_source, no derates;\
  limits: insertion $insertion_limit ns on core_clk and fs_clk, skew $skew_limit ns in every domain"
dict for {corner libs} $corner_libs {
  puts $report "Corner $corner: [lmap lib $libs { file rootname [file tail $lib] }]"
}
puts $report ""
puts $report [format $format mode clock domain corner sinks "earliest" "latest" "skew" "macros"]

foreach mode $timing_modes {
  set_mode $mode
  set defined [clock_names]
  set macro_sinks {}
  dict for {clock groups} [dict get $clock_groups $mode] {
    if {$clock ni $defined} {
      miss "$mode: $clock is not defined"
      continue
    }
    # Sinks by domain: register clock pins of rising-edge registers, and the macros' clock pins
    set first_scene [lindex [get_scenes -modes $mode] 0]
    set candidates [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    set names [lmap pin $candidates { get_full_name $pin }]
    foreach pin $sram_pins {
      if {[get_full_name $pin] ni $names} {
        lappend candidates $pin
      }
    }
    set sinks {}
    foreach pin $candidates {
      if {[llength [pin_arrival $pin $clock $first_scene]]} {
        dict lappend sinks [pin_domain $pin] $pin
        if {$pin in $sram_pins} {
          lappend macro_sinks [get_full_name $pin]
        }
      }
    }
    foreach domain [dict keys $sinks] {
      if {$domain ni $groups} {
        miss "$mode $clock: [llength [dict get $sinks $domain]] sinks in domain '$domain', which it should not reach"
      }
    }
    foreach domain $groups {
      if {![dict exists $sinks $domain]} {
        miss "$mode $clock: no sinks in domain $domain"
        continue
      }
      set pins [dict get $sinks $domain]
      foreach corner [dict keys $corner_libs] {
        set scene ${mode}_$corner
        set earliest {}
        set latest {}
        set lates {}
        set earlies {}
        set macros 0
        set unread 0
        foreach pin $pins {
          set arrival [pin_arrival $pin $clock $scene]
          if {![llength $arrival]} {
            incr unread
            continue
          }
          lassign $arrival early late
          lappend earlies $early
          lappend lates $late
          if {$pin in $sram_pins} {
            incr macros
          }
        }
        if {$unread} {
          miss "$mode $clock $domain $corner: no arrival read at $unread of [llength $pins] sinks"
          continue
        }
        set earliest [tcl::mathfunc::min {*}$earlies]
        set latest [tcl::mathfunc::max {*}$lates]
        set skew [expr {max([tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates], \
          [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies])}]
        puts $report [format $format $mode $clock $domain $corner [llength $pins] \
          [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] $macros]
        if {$clock in {core_clk fs_clk} && $latest > $insertion_limit} {
          miss [format "%s %s %s %s: insertion %.3f ns over %.3f" $mode $clock $domain $corner $latest $insertion_limit]
        }
        if {[llength $pins] > 1 && $skew > $skew_limit} {
          miss [format "%s %s %s %s: skew %.3f ns over %.3f" $mode $clock $domain $corner $skew $skew_limit]
        }
      }
    }
  }
  foreach pin $sram_pins {
    if {[get_full_name $pin] ni $macro_sinks} {
      miss "$mode: macro clock pin [get_full_name $pin] is reached by no clock"
    }
  }
}

# Registers on port paths
# The port budgets count from the mean arrival at a clock's registers, so the registers behind each
# port must be clocked near that mean, at every corner: within 2% of the period or 300 ps, whichever is
# more (with macros on the path, 3% or 500 ps).
set format "%-9s %-9s %-6s %6s %9s %9s %9s"
puts $report ""
puts $report [format $format mode clock corner ports "mean" "lowest" "highest"]
foreach mode {func capture} {
  set_mode $mode
  dict for {clock patterns} $port_clocks {
    set port_pins {}
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set found {}
    if {[llength $inputs]} {
      lappend found {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
      lappend found {*}[get_fanin -to $outputs -startpoints_only]
    }
    foreach pin [get_pins -quiet $found] {
      set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
      if {[llength $clock_pin]} {
        lappend port_pins [get_full_name $clock_pin]
      }
    }
    set port_pins [lsort -unique $port_pins]
    if {![llength $port_pins]} {
      miss "$mode $clock: no registers found behind its ports"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.02 * $period, 0.3)}]
    set domain_pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach corner [dict keys $corner_libs] {
      set scene ${mode}_$corner
      set sum 0.0
      set count 0
      foreach pin $domain_pins {
        set arrival [pin_arrival $pin $clock $scene]
        if {[llength $arrival] && [pin_domain $pin] ne "controllers"} {
          set sum [expr {$sum + [lindex $arrival 1]}]
          incr count
        }
      }
      if {$count == 0} {
        miss "$mode $clock $corner: no register arrivals for the mean"
        continue
      }
      set mean [expr {$sum / $count}]
      set arrivals {}
      foreach name $port_pins {
        set arrival [pin_arrival [get_pins $name] $clock $scene]
        if {![llength $arrival]} {
          miss "$mode $clock $corner: no arrival at port register $name"
          continue
        }
        set late [lindex $arrival 1]
        lappend arrivals $late
        set offset 0
        foreach pattern $port_register_offsets {
          if {[string match $pattern $name]} {
            set offset 1
          }
        }
        if {$offset} {
          puts $report [format "%s %s %s: port register %s clocked at %.3f ns, %.3f from the mean %.3f, listed apart" \
            $mode $clock $corner $name $late [expr {$late - $mean}] $mean]
        } elseif {abs($late - $mean) > $limit} {
          miss [format "%s %s %s: port register %s clocked at %.3f ns, %.3f from the mean %.3f" \
            $mode $clock $corner $name $late [expr {$late - $mean}] $mean]
        }
      }
      if {[llength $arrivals]} {
        puts $report [format $format $mode $clock $corner [llength $port_pins] [format %.3f $mean] \
          [format %.3f [tcl::mathfunc::min {*}$arrivals]] [format %.3f [tcl::mathfunc::max {*}$arrivals]]]
      }
    }
  }
}

# scan_en tree
# Slews at every pin of the scan_en network, the buffers' inputs included, and the depth of each scan
# enable below the port. The network is timed at the slow corner, so a fast-corner session leaves it
# to the slow one and says so.
proc note_slew {pin} {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || ![string is double $slew]} {
    tree_miss "no slew at [get_full_name $pin]"
    return
  }
  if {$slew > $::worst_slew} {
    set ::worst_slew $slew
    set ::worst_pin [get_full_name $pin]
  }
}
if {[dict exists $corner_libs slow]} {
  set_mode scan_enable
  set worst_slew 0.0
  set worst_pin {}
  set enables 0
  set depths {}
  set spare_enables 0
  foreach name [lindex [scan_enable_network] 0] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCE"} {
        note_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [scan_excluded [$inst getName]]} continue
    # Spare flops keep their scan enable tied low until a fix takes one (specification, "Spare cells")
    if {[string match "${spare_prefix}*" [$inst getName]]} {
      incr spare_enables
      continue
    }
    incr enables
    note_slew [get_pins "[$inst getName]/SCE"]
    # Buffers between the port and the enable
    set depth 0
    set net [$enable getNet]
    while {$net ne "NULL" && [$net getName] ne "scan_en" && $depth < 32} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {__(clk)?buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        tree_miss "[$inst getName]/SCE is not reached through buffers alone"
        break
      }
      incr depth
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr depths $depth
  }
  puts $report ""
  set spare_note [expr {$spare_enables ? ", $spare_enables spare scan enables ($spare_prefix*) left out, tied low" : ""}]
  puts $report [format "scan_en tree: %d scan enables, buffer levels %s, worst slew on the network %.3f ns at %s (limit %.3f)%s" \
    $enables [lsort -integer -stride 2 $depths] $worst_slew $worst_pin $scan_enable_slew_limit $spare_note]
  if {[llength $tree_misses]} {
    miss "scan_en: [llength $tree_misses] scan enables missed, the first: [join [lrange $tree_misses 0 4] {; }]"
  }
  if {$enables == 0} {
    miss "scan_en: no scan enables found"
  } elseif {$worst_slew > $scan_enable_slew_limit} {
    miss [format "scan_en: slew %.3f ns at %s over %.3f" $worst_slew $worst_pin $scan_enable_slew_limit]
  }
} else {
  puts $report ""
  puts $report "scan_en tree: not timed in this session, which holds no slow corner"
}

puts $report ""
if {[llength $misses]} {
  puts $report "FAIL: [llength $misses] misses"
  foreach text $misses {
    puts $report "  $text"
  }
} else {
  puts $report "PASS"
}
close $report
puts "Clock tree check: [llength $misses] misses, report in $report_file"
if {[llength $misses]} {
  exit 1
}
