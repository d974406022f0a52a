# Hand-off views of the chip, one view (and corner or mode) per session: make views

set view $::env(ECR_VIEW)
set odb_file [file normalize $::env(ECR_ODB)]
set out_dir [file normalize $::env(ECR_OUT)]
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $root/constraints/ecr_chip.sdc
set corner typ
if {[info exists ::env(ECR_CORNER)]} {
  set corner $::env(ECR_CORNER)
}
file mkdir $out_dir

# Flow stage from the file name (3_place.odb is 3): the tree comes at 4 and routing at 5.
# A database without a stage number is taken as final.
set stage 6
regexp {^([0-9])_} [file tail $odb_file] -> stage

# Span {first last} of the first Liberty group whose header matches the pattern, from index $from on
proc liberty_group {text header {from 0} {required 1}} {
  if {![regexp -indices -start $from -- $header $text span]} {
    if {$required} {
      error "no Liberty group '$header' in the model"
    }
    return {}
  }
  set first [lindex $span 0]
  set depth 0
  set index [string first "\{" $text $first]
  while {[regexp -indices -start $index {[{}]} $text brace]} {
    set index [lindex $brace 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } else {
      incr depth -1
    }
    if {$depth == 0} {
      return [list $first $index]
    }
    incr index
  }
  error "unbalanced Liberty group at $first"
}

# Rectangles covering what is left of the given ones once the hole is taken out, in database units
proc subtract_rect {rects hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend result $rect
      continue
    }
    set bottom [expr {max($y0, $hole_y0)}]
    set top [expr {min($y1, $hole_y1)}]
    if {$y0 < $hole_y0} {
      lappend result [list $x0 $y0 $x1 $hole_y0]
    }
    if {$hole_y1 < $y1} {
      lappend result [list $x0 $hole_y1 $x1 $y1]
    }
    if {$x0 < $hole_x0} {
      lappend result [list $x0 $bottom $hole_x0 $top]
    }
    if {$hole_x1 < $x1} {
      lappend result [list $hole_x1 $bottom $x1 $top]
    }
  }
  return $result
}

proc microns {value dbu} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .]
}

proc rect_microns {rect dbu} {
  set values {}
  foreach value $rect {
    lappend values [microns $value $dbu]
  }
  return [join $values " "]
}

