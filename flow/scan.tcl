source flow/settings.tcl
set_thread_count $::env(BACKEND_THREADS)
set stage_dir $::env(BACKEND_OUT)

read_db $out/place.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(BACKEND_SDC)
read_wire_models
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port reached by walking back from its CLK pin through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set clocks {rx_clk sys_clk pclk}
foreach clock $clocks { set domain($clock) {} }
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists domain($clock)]} {
    error "scan flop [$inst getName] is clocked from '$clock', not from rx_clk, sys_clk or pclk"
  }
  lappend domain($clock) $inst
}
set flop_count 0
foreach clock $clocks { incr flop_count [llength $domain($clock)] }

# CHAINS PER DOMAIN
# Chains are given out in proportion to each domain's flops, largest remainder first, at least one each.
set chain_count 16
set remainders {}
set given 0
foreach clock $clocks {
  set share [expr {double($chain_count) * [llength $domain($clock)] / $flop_count}]
  set chains($clock) [expr {max(1, int($share))}]
  incr given $chains($clock)
  lappend remainders [list $clock [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} break
  incr chains([lindex $entry 0])
  incr given
}
while {$given > $chain_count} {
  set largest [lindex [lsort -command {apply {{a b} {expr {$::chains($b) - $::chains($a)}}}} $clocks] 0]
  incr chains($largest) -1
  incr given -1
}

# ORDER BY LOCATION
# Each domain's flops are sorted along a serpentine of horizontal bands, south to north, and the sequence is
# cut into chains of equal length. The band height is about two flop spacings of the domain.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_list {}
foreach clock $clocks {
  set points {}
  set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
  foreach inst $domain($clock) {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  set count [llength $points]
  set band [expr {max(2.0 * sqrt(double($x1 - $x0 + $dbu) * ($y1 - $y0 + $dbu) / $count), 4.0 * $dbu)}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $y0) / $band)}]
    set along [expr {$row % 2 ? $x1 - $x : $x - $x0}]
    lappend keyed [list $inst [expr {wide($row) * 100000000 + $along}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered [lindex $entry 0]
  }
  for {set index 0} {$index < $chains($clock)} {incr index} {
    set first [expr {$index * $count / $chains($clock)}]
    set last [expr {($index + 1) * $count / $chains($clock) - 1}]
    lappend chain_list [list $clock [lrange $ordered $first $last]]
  }
}

# CHAIN ENDS
# The last flop drives scan_out in every mode. A synchroniser's first stage there would feed a second
# load in its own clock domain and fail the crossing check, so it is moved one place up the chain.
set reordered {}
foreach chain $chain_list {
  lassign $chain clock flops
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    incr last -1
  }
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    error "chain of $clock ends on a synchroniser first stage"
  }
  lappend reordered [list $clock $flops]
}
set chain_list $reordered

# PORT ASSIGNMENT
# Chains and scan_in pins are both taken west to east, by the first flop and by the pin.
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend ports [list $index [pin_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]
set starts {}
foreach chain $chain_list {
  lappend starts [list $chain [lindex [centre [lindex [lindex $chain 1] 0]] 0]]
}
set chain_of {}
foreach port $ports start [lsort -integer -index 1 $starts] {
  dict set chain_of [lindex $port 0] [lindex $start 0]
}

# UNSTITCHED INPUTS
# Synthesis tied every SCD low through one tie cell, which placement repair buffered. Those nets are kept
# so that their drivers can be removed once no scan input hangs on them.
set old_nets {}
foreach chain $chain_list {
  foreach inst [lindex $chain 1] {
    set iterm [$inst findITerm SCD]
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set old_nets [$net getName] $net }
    $iterm disconnect
  }
}

# STITCHING
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set order_file [open $stage_dir/scan_chains.tsv w]
puts $order_file "chain\tclock\tposition\tinstance"
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chain_of $index] clock flops

  # scan_in pin, through its own buffer
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_near $buffer [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q "scan_link_${index}_$position"]
    puts $order_file "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # scan_out pin, through the buffer that synthesis put on the tied output
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver NULL
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tied [$input getNet]
  if {$tied ne "NULL"} { dict set old_nets [$tied getName] $tied }
  $input disconnect
  $input connect $previous
}
close $order_file

# DEAD TIE TREES
# Remove every buffer and tie cell whose output now drives nothing, working back to the tie cells.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr count }
  }
  return $count
}
set removed 0
set pending [dict values $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[loads_of $net]} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
        ![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# LEGALIZE AND REPAIR
# The tie-low that fed every SCD still feeds the other constant inputs, and each of those now gets a tie
# cell of its own. The long links from the pins and between distant neighbours get buffers from
# repair_design.
repair_tie_fanout sg13g2_tielo/L_LO
detailed_placement -max_displacement $legalise_reach
estimate_parasitics -placement
# scan_en reaches every flop, and it, test_mode and mbist_en are held constant in the functional SDC, so
# repair_design would leave them unbuffered. Their case analysis is lifted here so that they get buffer
# trees for the test modes.
unset_case_analysis [get_ports {scan_en test_mode mbist_en}]

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so that the outside load and driver see
# one cell. Clock ports are left to the tree builder.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
detailed_placement -max_displacement $legalise_reach
check_placement -verbose

# REPORT
set report [open $stage_dir/reports/scan.txt w]
puts $report "scan flops $flop_count, removed tie and buffer cells $removed"
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $chain_of $index] clock flops
  set length 0.0
  set previous [lindex $flops 0]
  foreach inst [lrange $flops 1 end] {
    lassign [centre $previous] xa ya
    lassign [centre $inst] xb yb
    set length [expr {$length + double(abs($xa - $xb) + abs($ya - $yb)) / $dbu}]
    set previous $inst
  }
  puts $report [format "chain %2d  %-8s %5d flops  %8.0f um between flops  last %s" $index $clock \
    [llength $flops] $length [[lindex $flops end] getName]]
}
close $report

write_db $stage_dir/scan.odb
