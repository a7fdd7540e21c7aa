# Spare-cell plan

# Cells of every island, master and count
set spare_mix {
  DFFHQNx1_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  INVx1_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 2
}

# Tie cells of every island, one each
set spare_ties {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# Farthest register from a spare of each type, Manhattan, in um
set spare_distance(bci_slice) 20.0
set spare_distance(goldeye_bci) 40.0
