# spare cells in the base layers
# One cluster stands in each 20 um tile that holds standard cells, two in each tile whose centre lies in the
# control column (the west third of the core). Every input of a spare is held on the tie net of its row.
set spare_tile 20.0
set spare_control_column_end 66.06
set spare_clusters_per_tile 1
set spare_clusters_per_control_tile 2
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_max_pins 40
set spare_reach 20.0
set spare_macro_halo 2.0

# master, name in the instance, count per cluster
set spare_cluster {
  SDFHx1_ASAP7_75t_R sdfh 4
  NAND2x1_ASAP7_75t_R nand2 6
  NOR2x1_ASAP7_75t_R nor2 4
  INVx1_ASAP7_75t_R inv 5
  AOI22x1_ASAP7_75t_R aoi22 2
  OAI22x1_ASAP7_75t_R oai22 1
  AOI21x1_ASAP7_75t_R aoi21 1
  XOR2x1_ASAP7_75t_R xor2 1
  XNOR2x1_ASAP7_75t_R xnor2 1
  BUFx2_ASAP7_75t_R buf 4
}

# tie nets along M2, down to their pins with V1; the cells' own M1 leaves no room for wires
set spare_tie_layers M1-M2
# how far from its target a cluster's cells may stand
set spare_search 30.0
# room kept between a released M2 wire's end and a spare's M2 shape or tie wire
set spare_m2_end_clearance 0.08