switch $view {
  lef {
    read_db $odb_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    set routing_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
      }
    }
    set pad_layer [lindex $routing_layers end]

    # Bond openings
    # A port's pin is the pad of each bond pad cell on its net. write_abstract_lef is not used because it
    # makes the core grid part of the supply pins, and its blockage leaves out the seal ring and covers
    # the openings.
    set pins {}
    foreach bterm [$block getBTerms] {
      set openings {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match COVER* [[[$iterm getInst] getMaster] getType]]} {
          set box [$iterm getBBox]
          lappend openings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$openings eq {}} {
        error "port [$bterm getName] reaches no bond pad"
      }
      lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $openings]
    }

    # Blockage over the whole die on every routing layer, with the openings cut out of the pad layer
    set pad_blockage [list $die_rect]
    foreach pin $pins {
      foreach opening [lindex $pin 3] {
        set pad_blockage [subtract_rect $pad_blockage $opening]
      }
    }

    set dbu [$tech getDbUnitsPerMicron]
    set stream [open $out_dir/ecr_chip.lef w]
    puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $stream "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
    puts $stream "MACRO ecr_chip"
    puts $stream "  CLASS BLOCK ;"
    puts $stream "  FOREIGN ecr_chip 0 0 ;"
    puts $stream "  ORIGIN [microns [expr {-[$die xMin]}] $dbu] [microns [expr {-[$die yMin]}] $dbu] ;"
    puts $stream "  SIZE [microns [$die dx] $dbu] BY [microns [$die dy] $dbu] ;"
    foreach pin [lsort -index 0 -dictionary $pins] {
      lassign $pin name direction use openings
      puts $stream "  PIN $name"
      puts $stream "    DIRECTION $direction ;"
      puts $stream "    USE $use ;"
      foreach opening $openings {
        puts $stream "    PORT\n      LAYER $pad_layer ;"
        puts $stream "        RECT [rect_microns $opening $dbu] ;"
        puts $stream "    END"
      }
      puts $stream "  END $name"
    }
    puts $stream "  OBS"
    foreach layer $routing_layers {
      puts $stream "    LAYER $layer ;"
      set rects [expr {$layer eq $pad_layer ? $pad_blockage : [list $die_rect]}]
      foreach rect $rects {
        puts $stream "      RECT [rect_microns $rect $dbu] ;"
      }
    }
    puts $stream "  END\nEND ecr_chip\n\nEND LIBRARY"
    close $stream
  }

  spef {
    read_db $odb_file

    # The platform has one set of rules, taken as typical. The slow and fast corners scale them by the
    # spread of the kit's max and min extraction rules over its nominal ones (the median over their tables).
    define_process_corner -ext_model_index 0 X
    cd $out_dir
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    switch $corner {
      slow {adjust_rc -res_factor 1.17 -cc_factor 1.10 -gndc_factor 1.15}
      fast {adjust_rc -res_factor 0.83 -cc_factor 0.90 -gndc_factor 0.85}
    }
    write_spef $out_dir/ecr_chip_$corner.spef
    file delete $out_dir/ecr_chip.totCap

    # With nothing extracted write_spef only says so and writes nothing
    if {![file exists $out_dir/ecr_chip_$corner.spef]} {
      error "no parasitics extracted from $odb_file"
    }
  }

  liberty {
    source [file join $root scripts corner_liberty.tcl]
    read_db $odb_file
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1

    # Constraints without the board's driving cell
    # write_timing_model adds the driver's delay into every arc from an input (0.22 to 0.30 ns of
    # sg13g2_buf_4 into clk's pad at the slow corner), and the board's own timing adds its driver again.
    set stream [open $sdc_file]
    set sdc_text [read $stream]
    close $stream
    set board_drive {set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]}
    if {[string first $board_drive $sdc_text] < 0} {
      error "no board driving cell line in $sdc_file"
    }
    set model_sdc $out_dir/ecr_chip_${corner}_model.sdc
    set stream [open $model_sdc w]
    puts -nonewline $stream [string map [list $board_drive {}] $sdc_text]
    close $stream
    read_sdc $model_sdc
    file delete $model_sdc
    if {$stage >= 4} {
      set_propagated_clock [all_clocks]
    }

    # Parasitics of this corner once routed, else estimated from placement
    if {$stage >= 5} {
      read_spef $out_dir/ecr_chip_$corner.spef
    } else {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }

    # Model of the constraints as they are, kept for the insertion delay arcs of clk
    set lib_file $out_dir/ecr_chip_$corner.lib
    write_timing_model -library_name ecr_chip_$corner -cell_name ecr_chip $lib_file.tree

    # Divided clock for the model
    # write_timing_model relates an arc only to a clock defined on a port of the chip. clk_div2 is defined
    # on the root mux, so every port launched or captured on it lost its arcs. Here it gets the clk port as
    # a second source, stopped at the port's loads, and its arcs come out against clk with the divider's
    # latency. eg_clk is deleted so that its pin shows clk_div2 arriving rather than an arc to itself.
    set div2_sources [get_property [get_clocks clk_div2] sources]
    delete_generated_clock [get_clocks eg_clk]
    create_generated_clock -name clk_div2 -add -master_clock clk -source [get_ports clk] -divide_by 2 \
      [concat $div2_sources [get_ports clk]]
    set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_div2] \
      [get_pins -of_objects [get_nets [$clk_net getName]]]
    if {$stage >= 4} {
      set_propagated_clock [get_clocks clk_div2]
    }
    write_timing_model -library_name ecr_chip_$corner -cell_name ecr_chip $lib_file.div2

    set stream [open $lib_file.tree]
    set tree_model [read $stream]
    close $stream
    set stream [open $lib_file.div2]
    set model [read $stream]
    close $stream

    # The model writer leaves out the insertion delay of a port with two clocks on it
    set tree_pin [liberty_group $tree_model {pin\("clk"\)}]
    set pin [liberty_group $model {pin\("clk"\)}]
    set model [string replace $model {*}$pin [string range $tree_model {*}$tree_pin]]

    # Both edges of eg_clk follow a rising edge of clk, a period apart. The writer labels the second one
    # as a falling edge and fills each arc's other transition with a meaningless value, so the fall
    # tables of the falling_edge arc replace those of the rising_edge arc, which is then the only one.
    set pin [liberty_group $model {pin\("eg_clk"\)}]
    set pin_text [string range $model {*}$pin]
    set arcs {}
    set from 0
    while {[set arc [liberty_group $pin_text {timing\(\)} $from 0]] ne {}} {
      regexp {timing_type : (\w+);} [string range $pin_text {*}$arc] -> timing_type
      dict set arcs $timing_type $arc
      set from [lindex $arc 1]
    }
    if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
      error "eg_clk has arcs '[dict keys $arcs]' in the model, expected rising_edge and falling_edge"
    }
    set rise_text [string range $pin_text {*}[dict get $arcs rising_edge]]
    set fall_text [string range $pin_text {*}[dict get $arcs falling_edge]]
    foreach table {cell_fall fall_transition} {
      set fall_table [liberty_group $fall_text "$table\\("]
      set rise_table [liberty_group $rise_text "$table\\("]
      set rise_text [string replace $rise_text {*}$rise_table [string range $fall_text {*}$fall_table]]
    }
    lassign [dict get $arcs rising_edge] rise_first rise_last
    lassign [dict get $arcs falling_edge] fall_first fall_last
    set fall_first [string last "\n" $pin_text $fall_first]
    if {$fall_first > $rise_last} {
      set pin_text [string replace $pin_text $fall_first $fall_last]
      set pin_text [string replace $pin_text $rise_first $rise_last $rise_text]
    } else {
      set pin_text [string replace $pin_text $rise_first $rise_last $rise_text]
      set pin_text [string replace $pin_text $fall_first $fall_last]
    }
    set model [string replace $model {*}$pin $pin_text]

    set stream [open $lib_file w]
    puts -nonewline $stream $model
    close $stream
    file delete $lib_file.tree $lib_file.div2
  }

  netlist {
    source [file join $root scripts corner_liberty.tcl]
    read_db $odb_file

    # Fill, taps, antenna diodes, I/O fillers, corners and bond pads have no function, as in the flow's own netlist
    set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL
      CORE_WELLTAP ENDCAP*}
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        set physical [expr {[get_lib_cells -quiet */$name] eq ""}]
        foreach pattern $physical_types {
          if {[string match $pattern [$master getType]]} {
            set physical 1
          }
        }
        if {$physical} {
          lappend physical_only $name
        }
      }
    }

    write_verilog -remove_cells $physical_only $out_dir/ecr_chip.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $out_dir/ecr_chip.pg.v
  }

  sdc {
    set mode $::env(ECR_MODE)
    source [file join $root scripts corner_liberty.tcl]
    read_db $odb_file
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out_dir/ecr_chip_$mode.sdc
  }

  default {
    error "unknown view '$view', expected lef, spef, liberty, netlist or sdc"
  }
}
