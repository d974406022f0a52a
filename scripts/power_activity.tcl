# Power from simulated activity, and static drop on the rails, for the idle_power and shift_ir checks

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out_dir $::env(ECR_OUT)

# Typical views, as sign-off's power check takes them
define_corners typ
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_db $::env(ECR_ODB)
set ::env(SIGNOFF_MODE) $::env(ECR_MODE)
read_sdc $::env(ECR_SDC)

# Parasitics: extracted where the runner found a SPEF, else estimated from placement
if {[info exists ::env(ECR_SPEF)] && $::env(ECR_SPEF) != ""} {
  read_spef $::env(ECR_SPEF)
  puts "PARASITICS extracted from $::env(ECR_SPEF)"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  }
  source [file join [file dirname [info script]] .. flow corner_rc.tcl]
  ecr_corner_rc typ
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# Feed points for the drop analysis
# The grid has block pins on every top strap, and the solver would feed each net over all of them.
# Sign-off feeds a chip with pads only at block pins that lie on a pad, which here are the links from
# the core ring into the pad ring's supply bus, so each net's pins are rebuilt from those boxes alone
# for this session. The bus inside the pad cells is not modelled, and is taken as ideal between the
# supply pads and the links.
set ir_analysis [expr {[info exists ::env(ECR_IR)] && $::env(ECR_IR) == 1}]
if {$ir_analysis} {
  set block [ord::get_db_block]
  set pad_boxes {}
  foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]]} {
      lappend pad_boxes [$inst getBBox]
    }
  }
  foreach net_name {VDD VSS} {
    set feeds {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          foreach pad $pad_boxes {
            if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin]
                && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
              lappend feeds [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              break
            }
          }
        }
        odb::dbBPin_destroy $bpin
      }
    }
    if {[llength $feeds] == 0} {
      error "no block pin of $net_name lies on a pad, so there is nowhere to feed it"
    }
    foreach feed $feeds {
      lassign $feed bterm layer x_min y_min x_max y_max
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus FIRM
    }
    puts "FEED $net_name [llength $feeds] links to the pad ring"
  }
}

# One power report for each activity window, named name=file
foreach window $::env(ECR_VCD) {
  lassign [split $window =] name vcd_file
  read_vcd -scope $::env(ECR_SCOPE) $vcd_file
  report_power -format json > $out_dir/$name.power.json
  report_power

  # Static drop on both rails
  if {$ir_analysis} {
    foreach net {VDD VSS} {
      analyze_power_grid -net $net -voltage_file $out_dir/$name.$net.voltage.csv \
        -error_file $out_dir/$name.$net.errors.txt
    }
  }
}
