read_db $::env(STAGE_DB)

# partial blockages steer global placement only; the detailed placer treats
# them as hard and fails on the tap cells below them
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "partial placement blockages removed: $dropped"
write_db $::env(STAGE_DB)
