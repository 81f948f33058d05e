# =============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# =============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# The port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# The ports and flops within a few gates before a D pin.
proc data_sources {iterm depth} {
  lassign [driver_of [$iterm getNet]] kind driver
  if {$kind eq "port"} {
    return [list [list port $driver]]
  }
  if {$kind ne "pin"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [list [list flop $inst]]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  set sources {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend sources {*}[data_sources $input [expr {$depth - 1}]]
    }
  }
  return $sources
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set domain [dict create clk {} apb_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain $root]} {
    utl::error FLW 910 "Scan: [$inst getName] is clocked from '$root', not clk or apb_clk"
  }
  dict lappend domain $root $inst
  dict set clock_of [$inst getName] $root
}

# A first synchroniser stage samples a reset port or a flop of the other
# clock. The search also catches the qualified copy, which is harmless.
set first_stages [dict create]
foreach root {clk apb_clk} {
  foreach inst [dict get $domain $root] {
    foreach source [data_sources [$inst findITerm D] 3] {
      lassign $source kind driver
      if {($kind eq "port" && $driver in {rst_n apb_rst_n}) ||
          ($kind eq "flop" && [dict get $clock_of [$driver getName]] ne $root)} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

set compute_flops [llength [dict get $domain clk]]
set apb_flops     [llength [dict get $domain apb_clk]]
set ports         [llength [lsearch -all -inline [lmap b [$block getBTerms] {$b getName}] scan_in*]]
set chains        [expr {$ports - 1}]
set needed        [expr {($compute_flops + 799) / 800}]
puts "Scan: $compute_flops clk flops, $apb_flops apb_clk flops, [dict size $first_stages] first synchroniser stages"
puts "Scan: $chains clk chains on the ports, $needed needed at 800 flops a chain"
if {$chains < $needed} {
  utl::error FLW 911 "Scan: SCAN_CHAINS must be at least [expr {$needed + 1}]"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain runs north up the west half of its column and back south down
# the east half, so both of its ends lie at the south edge.
proc u_order {flops} {
  set placed [lmap inst $flops {list {*}[centre $inst] $inst}]
  set placed [lsort -integer -index 0 $placed]
  set half   [expr {[llength $placed] / 2}]
  set up     [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set down   [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 2}]
}

proc move_first_stage_off_end {chain first_stages} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $first_stages [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i < $last && $i >= 0} {
    set keep [lindex $chain $i]
    lset chain $i [lindex $chain $last]
    lset chain $last $keep
  }
  return $chain
}

set by_x [lsort -integer -index 0 [lmap inst [dict get $domain clk] {list [lindex [centre $inst] 0] $inst}]]
set orders {}
for {set c 0} {$c < $chains} {incr c} {
  set first [expr {$c * $compute_flops / $chains}]
  set last  [expr {($c + 1) * $compute_flops / $chains - 1}]
  set column [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
  lappend orders [move_first_stage_off_end [u_order $column] $first_stages]
}
lappend orders [move_first_stage_off_end [u_order [dict get $domain apb_clk]] $first_stages]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# SDFH has only QN, so every stage passes the inverted bit to the next.
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $output connect $net
  }
  return $net
}

# A port net whose driver no longer drives anything goes, with the port
# buffer or tie behind it.
proc remove_dead_driver {block net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    remove_dead_driver $block $input
  }
}

# Stitching replaces the port nets after port buffering, so each scan port
# gets its own buffer here, placed at the pin. The buffers stay free, since
# repair must be able to buffer the chain's last net in front of them.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc port_buffer {block master bterm name} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

for {set c 0} {$c < [llength $orders]} {incr c} {
  set chain [lindex $orders $c]

  set scan_in [$block findBTerm scan_in\[$c\]]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $port_net
  }
  set buffer [port_buffer $block $port_buffer $scan_in scan_in_buffer_$c]
  set net [odb::dbNet_create $block scan_in_${c}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low: drop the tie and any port buffer behind it,
  # and drive the port from the chain through a new buffer.
  set scan_out [$block findBTerm scan_out\[$c\]]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $block $old
  }
  set buffer [port_buffer $block $port_buffer $scan_out scan_out_buffer_$c]
  set port_net [odb::dbNet_create $block scan_out_${c}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  puts "Scan: chain $c [format %4d [llength $chain]] flops from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
