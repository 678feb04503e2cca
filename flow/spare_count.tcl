# Spare count of a stage against the placement stage's record: every spare and tie is still there on
# its own master and no other instance carries the prefix. Sourced at the end of each stage.

source $flow_root/flow/spare_plan.tcl

set spare_record $results_dir/spare_cells.txt
if {![file exists $spare_record]} {
  error "no spare record $spare_record, which the placement stage writes"
}
set spare_file [open $spare_record]
set spare_expected [dict create]
foreach line [split [read $spare_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 2} {
    close $spare_file
    error "$spare_record: line not understood: $line"
  }
  dict set spare_expected {*}$line
}
close $spare_file
if {![dict size $spare_expected]} {
  error "$spare_record lists no spare"
}

set spare_lost {}
dict for {name master} $spare_expected {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_lost "$name removed"
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend spare_lost "$name resized from $master to [[$inst getMaster] getName]"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && ![dict exists $spare_expected [$inst getName]]} {
    lappend spare_lost "[$inst getName] added"
  }
}
if {[llength $spare_lost]} {
  foreach text [lrange $spare_lost 0 9] {
    puts "Spares: $text"
  }
  error "[llength $spare_lost] spares lost or changed against $spare_record"
}
puts "Spares: [dict size $spare_expected] spare and tie cells kept on their masters"
