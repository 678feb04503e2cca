# Scan flops: each functional flop becomes its muxed-scan twin with SCE on scan_en; SCD stays open
# until the chains are stitched. The clock gates that synthesis added open on scan_en too, so that
# their flops shift.

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Swap by rebuilding each flop on its twin, since the masters' terminals differ
set swapped {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SCE] connect $scan_en_net
  if {$status ne "NONE"} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  dict incr swapped "[$master getName] -> [$twin getName]"
}

# Clock gates: their test enable, tied low by synthesis, goes to scan_en; the controllers' gates keep
# theirs low
set gates 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL" || [scan_excluded [$inst getName]]} continue
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en_net
  incr gates
}

global_connect
set swapped_count 0
dict for {pair count} $swapped {
  puts "Scan swap: $count $pair"
  incr swapped_count $count
}
puts "Scan swap: $swapped_count flops swapped, $kept kept plain, $gates clock gates on scan_en"
