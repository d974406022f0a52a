# A placed database with delay cells named as hold repair names them, worth about 13% of the cell area

read_db $::env(ECR_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $master hold$index
}
write_db $::env(ECR_BAD_ODB)
