# Reads the hand-off views back: the abstract into an empty database, every Liberty model, or one
# mode at one corner timed from the hand-off netlist, SPEF and SDC

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set check [flow_env FLOW_CHECK_VIEW timing]
set handoff_dir [flow_env FLOW_HANDOFF $flow_root/build/handoff]
set check_dir [flow_env FLOW_CHECK_DIR $flow_root/build/handoff_check]
file mkdir $check_dir
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

proc edge_of {box width height} {
  lassign $box lx ly ux uy
  set sides {}
  if {$lx <= 0.0005} { lappend sides west }
  if {$ux >= $width - 0.0005} { lappend sides east }
  if {$ly <= 0.0005} { lappend sides south }
  if {$uy >= $height - 0.0005} { lappend sides north }
  return $sides
}

if {$check eq "lef"} {
  read_lef $tech_lef
  read_lef -library $handoff_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $design"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set faults {}

  # Pins: every shape of a signal pin on its edge, the supplies' squares on met5 at the west and east
  set table [open $check_dir/lef_pins.txt w]
  puts $table "size $width $height"
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set corners [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
          [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
        set sides [edge_of $corners $width $height]
        if {[llength $sides] != 1} {
          lappend faults "$name has a shape on $layer that is not on exactly one edge: $corners"
        }
        if {$use in {POWER GROUND} && ($layer ne "met5" || [lindex $sides 0] ni {west east})} {
          lappend faults "supply $name has a shape on $layer at the [join $sides /] edge"
        }
        puts $table [list pin $name $use [$mterm getIoType] $layer [lindex $sides 0] {*}$corners]
        incr shapes
      }
    }
    if {$shapes == 0} {
      lappend faults "pin $name has no shape"
    }
  }

  # Obstructions on every routing layer; flow/handoff_check.py judges their extent
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    puts $table [list obstruction $layer [expr {double([$box xMin]) / $units}] \
      [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
      [expr {double([$box yMax]) / $units}]]
    set blocked($layer) 1
  }
  close $table
  foreach layer {met1 met2 met3 met4 met5} {
    if {![info exists blocked($layer)]} {
      lappend faults "no obstruction on $layer"
    }
  }
  foreach fault $faults {
    puts "Check: $fault"
  }
  if {[llength $faults]} {
    error "abstract: [llength $faults] faults"
  }
  puts "Check: abstract $design $width x $height um, [llength [$master getMTerms]] pins"
} elseif {$check eq "liberty"} {
  set table [open $check_dir/liberty_pins.txt w]
  foreach model [lsort [glob -nocomplain $handoff_dir/${design}_*.lib]] {
    read_liberty $model
    set name [file rootname [file tail $model]]
    set cell [get_lib_cells -quiet $name/$design]
    if {$cell eq ""} {
      error "$model holds no cell $design in a library $name"
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    puts $table [list $name {*}$pins]
    puts "Check: $name [llength $pins] pins"
  }
  close $table
} else {
  # One mode at one corner, in the order sign-off reads them: views, netlist, parasitics, constraints.
  # The constraints are the hand-off SDC, or the project's own, which the per-port slack is held to.
  set mode [flow_env FLOW_CHECK_MODE func]
  set corner [flow_env FLOW_CHECK_CORNER ss_100C_1v60]
  set constraints [flow_env FLOW_CHECK_SDC handoff]
  set spef_corner [dict get {ss slow tt typical ff fast} [string range $corner 0 1]]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_kit/lef/$sram_master.lef
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_kit/lib/${sram_master}_TT_1p8V_25C.lib
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$spef_corner.spef
  # A name that matches nothing is only a warning, which fails the read-back here
  if {$constraints eq "handoff"} {
    set sdc_file $handoff_dir/${design}_${mode}_$corner.sdc
  } else {
    set clock_tree_built 1
    set sdc_file $flow_root/constraints/$mode.sdc
  }
  set capture $check_dir/read_sdc_${mode}_${corner}_$constraints.txt
  sta::redirect_file_begin $capture
  set failed [catch {read_sdc $sdc_file} message]
  sta::redirect_file_end
  set input [open $capture]
  set text [read $input]
  close $input
  puts -nonewline $text
  if {$failed} {
    error "[file tail $sdc_file]: $message"
  }
  if {[regexp -line {^.*WARNING.*$} $text warning]} {
    error "[file tail $sdc_file]: $warning"
  }

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set output [open $check_dir/slack_${mode}_${corner}_$constraints.txt w]
  puts $output [format "worst %s %s %.6f %.6f" $mode $corner $setup $hold]

  # Worst path from each input and to each output, with the credit for the clock path that its launch
  # and capture share
  set outputs [all_outputs]
  foreach port [concat [all_inputs] $outputs] {
    set name [get_full_name $port]
    set direction [expr {[lsearch -exact $outputs $port] >= 0 ? "output" : "input"}]
    set row [list port $name $direction]
    foreach delay {max min} {
      if {$direction eq "output"} {
        set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $delay -from $port -group_path_count 1]
      }
      # One path a group: a reset pin has its recovery checks in one group and its bounded paths to
      # data pins in another
      set path ""
      foreach candidate $paths {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
          set path $candidate
        }
      }
      if {$path eq ""} {
        lappend row - -
      } else {
        lappend row [format %.6f [get_property $path slack]] [format %.6f [expr {[$path check_crpr] * 1e9}]]
      }
    }
    puts $output $row
  }
  close $output
  puts [format "Check: %s %s with the %s constraints, setup %.4f ns, hold %.4f ns" $mode $corner $constraints \
    $setup $hold]
}
