# =============================================================================
# sram_clock.tcl  Early clock branch of the SRAMs
# =============================================================================

# The tree builder balances the SRAM gates with the registers. Each gate is
# moved to the free-clock net that clocks its macro closest to the wanted
# lead, so that macro input hold needs fewer buffers.

namespace eval ::sram_clock {
  variable lead_ps   [expr {[info exists ::env(SRAM_CLOCK_LEAD_PS)] ? $::env(SRAM_CLOCK_LEAD_PS) : 50}]
  # Tree nets farther than this from the gate are not taken (um).
  variable radius_um 80.0

  # Rising arrival of a pin on clk, midway between early and late, in ps,
  # at the first corner that has one; empty where there is none.
  proc arrival_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found clk]} { return "" }
    return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
  }

  proc mean_register_ps {} {
    set sum 0.0
    set n 0
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set sum [expr {$sum + [lindex [dict values $corners] 0]}]
      incr n
    }
    return [expr {$sum / $n * 1e12}]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # True where a net carries the free clock: its drivers back to the clock
  # port are buffers and an even number of inverters, and no clock gate.
  proc free_clock {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} { return [expr {$inversions % 2 == 0}] }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { return 0 }
      set master [[$driver getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      } elseif {![regexp {^BUF} $master]} {
        return 0
      }
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      if {$input eq "" || $input eq "NULL"} { return 0 }
      set net $input
    }
    return 0
  }

  proc build {} {
    variable lead_ps
    variable radius_um
    set block [ord::get_db_block]

    # The SRAM gates: the ICG driving each macro's clock pin.
    set gates {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set net [[$inst findITerm clk] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
          if {[string match ICG* [[$driver getMaster] getName]]} {
            lappend gates [list [$inst getName] $driver]
          }
        }
      }
    }
    if {[llength $gates] == 0} { error "sram_clock: no SRAM clock gate found" }

    # Each gate drives a macro clock pin of 25 fF: the x1 gate that synthesis
    # gives takes about 150 ps there at SS, so the SRAM gates are made x4.
    set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    if {$strong eq "NULL"} { error "sram_clock: ICGx4_ASAP7_75t_L not found" }
    foreach item $gates {
      set gate [lindex $item 1]
      if {![$gate swapMaster $strong]} { error "sram_clock: [$gate getName] cannot take ICGx4" }
    }
    estimate_parasitics -placement

    # The tree's buffers and their output nets.
    set tree {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {![free_clock $net]} continue
        lappend tree [list $inst $net]
      }
    }
    if {[llength $tree] == 0} { error "sram_clock: no clock tree buffer found" }

    set mean [mean_register_ps]
    puts [format "sram_clock: mean register arrival %.1f ps, lead %.1f ps, %d gates, %d tree nets" \
            $mean $lead_ps [llength $gates] [llength $tree]]

    foreach item $gates {
      lassign $item macro gate
      set ck_iterm [$gate findITerm CLK]
      set old_net [$ck_iterm getNet]
      set ck_pin  [get_pins "[$gate getName]/CLK"]
      set gclk    [get_pins "$macro/clk"]
      set now_ck  [arrival_ps $ck_pin]
      set now_mac [arrival_ps $gclk]
      # The gate's own delay, from its clock pin to the macro pin.
      set gate_delay [expr {$now_mac - $now_ck}]
      set want_ck [expr {$mean - $lead_ps - $gate_delay}]
      lassign [centre $gate] gx gy
      set best ""
      set best_cost 1e9
      # The leaf net the gate has now is a candidate too, whatever its
      # distance, so a gate never moves to a later net.
      foreach node $tree {
        lassign $node inst net
        lassign [centre $inst] bx by
        set distance [expr {abs($bx - $gx) + abs($by - $gy)}]
        if {$net eq $old_net} {
          set distance 0.0
        } elseif {$distance > $radius_um} {
          continue
        }
        set pin [get_pins "[$inst getName]/Y"]
        set t [arrival_ps $pin]
        if {$t eq ""} continue
        # A wire of this length adds a few ps on M5; count 0.1 ps per um.
        set cost [expr {abs($t + 0.1 * $distance - $want_ck)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $inst $net $t $distance]
        }
      }
      if {![free_clock $old_net]} { error "sram_clock: $macro's gate is not on the free clock ([$old_net getName])" }
      if {$best eq ""} { error "sram_clock: $macro's leaf net [$old_net getName] has no arrival" }
      lassign $best inst net t distance
      if {$net eq $old_net} {
        puts [format "sram_clock: %-12s keeps its leaf net %s (%.1f ps), wanted %.1f ps" $macro [$net getName] $t $want_ck]
        continue
      }
      $ck_iterm disconnect
      $ck_iterm connect $net
      puts [format "sram_clock: %-12s gate %s from %s (%.1f ps) to %s (%.1f ps, %.0f um away), wanted %.1f ps" \
              $macro [$gate getName] [$old_net getName] $now_ck [$net getName] $t $distance $want_ck]
    }
  }

  proc report {} {
    set mean [mean_register_ps]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set t [arrival_ps [get_pins "[$inst getName]/clk"]]
      puts [format "sram_clock: %-12s clock pin %.1f ps, %+.1f ps against the mean register arrival %.1f ps" \
              [$inst getName] $t [expr {$t - $mean}] $mean]
    }
  }
}
