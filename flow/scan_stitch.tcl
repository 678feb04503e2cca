# Scan stitching by location after global placement: chains per clock domain, scan pins over the
# chains' ends, and a buffer tree on scan_en

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_buffer_master]
set tree_master [[ord::get_db] findMaster $scan_tree_master]

# Shift order within a group: columns of equal count from west to east, alternately down and up, so
# that an even number of columns starts and ends the chain at the north
proc snake_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[inst_centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set width [microns [expr {[lindex $placed end 1] - [lindex $placed 0 1]}]]
  set columns [expr {max(2, 2 * round($width / (2 * $::scan_column_width)))}]
  set columns [expr {min($columns, 2 * ([llength $placed] / 2))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $placed] / $columns}]
    set last [expr {($column + 1) * [llength $placed] / $columns - 1}]
    set slice [lrange $placed $first $last]
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 2 $slice] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Scan flops by domain
set domains {core {} fs {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst getMaster] isBlock]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock domain"
  }
  dict lappend domains $domain $inst
}

# Chains: the core flops in equal groups by x, one chain each for fs_clk and hclk
set chains {}
set core_flops {}
foreach inst [dict get $domains core] {
  lappend core_flops [list $inst [lindex [inst_centre $inst] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $core_count / $scan_chains_core}]
  set last [expr {($chain + 1) * $core_count / $scan_chains_core - 1}]
  set group {}
  foreach entry [lrange $core_flops $first $last] {
    lappend group [lindex $entry 0]
  }
  dict set chains $chain [list core_clk [snake_order $group]]
}
dict set chains $scan_chain_fs [list fs_clk [snake_order [dict get $domains fs]]]
dict set chains $scan_chain_hclk [list hclk [snake_order [dict get $domains hclk]]]

# The RTL ties scan_out low: the ports are freed, and the tie cells and buffers left without loads go
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded {inst} {
  if {![regexp {__(conb|buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[has_loads $net]} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isInputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {![has_loads $net]} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        remove_unloaded [$driver getInst]
      }
    }
  }
}

foreach chain [dict keys $chains] {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [net_of $bterm]
  set shared 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block "scan_out_port_$chain"]
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {![regexp {__(conb|buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$inst getName], not by a tie"
  }
  $driver disconnect
  remove_unloaded $inst
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q through a buffer to scan_out
set file [open $chains_file w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [net_of [$block findBTerm "scan_out\[$chain\]"]]
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  puts $file "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $file [$inst getName]
  }
  puts "Scan stitch: chain $chain on $clock, [llength $flops] flops"
}
close $file

# Scan pins over the openings nearest the chains' ends, unless the pins are frozen
if {$frozen_pins eq ""} {
  set used_north {}
  set openings [scan_openings]
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [lindex [dict get $chains $chain] 1]
    foreach {port inst} [list scan_in [lindex $flops 0] scan_out [lindex $flops end]] {
      set x [microns [lindex [inst_centre $inst] 0]]
      lassign [scan_opening_near $x $openings] name lx ux
      place_north_pin "$port\[$chain\]" [north_pin_place $lx $ux used_north]
    }
  }
}

# scan_en tree: clusters of nearby loads, each on a buffer at its centre, level by level up to the port
set scan_en_net [net_of [$block findBTerm scan_en]]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend loads [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
}
set enable_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && ![scan_excluded [$inst getName]]} {
    incr enable_count
  }
}
if {[llength $loads] != $enable_count} {
  error "scan_en reaches [llength $loads] of $enable_count scan enables directly:\
    it was buffered before stitching"
}
set levels [build_location_tree $scan_en_net $loads scan_en_tree $buffer_master $tree_master \
  $scan_tree_leaf_fanout $scan_tree_fanout $scan_tree_root_fanout]
for {set level 0} {$level < [llength $levels]} {incr level} {
  puts "Scan stitch: scan_en tree level $level, [lindex $levels $level] buffers"
}
global_connect
