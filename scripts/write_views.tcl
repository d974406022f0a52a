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

switch $view {
  lef {
    read_db $odb_file
    write_abstract_lef -bloat_occupied_layers $out_dir/ecr_chip.lef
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
    read_sdc $sdc_file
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

    write_timing_model -library_name ecr_chip_$corner -cell_name ecr_chip $out_dir/ecr_chip_$corner.lib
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
