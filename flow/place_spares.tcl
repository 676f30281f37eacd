# Spare cell clusters on the placed block, once the clock tree stage has
# stitched the chains again and ahead of global routing
source flow/settings.tcl
read_db [setting SPARE_START $result_dir/cts.odb]

# Cluster contents: kind, master, tie polarity of every input. Release 1.4's
# fix ran out of NOR2 first, five against two a cluster, so a cluster holds
# three. A third inverter (0.044 um2) goes with them, because the flop gives
# QN only and an OR or AND made from a NOR2 or NAND2 needs one as well.
set spare_cells {
  flop    SDFHx1_ASAP7_75t_L  lo
  ao22    AO22x1_ASAP7_75t_L  lo
  xor2    XOR2x1_ASAP7_75t_L  lo
  aoi21   AOI21x1_ASAP7_75t_L lo
  oai21   OAI21x1_ASAP7_75t_L hi
  nand2_a NAND2x1_ASAP7_75t_L hi
  nand2_b NAND2x1_ASAP7_75t_L hi
  nor2_a  NOR2x1_ASAP7_75t_L  lo
  nor2_b  NOR2x1_ASAP7_75t_L  lo
  nor2_c  NOR2x1_ASAP7_75t_L  lo
  buf     BUFx2_ASAP7_75t_L   lo
  inv_a   INVx1_ASAP7_75t_L   lo
  inv_b   INVx1_ASAP7_75t_L   lo
  inv_c   INVx1_ASAP7_75t_L   lo
}

source flow/spare_clusters.tcl
puts "Spares: [llength $targets] clusters"
set clusters [place_clusters $targets $spare_cells 0]

# A cluster can sit off its target where the sites there are taken, so logic
# that is then out of reach of every placed cluster gets clusters of its own
set reach_rounds 0
set added [far_targets $logic_points [cluster_centers $clusters]]
while {[llength $added] > 0} {
  incr reach_rounds
  if {$reach_rounds > 4} {
    error "Spares: logic still beyond $reach_limit um of every cluster after four more rounds"
  }
  puts "Spares: [llength $added] more clusters for the reach"
  lappend clusters {*}[place_clusters $added $spare_cells [llength $clusters]]
  set added [far_targets $logic_points [cluster_centers $clusters]]
}

global_connect
check_placement -verbose

keep_clusters $clusters
write_db $result_dir/spares.odb
write_def $result_dir/spares.def

# Cluster table and the figures of the plan
set centers [cluster_centers $clusters]
set reaches [logic_reaches $centers]
write_cluster_table $result_dir/clusters.txt $clusters $centers
set channel [open $result_dir/placed.txt w]
puts_cluster_figures $channel $clusters
puts_reach_figures $channel $reaches
close $channel
puts "Spares: [llength $clusters] clusters, reach [format %.1f [lindex $reaches end]] um at most"
