# CI checks on the placed database

source $::env(SCRIPTS_DIR)/util.tcl
source [file join $::env(FLOW_DIR) setup.tcl]

set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_3_place_gp.odb"}]
read_db $::env(RESULTS_DIR)/$odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# Constraints: the project SDC as written, so a name that matches nothing
# shows here rather than vanishing in the flow's rewritten copy
utl::teeStringBegin
read_sdc $::env(ECR_SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_log]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# Unconstrained endpoints. A port that is itself a clock source (the
# forwarded eg_clk) is listed by check_setup too, and is left out.
estimate_parasitics -placement
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::teeStringEnd]
set unconstrained {}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
    if {[lsearch -exact $clock_sources $endpoint] < 0} {
      lappend unconstrained $endpoint
    }
  } else {
    set listing 0
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# Macros: placed and fixed, R0 or MX only, inside the core, on the
# manufacturing grid, and clear of each other
set block [ecr_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [ecr_find_insts RM_IHPSG13_*]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[lsearch {R0 MX} [$inst getOrient]] < 0} {
    lappend failures "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] SRAM macros, expected 10"
}

# Supplies: every supply pin on a supply net, and the core grid whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins open"
}
# Before legalization the cells are off their rows, so only the grid
# itself is checked on a global placement.
set grid_args {}
if {[string match 3_3_* $odb]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "CHECK PASSED: constraints, endpoints, macros and supplies"
