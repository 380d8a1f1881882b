# LANE KEEP-OUT RELEASE
# The M6 tracks that the lane leaves free over itself are the top's again.
foreach obstruction $::lane_keep_out {
  odb::dbObstruction_destroy $obstruction
}
puts "pdn: released [llength $::lane_keep_out] lane keep-outs"
