# Hold cells of the flow and of the hold-buffer check

# A hold cell is a delay cell (sg13g2_dlygate4sd*), or a cell named by a
# hold repair: holdN from repair_timing -hold, hold_pad_* from
# ecr_output_hold, holdport_* from the tree stage's port hold and
# hold_drive_* from the ECO's own drivers behind a delay cell.
proc eco_is_hold_cell {inst} {
  return [expr {[string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]
    || [regexp {^hold(\d+|_pad_|port_|_drive_)} [$inst getName]]}]
}
