# =============================================================================
# check_flow.tcl  Constraints, macros and supplies of a placed database
# =============================================================================

set failures 0

proc report_item {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Every get_* in the SDC that finds nothing warns while the file is read.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched [regexp -all -line {WARNING.*not found} $sdc_log]
report_item [expr {$unmatched == 0}] "$unmatched SDC queries match nothing"

# -----------------------------------------------------------------------------
# Constrained endpoints
# -----------------------------------------------------------------------------

# check_setup counts an endpoint reached only from an asynchronous input as
# unconstrained, although set_max_delay bounds it: accept those alone.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
set endpoints  [regexp -all -inline -line {^  (\S+)$} $setup_log]
set unbounded  0
set bounded    0
foreach {line pin} $endpoints {
  sta::redirect_string_begin
  report_checks -to [get_pins [string map {[ \\[ ] \\]} $pin]] -path_delay max -format end
  set path [sta::redirect_string_end]
  if {[regexp {\(MET\)|\(VIOLATED\)} $path]} {
    incr bounded
  } else {
    incr unbounded
    puts "unbounded endpoint $pin"
  }
}
set other [regexp -all -line {^Warning: (?!There (?:is|are) \d+ unconstrained)} $setup_log]
report_item [expr {$unbounded == 0}] "$unbounded unconstrained endpoints ($bounded bounded by set_max_delay alone)"
report_item [expr {$other == 0}] "$other other check_setup warnings"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlap 0
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
    }
  }
  lappend boxes $box
  report_item [expr {$inside && $fixed && !$overlap}] \
    "macro [$inst getName]: inside $inside, fixed $fixed, overlap $overlap"
}
report_item [expr {$macros == 8}] "$macros macros"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
report_item [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# M8 and M9 carry no resistance in the platform, and the grid check needs
# one. Cells are not legalised yet, so the grid is checked as a floorplan.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  report_item $grid_ok "power grid $net connected [expr {$grid_ok ? {} : $message}]"
}

puts "check_flow: $failures failures"
exit [expr {$failures > 0}]
