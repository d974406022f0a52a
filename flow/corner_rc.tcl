# Wire RC of each loaded corner, scaled as sign-off extracts it

# Sign-off extracts once at nominal RC and reads the capacitance 12% higher at
# the slow corner and 12% lower at the fast one (the C_UNIT of its SPEF files).
# The platform's layer RC is nominal, so every session that times or repairs
# takes it and scales the capacitance by corner. Setup and hold alike see the
# corner's own wires: the slow corner guards setup in a hold session only if
# it sees the wire delay that sign-off will.
proc ecr_corner_rc {{corners {}}} {
  if {$corners eq {}} {
    set corners $::env(CORNERS)
  }
  set scale_of {slow 1.12 typ 1.0 fast 0.88}

  # Metal5 carries the bank crossbar at full pitch, and on route-9 the flow's
  # extraction gave 2.6 times the platform's capacitance there (0.22 against
  # 0.086 fF/um nominal, fitted over 12,974 routed nets), while Metal2 to
  # Metal4 came within 20% of theirs. The long stage B and channel address
  # nets run on Metal5, so their estimate was up to 2.5 ns optimistic.
  set layer_factor {Metal5 2.6}
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach name $corners {
    if {![dict exists $scale_of $name]} {
      error "corner $name has no sign-off RC scale"
    }
    set scale [dict get $scale_of $name]
    set count 0
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set factor [expr {[dict exists $layer_factor $layer] ? [dict get $layer_factor $layer] : 1.0}]
        set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $scale * $factor}]
        incr count
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via r]} {
        set_layer_rc -corner $name -via $via -resistance $r
        incr count
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc -corner $name $kind -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      }
    }
    if {$count != 13} {
      error "read $count of the platform's 13 RC settings"
    }

    # The platform's file stops at Metal5. TopMetal1 takes the tech LEF's
    # values (0.021 ohm per square, 5.64e-6 pF/um2 and 5.08e-5 pF/um of edge)
    # over its 1.64 um width.
    set_layer_rc -corner $name -layer TopMetal1 -resistance 1.2805e-05 -capacitance [expr {1.1085e-04 * $scale}]
    puts "Corner $name: layer and wire capacitance scaled by $scale"
  }
}
