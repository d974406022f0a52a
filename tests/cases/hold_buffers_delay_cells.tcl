# A placed database with hold cells named neither hold<N> nor holdport_<N>, worth about 11% of the cell area

read_db $::env(ECR_ODB)
set block [ord::get_db_block]

# Pad delay cells, ECO drivers and delay cells of any other name
foreach {master_name prefix count} {
  sg13g2_dlygate4sd3_1 hold_pad_ 2000
  sg13g2_buf_2 hold_drive_ 3000
  sg13g2_dlygate4sd1_1 delay_ 2500
} {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master $prefix$index
  }
}
write_db $::env(ECR_BAD_ODB)
