# Port arcs of one mode at one corner under the hand-off SDC: the flat netlist on its SPEF, or the
# Liberty model in a wrapper whose ports go straight to the model's pins

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set side [flow_env FLOW_ARCS_SIDE flat]
set mode [flow_env FLOW_CHECK_MODE func]
set corner [flow_env FLOW_CHECK_CORNER ss_100C_1v60]
set handoff_dir [flow_env FLOW_HANDOFF $flow_root/build/handoff]
set arcs_dir [flow_env FLOW_CHECK_DIR $flow_root/build/handoff_arcs]
file mkdir $arcs_dir
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set scene ${mode}_$corner

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_kit/lib/${sram_master}_TT_1p8V_25C.lib
if {$side eq "flat"} {
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_[dict get {ss slow tt typical ff fast} [string range $corner 0 1]].spef
  set sdc_file $handoff_dir/${design}_$scene.sdc
} else {
  read_liberty $handoff_dir/${design}_$scene.lib
  read_verilog $arcs_dir/wrapper.v
  link_design ${design}_wrapper
  set sdc_file $arcs_dir/wrapper_$scene.sdc
}

# A name that matches nothing is only a warning, which fails the check here
set capture $arcs_dir/read_sdc_${scene}_$side.txt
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

# Worst path of each port against each clock, setup and hold: from an input to the registers and
# outputs that the clock captures, and from the registers that the clock launches to an output
set output [open $arcs_dir/${scene}_$side.txt w]
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set count 0
foreach port [concat [all_inputs] $outputs] {
  set name [get_full_name $port]
  set direction [expr {[lsearch -exact $outputs $port] >= 0 ? "output" : "input"}]
  foreach clock $clocks {
    set row [list $name $direction $clock]
    set found 0
    foreach delay {max min} {
      if {$direction eq "output"} {
        set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -to $port -group_path_count 1]
      } else {
        set paths [find_timing_paths -path_delay $delay -from $port -to [get_clocks $clock] -group_path_count 1]
      }
      # One path a group: a reset pin has its recovery check in one group and its paths to data pins
      # in another
      set worst ""
      foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        lappend row - -
      } else {
        lappend row [format %.6f [get_property $worst slack]] [format %.6f [expr {[$worst data_arrival_time] * 1e9}]]
        set found 1
      }
    }
    if {$found} {
      puts $output $row
      incr count
    }
  }
}
close $output
puts "Arcs: $scene $side, $count port and clock pairs"
